Run 05: first whole sign-off run
================================

The routed layout of run 04 (commit ``64cca79``) was judged by a whole
sign-off run in both modes at the slow, typical and fast corners. It took
about 55 minutes on twelve cores, most of it in the DRC deck.

27 checks passed, among them bench, coverage, mutants, size, rtl, equiv,
crossings, placement, macros, grid, routing, antenna, power, ir, drc, lvs,
corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions
and goals. Three failed::

    FAIL  structure    fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input":
                       s_axi_araddr[0], s_axi_araddr[1], s_axi_awaddr[0], s_axi_awaddr[1]
    FAIL  gatesim      fail synth/test=workload: fails from ones: BENCH FAIL, after: ERROR 18.714 ns cycle 1:
                       ROI record 0: expected 0080d0bd2140 ... seen ffffffffffff
    ERROR record       runs/signoff.csv has no row for karst_roi: run once with --record, and commit it
    figures: synth_cells=46546 die_area_um2=5.2858e+06 core_area_um2=5.0906e+06 cell_area_um2=7.7316e+05
             power_mw=132.93 period_ns=12.475 setup_slack_ns=0.77149 hold_slack_ns=0.10071

The unread inputs are the byte-address bits of the word-aligned register
file, now listed with their reason, and the structure check passes. Gate
simulation failed from its all-ones start because the testbench took the
netlist's power-up ``roi_valid`` as a record in cycle 1, before the reset
synchronizer had acted. The testbench now judges outputs only after the
first core reset, and the RTL bench check passes with that change. Gate
simulation and the recorded run were not repeated and stay open in
``signoff/pending``.

=============================  ===============
Figure                         Run 05
=============================  ===============
Setup slack, all modes         +0.771 ns
Hold slack, all modes          +0.101 ns
Power (workload)               132.9 mW
Standard-cell area             773,160 um2
Core / die area                5.091 / 5.286 mm2
=============================  ===============
