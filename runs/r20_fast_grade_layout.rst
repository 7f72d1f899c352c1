Run 20: the fast grade laid out and signed off
==============================================

This run lays out the release 1.4 RTL (frozen at commit ``d8a42b9``) with
placement, repair and the clock tree driven by ``func_fast``, builds the ECO
and metal-only revisions on it, and signs each revision off in ``func``,
``func_fast`` and ``scan_shift`` with ``--record``. The RTL cuts answer the
failing groups of run 19 (specification, sections Configuration copies,
Projector, Output credits, Window compare, Refit stages and Clock gates).

The release 1.4 RTL synthesized to 48,906 cells with 559,057 um2 against the
fast grade's constraints. The configuration copies, the registered enable
terms of the hit writer, the carry-save stages of the projector and window
update and the ungated ROI output register added about 2,500 cells to the
46,369 that the release 1.3 RTL gave against the same constraints. The ROI
output no longer held the oldest record in a clock-gated head register with
a spare behind it. Each record kept its entry of the buffer, which grew from
8 to 10 entries, for one cycle more, and the output register held a copy, so
the ports saw the same cycles as in release 1.3.

Flow changes
------------

* The layout constraints read ``func_fast`` instead of ``func``. The fast
  grade is tighter on every clock and port budget, so a layout repaired to it
  meets both.
* Repair keeps 0.2 ns of setup margin on every endpoint (50 ps before), for
  the ECO's hold and slew fixes. The ECO's setup floor is now the flow's
  50 ps margin instead of the base's worst slack. In release 1.3 the ECO's
  hold buffers on the SRAM capture registers and scan hops and its
  transition repair took 0.20 ns off the worst setup path, and a floor at the
  base's worst slack would refuse such buffers.
* Synthesis maps to the fast grade's constraints.
* The tree builder's skew bound went from 0.35 to 0.6 ns (below).

Layouts judged
--------------

Each layout was routed and timed on the router's extracted wires
(``make routed-timing grade-report insertion-report``). Setup is
``func_fast`` at the slow corner, hold the fast corner at 40 ps, skew over
all ``clk`` registers at the slow corner.

============================================  =======  ======  ======  ==========  ========  =================
Layout                                        Setup    Hold    Skew    Insertion   Levels    Misses
============================================  =======  ======  ======  ==========  ========  =================
release 1.3 RTL, fast-grade repair, 0.25 ns   +0.135   +0.046  0.647   5.712       21        slew 1.605 ns
new RTL, 0.35 ns bound                        +0.106   +0.030  0.662   6.125       20        SRAM pin 30 fF
new RTL, 0.6 ns bound                         +0.242   +0.048  0.532   5.155       20        none
new RTL, 0.6 ns, capacitance margin 10%       +0.158   +0.072  0.603   6.019       22        none
============================================  =======  ======  ======  ==========  ========  =================

The first row shows that the release 1.3 RTL closes the fast grade with
repair alone, at +0.135 ns. The RTL cuts were made all the same, because
run 19's groups failed by up to 0.8 ns at their cause, and the new RTL leaves
repair less to do.

With a bound of 0.25 or 0.35 ns the tree builder reported that it kept
0.47 to 0.51 ns back for legalizing and routing, so the bound left it no room,
and it balanced the gated branches with further levels. The tree grew deeper
and later, and the skew over all registers after routing came out larger.
At 0.6 ns the same placement gave a tree 1 ns earlier, 0.13 ns less skew and
0.14 ns more setup slack. Building the tree with ``-no_timing`` on the 0.35 ns
placement gave 21 levels and -0.27 ns after repair, so the builder's timing
was kept.

The second row's 30 fF on ``u_bank_2.u_sram/dout1[0]`` (limit 28 fF) came
from a repeater and an antenna diode on the read-data net. A 10% capacitance
margin in repair cleared it but changed placement, and the tree came out at
22 levels and 0.60 ns of skew. Without the margin and with the 0.6 ns bound
the layout had no capacitance or slew miss, so the margin was dropped. A clean
rebuild at ten threads reproduced the third row exactly, and that layout is
run 20. Its tree has 20 levels and 5,286 cells. The skew over all registers
is 0.532 ns at the slow corner, 0.264 ns at the typical and 0.173 ns at the
fast corner, and the mean insertion delay 5.155, 2.792 and 1.836 ns.

Sign-off
--------

Base and ECO revisions, each a whole run with ``--record`` (``signoff run
signoff/NAME.toml -j 11 --record``):

