Run 16: reset bypass kept whole, port registers pulled in, three revisions signed off
======================================================================================

Run 15 left three items open on the clock-gated layout: the reset crossing,
the ``s_axi_`` port register 314 um from its pin, and the metal-only stage.
This run fixed the first two at their cause, laid the base out again with
``make layout-all`` at ten threads, and built the ECO revision (``make
eco-all``, ``make eco-checks``) and the metal-only revision (``make
meco-all``, ``make meco-checks``) on it at four threads. Sign-off ran in full
with ``--record`` on each of the three configurations, one after another.

Reset crossing
--------------

Flat synthesis merged the core reset's test bypass (``test_mode ? rst_n :
stage2_q``) into the reset term of the clock gate enables, and left a
consensus term that reads the ``rst_n`` pin whatever ``test_mode`` holds.
Synthesis now builds both reset synchronizers under dont_touch. They are
still flattened under their own names, but each bypass stays one
multiplexer (``mux2_4`` for the core reset after repair), and nothing past it
reads the pin. The RTL is unchanged. The netlist grew from 45,585 to 45,960
cells, because the enables can no longer share the merged term. Sign-off's
crossings check passed, and the two rows in ``tb/pending`` were removed.

Port register reach
-------------------

The port register regions run the whole stretch of their pins, and the
placer had set the AXI read-data registers at the west end of the ``s_axi_``
region, 314 um from ``s_axi_araddr[10]`` at its east end. Ahead of placement
repair, the flow now moves each port register that lies more than 250 um from
one of its pins along the edge, within its region, until it meets that
target. The target is 50 um under the layout check's bound, for the moves of
legalization and repair. In this run it moved six registers (the farthest
was 280 um from its pin), and the layout check passed::

    check_layout: pass trk_ port registers: farthest 249 um from its pin (trk_event[2]), bound 300 um
    check_layout: pass s_axi_ port registers: farthest 249 um from its pin (s_axi_awaddr[10]), bound 300 um
    check_layout: all passed

Layout and ECO
--------------

==================================  ================  ================
Figure                              Run 15            Run 16
==================================  ================  ================
synthesized cells                   45,585            45,960
setup, router, slow                 +0.575 ns         +0.567 ns
hold, router, fast                  +0.071 ns         +0.074 ns
base pins over 1.0 ns               9                 1
global-route edges over reserve     53                21
``clk`` tree cells, levels          4,647, 17         4,656, 17
clock wire (routed)                 601 mm            621 mm
``clk`` mean, skew (slow)           5.047, 0.562 ns   4.938, 0.513 ns
worst clock net transition (slow)   0.310 ns          0.287 ns
ECO added or resized                64, 13 (0.11%)    15, 3 (0.03%)
ECO cells moved                     1                 0
ECO hold buffers                    2.68%             2.44%
==================================  ================  ================

The ECO stage passed in one round. The 21 global-route edges each exceed
their reserved capacity by one track with free tracks left, and detailed
routing is clean. Seven lie in the gap between banks 5 and 7, eight above
the ``s_axi_`` region under bank 7, four at bank 7's south-east corner and two
in the central channel, where the configuration outputs, the read path and
the gated clock nets leave the AXI region, as run 15 found.

Metal-only revision
-------------------

The stage finished on the new ECO revision. It used the spares of
``spare_10_01`` for the flag and of ``spare_10_00`` for the read term, and
touched 19 nets: 8 new, 7 branched and 4 rerouted. The branched drop strobe
``entry_valid`` kept its ``met4`` pieces this time (29 of its 41 wire pieces
kept), so the splice passed. The stage still does not hold a branched net's
``met4`` pieces in the router, so a later layout can stop it as run 15's did.
The flag is cell 355 of chain 5. The splice removed 20 ``met2`` and 3
``met3`` fill shapes, and the mask comparison found changes on ``mcon``,
``met1``, ``via``, ``met2``, ``via2`` and ``met3`` alone. The new nets' worst
slew is 0.498 ns, and no pin is over a limit::

    meco timing: setup, STATUS read                 slow  2.932
    meco timing: hold, STATUS read                  fast  0.199
    meco timing: hold, all paths                    fast  +0.081

