# Karst-ROI ECO revision sign-off limits

# These are the base revision's limits with two targets of the ECO revision:
# a hold uncertainty of 0.06 ns (base 0.04 ns) and a maximum transition of
# 1.0 ns (base 1.5 ns). Every other figure and goal is the base one.

kind = "block"
kit = "sky130hd"

# Size bar, twice the 38,000-cell estimate. Sign-off holds the synthesized
# cells to 1.5 times this figure.
cells = 76000

[limits]
ir_drop_pct = 3.0

[timing]
max_slew_ns = 1.0

# Clock periods by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 12.475

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 24.95

# Faster speed grade, release 1.4: the core clock 15% above the functional
# clock, and the AXI clock still the core clock divided by two
[[timing.clock]]
name = "clk"
modes = ["func_fast"]
period_ns = 10.848

[[timing.clock]]
name = "axi_clk"
modes = ["func_fast"]
period_ns = 21.696

[[timing.clock]]
name = "*"
modes = ["scan_shift"]
period_ns = 40.0

# Clock uncertainty, hold and setup, every clock in every mode
[[timing.clock]]
name = "*"
uncertainty_ns = [0.06, 0.37]

# Functional interface budgets
[[timing.port]]
name = "trk_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "hit_*"
modes = ["func"]
input_ns = [0.0, 5.6]
output_ns = [0.0, 5.6]

[[timing.port]]
name = "ref_*"
modes = ["func"]
input_ns = [0.0, 5.6]
output_ns = [0.0, 5.6]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 12.5]
output_ns = [0.0, 12.5]

[[timing.port]]
name = "roi_*"
modes = ["func"]
input_ns = [0.0, 8.1]
output_ns = [0.0, 8.1]

# Speed-grade interface budgets: the interfaces to neighbouring blocks keep
# their share of the period (5.0, 5.6, 5.6 of 12.475 ns; 12.5 of 24.95 ns), and
# the ROI feedback link keeps its 8.1 ns, because its framer sits across the die
[[timing.port]]
name = "trk_*"
modes = ["func_fast"]
input_pct = [0.0, 40.1]
output_pct = [0.0, 40.1]

[[timing.port]]
name = "hit_*"
modes = ["func_fast"]
input_pct = [0.0, 44.9]
output_pct = [0.0, 44.9]

[[timing.port]]
name = "ref_*"
modes = ["func_fast"]
input_pct = [0.0, 44.9]
output_pct = [0.0, 44.9]

[[timing.port]]
name = "s_axi_*"
modes = ["func_fast"]
input_pct = [0.0, 50.1]
output_pct = [0.0, 50.1]

[[timing.port]]
name = "roi_*"
modes = ["func_fast"]
input_ns = [0.0, 8.1]
output_ns = [0.0, 8.1]

# Remaining ports, drivers and loads by mode
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

[[timing.port]]
name = "*"
modes = ["func_fast"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# SRAM power for the IR-drop analysis, an estimate
[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 4.0

# Sustained throughput and latency from the testbench
[[goal]]
figure = "bench_track_interval"
max = 16.0

[[goal]]
figure = "bench_hit_interval"
max = 1.0

[[goal]]
figure = "bench_roi_latency"
max = 39.0

# Outline fixed at RTL freeze: the routed cell area with taps at 46% utilization
# with the macros, at 1.4:1, gives a die of 2,721.36 um by 1,958.40 um
[[goal]]
figure = "die_area_um2"
max = 5330000.0

[[goal]]
figure = "core_aspect_ratio"
value = "core_width_um / core_height_um"
min = 1.35
max = 1.45

# Power on the workload run, the base revision's goal of release 1.3
[[goal]]
figure = "power_mw"
max = 115.0
