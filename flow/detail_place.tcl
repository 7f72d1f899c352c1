# Detailed placement hooks

source [file join [file dirname [info script]] place_padding.tcl]
source [file join [file dirname [info script]] port_buffers.tcl]
source [file join [file dirname [info script]] spare_cells.tcl]
