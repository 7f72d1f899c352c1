Run 03: placement at 12 entries on the derived outline
======================================================

The netlist at 12 context entries (45,972 cells, 591,984 um2, run 01) was
placed on the outline that the flow now derives from the measured cell
area. The tap step reported 742,146 um2 of cells, which gives a core of
2,669.84 by 1,906.72 um (5.091 mm2) at 46% and 1.4:1, a die of 2,710.32 by
1,950.24 um, bands of about 285 um east and west and 203 um north and
south, and a central channel of 706.5 um. The macro columns now start on
whole sites, so each gap is 60.26 um.

At the slow corner with ideal clocks the worst slack is +0.09 ns and the
total negative slack is zero. The worst paths are the first cycle of the
window update (the multiply of refined curvature by the layer radius with
phi0 folded in) and the projector's first multiply stage.

::

    worst slack max 0.09
    tns max 0.00
    u_window_update.phase_1_q[55]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)   11.62   11.53    0.09 (MET)
    u_window_update.phase_1_q[54]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)   11.63   11.48    0.15 (MET)
    u_projector.spread_2_q[43]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)      11.63   11.23    0.39 (MET)

Utilization after placement is 45.1% (cells, taps and macros over the core),
and the layout check passes on every item: macro rows and orientations,
60.26 um gaps, 706.5 um channel, soft blockages in the six gaps, keep-outs,
all 394 pins on their edges on met2 and met3, routing layers met1 to met4,
and eight chains (seven of 2,048 cells on ``clk``, one of 287 on
``axi_clk``) with no chain ending on a synchronizer's first stage. The scan
wiring estimate is 254 mm. The early sign-off run on the placed DEF passed
lock, sdc, constrained, exceptions and placement.

The picture shows the logic in the central channel and the east band, next
to the ROI pins and the south-east corner where the AXI and refined-track
pins sit. The north and south bands are almost empty, so the write data of
each row reaches its far-face write port through the 60 um gaps. Timing
holds at placement; routing will show whether the gaps carry that load.

Not checked in this run: clock trees, routing, hold, IR drop.
