Run 15: the clock-gated base, its ECO revision and the metal-only stage
=======================================================================

Release 1.3 gates 13,693 registers behind 207 ``karst_clock_gate`` cells
(specification, section Clock gates) and builds the clock tree from the gates
down (section Clock tree plan). The RTL was frozen at commit ``0337723`` for
this change, with the workload power report of run 14 as its reason. The gated
RTL synthesized to 45,585 cells with 531,579 um2, against 46,546 cells and
594,842 um2 for release 1.2, because plain flip-flops replaced the enable
flip-flops behind the 207 gates. This run laid out the gated RTL with
``make layout-all PNR_THREADS=10``, then ran ``make eco-all``,
``make eco-checks`` and ``make meco-all`` at four threads, on the commits up
to ``3c26167`` with the layout settings of commit ``1f7fbd1``. Sign-off ran
in full on the base and, without its bench, coverage, mutant, DRC and LVS
checks, on the ECO revision. The metal-only stage did not finish, so the
metal-only revision of release 1.3 is not built.

Power
-----

The project's power report (``make power-report``, the method of run 14) on
the routed base and the ``workload`` run:

===================================  ==============  ==============
Class                                Run 14 (1.2)    Run 15 (1.3)
===================================  ==============  ==============
Clock tree                           24.66 mW        11.17 mW
Register clock pins                  42.98 mW        5.50 mW
Register data                        2.84 mW         1.55 mW
Combinational logic                  8.95 mW         8.14 mW
SRAM macros (Liberty)                24.69 mW        24.69 mW
SRAM allowance                       32.00 mW        32.00 mW
Total                                136.12 mW       83.04 mW
===================================  ==============  ==============

Sign-off's power check gave 82.77 mW for the base against the 115 mW goal,
and 82.76 mW for the ECO revision. Most of the saving is the registers'
clock pins. The queue entries (3,392 registers) alone drew 13.9 mW of idle
clock power in run 14 and stay shut in this run. The hit writer fell from
25.89 to 5.21 mW and the scheduler from 9.03 to 1.81 mW.

Clock tree
----------

==================================  ==================  ==================
Figure                              Release 1.2 (13)    Run 15
==================================  ==================  ==================
clock gates, gated registers        30, 3,243           207, 13,693
``clk`` tree cells, levels          2,745, 15           4,647, 17
clock wire (routed)                 343 mm              601 mm
``clk`` mean, skew (slow)           4.670, 0.327 ns     5.047, 0.562 ns
``axi_clk`` mean, skew (slow)       4.082, 0.141 ns     4.439, 0.134 ns
worst clock net transition (slow)   0.254 ns            0.310 ns
worst register clock slew           0.124 ns            0.210 ns
==================================  ==================  ==================

Each gate moved to the centre of its registers before the tree step (207
gates, 243 um on average in the trial). The root path kept its two buffers,
with the trunk buffer at (1,271, 635) um against (1,279, 634) in release 1.2.
The integration notes give the insertion delay of each group of sinks at
every corner. The tree is larger because the gated groups are spread over
the channel, many of them bit-sliced, and each gets leaf buffers of its own.
Placer clusters for the gate groups were tried in a trial layout and
dropped: global routing took 10% more wire and twice the over-capacity
edges, and the power rose by 1.7 mW.

Layouts tried
-------------

Four base layouts of the gated RTL were routed, and each was judged by the
ECO stage that has to follow it:

====  =====================================  =========  ==============================================
Try   Change                                 Base WNS   ECO
====  =====================================  =========  ==============================================
1     release 1.2 flow and tree              +0.205     failed: 25 pins over 1.0 ns
2     tree from the gates, data nets 1.0 ns  +0.474     failed: setup -0.663 ns, 32 pins over 1.0 ns
3     as 2, repair 30% under 1.0 ns          +0.575     passed: setup +0.534, hold +0.078 (fast)
4     as 3, kit multiplexer for the bypass   +0.556     failed: setup -0.439 ns, 49 pins over 1.0 ns
====  =====================================  =========  ==============================================

