# Hooks ahead of placement repair

source [file join [file dirname [info script]] port_region_buffers.tcl]
source [file join [file dirname [info script]] port_reach.tcl]
