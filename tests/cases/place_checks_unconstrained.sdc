# Functional constraints with one output left without a delay

source [file join [file dirname [info script]] ../../constraints/karst_roi_func.sdc]
unset_output_delay -clock clk [get_ports roi_valid]
