Run 06: frozen outline and sign-off
===================================

The layout of run 04 had its macro columns centred, with 285 um bands on
both sides. The west band stayed empty, because the track input logic sits
in the channel, while every south-edge port routed north through the east
band. Global routing left 3 gcell edges over their reserved capacity beside
the channel-side corner of ``u_bank_7``.

Three changes followed, each judged after routing (the flow takes about
two and a half minutes):

* The columns start 200 um from the west edge, as the plan gives, so the
  east band grows to about 380 um. The overflow beside ``u_bank_7`` went,
  and 4 edges at the channel mouths of the middle gap took its place.
* The soft blockage that kept the east corner of the layer-3 macros clear
  now stands at the channel-side corner east of every column. The mouths
  cleared, and routed setup slack rose from +0.653 to +0.883 ns.
* The outline was fixed at RTL freeze, at commit ``f9fac7f`` (the
  specification's RTL freeze section). The standard cells of that layout
  measured 775,466 um2 with 56,663 um2 of taps, which at 46% with the macros
  gives a core of 2,680.88 x 1,914.88 um and a die of 2,721.36 x 1,958.40 um.

On the frozen outline the easternmost ``clk`` chain held only registers with
synchronous resets, and the layout check failed::

    check_layout: FAIL chain 6 end reset: ends on a sky130_fd_sc_hd__sdfxtp_1, which scan_out shows after reset

The stitcher now takes the nearest flip-flop with a reset from another chain
of the domain and gives that chain its last cell in exchange::

    scan: clk chain 6 takes its last cell from chain 5, 259.7 um away

Routing
-------

4 gcell edges in the middle of the channel, below the layer-1 column, exceed
their reserved capacity by one track each. None is short of physical tracks,
none lies in a gap, and detailed routing ends with no violation::

    [INFO GRT-9010] 4 gcell edges exceed the adjusted capacity by 4 tracks; all have free tracks.

Sign-off
--------

A whole run with ``--record`` on commit ``68c3992`` passed 29 checks in both
modes at the slow, typical and fast corners, in 31 minutes on twelve cores.
Only ``record`` failed, on its own row in the pending list, which was then
removed with the figures committed to ``runs/signoff.csv``::

    PASS  slack        45 of 45 items passed, 201 s
    PASS  electrical   19 of 19 items passed, 178 s
    PASS  gatesim      24 of 24 items passed, 195 s
    PASS  ir           2 of 2 items passed, 420 s
    PASS  lvs          10 of 10 items passed, 968 s
    PASS  drc          3 of 3 items passed, 1836 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row karst_roi:record: remove the row
    SIGNOFF FAIL karst_roi (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

A second whole run after that commit, on the same layout, passed every
check::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS karst_roi: 30 passed; not applicable: frozen, rebuilt, levels, faults

Worst paths, from the slack check::

    setup/func/ss_100C_1v60   0.78876 ns  roi_ready to u_roi_out.roi_data[16]$_DFFE_PP_/D
    output_setup/func/ss      1.1735 ns   u_roi_out.roi_data[13]$_DFFE_PP_/Q to roi_data[13]
    recovery/func/ss          6.2706 ns   u_core_reset_sync.stage2_q$_DFF_P_/Q to u_hit_writer.occupancy[228][2]$_DFFE_PP0P_/RESET_B
    hold/func/ff_n40C_1v95    0.089571 ns u_context_table.delay_tag[0][25]$_DFF_P_/Q to u_context_table.delay_tag[1][25]$_DFF_P_/D
    output_hold/func/ff       0.34067 ns  u_axi_regs.s_axi_rdata[31]$_DFFE_PP0P_/Q to s_axi_rdata[31]
    removal/func/ff           0.55153 ns  u_core_reset_sync.stage2_q$_DFF_P_/Q to u_lane_3.best_offset_q[3]$_DFFE_PP0P_/RESET_B

The worst slew is 0.877 ns at ``u_bank_1.u_sram/addr0[6]`` at the slow
corner. The IR drop is 0.24% on VDD and 0.23% on VSS, with the SRAMs at
7.1 mW each (56.7 mW for the eight), the 4 mW of the specification added to
what their Liberty gives.

The review path report (``make review-report``) gives, from the flow's
timer with the extracted parasitics::

    Paths                                        Corner Check Slack ns
    roi_ready to the output stage and credits    slow   setup   +0.757
    SRAM read data to capture registers          slow   setup   +3.371
    window update registers                      slow   setup   +1.087
    clk to axi_clk                               slow   setup   +1.347
    axi_clk to clk                               slow   setup   +1.037
    reset recovery and removal                   fast   hold    +0.562
    SRAM read data to capture registers          fast   hold    +0.118
    clk to axi_clk                               fast   hold    +0.180
    axi_clk to clk                               fast   hold    +0.296
    SRAM read address and select                 slew     0.837  u_bank_7.u_sram/addr1[6]

The own checks on this layout passed: the layout check, the equivalence
proof of the placed netlist (``make equiv-placed``), and the scan-shift and
reset simulations of the routed netlist (``make gates`` on ``6_final.odb``).

``make signoff SIGNOFF_CORES=12`` in a fresh clone of commit ``67a337a``
rebuilt everything from synthesis to GDS, ran those own checks and the whole
sign-off run in 36 minutes, and left the committed layout picture unchanged.
The clone has no lock folder beside it, so ``lock`` had nothing to compare
there::

    signoff: own checks passed and sign-off ran, see build/signoff/report.json
    SIGNOFF PASS karst_roi: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

=============================  ===============  ===============
Figure                         Run 05           Run 06
=============================  ===============  ===============
Setup slack, all modes         +0.771 ns        +0.789 ns
Hold slack, all modes          +0.101 ns        +0.090 ns
Power (workload)               132.9 mW         132.6 mW
Standard-cell area             773,160 um2      772,632 um2
Core / die area                5.091 / 5.286    5.134 / 5.330
                               mm2              mm2
Overflowed gcell edges         3                4
Checks passed                  27               30 (SIGNOFF PASS)
=============================  ===============  ===============

The standard-cell area here is sign-off's count, without taps, fill and
decap cells.
