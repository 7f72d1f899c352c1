Run 11: release 1.1, both revisions from a clean checkout
=========================================================

A fresh clone of commit ``248ae18``, with an empty build folder, ran
``make signoff SIGNOFF_CORES=13 SIGNOFF_ARGS=--record``. It synthesized the
frozen RTL, built the base layout with its views and reports, ran the own
checks, built the ECO revision on the routed base with its views and checks,
and ran sign-off in full on both configurations. The run took
76 minutes, 68 of them in the two sign-off runs and most of those in DRC.

The base and ECO DEFs, the insertion report and the review path report came
out byte for byte as in run 10, and so did the sign-off figures of run 10's
partial runs, so every figure of run 10 holds for this
build. ``runs/signoff.csv`` holds the figures that this run recorded.

Own checks
----------

======================================  ==================================
Check                                   Result
======================================  ==================================
layout check on the placed layout       all passed
bench from a random register start      12 of 12 runs BENCH PASS
equivalence of the placed netlist       EQUIVALENT (exit 0)
scan shift and reset, base netlist      SCAN SHIFT PASS, NETLIST RESET PASS
ECO stage                               ECO PASS
ECO disturbance and frozen layout       eco-checks passed
scan shift and reset, ECO netlist       SCAN SHIFT PASS, NETLIST RESET PASS
======================================  ==================================

Sign-off
--------

The base configuration::

    PASS  slack        45 of 45 items passed, 221 s
    PASS  mutants      2 of 2 items passed, 236 s
    PASS  ir           2 of 2 items passed, 472 s
    PASS  lvs          10 of 10 items passed, 1030 s
    PASS  drc          3 of 3 items passed, 1919 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS karst_roi: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The ECO configuration::

    PASS  slack        45 of 45 items passed, 223 s
    PASS  mutants      2 of 2 items passed, 235 s
    PASS  frozen       6 of 6 items passed, 398 s
    PASS  ir           2 of 2 items passed, 455 s
    PASS  lvs          10 of 10 items passed, 1154 s
    PASS  drc          3 of 3 items passed, 2170 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS karst_roi_eco: 30 passed; not applicable: rebuilt, levels, faults, record

==================================  =================  =================
Figure                              Base               ECO
==================================  =================  =================
Setup slack, slow corner            +0.503 ns          +0.505 ns
Hold slack, fast corner             +0.074 ns (40 ps)  +0.070 ns (60 ps)
Power on the workload               135.2 mW           135.2 mW
Static IR drop, worst rail          0.219%             0.219%
Cell area, spares included          797,637 um2        798,929 um2
Routed wire length                  4,561,190 um       4,554,200 um
==================================  =================  =================

The base's worst hold slack at 60 ps would be +0.054 ns, so the ECO keeps
16 ps more than the base at the ECO's uncertainty. The timing summary
(``runs/timing_summary.rst``) gives both revisions by mode and corner.

Release runs
------------

``signoff run --release`` ran on each configuration on the release commit
``1d173f8``, in the same build folder. That commit differs from ``248ae18``
in documents, recorded figures and the clock-level report target. Both
passed, with every recorded figure matched::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS karst_roi: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS karst_roi_eco: 31 passed; not applicable: rebuilt, levels, faults

They took 29 and 31 minutes at 13 cores.
