# Karst-ROI ECO repair constraints

# Take the base layout constraints
source [file join [file dirname [file normalize [info script]]] .. constraints karst_roi_flow.sdc]

# Raise the hold uncertainty and tighten the transition limit
# These two values are the ECO revision's targets. The test controls stay
# free as in the base layout, so that hold repair reaches the shift paths.
set_clock_uncertainty -hold 0.06 [all_clocks]
set_max_transition 1.0 [current_design]
