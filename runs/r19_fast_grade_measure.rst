Run 19: release 1.3 timed in the fast grade
============================================

This run times the release 1.3 routed base (commit ``2c3b3f0``, the run 18
layout) in the new mode ``func_fast``: ``clk`` at 10.848 ns, ``axi_clk`` at
21.696 ns, the fast grade's port budgets, 0.37 ns of setup uncertainty and
5% OCV. Nothing was changed on the layout. It is the reason for the RTL
change of release 1.4.

``flow/report_grade.tcl`` read the run 18 database with the parasitics that
sign-off extracted for it, one corner a session, and listed every endpoint
with under 0.5 ns of setup slack, the worst slack of each start and end unit,
and the register groups that the plan names. The command was::

    make grade-report GRADE_DB=<run 18>/build/pnr/results/sky130hd/karst_roi/base/6_final.odb \
        GRADE_SPEF_DIR=<run 18>/build/signoff/parasitics GRADE_SPEF_PREFIX= GRADE_SDC=func_fast

and again with ``GRADE_SDC=func`` for the release 1.3 paths.

Fast grade by corner
--------------------

Only the slow corner fails. At the typical and fast corners no endpoint
comes within 0.5 ns of failing.

=======  =========  ==========  ===========
Corner   WNS ns     TNS ns      Failing
=======  =========  ==========  ===========
slow     -0.807     -96.507     271
typical  +0.876     0           0
fast     +1.451     0           0
=======  =========  ==========  ===========

Failing endpoints at the slow corner by slack:

==================  =========
Slack ns            Endpoints
==================  =========
-0.807 to -0.5      79
-0.5 to -0.25       91
-0.25 to -0.1       68
-0.1 to 0           33
==================  =========

Worst setup slack at the slow corner by start and end unit, with the number
of failing endpoints:

================================  =========  =======
Start unit to end unit            Worst ns   Failing
================================  =========  =======
u_axi_regs to u_window_update     -0.807     36
u_axi_regs to u_projector         -0.742     93
u_scheduler to u_lane_0           -0.727     2
u_lane_2 to u_refit               -0.724     11
u_track_in to u_projector         -0.711     17
u_lane_1 to u_refit               -0.707     11
u_lane_3 to u_refit               -0.646     9
u_lane_0 to u_refit               -0.642     10
u_refit to u_refit                -0.628     13
u_projector to u_projector        -0.589     20
``roi_ready`` to u_roi_out        -0.585     2
u_bank_4 to u_lane_2              -0.509     1
u_bank_2 to u_lane_1              -0.406     1
u_scheduler to u_scheduler        -0.400     36
u_hit_writer to u_hit_writer      -0.351     4
u_bank_3 to u_lane_1              -0.303     1
u_scheduler to u_lane_3           -0.249     1
u_scheduler to u_lane_2           -0.156     1
``trk_`` ports to u_track_in      -0.094     1
u_hit_writer to u_axi_regs        -0.037     1
================================  =========  =======

Named groups
------------

The groups that the plan expects near the limit, worst setup slack in ns:

===============================================  =======  =======  =======  =======
Group                                            slow     typical  fast     ``func``
                                                                            slow
===============================================  =======  =======  =======  =======
window update, first cycle (to the centre)       -0.807   +4.354   +6.416   +0.820
window update, second cycle (to the bin)         +0.805   +5.760   +7.739   +2.432
refit multiplier tree                            -0.724   +4.758   +6.804   +0.903
matcher multiplier trees                         -0.727   +4.946   +7.289   +0.900
SRAM capture registers                           +2.764   +3.623   +3.985   +3.578
clock-gate enables                               -0.351   +1.077   +1.533   +1.276
``roi_ready`` to the output stage and credits    -0.585   +0.876   +1.451   +1.042
ROI output skid                                  -0.585   +0.876   +1.451   +1.042
pass scheduler                                   -0.400   +3.451   +4.169   +1.227
ROI head gate                                    -0.056   +1.077   +1.533   +1.571
``clk`` to ``axi_clk``                           +1.133   +3.076   +3.851   +1.947
``axi_clk`` to ``clk``                           -0.807   +3.452   +3.748   +0.820
===============================================  =======  =======  =======  =======

The ten worst paths of release 1.3
----------------------------------

These are the ten worst ``func`` setup paths of the run 18 layout at the slow
corner, one per endpoint. The launch and capture columns are the clock
network delays at the two registers (for ``trk_event[0]``, the port's
reference). The data path is split into clock-to-output, buffers and
inverters, adder cells (full and half adders, majority gates) and other
logic. The setup column is the capture register's library setup time.

