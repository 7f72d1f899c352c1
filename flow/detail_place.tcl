# Detailed placement hooks

source [file join [file dirname [info script]] place_padding.tcl]
source [file join [file dirname [info script]] port_buffers.tcl]

# Legalise once before the spare clusters are laid out
# The clusters go only to grid points with a cell within reach, and the
# layout check measures that reach on the legal placement. Repair puts some
# buffers over a macro, and legalisation moves them off it, far enough that
# a grid point judged before it lost its cluster and left a cell 164 um from
# the nearest spare. The grid points are therefore judged on the legal
# places, and the flow's own legalisation that follows makes room for the
# clusters.
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
source [file join [file dirname [info script]] place_padding.tcl]

source [file join [file dirname [info script]] spare_cells.tcl]
