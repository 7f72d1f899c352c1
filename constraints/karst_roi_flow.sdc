# Karst-ROI layout constraints

# Take the constraints of the fast grade
# The fast grade is tighter than the functional one on every clock and every
# port budget, so a layout repaired to it meets both. Sign-off times each of
# the two on its own.
source [file join [file dirname [file normalize [info script]]] karst_roi_func_fast.sdc]

# Free the test controls
# The layout is built and repaired in one mode, so scan_en and test_mode are
# released here. The shift paths from each Q to the next SCD and the reset
# bypass are then timed at both corners, and hold repair reaches them, which
# it would not under the functional mode's case analysis. Sign-off still
# holds both pins in each of its own modes.
unset_case_analysis [get_ports {scan_en test_mode}]

# Build the data nets to the ECO revision's transition limit
# The ECO repairs the routed base on a frozen tree and may change only 3% of
# the cells, so the base is built to 1.0 ns here, under the 1.5 ns that it is
# signed off at.
set_max_transition 1.0 [current_design]

# test_mode is set before a test starts and never changes while the clocks
# run, so a change on it is not timed for setup. Its hold paths stay timed.
set_false_path -setup -from [get_ports test_mode]

# Hold the AXI outputs later by the divider's latency spread
# The launching register and the reference register of an AXI output both
# see the axi_clk source latency, early (0.27 ns) on one and late (0.81 ns)
# on the other. The router's timer credits that spread back as common path,
# and sign-off's timer does not, so the flow asks for the spread as a
# negative minimum output delay to get the same hold repair.
set axi_source_spread [expr {0.81 - 0.27}]
set_output_delay {*}$axi_outside -min [expr {-$axi_source_spread}] $axi_outputs
