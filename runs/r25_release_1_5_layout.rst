Run 25: release 1.5, the mended event order and read slots laid out
===================================================================

Release 1.5 changes the RTL for cases 48 to 52 of the design review. Events
are numbered in seven bits inside the engine, both stream positions are kept
through a core reset alone, and two advance limits keep the streams within
the comparison's range (specification, section Event order). A pass one on a
closed half goes ahead of a ready pass two, and the handover and release each
act one edge earlier (section Read slots). The RTL is frozen at ``98ebd2c``,
and with the event-order unit and seven-bit event numbers it synthesizes to
49,565 cells with 565,808 um2.
This run lays the three revisions out again from that RTL, with placement,
repair and the clock tree driven by ``func_fast`` as in run 20, and checks
them before the clean sign-off of run 26.

Scan chains
-----------

The first layout of the new RTL used release 1.4's scan stitch, which cut
each chain into columns that run up and down the whole core. Each chain
then crossed both macro rows many times. Its log was not kept, and these
figures are those read off it at the time:

* 52 global-route edges ended over their reserved capacity, by 65 tracks,
  most of them in the gap between banks 5 and 7 (x about 1,775 to 1,835 um).
* The scan link from ``g_slot[2].track_fields[27]`` at (1828, 209) um to
  ``window_update.digit_negative_q[15]`` at (1836, 674) um went about 1.5 mm
  round bank 7, and its slew reached 2.051 ns, over the base's 1.5 ns.
* The ECO stage stopped with pins over 1.0 ns after its third round
  (2.76 ns).

The event-order RTL alone and the read-slot RTL alone each gave 52 to 60
edges over, so the cause was the stitch across the macro rows, which release
1.4 had met with 25 edges, not one of the two changes. The stitch now takes
each chain through the south band, the central channel and the north band in
turn, with an odd number of columns in each band, so that a chain crosses
each macro row once (specification, section Scan chains).

============================  ==============  ==============
Figure                        Column snake    Banded snake
============================  ==============  ==============
scan links                    255 mm          222 mm
edges over reserved capacity  52 (65 tracks)  27 (27 tracks)
detailed-route violations     0               0
worst slew, base              2.051 ns        1.032 ns
ECO stage                     stopped         ECO PASS
============================  ==============  ==============

All 27 edges have free tracks, and detailed routing ends with no violation.
Release 1.4 had 25 such edges.

Base and ECO revisions
----------------------

Timed on the router's extracted wires (``make routed-timing``), the base
keeps +0.287 ns of setup slack in ``func_fast`` and +1.482 ns in ``func`` at
the slow corner, and +0.076 ns of hold at the fast corner. The worst slew is
1.032 ns, on two pins of one net, within the base's 1.5 ns.

The ECO stage (``make eco-all``) repaired those two pins and its hold
endpoints::

    eco:   added 38, resized 3, removed 0: 0.06% of 73814 cells (limit 3%)
    eco:   existing cells moved 0, 0 of them unchanged: 0.00% (limit 2%), worst displacement 0.00 um
    eco:   hold buffers 26121 um2 of 828920 um2 cell area: 3.15% (limit 8%)
    eco: ECO PASS

Metal-only revision
-------------------

The metal-only stage maps the ``STATUS[1]`` patch onto the spare cells of the
ECO revision. It stopped three times on this layout, and each stop had its
own cause:

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Stop
     - Cause
     - Change
   * - ``s_axi_rdata[1]`` D comes from a ``nand2``, not the fire mux
     - Synthesis of the new RTL built the fire mux in NAND form, an ``o21ai``
       and a ``nand2`` into a ``nand2``, instead of one ``a22o``.
     - The mapping takes either form and checks the same function on random
       patterns (``59ae7c9``).
   * - 64 routing violations and 1 antenna violation
     - The ``entry_count[2]`` tap lay 884 um from the flag cluster, and its
       branch ran into the south macros' edge on met4. The read cluster
       beside the AXI ports had 1.21 kept met1 and met2 pieces per um2 over
       its cells, and four of its pins could not be reached.
     - A net of the drop strobe itself serves at the flag's ``a21oi`` A2
       (52 um off), and the read cluster is the least crowded of the three
       nearest the fire mux that every tap reaches (``5bcb1f1``).
   * - 3 routing violations
     - The new read cluster's ``mux2`` output pin lies under five kept met1
       wires and a met2 jog.
     - ``eco/meco_exclude.txt`` lists that spare, and its role goes to the
       ``mux2`` of the nearest cluster, 93 um away (``4d1002b``).

