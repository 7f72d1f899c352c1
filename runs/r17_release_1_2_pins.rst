Run 17: the pins of release 1.2, spares judged on the legal placement, the metal-only hold delay
================================================================================================

Release 1.3 must keep the outline, macros, pins, port register regions,
spares, power grid and routing layers of release 1.2. A comparison of the
run 16 base layout with a layout of commit ``2143a24`` (release 1.2, ``make
place`` at its eight threads) found the pins on the same edges and
stretches but not at the same places: the pin placer had placed release
1.3's netlist anew. ``hit_ready`` stood 168 um east of its release 1.2 place,
``axi_clk`` 137 um east, ``scan_en`` 530 um west, and the ends of the
``trk_``, ``hit_``, ``ref_`` and scan pin rows had moved. The release 1.2 pin
list reproduced the pin table of the integration notes (run 11) to the
shape. The port register regions follow the pins, so they had moved too.

This run placed every pin where release 1.2 placed it, laid the base out
again with ``make layout-all`` at ten threads, built the ECO and metal-only
revisions on it, and ran sign-off in full with ``--record`` on each of the
three configurations, one after another (``make signoff SIGNOFF_CORES=14
SIGNOFF_ARGS=--record``). Two items stopped the first layout and one the
first metal-only revision. Each was fixed at its cause before the sign-off
runs.

Pins
----

``scripts/pin_placement.py`` wrote ``flow/pin_placement.tcl`` from the pin
list that the flow wrote for the release 1.2 layout, and the pin step sources
it ahead of the pin placer, which then finds no pin left to place. The step
stops if a port has no place in the list, or if a pin lies off its edge or
outside its stretch. ``make check-selftest`` runs the step on a list with
``hit_ready`` moved out of its stretch and on one without ``trk_valid``, and
the step refused both::

    [ERROR FLW-0915] pin hit_ready at 1499.83 um is outside its span from 1145.3 to 1395.3 um
    [ERROR FLW-0913] port trk_valid has no place in selftest_pins_missing.tcl

All 394 signal pins of the run 17 base layout stand at their release 1.2
places, within 0.01 um.

Spare reach
-----------

The first layout failed the layout check::

    check_layout: FAIL spare reach: farthest cell rebuffer1257 is 164 um from a spare oai21, bound 150 um

Placement repair had put ``rebuffer1257`` over bank 6, at (2,245.6,
1,617.9) um, when the spare step judged the grid points. The grid point east
of the bank, at about (2,414, 1,649) um, then had no cell within 150 um and
got no cluster. Legalisation moved the buffer 85 um east, off the macro, to
(2,330.4, 1,615.7) um, 164 um from the nearest ``oai21``. The detailed
placement hook now legalises once before the spare step, so the grid points
are judged on legal places, and the flow's own legalisation then makes room
for the clusters. The layout check passed::

    check_layout: pass spare reach: farthest cell u_track_in.input_data[2]$_DFF_P_ is 141 um from a spare xor2, bound 150 um
    check_layout: all passed

The layout holds 134 clusters on the 14 by 10 grid, as run 16 did.

Metal-only window
-----------------

The first metal-only revision stopped in the splice::

    meco-splice: FAIL, touched net net1586 has 0 new and lost 63 old wire pieces on met4 and above

``net1586`` is the branched ``entry_count[2]`` net. Its kept wire ran from x =
1,829 to 2,386 um, while the patch window, drawn round the touched nets'
cells and widened by 40 um, ended at x = 2,305 um. The fence beyond the
window cut the kept wire, so the router no longer took it as sound and
routed the net anew on ``met1`` to ``met3``. The window now also covers the
wire of every touched net that keeps one. With it the splice kept every
``met4`` piece: the branched drop strobe ``net20843`` kept 61 of its 62 wire
pieces, its ``met4`` pieces among them. This is the cause of the open item of
run 16, that the stage could lose a branched net's ``met4`` pieces.

Metal-only hold
---------------

The revision then routed, but its timing step reported a hold miss at the
fast corner in both modes, and the stage had only reported it::

    meco timing: hold, all paths                    fast  -0.161
    meco timing: hold endpoints failing             fast  1
    meco timing: hold, STATUS read                  fast  -0.161
    meco timing: hold, from the flag                fast  -0.056

The ``STATUS`` term joins the fire mux of ``s_axi_rdata[1]`` behind the read
path's hold buffers, and in this layout the fire mux drives the register
directly (the mapping found no hold buffer behind it), so
``s_axi_araddr[3]`` reached the register 0.161 ns too soon. The term now
passes four spare buffers, those of the read and flag clusters and of the
two clusters nearest the read cluster, chained ahead of the read mux in the
order whose longest hop is shortest. A first order had a 380 um hop, whose
net read 0.984 ns of slew at the slow corner; the chosen order's longest hop
is 222 um. The timing step now stops the stage on any negative slack,
failing hold endpoint or pin over a limit. Run on the earlier patched layout
with the patch's earlier net list, it failed::

    Error: meco_timing.tcl, 124 meco timing: FAIL in the func mode, hold, all paths at the fast corner: -0.161; hold endpoints failing at the fast corner: 1; hold, STATUS read at the fast corner: -0.161; hold, from the flag at the fast corner: -0.056, ...

On the rebuilt revision::

    meco timing: setup, STATUS read                 slow  1.527
    meco timing: hold, STATUS read                  fast  0.395
    meco timing: worst slew, new nets               slow  0.514
    meco timing: func mode passed
    meco timing: scan_shift mode passed

The stage touched 25 nets: 12 new (the flag's, the read term's and the four
delay nets), 7 branched and 6 rerouted (two more tie nets). It used the
spares of ``spare_11_01`` for the flag, of ``spare_11_00`` for the read term,
and the buffers of ``spare_11_00``, ``spare_10_00``, ``spare_11_01`` and
``spare_12_00`` for the delay. The flag is cell 1,177 of chain 5, between
``u_axi_regs.hit_count_q[8]`` and ``u_axi_regs.track_count_q[13]``. The
splice removed 13 ``met1`` and 223 ``met2`` fill shapes, and ``make
meco-masks`` found changes on ``mcon``, ``met1``, ``via``, ``met2``,
``via2`` and ``met3`` and the fill of ``met1`` and ``met2`` alone. The
metal-only checks (scan shift through the longer chain, netlist reset, the
four ``STATUS`` bench runs on the netlist) passed. Against the ECO views,
the setup times of ``s_axi_araddr[9:2]`` in the metal-only views grew by up
to 1.25 ns at the slow corner, because the term passes the four spare
buffers.

Layout and ECO
--------------

==================================  ================  ================
Figure                              Run 16            Run 17
==================================  ================  ================
synthesized cells                   45,960            45,960
setup, routed, slow                 +0.567 ns         +0.495 ns
hold, routed, fast                  +0.074 ns         +0.076 ns
global-route edges over reserve     21                18
``clk`` tree cells, levels          4,656, 17         4,617, 16
clock wire (routed)                 621 mm            610 mm
``clk`` mean, skew (slow)           4.938, 0.513 ns   4.903, 0.583 ns
worst clock net transition (slow)   0.287 ns          0.359 ns
spare clusters                      134               134
ECO added or resized                15, 3 (0.03%)     32, 50 (0.12%)
ECO cells moved                     0                 4 (3 by sign-off)
ECO hold buffers                    2.44%             2.82%
==================================  ================  ================

The ECO stage passed in one round. The 18 global-route edges each exceed
their reserved capacity by one track, with free tracks left, and detailed
routing is clean. Thirteen lie in the central channel between x = 607 and
704 um, among the hit writer's occupancy counters, whose gated clock nets and
count wires cross there. Five lie near the AXI register file: two above the
``s_axi_`` region, two at bank 7's south-west corner and one in the gap
between banks 5 and 7, where the configuration outputs and the read path
leave the register file. Run 16 had 19 there and 2 in the central channel.