=================================  ==============  ==============
Figure                             Base            ECO
=================================  ==============  ==============
verdict                            SIGNOFF PASS    SIGNOFF PASS
checks passed                      29              30
``func_fast`` setup, slow corner   +0.267 ns       +0.154 ns
``func`` setup, slow corner        +1.486 ns       +1.493 ns
hold, fast corner                  +0.044 ns       +0.057 ns
                                   (40 ps)         (60 ps)
power, ``workload``                84.96 mW        84.97 mW
IR drop                            0.199%          0.199%
clock latency, skew (sign-off)     5.179, 0.544    5.172, 0.545
synthesized cells                  48,906          48,906
=================================  ==============  ==============

Lines from the base report::

    PASS  slack        69 of 69 items passed, 186 s
    PASS  clocks       24 of 24 items passed, 372 s
    PASS  mutants      2 of 2 items passed, 380 s
    figures: ... power_mw=84.964 period_ns=12.475 setup_slack_ns=0.267 hold_slack_ns=0.043908 ...
    SIGNOFF PASS karst_roi: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The own checks passed on the run 20 base and ECO: ``make check-layout``
(spare reach 145 um, bound 150), ``make sim-random-init`` (12 of 12),
``make equiv-placed``, ``make gates`` on both routed netlists (scan shift
and netlist reset) and ``make eco-checks`` (35 instances added or resized,
0.048%; 0 moved; hold buffers 3.179%; macros and power grid unchanged).

Mutant 32 of the release 1.3 draw (runs 17 and 18) inverted bit 0 of the row
address of one write to the age matrix of write queue 0, so entry 0 kept its
mark of entry 4 as older. Once entry 4 was refilled while entry 0 waited, each
entry marked the other as older, and when both became eligible in one cycle
neither was written. The queue stopped with its write port enabled, its half
was never handed over and the track stream stopped. The ``queue_age`` run of
the second testbench, added after run 18, drives that order in every queue.
With the mutant on it stopped at its watchdog (``watchdog: 23 of 27 tracks
and 211 of 211 hits taken``), and without it it passed. The release 1.4 draw
of this run does not land on that write.

ECO revision
------------

The stage added 27 cells and resized 8, moved none, and its hold buffers are
3.18% of the cell area. Against the base, by named group at the slow corner
(``build/pnr/grade`` and ``build/eco/grade``), in ns:

===============================================  ==========  ========  ==========  ========
Group                                            Base fast   ECO fast  Base func   ECO func
===============================================  ==========  ========  ==========  ========
window update, first cycle                       +0.312      +0.290    +1.939      +1.917
window update, second cycle                      +0.675      +0.677    +2.302      +2.304
refit multiplier tree                            +0.559      +0.583    +2.186      +2.210
matcher multiplier trees                         +0.590      +0.590    +2.217      +2.217
SRAM capture registers                           +2.628      +2.628    +3.442      +3.442
clock-gate enables                               +0.746      +0.751    +2.373      +2.378
``roi_ready`` to the output stage and credits    +0.242      +0.138    +1.869      +1.765
pass scheduler                                   +0.811      +0.811    +2.438      +2.438
``clk`` to ``axi_clk``                           +0.729      +0.729    +1.543      +1.542
===============================================  ==========  ========  ==========  ========

Only the ``roi_ready`` group lost more than 25 ps. It stays the worst group
of both revisions.

Frozen check
------------

Sign-off's frozen check of the metal-only revision counted 26 nets rerouted
in release 1.3 against the stage's 25. A net-by-net comparison of the two
DEFs that the check wrote (70,305 against 70,317 nets) found exactly the
stage's 25 changed or new nets and no other, with identical components,
vias, pins, blockages, special nets and groups. The only other difference is
the fill section, which lost 236 shapes (13 on met1, 223 on met2) where the
splice thinned fill beside the new wires. The ECO configuration's frozen
check shows the same one over: 195 counted against 194 changed nets, with its
fill changed too. So no net is missing from the stage's list, and the extra
item goes with a change of fill. The check's report gives only the count, so
which item it is was not confirmed.

Open
----

* The metal-only revision failed its own timing step on the run 20 ECO
  revision (below), and its sign-off is recorded separately.
* 25 global-route edges end one track over their reserved capacity, with
  free tracks and a clean detailed route (18 in release 1.3).
* The design's testbench alone catches 25 of the 30 drawn mutants, one under
  the release bar (runs 22 to 24).

