Run 29: release 1.7, the event being written after a reset laid out
===================================================================

Release 1.7 changes the RTL for case 65 of the design review. After a core
reset, W of the specification's section Event order was the hit position
until the hit writer reported its first event. The hit position moves as each
hit leaves the writer's input register, so when the first event after the
reset was one transfer (a marker alone or one hit) and the next event's first
hit followed at the next edge, W became the next event for one cycle while
the first event still waited at the writer's head. Head rule 3 then dropped
the first event's head track, although the streams were aligned. The event
order unit now keeps the number of the first hit or marker that leaves the
input register after a core reset, and W is that number until the writer's
event is valid. Before that hit W is still the kept hit position, which case
52 needs. The RTL is frozen at ``afb40e3``. This run checks the change in
simulation, lays the three revisions out again in a working copy, and settles
the metal-only mapping that the new layout needed before the clean sign-off
of run 30.

Simulation
----------

The phases ``first_event_reset`` (``core_reset`` run) and
``first_event_both`` (``axi_reset`` run) offer the failing input at exact
edges after the reset: three tracks of event e at edges 28 to 30, event e as
one hit transfer with ``hit_last`` and the track of e+1 at edge 50, and two
hits of e+1 at edges 51 and 52. Each phase runs it with a marker and with one
real hit as event e, and ``first_event_both`` adds a round with 42 tracks of
event 0 offered before the first hit.

======================  ========================================  ==========================
Phase                   RTL before the change (``afb40e3^``)      RTL of ``afb40e3``
======================  ========================================  ==========================
``first_event_reset``   both rounds drop the first track,         both rounds pass,
                        ``TRACK_DROPS`` 1, BENCH FAIL             ``TRACK_DROPS`` 0
``first_event_both``    all three rounds drop the first track,    all three rounds pass
                        BENCH FAIL
======================  ========================================  ==========================

Lines from the ``core_reset`` run on the RTL before the change::

    ERROR ... cycle 4227: ROI record 0: expected 810c909fd950 (event 8 layer 0 phi2 4297 ...) seen 8316f0ed6250 (event 8 layer 0 phi2 12655 ...)
    ERROR ... cycle 6208: round 0: 12 of 16 ROI records and 3 of 4 refined tracks out after 2000 cycles
    ERROR ... cycle 6231: TRACK_DROPS 1, expected 0

In every round the first ROI record seen is the second track's, and in the
core-reset marker round it comes at edge 72. With the first hit of e+1 taken
one edge later, the RTL before the change answered every track of the first
round of ``first_event_reset``, so the phases find the fault at its own
edges only. The same runs fail in the same
way with ``CONTEXT_ENTRIES`` at 32 in a scratch copy of the RTL. The locked
part of both runs passes on both RTL versions, and every other run passes.

The new simulation checks in ``karst_roi`` and ``karst_event_order`` (W never
newer than the hit at the writer's head, the spare hit, the open event or a
closed half, and W never moving back once the hit position is known) fire in
the locked ``core_reset`` run when the change is taken out of a copy of the
RTL, and stay silent on the changed RTL in all twelve runs.

With ``CONTEXT_ENTRIES`` at 32 in a scratch copy, the twelve runs pass on the
changed RTL except one check of the 42-track round: that round expects the
track port to hold when the first hit comes, and 22 edges fill only 21 of the
32 entries. Every output of the round compares. Sign-off runs the testbench
at 12 entries, where the port holds.

Layout
------

``make layout-all``, ``make eco-all`` and ``make meco-all`` ran in the working
copy on the new netlist with the flow of release 1.6 unchanged.

==========================================  ==============  ==============
Figure (router's timing, extracted wires)   Run 28          Run 29
==========================================  ==============  ==============
synthesized cells (synthesis count)         52,529 [1]_     52,772
``func`` setup, slow                        +1.216 [1]_     +1.044
``func_fast`` setup, slow                   +0.049 [1]_     +0.146
hold at 40 ps, fast                         +0.017 [1]_     +0.055
global-route edges over reserve             57              34
detailed-route violations                   0               0
``clk`` skew over all registers, slow       0.575 ns        0.561 ns
``clk`` mean insertion delay, slow          6.110 ns        6.004 ns
ECO added and resized                       10 and 8        8 and 2
ECO hold buffers                            3.71%           4.14%
==========================================  ==============  ==============

.. [1] sign-off's figure of run 28. The other run 28 figures are the flow's.

Of the 40 edges that the congestion report lists, 38 lie in the south band
below y = 500 um, between x = 1,000 and 2,500 um, by one track each with free
tracks. The ECO stage's setup on the ``func_fast`` constraints went from
+0.146 to +0.037 ns at the slow corner on the router's wires, within its
floor.

Metal-only stage
----------------

The mapping stopped on the ECO revision of this layout::

    meco-map: drop strobe or entry count bit 2: skipping net18588, its sky130_fd_sc_hd__inv_1 would reach about 0.88 ns over 138 um
    meco-map: FAIL, no net carries inverted drop strobe

In this netlist ``entry_count[2]`` reaches the counters from an ``inv_1``
beside them, ``entry_valid`` comes on a long ``met4`` net from an ``inv_6``,
and no net carries the strobe or its inverse. The estimate also took the
``entry_valid`` net's own wire as half the perimeter of its cells, 0.91 ns
before any tap, while its extracted wire is 0.181 pF. Three layouts of the
stage were tried:

======================================  ========================================  ======
Mapping                                 Result                                    Kept
======================================  ========================================  ======
extraction for tapped nets, flag        old read data rerouted onto ``met4``,     no
cluster chosen per read cluster         splice fails
(read ``spare_11_00``)
join moved up through the delay         router at 8 to 17 violations after        no
cell (read ``spare_10_00``, crowded)    64 iterations
flag through its cluster's buffer       27 nets routed with no violation,         yes
(read ``spare_10_01``, flag             splice passes, every mode met,
``spare_11_01``)                        touched nets at 0.724 ns at most
======================================  ========================================  ======

The mapping now estimates a tapped net's own wire from the ECO revision's
slow-corner extraction, takes for each read cluster, least crowded first, the
nearest flag cluster that the strobe and the flag's output reach, and passes
the flag through its cluster's ``buf_2`` where the drive-1 output would reach
the read cluster too slowly (0.92 ns estimated over 186 um, 0.48 ns through
the buffer). The join at the delay cell was taken out again, because the read
data ahead of that cell comes from a ``nand4_1`` that reaches only the
crowded cluster. The ``STATUS`` term passes four spare buffers for hold.

=====================================  ===================================
Metal-only timing (stage's report)     Value
=====================================  ===================================
``func`` setup, all paths, slow        +1.046 ns
``func`` hold, all paths, fast         +0.053 ns
hold, ``STATUS`` read, fast            +0.482 ns
hold, from the flag, fast              +0.245 ns
worst slew on touched nets             0.724 ns
=====================================  ===================================

``make eco-checks``, ``make meco-checks`` and ``make check-layout`` passed on
these layouts (ECO 0.012% added or resized, 0 moved, hold buffers 4.144%).

Not run here
------------

Sign-off was not run on these layouts. Run 30 builds them again from a clean
checkout and signs them off.
