# Decoupling capacitors

# Fill the gaps with decap cells
# They go in before detailed routing, so the router sees their contacts.
# Gaps of one or two sites, too narrow for a decap cell, take filler cells.
filler_placement -prefix DECAP_ {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8
  sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3
  sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose
