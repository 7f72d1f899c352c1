# Karst-ROI fast speed grade, ECO revision

# Take the base constraints of the fast grade
source [file join [file dirname [file normalize [info script]]] .. constraints karst_roi_func_fast.sdc]

# Raise the hold uncertainty and tighten the transition limit
# These two values are the ECO revision's targets. They override the base
# values above, and every other constraint stays as in the base revision.
set_clock_uncertainty -hold 0.06 [all_clocks]
set_max_transition 1.0 [current_design]
