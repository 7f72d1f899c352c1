Run 22: release 1.4, three revisions from a clean checkout
==========================================================

A fresh clone of commit ``015222e``, with an empty build folder, ran::

    make signoff SIGNOFF_CORES=14 SIGNOFF_ARGS=--record

It synthesized the frozen RTL (``d8a42b9``), built the base layout with
placement, repair and the clock tree driven by ``func_fast``, the ECO
revision and the metal-only revision with their views, ran the own checks of
each, measured the fast grade's power and IR drop, and then ran sign-off on
all three configurations with ``--record``. The run took 123 minutes on
sign-off 1.6d.

The base and ECO revisions passed. The metal-only revision failed four
checks, each at its configuration, not at its layout (below). After commit
``91e5e4a`` mended the configuration, the metal-only sign-off ran again in
the same clone, on the same build, with ``--record``.

Own checks
----------

=======================================  ====================================
Check                                    Result
=======================================  ====================================
bench from a random register start       12 of 12 runs BENCH PASS
equivalence of the placed netlist        EQUIVALENT (exit 0)
scan shift and reset, base netlist       SCAN SHIFT PASS, NETLIST RESET PASS
ECO stage                                ECO PASS, 27 added, 8 resized
ECO disturbance and frozen layout        eco-checks passed, hold buffers 3.179%
scan shift and reset, ECO netlist        SCAN SHIFT PASS, NETLIST RESET PASS
metal-only splice                        PASS, 20 touched nets spliced
metal-only timing, three modes           passed
metal-only checks                        meco-checks passed
views                                    9 SDCs, none sources another file
=======================================  ====================================

Sign-off
--------

Lines from the three reports::

    PASS  slack        69 of 69 items passed, 293 s
    PASS  mutants      2 of 2 items passed, 305 s
    PASS  lvs          10 of 10 items passed, 1162 s
    SIGNOFF PASS karst_roi: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    SIGNOFF PASS karst_roi_eco: 30 passed; not applicable: rebuilt, levels, faults, record

    FAIL  mutants      1 of 2 items passed, 334 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
    ERROR power        0 of 1 items passed, 185 s
            error run: power.workload is plusargs, or one of the bench's runs: test=workload,revision=meco, ...
    SIGNOFF FAIL karst_roi_meco (not signed off): 27 passed; failed: mutants, power, ir, goals; not applicable: rebuilt, levels, record

The mutant check failed because mutants 3 and 25 of the release 1.4 RTL are
caught only by the second testbench, which the base and ECO configurations
named and the metal-only one did not. The power and IR checks stopped
because this revision's workload run is named ``test=workload,revision=meco``,
and the goals check then had no power figure. Commit ``91e5e4a`` gave the
metal-only configuration the second testbench and that run name, and the
whole sign-off of the metal-only revision then passed::

    PASS  mutants      2 of 2 items passed
    PASS  frozen       11 of 11 items passed
    SIGNOFF PASS karst_roi_meco: 31 passed; not applicable: rebuilt, levels, record

==================================  =================  =================  =================
Figure                              Base               ECO                Metal-only
==================================  =================  =================  =================
``func`` setup, slow corner         +1.486 ns          +1.493 ns          +1.495 ns
``func_fast`` setup, slow corner    +0.267 ns          +0.154 ns          +0.154 ns
Hold slack, fast corner             +0.044 ns (40 ps)  +0.057 ns (60 ps)  +0.057 ns (60 ps)
Power on the workload               84.96 mW           84.97 mW           84.97 mW
Static IR drop, VDD and VSS         0.199%, 0.180%     0.199%, 0.180%     0.199%, 0.180%
``clk`` latency, skew, port skew    5.18, 0.54, 0.26   5.17, 0.54, 0.26   5.17, 0.54, 0.26
Cell area, spares included          836,689 um2        836,861 um2        836,861 um2
Synthesized cells                   48,906             48,906             48,931
==================================  =================  =================  =================

The clock row gives sign-off's mean insertion delay, skew over all ``clk``
registers and skew over the port registers, in ns at the slow corner.
The base and ECO figures equal those that run 20 recorded in
``runs/signoff.csv`` to every digit written there, so the layouts of run 20
came out again from the clean build.

With ``func_fast`` activity at 92.18 MHz (``make ir-fast``) the base drew
92.90 mW, and the static IR drop was 0.213% on VDD and 0.193% on VSS, each
against 3%::

    PASS  power        4 of 4 items passed, 196 s
    PASS  ir           2 of 2 items passed, 287 s
    figures: power_mw=92.895


Frozen check
------------

Sign-off's frozen check of the metal-only revision counted 21 rerouted nets
against the stage's 20 touched nets (``nets_rerouted`` in the report's
figures; the ECO revision's check counted 284). A net-by-net comparison of
the NETS sections of the two DEFs that the check reads
(``build/eco/karst_roi_eco.def``, 76,399 nets, and
``build/meco/karst_roi_meco.def``, 76,407) found exactly the stage's 20 nets
changed or new and no other, and equal SPECIALNETS. The FILLS section
changed, from 866,416 to 866,373 shapes. As in run 20, the extra item goes
with the fill, and the check's report names no net, so it stays open and not
confirmed.

Earlier releases
----------------

A clean clone of release 1.3 (``2c3b3f0``) ran ``make synth`` on this
machine and gave 45,960 cells with 207 clock gates, as its records give. Its layout was not rebuilt in this run, and releases
1.0 to 1.2 were not rebuilt.

CI
--

``.ci/run`` in a fresh clone of commit ``3b92c0d`` with an empty HOME passed
22 of its 22 steps in about 17 minutes, beside the release run below.

Release bars
------------

``signoff run signoff/karst_roi.toml --release`` in the same clone, at commit
``3b92c0d``, passed every check but one, and the record check found every
figure equal to ``runs/signoff.csv``::

    FAIL  mutants      1 of 2 items passed, 788 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL karst_roi (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

At a release only the design's testbench counts, and its survivors are
mutants 1, 3, 10, 25 and 28 (run 24 gives what each needs). Mutants 3 and
25 came with the release 1.4 RTL and need a radius or a data-hold check that
the fixed testbench does not have, so the bar is missed by one. The ECO and
metal-only configurations were not run with ``--release``.
