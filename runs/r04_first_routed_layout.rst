Run 04: clock trees, routing and GDS
====================================

The netlist at 12 context entries with the corrected hit writer (46,554
cells) was taken from placement through clock trees, timing repair at the
slow and fast corners, global and detailed routing on met1 to met4, antenna
repair, decap and fill, to the final DEF and GDS and the hand-off views. The
whole flow takes under three minutes on eight threads after a netlist
change, and a rerun from the placed database gave a bit-identical DEF.

The first clock tree took 5.1 to 5.4 ns of insertion delay and 3,833 clock
buffers, because the tree builder aimed at a 163 ps slew at the slow corner,
and the ``axi_clk`` tree came out 2.7 ns shorter than the ``clk`` tree. Paths
between the two clocks then failed hold by 4.9 ns, so the run was stopped.
The tree script now aims at 0.25 ns of clock slew at the slow corner (about
150 ps at the typical one), clusters 24 sinks within 80 um, and pads the
``axi_clk`` root with eight buffers to the ``clk`` mean.

A first sign-off timing run of this layout failed output hold at the fast
corner by 0.19 ns on 41 ``s_axi_`` outputs, in both modes. The router's timer
credits the 0.27 to 0.81 ns spread of the ``axi_clk`` source latency back
between the launching register and the reference, and sign-off's timer does
not. The flow's own constraints now ask for 0.54 ns more hold margin on those
outputs, so the flow repairs them. The sign-off constraints are unchanged.

With layer adjustments of 0.5, 0.35, 0.2 and 0.15 about 70 gcell edges
overflowed, in the central channel and in the east band beside the read
address pins of ``u_bank_7``. With 0.4, 0.2, 0.1 and 0.1 and soft blockages
at the east corners of the layer-3 macros, 3 edges remain over their reserved
capacity by one or two tracks, none short of physical tracks, and detailed
routing ends with no violation.

=====================================  ==============================
Figure (flow's own timer, extracted)   Run 04
=====================================  ==============================
Setup WNS / TNS, ss 1.60 V 100 C       +0.752 ns / 0
Hold WNS, ff 1.95 V -40 C              +0.106 ns
Setup / hold, tt 1.80 V 25 C           +2.319 / +0.210 ns
Global-route overflow                  3 edges over reserved capacity
Detailed-route violations              0
Antenna violations                     0 (412 repaired after global
                                       routing, 1,012 in detailed routing)
Standard cells                         57,565 (773,049 um2)
Clock cells / hold buffers             4,785 / 2,131 (2.8% of cell area)
Utilization                            46.3% of 5.091 mm2
Wire                                   4.09 m on met1 to met4
=====================================  ==============================

The worst setup path is the ``roi_ready`` path of the design review's first
finding, from the pin through the output stage's select into
``u_roi_out.roi_data[33]``, at +0.752 ns within its 4.0 ns budget::

    roi_ready (in)                              12.613
    input496/X (sky130_fd_sc_hd__buf_12)        12.932
    _060190_/X (sky130_fd_sc_hd__and2_4)        13.460
    _060490_/X (sky130_fd_sc_hd__a221o_1)       14.398
    data required time                          15.150
    slack (MET)                                  0.752

Clock trees at the slow corner (``build/pnr/karst_roi_clocks_routed.rpt``,
written by ``flow/report_clocks.tcl``): ``clk`` reaches its 14,336 register
sinks in 4.08 to 4.35 ns and ``axi_clk`` its 287 in 4.28 to 4.40 ns. The SRAM
clock pins lie within -0.09 and +0.05 ns of the ``clk`` mean, and the
registers on each port interface within 0.083 ns of the mean (``hit_``). The
timer's own skew figure (2.49 ns for ``clk``) counts from the clock gates and
is not the register spread.

The scan-shift simulation passes on the routed netlist (eight chains, 2,048
and 287 cells, every cell checked), and the netlist reset check passes with
every control output known after reset.

Open: the 3 overflowed gcell edges. The pin placer groups the ``ref_`` and
``s_axi_`` pins in the south-east corner and the ``hit_`` pins in the
north-west, which drives the east-band congestion.
