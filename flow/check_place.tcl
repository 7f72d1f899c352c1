# Placement checks

foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(DB_FILE)
set block [ord::get_db_block]
set failures {}

# Read the constraints
# Any warning while reading counts as a fault, because an object that is not
# found only warns and leaves its constraint out.
utl::teeStringBegin
read_sdc $::env(TIMING_SDC)
set sdc_log [utl::teeStringEnd]
set sdc_warnings [regexp -all -line {^\[(WARNING|ERROR) STA-[0-9]+\]} $sdc_log]
puts "checks: $sdc_warnings warnings while reading $::env(TIMING_SDC)"
if {$sdc_warnings > 0} {
  lappend failures "warnings in the constraints"
}

# Find unconstrained endpoints
# The listed endpoints include the first stages of the reset synchronizers,
# which only a set_max_delay from their port bounds, so each one is kept only
# if no path to it is timed.
utl::teeStringBegin
check_setup -unconstrained_endpoints -verbose
set setup_log [utl::teeStringEnd]
set listed 0
regexp {There (?:is|are) ([0-9]+) unconstrained endpoint} $setup_log -> listed
set names {}
set unconstrained {}
foreach line [split $setup_log "\n"] {
  if {![regexp {^  (\S+)$} $line -> name]} {
    continue
  }
  lappend names $name
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq "" || [llength [find_timing_paths -to $pin -path_delay max]] == 0} {
    lappend unconstrained $name
  }
}
puts "checks: [llength $unconstrained] unconstrained endpoints [lrange $unconstrained 0 4]"
if {[llength $names] != $listed} {
  lappend failures "unreadable endpoint list ($listed endpoints, [llength $names] names)"
} elseif {[llength $unconstrained] > 0} {
  lappend failures "unconstrained endpoints"
}

# Check the macros against the core, the grids and each other
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set macro_faults {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {![$inst isPlaced]} {
    lappend macro_faults "$name is not placed"
    continue
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend macro_faults "$name lies outside the core"
  }
  if {$x % $grid != 0 || $y % $grid != 0 || ($x - [$core xMin]) % $site_width != 0} {
    lappend macro_faults "$name at ($x, $y) is off the site or manufacturing grid"
  }

  # Bank 0 is mirrored so that its read port faces the central channel.
  if {[regexp {u_bank_([0-9]+)} $name -> index]} {
    set expected [expr {$index % 2 == 0 ? "MX" : "R0"}]
    if {[$inst getOrient] ne $expected} {
      lappend macro_faults "$name is [$inst getOrient], not $expected"
    }
  } else {
    lappend macro_faults "$name has no bank index"
  }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
  set box [[lindex $macros $first] getBBox]
  for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
    set other [[lindex $macros $second] getBBox]
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax]
        && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      lappend macro_faults "[[lindex $macros $first] getName] overlaps [[lindex $macros $second] getName]"
    }
  }
}
foreach fault $macro_faults {
  puts "checks: $fault"
}
puts "checks: [llength $macros] macros, [llength $macro_faults] faults"
if {[llength $macro_faults] > 0} {
  lappend failures "illegal macros"
}

# Check the placement of every instance
if {[catch {check_placement -verbose} message]} {
  puts "checks: $message"
  lappend failures "illegal placement"
}

# Count supply pins left open
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_pins
      if {$open_pins <= 5} {
        puts "checks: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
}
puts "checks: $open_pins supply pins not connected"
if {$open_pins > 0} {
  lappend failures "unconnected supply pins"
}

# Check each supply net's grid
set supply_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  incr supply_nets
  if {[catch {check_power_grid -net [$net getName]} message] || $message != 1} {
    puts "checks: [$net getName]: $message"
    lappend failures "[$net getName] grid not connected"
  }
}
if {$supply_nets == 0} {
  lappend failures "no supply nets"
}

if {[llength $failures] > 0} {
  utl::error FLW 951 "placement checks failed: [join $failures {, }]"
}
puts "checks: all passed"
