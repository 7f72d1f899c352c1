# Hand-off constraints for one mode

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(DB_FILE)
foreach {corner spef} $::env(SPEF_FILES) {
  read_spef -corner $corner $spef
}

# Read the mode against the built trees
# The mode's SDC sources a helper that counts each port budget from one
# register clock pin near the mean clock arrival. With every corner loaded the
# helper picks the pin that stays nearest the mean at all of them. Writing the
# constraints back out keeps that pin and drops the helper.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
write_sdc -no_timestamp $::env(SDC_OUT)

# Drop the library from the port drivers
# With several corners loaded the writer names the first corner's library in
# set_driving_cell, which a session of another corner can't read. The cell
# name alone finds the buffer in whichever library is loaded.
set channel [open $::env(SDC_OUT)]
set text [read $channel]
close $channel
set count [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text]
if {[regexp -line {^set_driving_cell .*-library} $text]} {
  error "views: a port driver in [file tail $::env(SDC_OUT)] still names its library"
}
set channel [open $::env(SDC_OUT) w]
puts -nonewline $channel $text
close $channel
puts "views: wrote [file tail $::env(SDC_OUT)] from [file tail $::env(TIMING_SDC)] at the corners $::env(CORNERS), $count port drivers"
