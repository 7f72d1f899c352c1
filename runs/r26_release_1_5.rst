Run 26: release 1.5, three revisions from a clean checkout
==========================================================

A fresh clone of commit ``f7c6225``, with an empty build folder, ran::

    make signoff SIGNOFF_CORES=14 SIGNOFF_ARGS=--record

It synthesized the release 1.5 RTL (``98ebd2c``), built the base layout, the
ECO revision and the metal-only revision with their views, ran the own checks
of each, measured the fast grade's power and IR drop, and then ran sign-off
on all three configurations with ``--record``, on sign-off 1.6d. The base,
ECO and metal-only DEFs and netlists are those of run 25, and every figure
below that run 25 also gives is the same.

The clone lay outside the checkout's folder, where sign-off's lock check
finds no lock to compare with and reports it as not applicable. That check
was run alone on each configuration at ``f7c6225`` in the checkout instead,
and passed (``PASS  lock  3 of 3``, ``2 of 2`` and ``2 of 2``).

Own checks
----------

=======================================  ====================================
Check                                    Result
=======================================  ====================================
floorplan and scan checks                every check passed
bench from a random register start       12 of 12 runs BENCH PASS
equivalence of the placed netlist        EQUIVALENT (exit 0)
scan shift and reset, base netlist       SCAN SHIFT PASS, NETLIST RESET PASS
ECO stage                                ECO PASS, 38 added, 3 resized
ECO disturbance and frozen layout        eco-checks passed, hold buffers 3.15%
scan shift and reset, ECO netlist        SCAN SHIFT PASS, NETLIST RESET PASS
metal-only splice                        PASS, 20 touched nets spliced
metal-only checks                        meco-checks passed
=======================================  ====================================

Sign-off
--------

Lines from the three reports::

    PASS  bench        16 of 16 items passed, 79 s
    PASS  coverage     4 of 4 items passed, 160 s
    PASS  mutants      2 of 2 items passed, 457 s
    PASS  lvs          10 of 10 items passed, 985 s
    PASS  drc          3 of 3 items passed, 1894 s
    SIGNOFF PASS karst_roi: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS karst_roi_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    PASS  frozen       11 of 11 items passed, 415 s
    SIGNOFF PASS karst_roi_meco: 30 passed; not applicable: lock, rebuilt, levels, record
    signoff: own checks passed and the three sign-off runs ran, see build/signoff, build/signoff_eco and build/signoff_meco

The mutant check of the base gives 100.0% of all and of control mutants by
the design's testbench alone. Coverage gives 100.0% of lines and 99.8% of
branches by that testbench. The one branch that no run reaches is the
pointer to the older closed half when both halves are closed after a
handover cycle (``karst_hit_writer.sv``, line 813).

The fast grade's power and IR run (``make ir-fast``) passed both checks,
with 91.80 mW against 84.01 mW in ``func``.

Figures
-------

``runs/timing_summary.rst`` gives the slack and slew by mode and corner, and
``runs/signoff.csv`` the recorded figures.

==============================  ================  ================  ================
Figure                          Release 1.4.1     Release 1.5       Release 1.5
                                (run 24), base    (run 26), base    ECO, metal-only
==============================  ================  ================  ================
setup, ``func``, slow           +1.486 ns         +1.461 ns         +1.461, +1.461
setup, ``func_fast``, slow      +0.267 ns         +0.293 ns         +0.088, +0.088
hold, fast corner               +0.044 ns         +0.073 ns         +0.061, +0.061
worst slew                      1.039 ns          0.896 ns          0.678, 0.678
synthesized cells               48,906            49,565            same, 49,301
cell area                       836,689 um2       842,432 um2       842,602 um2
wire length                     5.065 m           4.931 m           4.928 m, 4.929 m
power, ``workload``             84.96 mW          84.01 mW          84.02 mW
global-route edges over         25                27                n/a
==============================  ================  ================  ================

Sign-off's frozen check counts 209 items in the ECO revision and 21 in the
metal-only revision. ``scripts/def_net_changes.py`` on the check's own DEFs
gives 208 and 20 nets changed or new, so the count is one above the nets in
both, as in run 23, and the fill changes as well (886,429 to 886,737 and
886,737 to 886,636 shapes). The ECO revision's worst ``func_fast`` setup
path is +0.088 ns, under the base's +0.293 ns and above the stage's 50 ps
floor.

Not run: ``signoff run --release`` on the three configurations. The
mutant and coverage figures that bind at a release are given above from the
ordinary runs, and the release bars were not run as such.
