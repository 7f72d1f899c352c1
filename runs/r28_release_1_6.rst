Run 28: release 1.6, three revisions from a clean checkout
==========================================================

A fresh clone of commit ``8522c31``, with an empty build folder, ran::

    make signoff SIGNOFF_CORES=14 SIGNOFF_ARGS=--record

It synthesized the release 1.6 RTL (``cd1149b``), built the base layout, the
ECO revision and the metal-only revision with their views, ran the own checks
of each, measured the fast grade's power and IR drop, and then ran sign-off
on all three configurations with ``--record``, on sign-off 1.6d. The base
layout's global route and timing equal those of the last layout of run 27, so
the same flow gives the same layout from a clean checkout. It took 2 hours 6 minutes.
CI (``.ci/run`` with an empty ``HOME``) ran beside it in fresh clones, first
of ``8522c31`` and then of ``f779598``.

The clone lay outside the checkout's folder, where sign-off's lock check
finds no lock to compare with and reports it as not applicable. That check
was run alone on each configuration in the checkout instead, and passed
(``PASS  lock  3 of 3``, ``2 of 2`` and ``2 of 2``).

Own checks
----------

=======================================  ====================================
Check                                    Result
=======================================  ====================================
floorplan and scan checks                every check passed
bench from a random register start       12 of 12 runs BENCH PASS
equivalence of the placed netlist        EQUIVALENT (exit 0)
scan shift and reset, base netlist       SCAN SHIFT PASS, NETLIST RESET PASS
ECO stage                                ECO PASS, 10 added, 8 resized
ECO disturbance and frozen layout        eco-checks passed, hold buffers 3.71%
scan shift and reset, ECO netlist        SCAN SHIFT PASS, NETLIST RESET PASS
metal-only splice                        PASS, 19 touched nets spliced
metal-only checks                        meco-checks passed
=======================================  ====================================

Sign-off
--------

Lines from the three reports::

    PASS  bench        16 of 16 items passed, 150 s
    PASS  coverage     4 of 4 items passed, 220 s
    PASS  mutants      2 of 2 items passed, 587 s
    PASS  drc          3 of 3 items passed, 2016 s
    SIGNOFF PASS karst_roi: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS karst_roi_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    PASS  frozen       11 of 11 items passed, 386 s
    PASS  faults       16 of 16 items passed, 302 s
    SIGNOFF PASS karst_roi_meco: 30 passed; not applicable: lock, rebuilt, levels, record
    signoff: own checks passed and the three sign-off runs ran, see build/signoff, build/signoff_eco and build/signoff_meco

The mutant check of the base gives 96.7% of all mutants and 100.0% of those
in control logic by the design's testbench alone, against the release bars
of 26 and 14 of 30 and 20. The survivor, mutant 9, holds bit 13 of a
forwarded hit of ``u_bank_3`` at 1, which every hit of that bank carries
(specification, section Mutants). Coverage gives 99.8% of lines and of
branches by that testbench. The one branch that no run reaches is the
pointer to the older closed half when both halves close in one cycle
(``karst_hit_writer.sv``, line 826).

The fast grade's power and IR run (``make ir-fast``) passed both checks,
with 92.97 mW against 85.02 mW in ``func``.

Figures
-------

``runs/timing_summary.rst`` gives the slack and slew by mode and corner, and
``runs/signoff.csv`` the recorded figures.

==============================  ================  ================  ================
Figure                          Release 1.5       Release 1.6       Release 1.6
                                (run 26), base    (run 28), base    ECO, metal-only
==============================  ================  ================  ================
setup, ``func``, slow           +1.461 ns         +1.216 ns         +1.216, +1.216
setup, ``func_fast``, slow      +0.293 ns         +0.049 ns         +0.049, +0.049
hold, fast corner               +0.073 ns         +0.017 ns         +0.029, +0.030
worst slew                      0.896 ns          0.567 ns          0.567, 0.567
synthesized cells               49,565            52,529            same, 52,426
cell area                       842,432 um2       896,417 um2       896,487 um2
wire length                     4.931 m           5.558 m           5.558 m, 5.559 m
power, ``workload``             84.01 mW          85.02 mW          85.03 mW
global-route edges over         27                57                n/a
==============================  ================  ================  ================

The base's worst setup path in the fast grade runs from ``roi_ready`` to the
ROI output register. Its slack fell from +0.293 ns in release 1.5 to
+0.049 ns. The mean ``clk`` insertion delay at the slow corner was 6.110 ns
against 5.678 ns, and the 5% derate on the longer delay costs the port path
more. The base's worst hold path is the hop from ``scan_in[1]``
to the first cell of its chain at the fast corner, +0.017 ns after the 40 ps
uncertainty. The ECO revision keeps the same setup paths and +0.029 ns of hold
at 60 ps.

Sign-off's frozen check counts 43 nets rerouted in the ECO revision.
``scripts/def_net_changes.py`` on the check's own DEFs gives 42 nets changed
or new and one more written in another order only, and the fill changes as
well (817,263 to 817,224 shapes). In the metal-only revision the check counts 20 against the 19 nets
changed or new that the script finds (10 changed, 9 new), with the fill
changing from 817,224 to 817,209 shapes. Both counts are one above the nets,
as in runs 23 and 26, and the check's report does not name the extra item.
The metal-only revision's worst ``scan_shift`` setup path is +9.793 ns,
from ``s_axi_araddr[8]`` to ``s_axi_rdata[10]``, against +10.336 ns in the
other two.

Not run: ``signoff run --release`` on the three configurations. The mutant
and coverage figures that bind at a release are given above from the
ordinary runs, and the release bars were not run as such.
