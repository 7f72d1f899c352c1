# Rows and taps

# Cut the rows 10 um short of every macro edge. The strip keeps cells clear
# of the SRAM pins and of the macro grid's halo, and gives the router room to
# reach the pins from the side.
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
  -halo_width_x 10 -halo_width_y 10

# Report the standard-cell area that sizes the outline
set cell_area 0.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
puts [format "floorplan: %.0f um2 of standard cells with scan flip-flops and taps" $cell_area]