In try 1 and try 2 the base left 326 and 97 pins over the ECO's 1.0 ns
(within the base's 1.5 ns). The ECO's repair of them put buffers in the gaps
beside the macros, whose rerouted wires detoured: one net of
``u_lane_2.best_offset_q[7]`` grew to 0.47 pF, and the input slew of its new
buffer to 2.44 ns. The layout constraints therefore build the data nets to
1.0 ns, and repair aims 30% under it, because nets that detour round the gaps
read up to a third more on the extracted wires. Try 3 left 9 pins over
1.0 ns, which the ECO repaired in three rounds. The layout of try 3 is the
result of this run, rebuilt exactly after try 4.

Try 4 answers the reset crossing below. With the bypass as a kit
multiplexer, the placement changed enough that the base left 93 pins over
1.0 ns and the ECO failed, so the RTL change was not kept.

Base and ECO
------------

=================================  ===============  ===============
Figure                             Base             ECO
=================================  ===============  ===============
setup, router, slow                +0.575 ns        +0.534 ns
hold, router, fast                 +0.071 ns        +0.078 ns
added or resized                   n/a              64, 13 (0.11%)
existing cells moved               n/a              1 (0.00%)
hold buffers                       2.68%            2.68%
global-route edges over reserve    53               n/a
=================================  ===============  ===============

Sign-off of the base::

    FAIL  crossings    3 of 4 items passed, 134 s
    PASS  equiv        6 of 6 items passed, 170 s
    PASS  electrical   19 of 19 items passed, 177 s
    PASS  slack        48 of 48 items passed, 188 s
    PASS  gatesim      24 of 24 items passed, 267 s
    PASS  power        4 of 4 items passed, 360 s
    PASS  mutants      2 of 2 items passed, 446 s
    PASS  rtl          7 of 7 items passed, 998 s
    PASS  lvs          10 of 10 items passed, 1383 s
    PASS  drc          3 of 3 items passed, 2621 s
    figures: synth_cells=45577 power_mw=82.773 setup_slack_ns=0.62055 hold_slack_ns=0.065663 cell_area_um2=7.9104e+05
    SIGNOFF FAIL karst_roi (not signed off): 28 passed; failed: crossings

The run read its pending list before the crossing row was written, so it
reports FAIL rather than OPEN. The worst data slew is 0.755 ns at the slow
corner, the clock network draws 11.11 mW and the IR drop is 0.198%. The
``rtl`` check passed with 477 of 44,559 compare points resting on 20,000
random cycles rather than a proof (``u_hit_writer.entry_count`` and others).
With ``--record`` the run wrote its figures to ``runs/signoff.csv``.

Sign-off of the ECO revision, without bench, coverage, mutants, DRC and LVS::

    FAIL  crossings    3 of 4 items passed, 140 s
    PASS  frozen       6 of 6 items passed, 256 s
    PASS  electrical   19 of 19 items passed, 492 s
    PASS  slack        48 of 48 items passed, 500 s
    PASS  power        4 of 4 items passed, 610 s
    PASS  ir           2 of 2 items passed, 761 s
    PASS  routing      6 of 6 items passed, 881 s
    PASS  gatesim      24 of 24 items passed, 884 s
    ERROR goals        4 of 7 items passed, 0 s
    figures: power_mw=82.763 setup_slack_ns=0.62114 hold_slack_ns=0.060485 cell_area_um2=7.9138e+05
    SIGNOFF FAIL karst_roi_eco (not signed off): 20 passed; failed: crossings, goals

The goals check errs only because the bench did not run in this partial
run, so the throughput and latency figures were missing. The ECO revision
draws 82.76 mW, with 11.11 mW in the clock network, and its IR drop is
0.198%. With ``--record`` the run wrote its figures to ``runs/signoff.csv``.

The crossings check fails on both. Synthesis merges the core reset's test
bypass (``test_mode ? rst_n : stage2_q``) with the reset term that the gates
of asynchronously cleared groups take (specification, section Clock gates)
into one ``a222oi`` with a consensus term, so ``rst_n`` reaches 31 gate
enables in functional mode as well. A kit multiplexer for the bypass keeps
it a multiplexer in the netlist (try 4), which the check holds by case
analysis, but that layout failed the ECO and was not signed off, and there
was no time for another layout. Both items stand in ``tb/pending``.

Metal-only stage
----------------

The metal-only stage did not finish on the new ECO revision:

* Its mapping looked only through ``buf``, ``dlygate`` and ``clkdlybuf`` hold
  buffers ahead of the ``s_axi_rdata[1]`` register, and the new base has a
  ``clkbuf_1`` there. The mapping now takes ``clkbuf`` too.
* It then put the flag flip-flop beside the status counters, 99 um from them
  but far from the read cluster. The flag's drive-1 output crossed to the
  read term, and the new nets read up to 3.91 ns of slew with a fast-corner
  hold miss of 0.095 ns on the ``STATUS`` read. The mapping now puts the flag
  in the cluster nearest the read cluster (``spare_10_01``, as in release
  1.2).
* With that choice the drop strobe's ``entry_valid`` net, 487 um away, is
  branched, and the router's incremental route of the branch dropped five of
  its ``met4`` pieces, which the splice refuses (``touched net net1807 has 0
  new and lost 5 old wire pieces on met4 and above``). The stage must branch
  such a net on ``met1`` to ``met3`` alone. That is open.

Release 1.2's metal-only revision is not affected and still builds from its
commit.

Layout check
------------

The layout check of the placed base fails on one item: an ``s_axi_`` port
register lies 314 um from ``s_axi_araddr[10]``, over the 300 um bound (it was
242 um in release 1.2). Every other item passes, spares take 1.94% of the
standard-cell area, and the chains hold 2,050 cells (chains 0 to 5), 2,051
(chain 6) and 287 (chain 7). This is open.

CI
--

``.ci/run`` in a fresh clone of commit ``e90acf5`` with an empty HOME passed
21 steps and failed one, the floorplan and scan targets, on the ``s_axi_``
port register above.

Not run or open
---------------

* Sign-off of the ECO revision's bench, coverage, mutants, DRC and LVS, and
  the whole sign-off of the metal-only revision.
* The reset crossing, the metal-only splice and the ``s_axi_`` port register
  above.
* 53 global-route edges end over their reserved capacity, with free tracks
  and a clean detailed route, at the top edge of the ``s_axi_`` region and at
  the south mouth of the gap between banks 5 and 7. There the configuration
  outputs, the ``axi_rst_n`` tree, the read path and the gated clock nets
  leave the region, and bank 7's write path turns under the macro. Keeping
  repeaters out of the port regions took the release 1.2 netlist from 27 to 9
  such edges, but the gated netlist has more nets there.
* The trace of the net that sign-off's frozen check counts beyond the stage's
  own list needs the metal-only revision and was not made.
