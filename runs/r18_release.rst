Run 18: release 1.3, three revisions from a clean checkout
==========================================================

A fresh clone of commit ``2c3b3f0``, with an empty build folder, ran::

    make signoff SIGNOFF_CORES=14 SIGNOFF_ARGS=--release

It synthesized the frozen RTL, built the base layout with the pins of release
1.2, the ECO revision and the metal-only revision with their views, ran the
own checks of each, and then ran sign-off with the release bars on all three
configurations. The run took 94 minutes on sign-off 1.6d: the builds
and own checks took 13 of them, and the three sign-off runs 27, 27 and
28 minutes, most of it in DRC. The final DEFs of the three revisions came out
byte for byte equal to those of run 17 in the working tree. Because run 17
had recorded its figures in ``runs/signoff.csv``, the release runs came
straight from the clean build, and commit ``2c3b3f0`` is release 1.3.

Own checks
----------

=======================================  ====================================
Check                                    Result
=======================================  ====================================
layout check on the placed layout        all passed
bench from a random register start       12 of 12 runs BENCH PASS
equivalence of the placed netlist        EQUIVALENT (exit 0)
scan shift and reset, base netlist       SCAN SHIFT PASS, NETLIST RESET PASS
ECO stage                                ECO PASS
ECO disturbance and frozen layout        eco-checks passed
scan shift and reset, ECO netlist        SCAN SHIFT PASS, NETLIST RESET PASS
metal-only splice                        PASS, 25 touched nets spliced
metal-only timing, both modes            passed
scan shift, metal-only netlist           SCAN SHIFT PASS, chain 5 with 2,051
reset and STATUS runs, metal-only        NETLIST RESET PASS, 4 of 4 BENCH PASS
views                                    6 SDCs, none sources another file
=======================================  ====================================

Sign-off
--------

Each configuration passed every check, with the record check comparing
every figure with ``runs/signoff.csv``::

    PASS  drc          3 of 3 items passed, 1628 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS karst_roi: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

    PASS  frozen       6 of 6 items passed, 348 s
    PASS  drc          3 of 3 items passed, 1585 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS karst_roi_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

    PASS  frozen       11 of 11 items passed, 259 s
    PASS  drc          3 of 3 items passed, 1518 s
    PASS  faults       16 of 16 items passed, 132 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS karst_roi_meco: 31 passed; not applicable: lock, rebuilt, levels

The lock check had nothing to compare in the clone, whose folder has no lock
folder beside it, so it stood as not applicable there. In the working tree
at the same commit, ``signoff lock`` gave ``LOCK PASS`` (0 of 99 locked files
missing or changed, no pending row off the locked list), and ``signoff run
--only lock`` passed on each of the three configurations.

==================================  =================  =================  =================
Figure                              Base               ECO                Metal-only
==================================  =================  =================  =================
Setup slack, worst                  +0.821 ns          +0.617 ns          +0.617 ns
Hold slack, fast corner             +0.070 ns (40 ps)  +0.056 ns (60 ps)  +0.056 ns (60 ps)
Power on the workload               82.60 mW           82.60 mW           82.60 mW
Static IR drop, worst rail          0.198%             0.198%             0.198%
Cell area, spares included          789,151 um2        789,081 um2        789,081 um2
Routed wire length                  4,720,320 um       4,719,660 um       4,721,610 um
Cells added, resized, moved         n/a                32, 50, 3          0, 0, 0
Nets rerouted (frozen check)        n/a                195                26
==================================  =================  =================  =================

The recorded slack, power, area and wire-length figures came out as
``runs/signoff.csv`` holds them from run 17, to every digit written there.
The timing summary that the run wrote (``build/timing_summary.rst``) has the
same rows as ``runs/timing_summary.rst``.

CI
--

``.ci/run`` in a fresh clone of commit ``1596d99`` (the record of this run on
top of the release commit) with an empty HOME passed 22 of its 22 steps in
12 minutes. A first such run failed one step: sign-off's mutant check
stopped before its draw with ``the bench did not start: prlimit: failed to
execute .../bench0/test=core_reset.sh: Text file busy``, a file that the
check writes and starts itself. ``make mutants`` in the same clone then
passed, and so did the whole second run. The failure is listed here as a
launch race of the check, seen once.

Release 1.2
-----------

Release 1.2 still builds from its commit: a clean clone of ``2143a24`` ran
``make synth place`` on this machine at its eight threads, and its pin list
gave the pin table of the integration notes to the shape. Its routed
layouts and sign-off were not run again here.

Open
----

* The 18 global-route edges over their reserved capacity (run 17).
* The ``rtl`` check's 477 compare points on random cycles.
* Mutant 32, an address bit of one write port of write queue 0's age matrix,
  survived the ECO draw (the draw caught 27 of 30 on each revision by the
  design's own bench, as the release bar reads it, and 20 of 20 control
  mutants). No test catches it yet (run 20 gives how it stops a queue).
* The mutant check's launch race seen once in CI (section CI).
* The frozen check's count of 26 nets rerouted against the stage's 25,
  traced as far as the check's own DEFs go (run 17).
