# Karst-ROI ECO revision sign-off configuration

include = "signoff/karst_roi_eco.limits.toml"
design = "design.json"

# The AXI clock is the core clock divided by two in the chip's clock unit
related_clocks = [["clk", "axi_clk"]]

# The ECO changes no function, so the base synthesized netlist stays the
# reference. Sign-off reads the ECO's DEF because it can't read the router's
# own database (build/eco/karst_roi_eco.odb).
# Power mode
# Power, its goal and the IR drop are judged in the main mode at 80.16 MHz.
# The fast grade's drop is measured by running the power and IR checks alone
# with power_mode set to func_fast and the workload at its period, in an
# output folder of their own.
[vars]
power_mode = "func"
power_workload = "test=workload"

[power]
mode = "$power_mode"
workload = "$power_workload"

[files]
synth = "build/syn/karst_roi.v"
def = "build/eco/karst_roi_eco.def"
gds = "build/eco/karst_roi_eco.gds"

[[mode]]
name = "func"
sdc = ["eco/karst_roi_eco_func.sdc"]

[[mode]]
name = "func_fast"
sdc = ["eco/karst_roi_eco_func_fast.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["eco/karst_roi_eco_scan_shift.sdc"]

# Frozen parts of the routed base layout
# Netlist and placement are left out because the ECO may add, resize and move
# cells within the specification's disturbance limits. Macro placement and the
# power grid have no key here and are compared by eco/check_frozen_layout.py.
[frozen]
start = "build/pnr/karst_roi_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]
lef = "build/pnr/macros/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# The SRAM view limits address and mask pins to 0.04 ns of slew, which no cell
# of the kit meets at the slow corner; the SDC's 1.0 ns limit holds there instead.
[[timing.macro_pin]]
name = ["u_bank_*.u_sram/addr0*", "u_bank_*.u_sram/addr1*", "u_bank_*.u_sram/wmask0*"]
reason = "the SRAM Liberty's 0.04 ns input slew limit on address and mask pins is below what any driving cell gives"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low and leaves scan_in open"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func", "func_fast"]
reason = "asynchronous reset pins, each through a two-stage synchronizer that times assertion and release"

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["scan_shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives the resets directly"

[[coverage.exclude]]
module = "karst_reset_sync"
text = ["test_mode ? rst_pin_n"]
reason = "the RTL benches hold test_mode at 0, as functional mode requires. The bypass is run on the stitched netlist by make scan-shift, which resets each domain alone and both together with test_mode at 1, pulses both clocks once, shifts every chain out and compares every register with a reset against a reference run through the synchronizers at test_mode 0"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32-bit words, so byte-address bits 1:0 select nothing, as the interface specification states"

# The twelve runs of the design's bench leave most write-queue entries unused,
# so mutants in those entries survive. This bench fills every entry of every
# queue behind held bins while the ROI link is stalled. Its second run refills
# entries 0 and 4 of every queue while the other waits, so that the two wake
# together and their age order decides which is written first. Its third run
# puts hits on the edges of the window matcher's split compare in every layer.
# The design's bench writes one set of layer radii a run, so the fourth run
# writes eight sets that give every radius every radix-4 triplet at every digit.
[[extra_bench]]
top = "karst_roi_queue_tb"
files = ["tb/karst_roi_queue_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=queue_fill", "+test=queue_age +roi_pace=6", "+test=window_edge", "+test=radius_digits"]
