# Scan flip-flop replacement

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable
set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL" || [$scan_enable_port getNet] eq "NULL"} {
  utl::error FLW 921 "port scan_en is missing or unconnected"
}
set scan_enable [$scan_enable_port getNet]

# Collect the flip-flops
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^sky130_fd_sc_hd__(e?df[a-z]+)_([0-9]+)$} [[$inst getMaster] getName] -> kind size]} {
    lappend flops [list $inst sky130_fd_sc_hd__s${kind}_$size]
  }
}

# Swap each for its scan twin
# The database keeps no instance across a change of pin list, so each
# flip-flop is rebuilt under its own name with its nets. SCD loops back to
# the flop's own Q until the chains are stitched, so that no tie net with
# thousands of loads pulls on the first placement.
set replaced [dict create]
foreach flop $flops {
  lassign $flop inst scan_name
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    utl::error FLW 922 "[$inst getName] ([[$inst getMaster] getName]) has no scan twin $scan_name"
  }
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isSpecial] || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $pins {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  set q [$scan_inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    $q connect [odb::dbNet_create $block "${name}_scan_q"]
  }
  [$scan_inst findITerm SCD] connect [$q getNet]
  dict incr replaced $scan_name
}

dict for {master count} $replaced {
  puts "scan: $count x $master"
}
puts "scan: [llength $flops] flip-flops replaced, scan_en drives [llength [$scan_enable getITerms]] pins"