======================================  ====================================  ======  ======  =======  =====  =====  =====  =====  =====  ======
Start                                   End                                   Slack   Launch  Capture  Clk-Q  Buf    Adder  Logic  Setup  Stages
======================================  ====================================  ======  ======  =======  =====  =====  =====  =====  =====  ======
u_axi_regs.g_layer[2].radius_q[2]       u_window_update.phase_1_q[41]         +0.820  5.332   4.648    0.73   0.76   3.10   5.56   0.45   27
u_axi_regs.g_layer[1].radius_q[1]       u_window_update.phase_1_q[27]         +0.860  5.255   4.662    0.79   0.74   3.21   5.48   0.44   30
u_axi_regs.g_layer[0].radius_q[3]       u_window_update.phase_1_q[13]         +0.881  5.226   4.655    0.78   0.70   3.85   4.88   0.44   32
``trk_event[0]``                        u_track_in.trk_ready                  +0.884  5.157   4.599    0.00   1.56   1.80   1.62   0.68   11
u_axi_regs.g_layer[0].radius_q[8]       u_projector.deflection_high_1_q[19]   +0.885  5.236   4.650    0.68   1.19   4.83   3.49   0.44   25
u_axi_regs.g_layer[3].radius_q[7]       u_projector.rise_high_1_q[79]         +0.885  5.320   4.642    0.72   1.24   4.87   3.27   0.45   26
u_axi_regs.g_layer[0].radius_q[1]       u_projector.deflection_low_1_q[19]    +0.887  5.251   4.654    0.78   1.26   4.21   3.93   0.44   29
u_scheduler.lane_zc[0]                  u_lane_0.in_window_q[1]               +0.900  5.103   4.726    0.87   0.34   6.14   2.92   0.65   24
u_lane_2.best_offset_q[1]               u_refit.bend_term_1_q[46]             +0.903  5.081   4.626    0.67   1.64   6.13   2.01   0.44   24
u_track_in.out_data[46]                 u_projector.rise_low_1_q[75]          +0.916  5.014   4.686    0.83   2.36   4.94   2.54   0.28   26
======================================  ====================================  ======  ======  =======  =====  =====  =====  =====  =====  ======

The worst path of all, as the report gives it (stage delays in ns)::

    5.332   clock network delay (axi_clk, 0.81 ns of it the divider's late source latency)
    0.728   u_axi_regs.g_layer[2].radius_q[2]/Q (sdfxtp_2)
    0.243   rebuffer21013/X (buf_2)
    0.251   rebuffer16455/X (buf_6)
    0.160   _035816_/Y (inv_16)
    0.653   _054653_/X (a21o_4)      partial products
    0.647   _054654_/X (or2_4)
    0.663   _054663_/X (o221a_2)
    1.003   _054668_/SUM (fa_2)      compressor tree
    1.141   _054704_/SUM (fa_2)
    0.961   _054794_/SUM (fa_2)
    ...     17 more stages of the carry-propagate add
    4.648   clock network delay at u_window_update.phase_1_q[41]

Causes
------

* Every path launches late and captures early. Over all ``clk`` registers
  the tree spread 0.583 ns at the slow corner (4.563 to 5.146 ns), and the
  failing paths run from registers near the late end to registers near the
  early end, which costs them 0.38 to 0.68 ns.
* The configuration paths start at ``axi_clk`` registers in the AXI
  register file. ``axi_clk`` reaches its pin up to 0.81 ns after ``clk``
  (the divider in the chip's clock unit), and the register file lies far from
  the projector and window update, so 0.7 to 1.3 ns go to the launch and
  the wire before the multiply starts.
* The refit's multiplier takes ``best_offset`` straight from the four
  matchers in the channels, with 1.6 ns of buffers to spread it over the
  partial products. The track bus into the projector takes 2.4 ns of buffers
  across the die from the west band.
* The matcher's window compare (``in_window_q``) and the refit's and
  projector's second stages are adder chains of 6 to 9 full adders and a
  carry-propagate add, about 8 ns of logic.
* ``roi_ready`` reaches the output stage's valid and the head gate's enable
  through four gates after its 8.1 ns input delay, which leaves 2.38 ns in
  the block at 10.848 ns.
* The worst clock-gate enable (the hit writer's spare gate) is captured at
  the gate's clock pin, 2.25 ns earlier in the tree than its launching
  register.

The window update's second cycle has +0.805 ns in the fast grade, and its
first cycle fails only through the configuration path. With the radius in a
``clk`` register beside the multiply, the first cycle loses the 1.9 ns of
launch and wire that this path carries, so the cut of the window update is
made on its configuration input and nothing moves into the second cycle.
