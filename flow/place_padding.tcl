# Placement padding

# Keep a free site on each side of the tie cells, whose abutment with some
# cells (o21ai_0, and3_1) breaks rule npc.2.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
