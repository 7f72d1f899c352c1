# Placed layout picture

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
file delete $::env(IMAGE_FILE)

# Leave out the grid wiring, which covers the cells
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}

# Draw at 1400 pixels, because the viewer leaves out cells less than a pixel
# high, which on this die is every standard cell at 1000 pixels.
save_image -width 1400 $::env(IMAGE_FILE)
if {![file exists $::env(IMAGE_FILE)]} {
  error "no picture written to $::env(IMAGE_FILE)"
}
puts "layout: picture written to $::env(IMAGE_FILE)"

# Draw the density and wiring estimate maps beside the build
foreach {map option variable} {
  Placement "Heat Maps/Placement Density" DENSITY_IMAGE
  RUDY "Heat Maps/Estimated Congestion (RUDY)" CONGESTION_IMAGE
} {
  gui::set_heatmap $map ShowLegend 1
  save_image -width 1400 -display_option [list $option true] $::env($variable)
  puts "layout: [string tolower $map] map written to $::env($variable)"
}