The stage then routed the 20 touched nets with no violation, and its own
checks passed::

    meco: Used spares: spare_11_01_aoi21, spare_11_01_flop, spare_11_01_nor2, spare_11_00_aoi21, spare_11_00_inv, spare_11_01_mux2, spare_11_00_nand2, spare_11_00_nor2
    meco-splice: PASS, 20 touched nets spliced
    meco timing: func mode passed
    meco timing: func_fast mode passed
    meco timing: scan_shift mode passed
    meco-checks: passed

``make meco-masks`` lists ``mcon``, ``met1``, ``via``, ``met2``, ``via2`` and
``met3`` and the ``met2`` and ``met3`` fill (41/28 and 34/28), as in run 21.
The first stop was seen to fail once on a bad input: on a copy of the ECO DEF
with the ``o21ai`` replaced by an ``o21a`` the mapping stops with ``a nand2
that is not the fire mux``.

``make signoff`` used to stop at a metal-only revision that could not be
built, before any sign-off ran. It now records that failure, skips only the
metal-only checks and sign-off, and fails at the end (``979fccc``).

Tests
-----

The twelve runs pass on the release 1.5 RTL in Verilator and in the
four-state simulator, and at 32 context entries from a scratch copy of the
RTL with that default, since sign-off builds the bench at 12 only. Every run
was also built against the release 1.4.1 RTL (``084da71``), with the same
testbench. The runs that carry the new phases fail there, each in its new
phase:

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Run
     - Phase
     - First failing line
   * - ``core_reset``
     - ``order_reset_lead``
     - ``track of event 4 accepted while hits of event 13 are written, the track stream 6 events ahead``
   * - ``core_reset``
     - ``order_reset_pause``
     - ``72 hits taken in the pause, the hit advance limit lets 61 through``, then ROI records of event 1 where event 6 was expected
   * - ``realign``
     - ``order_skips``
     - ``track of event 13 not taken in 200 cycles with hits up to event 7 taken, trk_ready 0``
   * - ``held_bins``
     - ``full_windows``
     - ``1.0847 cycles per hit with full windows in one bank, 1.000 required``

``order_reset_held`` hangs when the scheduler's rule 3 takes the writer's
event alone as its reference, as the first six-bit version of the new RTL
did: ``sources stuck before sync point 3: track 18 of 67, hit 21 of 51``.

Sign-off's mutant check on the new RTL (``--only mutants``) first left two
survivors, both in ``karst_event_order``: mutant 19 flips bit 4 of the number
that the first track takes from the first hit after a reset of both domains,
for port event 8 only, and mutant 94 drops ``trk_ready`` for a cycle after
every accepted track. The
phase ``order_reset_both`` after the ``axi_reset`` run catches both. It
resets both domains 16 times, once for each port event, and releases the
hits one edge before the tracks. On scratch copies with each mutant it
fails with ``2 of 4 tracks taken in 40 cycles with trk_valid held high``
(mutant 19, in the round of port event 8) and ``track 1 taken 2 edges after
track 0 with trk_valid held high, no limit or full table allows a gap``
(mutant 94). The check then gave 30 of 30 and 20 of 20 caught.

Sign-off of the base before the clean run
-----------------------------------------

Sign-off on the base configuration of this build, without ``--record``,
passed every check but the record, whose figures are those of release 1.4::

    PASS  slack        69 of 69 items passed, 708 s
    PASS  mutants      2 of 2 items passed, 1041 s
    PASS  lvs          10 of 10 items passed, 1622 s
    PASS  drc          3 of 3 items passed, 2788 s
    FAIL  record       18 of 20 items passed, 0 s
            fail excepted_endpoints: 5400, recorded as 5366 (within 0.02)
            fail wire_length_um: 4.9313e+06, recorded as 5.0647e+06 (within 1.01e+05)

The new RTL and stitch give 2.6% less wire and 34 more excepted endpoints,
so the clean run of run 26 records the figures anew. The ECO configuration
passed every check up to its SDC checks before that run began, and was
stopped there to leave the cores to it. The mutant check of this run was on
the testbench before ``order_reset_both``.
