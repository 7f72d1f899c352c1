# Functional constraints with a port name that matches nothing

source [file join [file dirname [info script]] ../../constraints/karst_roi_func.sdc]
set_input_delay {*}$clk_outside -max 5.0 [get_ports trk_vaild]
