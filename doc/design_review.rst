=========================
Karst-ROI design review
=========================

The plan was reviewed before any design work by reviewers who had no part in it
and had only the requirements and the plan. They worked concrete cases through
it and reported each fault with its failing case. A second review of the plan
added five cases. Each fix below is part of the specification.

The state gives the resolution, fixed or unchanged, followed by passed or open
for the test or run that covers the case. Open means that the test or run does
not exist yet or has not been run. Bench runs are named by their ``+test``
argument, and every bench run named here passed in the sign-off bench check
and in the four-state simulator. Routed figures come from run 06 in runs/,
the layout on the frozen outline. Its review path report gives the worst
slack of each path group at the slow corner (setup) and the fast corner
(hold), from the extracted parasitics.

Design review
=============

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18 10

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - State
   * - 1
     - With two ROI records queued and ``roi_ready`` high at two edges in a
       row, a registered ready showed the first record twice, and advancing on
       the earlier sample lost it when ready fell.
     - high
     - ``roi_ready`` drives only a two-entry output stage at the east pins,
       with a 4.0 ns budget, and the scheduler counts credits from a registered
       copy.
     - ``roi_stall``, run 06 review paths: ``roi_ready`` setup +0.757 ns,
       hold +0.188 ns
     - fixed, passed
   * - 2
     - An event with no tracks never returned its half, which held
       ``hit_ready`` low for good, and an event whose last track finished early
       returned its half while an earlier track's pass two still read it.
     - high
     - A half closes on the accepted ``trk_last``, a marker included, and
       returns after its last pass-one read, except for bins held by pending
       pass-two reads. Halves carry their event number.
     - ``empty``, RTL assertion that no held bin is written
     - fixed, passed
   * - 3
     - With every track of an event in one bank the half was released 10
       cycles after the writer needed it, which gave one track per 22.5 cycles
       and 0.71 hits per cycle for single-track events.
     - high
     - Bins return one by one, pass-two windows are clamped to their pass-one
       bins and each macro has a write queue, so the last pass-one read issues
       16T - 9 cycles after the handover.
     - ``workload``
     - fixed, passed
   * - 4
     - After ``rst_n`` alone in mid-traffic with the hit stream one event
       ahead, every later event's tracks were matched with the next event's
       hits.
     - high
     - Both streams carry four bits of the event number, tracks wait for the
       half of their event, and a track older than both halves is dropped and
       counted.
     - ``core_reset``
     - fixed, passed
   * - 5
     - ``axi_rst_n`` falling just before a ``clk`` edge cleared configuration
       registers in mid-cycle, so the projector could take a mix of old and
       reset bits, which neither timing nor the crossing check sees.
     - medium
     - Registers that cross between the clocks change on a clock edge of their
       own domain. ``axi_rst_n`` is the bus reset, which the master shares.
     - ``axi_reset``, sign-off slack check of run 06, run 06 review paths:
       recovery +6.164 ns, removal +0.562 ns
     - fixed, passed
   * - 6
     - With ``ref_ready`` low for 64 cycles and ``roi_ready`` high, pass two
       issued against the ROI buffer alone and refined tracks reached a full
       buffer.
     - medium
     - Pass two issues only with credit in both output buffers, each sized
       for the span from issue to its output.
     - ``ref_stall``
     - fixed, passed
   * - 7
     - With both clocks created at 0 on their ports, a ``clk`` to ``axi_clk``
       path left with 0.05 ns of hold slack fails by about 0.22 ns at the fast
       corner, where the divider delays ``axi_clk`` by 0.27 ns.
     - medium
     - ``axi_clk`` has a source latency of 0.27 ns early and 0.81 ns late, and
       the integration notes state the phase that the block accepts.
     - sign-off slack check of run 06, run 06 review paths: ``clk`` to
       ``axi_clk`` setup +1.347 ns and hold +0.180 ns, ``axi_clk`` to ``clk``
       setup +1.037 ns and hold +0.296 ns
     - fixed, passed
   * - 8
     - A drop counter on ``axi_clk`` missed one of two back-to-back drops, an
       ``axi_clk`` strobe acted twice in ``clk``, and a status read could be
       accepted during a core reset.
     - medium
     - The counters are in the ``clk`` domain, strobes into ``clk`` are
       qualified with the ``axi_clk`` phase, and ``s_axi_arready`` is low while
       the core is in reset.
     - ``overflow``, ``axi``
     - fixed, passed
   * - 9
     - An all-ones word was both legal data and the marker code, so such a
       track or hit at the end of an event was lost.
     - low
     - A marker is a track with quality 0 or a hit with cluster size 0, codes
       that real data never holds.
     - ``empty``
     - fixed, passed
   * - 10
     - The read-address pins lie off the read face, so 56 nets ran about
       450 um through the blocked gaps and an unbuffered driver slewed at about
       1.3 ns, over the ECO revision's 1.0 ns.
     - low
     - Each read address is registered beside its column and buffered through
       the gap east of it, and the gap blockages and routing budget allow for
       it.
     - run 06: no gcell edge in a gap over its capacity, worst slew at a
       read-address pin 0.837 ns. Run 08: the ECO revision's sign-off
       electrical check at 1.0 ns passed, worst read-address slew 0.855 ns
       (``u_bank_2.u_sram/addr1[2]``)
     - fixed, passed
   * - 11
     - The sizing rule could raise the entry count toward 32 after a small
       first synthesis, or lower it to 12, the throughput limit, after a large
       one.
     - medium
     - None. The entry count is the requirements' own sizing parameter,
       accepted from 8 to 32, and the entries serve the function at every
       value. 12 is the floor, and the workload must show one track every 16
       cycles at the value chosen.
     - first synthesis run record (runs/), ``workload``
     - unchanged, passed
   * - 12
     - Sign-off adds 4 mW to each macro on top of about 3 mW that its Liberty
       gives the clock pins, so the drop is computed for about 7 mW a macro.
     - low
     - None. A higher power only makes the IR-drop check stricter, and the
       SRAM share of the reported power is marked as an estimate.
     - sign-off ir check of run 06
     - unchanged, passed
   * - 13
     - With the final add, the phi0 add and a window-edge add in series, the
       second cycle of the window update came to about 12.6 ns against
       12.1 ns at the slow corner.
     - low
     - phi0 is folded into the first cycle's multiply as one more row, and the
       first cycle also holds the carry-propagate add, so the second cycle
       holds only the window-edge adds and the bin compare.
     - run 06 review paths: window update setup +1.087 ns at the slow
       corner
     - fixed, passed

