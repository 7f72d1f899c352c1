# Power grid

# Connect cell and SRAM supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPB$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^vccd1$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VNB$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Ring, rails and straps
# The ring runs on met4 at the east and west sides and on met5 at the north
# and south, where its wires become the supply pins. met4 carries signals
# too, so its straps are half as dense as the met5 ones.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_ring -grid core -layers {met4 met5} -widths 5.0 -spacings 2.0 -core_offsets 2.0
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 54.28 -offset 27.14 -extend_to_core_ring
add_pdn_stripe -grid core -layer met5 -width 3.2 -pitch 27.2 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Join the SRAM rings
# The met5 straps cross each macro and drop onto the vertical met4 sides of
# its vccd1 and vssd1 rings.
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells sky130_sram_1kbyte_1rw1r_32x256_8 -halo 2.0 -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}
