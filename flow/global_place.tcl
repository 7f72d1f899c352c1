# Global placement hooks

# Give the placer the capacity that the router will have
# The placer swells cells where its own routes run full. Without the router's
# reserve it judged the central channel by the whole capacity, and global
# routing then overflowed by a track on a few edges at the occupancy counters.
source [file join [file dirname [info script]] route_capacity.tcl]

# Hold the port registers at their pins
source [file join [file dirname [info script]] port_regions.tcl]