Second review
=============

Each case holds for the plan as it was, and each is fixed in the
specification.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - 1
     - With the ROI link stalled, a half was handed to event 2 while event 0's
       pending pass two held one of its bins, so event 2's track read event 0's
       hits and missed its own hit, which still waited in a write queue.
     - high
     - A half is handed over only when every hit of its event has left all
       eight write queues and none of its bins is held by an older event.
     - ``handover``
     - fixed, passed
   * - 2
     - After ``rst_n`` alone with the track stream ahead, the halves of events
       5 and 6 waited for ``trk_last`` transfers accepted before the reset,
       while track 7 waited for a free half, so both streams stopped.
     - high
     - A head entry of a newer event closes every older handed-over half, and
       a hit of another event closes the event being written.
     - ``realign``
     - fixed, passed
   * - 3
     - With tracks running ahead of a long event the four-bit event number
       wrapped, so a valid early track was dropped as old, and with 32 entries
       tracks of events 0 and 16 shared one tag.
     - high
     - ``trk_ready`` is held low while the newest accepted track or marker is
       six or more events ahead of the event being written, and the
       specification states the modulo-16 comparison that this makes valid.
       Markers take a context entry.
     - ``realign``
     - fixed, passed
   * - 4
     - The synchronizer timed only the release, so an asserted reset reached
       synchronously reset registers inside their setup window and port
       outputs changed between clock edges.
     - medium
     - The synchronizer has two flip-flops without an asynchronous clear, so
       assertion and release both take effect just after a clock edge.
     - ``core_reset``, ``axi_reset``, sign-off slack check of run 06 and its
       review paths (recovery +6.164 ns, removal +0.562 ns)
     - fixed, passed
   * - 5
     - With hits sorted by macro, hits of event e+2 for the bins held by the
       last pass two filled the four-entry queue and stopped ``hit_ready`` for
       about 12 cycles every second event.
     - high
     - Each macro has an 8-entry write queue in which hits for free bins pass
       hits for held bins, and the fifth hit of a bin is dropped as it enters
       the queue stage.
     - ``held_bins``
     - fixed, passed

Release 1.1 review
==================

The spare cells, the port-register regions and the changes to the ECO stage
were reviewed in the same way before release 1.1 was signed off.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18 10

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - State
   * - 1
     - A pin that reaches registers over the whole length of its region, such
       as ``s_axi_wvalid`` or ``trk_valid``, is 347 to 361 um from the
       farthest of them if it stands at one end of its stretch, over the
       300 um bound. The plan also gave the regions as 290 um long where they
       follow the placed pins.
     - medium
     - Plan unchanged. The region runs along the placed pins, which the pin
       placer puts next to their registers, and the bound is measured on
       every placed layout, so a pin that lands at a far end fails the layout
       check before routing. The specification now says that the region
       follows the placed pins.
     - layout check on the placed layout of run 10: worst 268 um
       (``trk_valid``) and 242 um (``s_axi_wdata[0]``)
     - unchanged, passed
   * - 2
     - The extra ECO rounds started only for pins over the 1.0 ns limit, while
       the router reads slew up to 17% under sign-off, so a pin that the
       router reads at 0.90 ns could reach about 1.05 ns at sign-off.
     - medium
     - The rounds now start for any pin within the 20% slew margin (0.8 ns)
       or over the capacitance limit.
     - ECO of run 10: 24 pins at round 2, none after it; sign-off slew of the
       ECO in run 11
     - fixed, passed
   * - 3
     - Spare scan flip-flops placed before the chains are stitched would be
       taken into the chains, and a chain check would count them as
       unstitched scan cells.
     - low
     - Plan unchanged. The spares are placed at detailed placement, after
       the final stitching, and the layout check leaves ``spare_*`` out of
       the chain cover and checks that every spare input, ``SCE`` and
       ``SCD`` included, is on its cluster's tie cell.
     - layout check of run 10: 1,300 spare cells, every input tied
     - unchanged, passed
   * - 4
     - The 26 ps offset bounds only how optimistic the router is. If the
       router reads the base's worst hold endpoint pessimistically, a floor
       taken from the router's reading can leave sign-off's ECO hold under the
       base's.
     - low
     - Plan unchanged, and the result is checked. Sign-off's worst hold slack
       of the ECO is compared with the base's at 60 ps in each release run.
     - run 10: ECO +0.070 ns against the base's +0.074 - 0.020 = +0.054 ns;
       run 11
     - unchanged, passed
