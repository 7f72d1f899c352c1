# Karst-ROI fast speed grade

# Clocks and port budgets
# clk runs at 92.18 MHz and axi_clk stays clk divided by two. The pixel-track,
# hit and refined-track interfaces keep their share of the period, because
# their neighbours move to the faster clock too, and the AXI port keeps its
# share of the axi_clk period. Each budget is that share rounded up to the
# picosecond. The ROI feedback link keeps its 8.1 ns, because its framer sits
# across the die and the flight time does not shrink with the clock.
set speed_grade fast
set clk_period 10.848
set axi_clk_period 21.696
set trk_budget 4.351
set hit_budget 4.871
set ref_budget 4.871
set roi_budget 8.1
set axi_budget 10.870

# Take the functional constraints with these figures
source [file join [file dirname [file normalize [info script]]] karst_roi_func.sdc]
unset speed_grade