The timing report named three nets of an earlier form of the patch, so the
group and word terms had gone unreported. It now lists the stage's own nets
and stops on a name that the layout lacks, which it did once on a bad name.

Power
-----

Sign-off gives 83.19 mW for the base and the ECO revision, against the
115 mW goal (82.77 mW in run 15). The project's report (``make
power-report``) gives 83.48 mW: 11.67 mW in the clock tree, 5.49 mW in the
register clock pins, 1.55 mW of register data, 8.08 mW of logic and 56.69 mW
in the SRAMs with their allowance.

Sign-off
--------

Base::

    PASS  crossings    4 of 4 items passed, 186 s
    PASS  slack        45 of 45 items passed, 342 s
    PASS  rtl          7 of 7 items passed, 1099 s
    PASS  lvs          10 of 10 items passed, 1410 s
    PASS  drc          3 of 3 items passed, 2868 s
    figures: synth_cells=45952 power_mw=83.193 setup_slack_ns=0.6728 hold_slack_ns=0.07487 cell_area_um2=7.9205e+05
    SIGNOFF PASS karst_roi: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

ECO revision::

    PASS  frozen       6 of 6 items passed, 485 s
    figures: power_mw=83.192 setup_slack_ns=0.67312 hold_slack_ns=0.061488 cell_area_um2=7.921e+05
    SIGNOFF PASS karst_roi_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The base's worst data slew is 1.007 ns on an SRAM address pin, under its
1.5 ns limit, and the ECO revision's is 0.555 ns. The IR drop is 0.198% on
both. The ``rtl`` check again rests 476 of 44,559 compare points on 20,000
random cycles rather than a proof. The mutant draw of the ECO revision caught
29 of 30 with the queue bench (27 of 30, 90%, by the design's own bench
alone) and 20 of 20 control mutants.

Metal-only revision::

    PASS  frozen       11 of 11 items passed, 442 s
    PASS  mutants      2 of 2 items passed, 623 s
    figures: synth_cells=45817 power_mw=83.192 setup_slack_ns=0.67 hold_slack_ns=0.061488 cell_area_um2=7.921e+05
    SIGNOFF PASS karst_roi_meco: 31 passed; not applicable: rebuilt, levels, record

The frozen check found no change on the base layers, ``met4``, ``via3``,
``met5`` and ``via4``, and counts 20 nets rerouted, as in release 1.2. The
DEFs and netlists that the check wrote of the two layouts were compared net
by net. They differ in exactly the 19 nets that the stage lists, in their
wires and in their connections alike, and in the metal fill, which has 23
shapes fewer. Components, pins, blockages and special nets are equal. So
the twentieth count is no net of either layout. The fill is the only other
change, and whether the check counts it as one net was not confirmed. The
count has no limit, so nothing fails on it.

``scripts/timing_summary.py`` wrote the table of ``runs/timing_summary.rst``
from the three reports.

Own checks
----------

==================================  ======
Check                               Result
==================================  ======
layout check                        passed
bench from a random start           passed
placed netlist proof                passed
scan shift and reset, base          passed
scan shift and reset, ECO           passed
ECO disturbance and frozen layout   passed
metal-only checks                   passed
==================================  ======

CI
--

``.ci/run`` in a fresh clone of commit ``a8e1d4b`` with an empty HOME passed
22 of its 22 steps in about 15 minutes, the floorplan and scan targets
included.

Not run or open
---------------

* The release run from a clean checkout. Run 17 found the pins moved from
  release 1.2's places first, and the release run is run 18.
* The metal-only stage does not hold a branched net's ``met4`` pieces in the
  router (section Metal-only revision).
* The 21 global-route edges over their reserved capacity.