Power
-----

Sign-off gives 82.60 mW for the base and the ECO revision, against the
115 mW goal (83.19 mW in run 16). The project's report (``make
power-report``) gives 82.89 mW: 10.99 mW in the clock tree (the sum of its
rows by level), 5.49 mW in the register clock pins, 1.58 mW of register
data, 8.09 mW of logic and 56.69 mW in the SRAMs with their allowance.

Sign-off
--------

Base::

    PASS  slack        45 of 45 items passed, 140 s
    PASS  rtl          7 of 7 items passed, 573 s
    PASS  lvs          10 of 10 items passed, 634 s
    PASS  drc          3 of 3 items passed, 1281 s
    figures: synth_cells=45952 power_mw=82.6 setup_slack_ns=0.8212 hold_slack_ns=0.069976 cell_area_um2=7.8915e+05
    SIGNOFF PASS karst_roi: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

ECO revision::

    PASS  frozen       6 of 6 items passed, 328 s
    PASS  drc          3 of 3 items passed, 1727 s
    figures: power_mw=82.599 setup_slack_ns=0.61702 hold_slack_ns=0.055887 cell_area_um2=7.8908e+05
    SIGNOFF PASS karst_roi_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The base's worst data slew is 1.039 ns on ``u_bank_7.u_sram/addr0[2]``, under
its 1.5 ns limit, and the ECO revision's is 0.686 ns. The IR drop is 0.198%
on ``VDD`` and 0.179% on ``VSS``. The ``rtl`` check rests 477 of 44,559
compare points on 20,000 random cycles rather than a proof. The mutant draw
caught 29 of 30 (27 of 30, 90%, by the design's own bench alone) and 20 of
20 control mutants on both revisions.

Metal-only revision::

    PASS  frozen       11 of 11 items passed, 317 s
    PASS  drc          3 of 3 items passed, 1619 s
    PASS  faults       16 of 16 items passed, 133 s
    figures: synth_cells=45817 power_mw=82.6 setup_slack_ns=0.61702 hold_slack_ns=0.056018 cell_area_um2=7.8908e+05
    SIGNOFF PASS karst_roi_meco: 31 passed; not applicable: rebuilt, levels, record

The frozen check found no change on the base layers, ``met4``, ``via3``,
``met5`` and ``via4``, and no cell added, removed, resized or moved. Its
mutant draw caught 27 of 30 (90%) and 20 of 20 control mutants, and the 16
faults of the patch were each caught by a bench run.

The frozen check counts 26 nets rerouted, one more than the 25 that the
stage lists, as in runs 13 and 16 (20 against 19). The DEFs that the check
wrote of the two layouts were compared again, section by section. The
components, pins, special nets, blockages and vias are equal. The nets
differ in exactly the stage's 25: the 12 new nets exist only in the final
layout, the other 13 differ, and every other net of the 70,305 is equal. The
one other difference is the fill section, with 236 shapes fewer (13 ``met1``
and 223 ``met2`` shapes removed beside the new wires). So the count exceeds
the touched nets by one in each of the three runs, while the touched nets
went from 19 to 25, and the fill is the only change outside them. That
points to the fill being counted as one net. The check's count itself was
not read, so this is not confirmed, and the figure has no limit.

``scripts/timing_summary.py`` wrote the table of ``runs/timing_summary.rst``
from the three reports.

Own checks
----------

==================================  ======
Check                               Result
==================================  ======
layout check                        passed
pin check self-test                 passed
bench from a random start           passed
placed netlist proof                passed
scan shift and reset, base          passed
scan shift and reset, ECO           passed
ECO disturbance and frozen layout   passed
metal-only checks                   passed
==================================  ======

Not run or open
---------------

* The release run from a clean checkout, which is run 18.
* The 18 global-route edges over their reserved capacity.
* The ``rtl`` check's 477 compare points on random cycles.
* Mutant 32 (an address bit of one write port of write queue 0's age
  matrix) survived both testbenches in the base and ECO draws; no test
  catches it yet.
