# Global routing hooks

source [file join [file dirname [info script]] route_capacity.tcl]
source [file join [file dirname [info script]] place_padding.tcl]
