# Karst-ROI metal-only ECO revision sign-off configuration

include = "signoff/karst_roi_meco.limits.toml"
design = "eco/karst_roi_meco.json"

# The AXI clock is the core clock divided by two in the chip's clock unit
related_clocks = [["clk", "axi_clk"]]

# The revision changes the function, so the patched RTL is synthesized again
# and that netlist is the reference. Sign-off reads the DEF because it can't
# read the router's own database.
# Power mode
# Power, its goal and the IR drop are judged in the main mode at 80.16 MHz.
# The fast grade's drop is measured by running the power and IR checks alone
# with power_mode set to func_fast and the workload at its period, in an
# output folder of their own.
# The revision's bench runs carry +revision=meco, so the workload names that run.
[vars]
power_mode = "func"
power_workload = "test=workload,revision=meco"

[power]
mode = "$power_mode"
workload = "$power_workload"

[files]
synth = "build/syn_meco/karst_roi.v"
def = "build/meco/karst_roi_meco.def"
gds = "build/meco/karst_roi_meco.gds"

# Frozen parts of the routed ECO revision
# The change is made in metal on spare cells, so every cell keeps its master
# and place and nothing is listed as an exception. The stage routes on met1
# to met3, so met4 and above stay as they were, fill included. The macros and
# the power grid are held by base_layers and the met4 and met5 layers, and
# the stage checks that every power wire equals the ECO revision's.
[frozen]
start = "build/eco/karst_roi_eco.def"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["met4", "via3", "met5", "via4"]

[[mode]]
name = "func"
sdc = ["eco/karst_roi_eco_func.sdc"]

[[mode]]
name = "func_fast"
sdc = ["eco/karst_roi_eco_func_fast.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["eco/karst_roi_eco_scan_shift.sdc"]

# The twelve runs of the design's bench leave most write-queue entries unused
# and write one set of layer radii a run, so the revision takes the base's
# second bench as well (see signoff/karst_roi.toml): filled queues behind
# held bins, the age order of two waking entries, the edges of the window
# matcher's split compare, and every radix-4 triplet of every radius digit.
[[extra_bench]]
top = "karst_roi_queue_tb"
files = ["tb/karst_roi_queue_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=queue_fill", "+test=queue_age +roi_pace=6", "+test=window_edge", "+test=radius_digits"]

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

# Faults of the STATUS patch
# Each one mutates a term of the patched lines, inverted, stuck or dropped, in
# the way the mutant draw would, and the bench must fail on it. The draw over
# all modules seldom lands on these few lines.

[[fault]]
patch = "tests/faults/meco_clear_dropped.patch"
build = "make -s meco-rtl"
fails = "bench"

[[fault]]
patch = "tests/faults/meco_clear_inverted.patch"
build = "make -s meco-rtl"
fails = "bench"

[[fault]]
patch = "tests/faults/meco_clear_stuck.patch"
build = "make -s meco-rtl"
fails = "bench"

[[fault]]
patch = "tests/faults/meco_clear_value.patch"
build = "make -s meco-rtl"
fails = "bench"

[[fault]]
patch = "tests/faults/meco_condition_inverted.patch"
build = "make -s meco-rtl"
fails = "bench"

[[fault]]
patch = "tests/faults/meco_reset_inverted.patch"
build = "make -s meco-rtl"
fails = "bench"

[[fault]]
patch = "tests/faults/meco_reset_lost.patch"
build = "make -s meco-rtl"
fails = "bench"

[[fault]]
patch = "tests/faults/meco_set_inverted.patch"
build = "make -s meco-rtl"
fails = "bench"

[[fault]]
patch = "tests/faults/meco_set_stuck_high.patch"
build = "make -s meco-rtl"
fails = "bench"

[[fault]]
patch = "tests/faults/meco_set_stuck_low.patch"
build = "make -s meco-rtl"
fails = "bench"

[[fault]]
patch = "tests/faults/meco_set_value.patch"
build = "make -s meco-rtl"
fails = "bench"

[[fault]]
patch = "tests/faults/meco_set_wins.patch"
build = "make -s meco-rtl"
fails = "bench"

[[fault]]
patch = "tests/faults/meco_status_constant.patch"
build = "make -s meco-rtl"
fails = "bench"

[[fault]]
patch = "tests/faults/meco_status_inverted.patch"
build = "make -s meco-rtl"
fails = "bench"

[[fault]]
patch = "tests/faults/meco_status_stuck_high.patch"
build = "make -s meco-rtl"
fails = "bench"

[[fault]]
patch = "tests/faults/meco_status_stuck_low.patch"
build = "make -s meco-rtl"
fails = "bench"
