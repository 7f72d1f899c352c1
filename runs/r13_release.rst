Run 13: release 1.2, three revisions from a clean checkout
==========================================================

A fresh clone of commit ``2143a24``, with an empty build folder, ran::

    make signoff SIGNOFF_CORES=12 SIGNOFF_ARGS=--release

It synthesized the frozen RTL, built the base layout, the ECO revision and
the metal-only revision with their views, ran the own checks of each, and
then ran sign-off with the release bars on all three configurations. The run
took 114 minutes on sign-off 1.6d. The builds and own checks took 15 of
them, and the three sign-off runs 33, 34 and 33 minutes, most of it in DRC.
Because the figures recorded in ``runs/signoff.csv`` by runs 11 and 12 were
already committed, the release runs came straight from the clean build, and
commit ``2143a24`` is release 1.2.

Own checks
----------

=======================================  ===================================
Check                                    Result
=======================================  ===================================
layout check on the placed layout        all passed
bench from a random register start       12 of 12 runs BENCH PASS
equivalence of the placed netlist        EQUIVALENT (exit 0)
scan shift and reset, base netlist       SCAN SHIFT PASS, NETLIST RESET PASS
ECO stage                                ECO PASS
ECO disturbance and frozen layout        eco-checks passed
scan shift and reset, ECO netlist        SCAN SHIFT PASS, NETLIST RESET PASS
metal-only splice                        PASS, 19 touched nets spliced
scan shift, metal-only netlist           SCAN SHIFT PASS, chain 4 with 2,049
reset and STATUS runs, metal-only        NETLIST RESET PASS, 4 of 4 BENCH PASS
views                                    6 SDCs, none sources another file
=======================================  ===================================

The metal-only stage wrote the same change report as in run 12: 19 nets
(8 new, 7 branched, 4 rerouted), 57 ``met2`` and 102 ``met3`` fill shapes
removed, every other net, cell, pin, blockage and power wire equal to the
ECO revision's. ``make meco-masks`` found the same eight GDS layers changed
(``mcon``, ``met1``, ``via``, ``met2``, ``via2``, ``met3`` and the fill of
``met2`` and ``met3``).

Sign-off
--------

Each configuration passed every check, with the record check comparing
every figure with ``runs/signoff.csv``::

    PASS  drc          3 of 3 items passed, 1969 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS karst_roi: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  frozen       6 of 6 items passed, 364 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS karst_roi_eco: 31 passed; not applicable: rebuilt, levels, faults

    PASS  frozen       11 of 11 items passed, 354 s
    PASS  faults       16 of 16 items passed, 105 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS karst_roi_meco: 32 passed; not applicable: rebuilt, levels

==================================  =================  =================  =================
Figure                              Base               ECO                Metal-only
==================================  =================  =================  =================
Setup slack, slow corner            +0.503 ns          +0.505 ns          +0.505 ns
Hold slack, fast corner             +0.074 ns (40 ps)  +0.070 ns (60 ps)  +0.070 ns (60 ps)
Power on the workload               135.2 mW           135.2 mW           135.2 mW
Static IR drop, worst rail          0.219%             0.219%             0.219%
Cell area, spares included          797,637 um2        798,929 um2        798,929 um2
Routed wire length                  4,561,190 um       4,554,200 um       4,554,827 um
Cells added, resized, moved         n/a                237, 233, 28       0, 0, 0
Nets rerouted (frozen check)        n/a                1,346              20
==================================  =================  =================  =================

The recorded slack, power, area and wire-length figures came out as
``runs/signoff.csv`` holds them from runs 11 and 12, to every digit written
there. The timing summary that the run wrote (``build/timing_summary.rst``)
has the same rows as ``runs/timing_summary.rst``.

Open
----

The frozen check of the metal-only revision again counts 20 nets rerouted.
The DEFs that the check wrote of the two layouts differ in their nets and
fill sections alone. The nets differ in exactly the 19 entries that the
splice reports, and the fill by the 159 shapes that the splice removed.
Every other section, components, pins, blockages and special nets included,
is equal. What the twentieth net in the count is remains untraced, and the
count is a reported figure with no limit on it, so nothing fails.
