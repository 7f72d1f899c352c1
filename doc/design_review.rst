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
       bins and each macro has a write queue. A pass one on a closed half goes
       ahead of a ready pass two, so the half returns in time for the writer
       (specification, section Read slots).
     - ``workload``, ``full_windows``
     - fixed, passed
   * - 4
     - After ``rst_n`` alone in mid-traffic with the hit stream one event
       ahead, every later event's tracks were matched with the next event's
       hits.
     - high
     - Both streams carry four bits of the event number, which the engine
       numbers on in seven bits, tracks wait for the half of their event, and
       a track older than both halves is dropped and counted.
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

Release 1.2 review
==================

The plan of the metal-only revision was reviewed before its stage was written,
by a reviewer who had no part in it and read the requirements, the whole plan,
the interface specification, the spare-cell and scan sections of the
specification and the register file's RTL. That review gave cases 14 to 18.
Once the stage plan stood (specification, section Metal-only stage), a second
reviewer read only the requirements, the interface change and the stage plan,
and gave cases 19 to 26. Figures are from run 12 in runs/.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18 10

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - State
   * - 14
     - The flag's flip-flop drives the set logic, the ``STATUS`` term about
       190 um away and the next scan register. A slew repair would upsize it
       to ``sdfrtp_2``, which changes the base layers, and an ``except``
       entry for the used spares would let ``base_layers`` pass.
     - high
     - Nothing is listed under ``except``, because a reconnected spare keeps
       its master and place. No command that sizes or inserts a cell runs on
       the patch, the stage fails if the cell count changes, and the used
       spares are set dont_touch again once connected.
     - sign-off frozen check of the metal-only revision: ``base_layers`` and
       ``placement`` with 0 changes, 0 cells added, removed, resized or moved
     - fixed, passed
   * - 15
     - A 100 um ``met2`` piece that reaches only a spare's small gate breaks
       the antenna ratio, and the ECO stage's diode insertion adds a cell,
       which fails ``base_layers``.
     - high
     - The router cures antennas with metal alone and runs without timing,
       so it places no repeater, and no diode is inserted. The stage checks
       antennas on the touched nets and on the whole final layout, and fails
       on any violation. A spare buffer is the remaining fix.
     - the stage's antenna checks: 0 violations; sign-off antenna check
     - fixed, passed
   * - 16
     - The router can move neighbouring wires and clock trunks, and the ECO
       stage refills metal on ``met1`` to ``met5``. A moved ``met4`` clock
       segment or new ``met5`` fill passes every key the plan named.
     - medium
     - ``[frozen]`` ``layers`` holds ``met4``, ``via3``, ``met5`` and
       ``via4``. The stage routes with every other net as an obstruction,
       keeps the fill and thins it only beside new wires on ``met1`` to
       ``met3``.
     - sign-off frozen check: 0 changes on each held layer
     - fixed, passed
   * - 17
     - The interface specification let a clear that meets an increment leave
       the counter at 0 or 1, so a bench written from it accepts
       ``HIT_DROPS`` = 1 with ``STATUS[1]`` = 0.
     - medium
     - In the metal-only revision the clear wins for the counter and the
       flag. The patched RTL asserts that the counter is 0 while the flag is
       0, and the bench's read monitor checks the same from the ports.
     - ``axi`` run, clear trials at the meeting distance (0, 0, 0); the
       monitor fails on a copy in which the drop wins
     - fixed, passed
   * - 18
     - The plan's units section had the hit writer count the drops, and the
       choice of spares near the register file depends on where the counter
       is.
     - low
     - Unchanged here. This specification's units section already places the
       status counters in ``karst_axi_regs``, and the mapping finds the drop
       counter's register by name.
     - none needed
     - unchanged
   * - 19
     - If the flag's clear takes only the counter-clear strobe, a ``STATUS``
       read in the first cycle after ``rst_n`` returns 1. In test mode, where
       each pin resets its domain directly, a flag with its reset pin tied
       high would not clear while the clock stands still.
     - high
     - Plan unchanged. The flag takes the counters' own clear term (core
       reset or counter clear), which the mapping finds by its logic
       function, so it resets exactly as the counters do. The interface
       specification now says that the counters and the flag clear at
       ``clk`` edges while ``rst_n`` is low in test mode too.
     - ``core_reset`` run on the patched RTL and on the routed netlist;
       sign-off equivalence with the patched RTL
     - unchanged, passed
   * - 20
     - If a register stood between the drop strobe and the counter's
       increment, a clear one cycle before the increment would leave
       ``HIT_DROPS`` at 1 and the flag at 0.
     - medium
     - Plan unchanged. The counter adds the strobe of the same cycle, and
       the flag takes the strobe's two terms, so both change at the same
       edge. The frozen counter already lets the clear win.
     - sign-off equivalence and RTL checks; ``axi`` run clear trials
     - unchanged, passed
   * - 21
     - If the routing window were the area within 40 um of each cell, a net
       between the two clusters would cross a fence. A tapped net whose wires
       leave the window could also lose them unnoticed.
     - high
     - The window is one box around every cell of every touched net, with
       40 um added, and the touched nets keep all their wires in the scratch
       copy. The stage plan now says so. A tapped net's changes on ``met1``
       to ``met3`` are judged by the routing and LVS checks, and the record
       counts the wire pieces that each tapped net kept.
     - sign-off routing and LVS checks of the metal-only revision
     - fixed, passed
   * - 22
     - A long ``met3`` run to a small gate can need a jump to ``met4`` to
       meet the antenna rule, which the plan forbids.
     - medium
     - Plan unchanged, and the stage fails on any antenna violation, with a
       spare buffer as the fix. The longest new net is 117 um.
     - the stage's antenna checks and sign-off antenna check: 0 violations
     - unchanged, passed
   * - 23
     - If the chosen hop held a hold buffer, or the second neighbour sat
       behind a clock gate, the new hop from the flag could miss hold in
       shift at the fast corner with 60 ps of uncertainty.
     - medium
     - The flag's ``SCD`` takes the old hop's scan net, so a hold buffer of
       the hop stays on the first part. The mapping now takes only a hop
       whose second neighbour is on the flag's own clock leaf.
     - scan-shift hold from the flag at the fast corner +0.200 ns; scan-shift
       simulation of the metal-only netlist
     - fixed, passed
   * - 24
     - The stage checks only antennas and timing. DRC with the thinned fill,
       LVS of the spliced layout, slew from the weak ``sdfrtp_1``, and
       equivalence with scan held off are left out.
     - high
     - Plan unchanged. The metal-only revision has its own sign-off
       configuration with the ECO revision's limits, which runs every check
       of the other revisions, and the scan-shift and reset simulations run
       on its netlist.
     - whole sign-off run of the metal-only revision
     - unchanged, passed
   * - 25
     - Buffered copies of a net have the same logic function, so a mapping by
       function alone could put the new mux on either side of a buffer.
     - low
     - Plan unchanged. The read data is found by structure, through the read
       register's hold buffers to the fire mux, and the other taps take the
       nearest net of their function. Any copy carries the same function, and
       equivalence decides.
     - sign-off equivalence and RTL checks
     - unchanged, passed
   * - 26
     - The requirements name two revisions and no ``STATUS[1]``.
     - medium
     - Unchanged. The third revision leaves both earlier revisions and their
       sign-off as they are, and chip integration takes it in place of the
       ECO revision only once it is signed off.
     - ``make signoff`` builds and signs off all three revisions
     - unchanged, passed

Release 1.3 review
==================

The plan of release 1.3, power recovery by clock gating, was reviewed before
the RTL changed, by a reviewer who read the requirements and the plan. That
review gave cases 27 to 30. Once the gates and the specification's section
Clock gates stood, a second reviewer read only the requirements, the plan,
the specification and the interface specification, and gave cases 31 to 38.
Figures are from runs 14 to 17 in runs/, run 17 being the layout with the
pins of release 1.2. Open means that the test or run
has not been made or has not passed yet.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18 10

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - State
   * - 27
     - An occupancy group's gate opened by its write select alone stays shut
       when its half returns, so a bin that held 3 hits of event 0 keeps its
       count, event 2's second hit there is dropped and its tracks read event
       0's hits. A ``HIT_DROPS`` gate opened by the drop strobe would miss
       ``COUNTER_CLEAR`` and ``rst_n`` in the same way.
     - high
     - Every enable is the OR of every condition that changes its group,
       clears and synchronous resets included. ``karst_axi_regs`` is
       unchanged and its status counters stay ungated. A group that had a load
       condition keeps the old next value in an assertion on the enable.
     - ``handover``, ``held_bins``, ``overflow``, ``axi`` and ``core_reset``
       on the gated RTL with the assertions in. An occupancy enable without
       the return term failed ``a_counter_enable`` and three runs
     - fixed, passed
   * - 28
     - A gate held open loads its group on every cycle, as before the change,
       so the mutant passes every run and shows only in the total power.
     - high
     - Such a mutant is equal at the ports. The gate activity check compares
       each gate's open share on the ``workload`` run with the
       specification's table, within 1.0 percentage point.
     - ``make check-gate-activity`` (207 of 207 gates); its self-test fails on
       a copy of the RTL with one gate held open
     - fixed, passed
   * - 29
     - A gated clock net built in the base at 1.2 ns passes the base's 1.5 ns
       limit, and the ECO, with the tree frozen, can't bring it to 1.0 ns.
     - medium
     - Every clock net, gated ones included, is built to 1.0 ns in the base,
       and the flow's clock report fails above that.
     - clock report of run 17 (worst clock net 0.359 ns); ECO sign-off of run 17
     - fixed, passed
   * - 30
     - The enable's budget was taken as half a period, which would leave the
       hit writer's enables ungated, and the margin to the power target was
       under 5 mW.
     - medium
     - The budget is a period less the gate's clock lead, the setup
       uncertainty and the latch setup, from timing analysis. The queue push
       is decided a cycle early, so every planned group is gated.
     - clock gating checks in the routed timing of run 17 (sign-off slack);
       power 136.12 mW in run 14 against 82.89 mW in run 17
     - fixed, passed
   * - 31
     - The specification gave the tree no transition target, levels or
       fan-outs, so a gated leaf net read at 0.9 ns by the router could read
       over 1.0 ns in sign-off.
     - high
     - The specification's section Clock gates and the flow's settings give
       the tree plan, and the clock report fails above 1.0 ns. The ECO
       sign-off reads every net at 1.0 ns.
     - clock report of run 17; ECO sign-off of run 17
     - fixed, passed
   * - 32
     - The ROI head gate takes ``roi_ready``, which leaves about 2.4 ns before
       the gate's edge, not the 4.0 ns that section ROI ready gave.
     - medium
     - The gate stays, because ``roi_ready`` passes one multiplexer to it. The
       specification states the shorter budget, and the path is timed as a
       clock gating check.
     - review path report of run 17, group ``roi_ready to the output stage
       and credits``: setup +1.031 ns (slow), hold +0.161 ns (fast)
     - fixed, passed
   * - 33
     - The start rule let hits of a new event enter the write queues before
       their half was free, so a hit could take a slot from the old event's
       count.
     - medium
     - The text was wrong, not the design. The head of the hit writer's input
       waits until a half is free, and the rule now says so.
     - ``handover`` and ``realign``
     - fixed, passed
   * - 34
     - The RTL freeze, the size and the mutant figures still named release
       1.2.
     - medium
     - The freeze moves to commit ``0337723`` with run 14 as its reason, and
       the figures are measured again.
     - specification, sections RTL freeze and Mutants; run 15
     - fixed, passed
   * - 35
     - The ECO's hold and slew margins were measured on the release 1.0 base,
       whose tree and placement differ.
     - medium
     - The margins stay. The ECO sign-off compares its hold slack with the
       base's at 60 ps and reads every net at 1.0 ns, in each release run.
     - ECO sign-off of run 17: hold +0.056 ns at 60 ps, every net at or
       under 1.0 ns
     - unchanged, passed
   * - 36
     - The queue order and holds gates open whenever a hold ends, on about
       5.5% of the cycles, against the 0.00% in the table.
     - low
     - The holds enable takes only holds that a waiting entry names, and the
       table now says so.
     - ``make check-gate-activity``
     - fixed, passed
   * - 37
     - The text said that the spare registers stay shut in the ``workload``
       run, but the ROI spare opens on 18.73% of the cycles.
     - low
     - Text corrected. The ROI spare's enable leaves out ``roi_ready``.
     - ``make check-gate-activity``
     - fixed, passed
   * - 38
     - The reasons given for leaving the status counters ungated did not
       hold, since ``TRACK_COUNT`` counts on 5.5% of the cycles and the size
       rule is broken by the older configuration gates.
     - low
     - Text corrected. The counters stay ungated because the metal-only patch
       is written against that module as it stands.
     - metal-only revision's bench runs and sign-off of run 17
     - fixed, passed

Release 1.4 review
==================

The plan of release 1.4, the fast speed grade, was reviewed before the RTL
changed, by a reviewer who read the requirements, the plan and the locked
limits. That review gave cases 39 to 42. Once the RTL cuts stood, a second
reviewer read only the requirements and the plan and gave cases 43 to 47.
Figures are from runs 19 and 20 in runs/.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18 10

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - State
   * - 39
     - The release 1.3 ECO took 0.20 ns off the worst setup path. A base
       repaired to just above 0 ns in ``func_fast`` leaves the same hold
       fixes at about -0.15 ns, or the hold repair is refused and 60 ps is
       missed. A floor at the base's worst slack would have failed release
       1.3's own ECO.
     - high
     - The base's repair keeps 0.2 ns of setup margin on every endpoint,
       which covers the SRAM capture registers, scan hops and rebuffered
       nets. The ECO's setup floor is the 50 ps margin of the flow in the
       fast grade's constraints, which cover both functional modes.
     - ECO sign-off of run 20 in ``func_fast`` and ``func``, and the ECO's
       setup by unit before and after (``build/eco/grade``)
     - fixed, passed
   * - 40
     - The plan moved the window update's carry-propagate add across its
       register before any measurement, although the first cycle as built
       already ends with that add.
     - high
     - The cut was chosen from run 19. The first cycle failed only through
       the configuration path (-0.807 ns, 1.9 ns of it the ``axi_clk``
       launch and the wire from the register file), so the radius takes a
       ``clk`` copy beside the multiply. The add was also moved into the
       second cycle in carry-save form, which adds one select level there.
     - run 19; run 20: first cycle +0.312, second cycle +0.675 ns in
       ``func_fast`` at the slow corner
     - fixed, passed
   * - 41
     - The IR drop is judged only at 80.16 MHz, while the switching power
       rises by 1.15 at 92.18 MHz.
     - medium
     - ``make ir-fast`` runs sign-off's power and IR checks with the power
       mode ``func_fast`` and the workload at 10.848 ns in a folder of
       their own, against the same 3% limit.
     - run 20, ``make ir-fast``
     - fixed, passed
   * - 42
     - With 8.1 ns outside, ``roi_ready`` has 2.38 ns in the block, against
       the 2.98 ns that its gate enable used in release 1.3, and an enable
       from an input cannot move a stage earlier.
     - medium
     - ``roi_ready`` drives only the load select of the ungated output
       register and a copy of its valid. The buffer, the credits and the
       entry gates take the registered transfer a cycle later, and the
       buffer holds 10 records, one for each credit.
     - sign-off's ``func_fast`` port paths on ``roi_*`` in run 20 (+0.242
       ns), and the runs ``roi_stall``, ``latency`` and ``workload`` on the
       RTL and every netlist
     - fixed, passed
   * - 43
     - The SRAM capture budget rests on the macro's typical view. A
       characterized view with a read of about 3.1 ns would leave the
       capture at the fast clock short if the slow corner were over 1.57
       times slower than typical.
     - high
     - None in the design. The kit gives the macro a typical view only, so
       figures that involve it are estimates, and sign-off times it with a
       10% derate. The capture registers keep +3.321 ns at the slow corner in
       ``func_fast`` (run 31), so a read up to about 3.3 ns later than the view's
       still meets them. The integration notes say so.
     - run 31, named group ``SRAM capture registers``
     - unchanged, open
   * - 44
     - The ECO reserve is sized from the change of the worst slack. An
       endpoint that lost more in the release 1.3 ECO than the worst path
       did would go negative.
     - medium
     - The 0.2 ns margin holds on every endpoint, and the ECO's floor of
       50 ps holds on every path, so an ECO fix that would take a path
       lower is refused and shows as a miss in the stage's own checks.
     - ECO sign-off of run 20 in ``func_fast``
     - fixed, passed
   * - 45
     - Useful skew or a rebalanced tree can take hold margin at the fast
       corner that the ECO, which may not touch the tree, then has to win
       back with buffers.
     - medium
     - No skew is spent on purpose (specification, section Clock tree
       plan). The tree is bounded at 0.6 ns, and hold is judged at 60 ps in
       every mode in the ECO and metal-only sign-off.
     - run 20: ECO hold at 60 ps in every mode, hold buffers 3.18% of cell
       area
     - fixed, passed
   * - 46
     - The fast grade's IR drop is recorded but not held to any limit.
     - medium
     - The fast-grade run is sign-off's own IR check, which holds each rail
       to 3%, and ``make signoff`` fails when it fails.
     - ``make ir-fast`` in ``make signoff``
     - fixed, passed
   * - 47
     - The plan's risk figures were off: the ``roi_ready`` enable loses the
       whole 1.627 ns of the period, and the window update needed at most
       0.81 ns, not 1.6 ns.
     - low
     - The specification gives the measured figures of run 19 instead.
     - run 19
     - fixed, passed

Release 1.5 review
==================

Release 1.5 mends faults of release 1.4.1 that were seen at the ports with
``CONTEXT_ENTRIES`` at 12 and at 32, cases 48 to 51. Once the mended RTL
stood, a reviewer who read only the requirements, the specification and the
interface specification worked cases through it and gave cases 52 to 58.
Figures are from run 25 in runs/.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18 10

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - State
   * - 48
     - A core reset while the track stream led by six events let the
       four-bit compare wrap. ``trk_ready`` rose again with the hit stream
       at event 0, tracks up to event 22 entered, and the track of event 23
       was answered from the hits of event 7.
     - high
     - Events are numbered in seven bits inside the engine, and both stream
       positions are kept through a core reset alone, so the track limit
       holds against the streams before the reset (specification, section
       Event order).
     - ``core_reset``, phase ``order_reset_lead``
     - fixed, passed
   * - 49
     - Five core resets while the track source paused let the hit writer
       gain two events per reset. The track of event 22 was then read as
       newer than the half of event 34 and was answered from the hits of
       event 38.
     - high
     - The hit limit holds ``hit_ready`` low while the newest hit is 11 or
       more events ahead of the newest track, also across core resets, and
       a track older than the kept hit position is dropped and counted.
     - ``core_reset``, phase ``order_reset_pause``
     - fixed, passed
   * - 50
     - Two hit-stream skips of five events in a row put the event being
       written ten events ahead of the oldest track. Both readies stayed low
       for good.
     - high
     - The limits count events, not halves, and the hit limit leaves room
       for a lead of 10, so the track stream can reach the third event.
     - ``realign``, phase ``order_skips``
     - fixed, passed
   * - 51
     - Events of one or two tracks with every window full in one bank gave
       1.078 cycles per hit at two tracks per event, because a ready pass
       two went ahead of the waiting pass one and the half came back after
       the writer needed it.
     - high
     - A pass one on a closed half goes ahead of a ready pass two, the
       handover no longer waits for an older pass two's held bins, and the
       handover and release each act one edge earlier (specification,
       section Read slots).
     - ``held_bins``, phase ``full_windows``
     - fixed, passed
   * - 52
     - A core reset while the hit limit held ``hit_ready`` low hung the
       engine. No half held an event, so rule 3 waited for the writer's
       first event, and the writer waited for hits that the limit kept out.
     - high
     - Rule 3 compares with W of section Event order, which is the kept hit
       position until the writer starts its first event after the reset.
     - ``core_reset``, phase ``order_reset_held``
     - fixed, passed
   * - 53
     - Two resets of one domain each that overlap at a ``clk`` edge clear
       both stream positions, as a reset of both domains does. Sources that
       then restart more than seven events apart are misnumbered.
     - medium
     - None in the design. The integration notes require the sources to
       restart within seven events of each other after any reset of both
       domains, and count overlapping resets as one.
     - none
     - unchanged, open
   * - 54
     - After a reset of both domains the hits can run ahead of the first
       track. In six bits such a lead could reach the edge of the compare's
       range.
     - medium
     - Seven bits give a range of 63 events, and every compared pair lies
       within 31 (specification, section Event order).
     - the bounds in section Event order, which no run drives to its edge
     - fixed, open
   * - 55
     - The rule that numbers the first transfer after a reset of both
       domains, and the definition of W, did not match the RTL, and the
       stated bounds between compared events were false.
     - medium
     - The specification states the numbering of the first transfers, W
       and the bounds as the RTL has them.
     - ``core_reset`` and ``realign`` with their phases
     - fixed, passed
   * - 56
     - The table-full ``trk_ready``, the track skip limit against W, the hit
       limit's count and the write queues' ``hit_ready`` were stated in
       terms that no port shows.
     - low
     - The interface specification states each in terms of transfers at
       the ports (section Event framing).
     - ``core_reset``, ``realign``, ``overflow``
     - fixed, passed
   * - 57
     - ``s_axi_arready`` follows the core reset as sampled on ``axi_clk``,
       so a read offered in the first ``axi_clk`` cycle of a core reset can
       be accepted and return core status from the reset.
     - low
     - None in the design. The interface specification states that
       ``s_axi_arready`` falls up to one ``axi_clk`` cycle later than the
       core ports (section Resets).
     - none
     - unchanged, open
   * - 58
     - A counter read accepted at the ``clk`` edge where the counter
       increments returns the count from before the increment in the timed
       block, and from after it in a zero-delay RTL simulation.
     - low
     - None in the design. The interface specification states the timed
       behaviour (section AXI4-Lite transfers). The ``axi`` run's reads under
       traffic accept any count between the transfers taken before and
       after the read, so no run checks which side of the edge is returned.
     - ``axi``
     - unchanged, open

Release 1.6 review
==================

Release 1.6 mends case 59, which was seen at the ports with
``CONTEXT_ENTRIES`` at 12 and at 32. Once the mended plan stood, a reviewer
who read only the requirements, the specification and the interface
specification worked cases through it and gave cases 60 and 61. Cases 62 to
64 are the hazards that the mend itself brings, each with the check that
holds it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18 10

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - State
   * - 59
     - Events of one track, one per 16 cycles, with full windows that
       alternate between the banks, and every event's eight layer-0 hits in
       the two bins that the event two before used. The hits waited in the
       write queue for the pass two of that event, the handover waited for
       them, and the engine took 1.251 cycles per hit and 19.6 cycles per
       track. Events of two tracks took 1.0007 cycles per hit (run 27).
     - high
     - A half is handed over when its event closes. A read of a word whose
       hit still waits in its queue takes the hit from the queue, and the
       macro read is dropped (specification, sections Events and halves and
       Write queues).
     - ``held_bins``, phase ``reused_bins``
     - fixed, passed
   * - 60
     - The plan said that an event is complete when its last hit is
       accepted. With the handover no longer waiting for the queues, a last
       hit that waits at the head of the writer's input for queue room would
       be missed by the event's pass one, and the hit would be filed into
       the next event of the half.
     - high
     - An event closes only when its last hit leaves the head with its slot
       taken, as the RTL does. The specification states it, and an
       assertion in the hit writer checks that no hit of a half's event is
       at the head at its handover.
     - ``roi_stall``, phase ``stacked_hits``
     - fixed, passed
   * - 61
     - The handover and read times of section Read slots did not say what
       they count from, and the plan did not say that a hit for a free bin
       passes a queue that is full of hits for held bins.
     - low
     - Both are stated (specification, sections Events and halves and
       Write queues).
     - ``held_bins``
     - fixed, passed
   * - 62
     - Under ROI back pressure, with the pass two of event e-2 stalled,
       events e, e+2 and e+4 of one half can each queue a hit for the same
       word. The pass one of e+4 must read its own hit, and the writes must
       end with it.
     - high
     - A read takes the youngest matching entry, and writes of one word
       keep the order of their entries, because a later entry of a word
       inherits every hold that an older one still waits for. Assertions
       check the write order and that no write lands in a bin that an older
       event's pass two holds.
     - ``roi_stall``, phase ``stacked_hits``
     - fixed, passed
   * - 63
     - The pass two of e-2 reads words of its half while hits of e for
       those words wait in the queue. Taking them would give e-2 the hits of
       e.
     - high
     - Entries that the reading track's own hold keeps back do not match,
       because they belong to newer events.
     - ``held_bins``, phase ``reused_bins``
     - fixed, passed
   * - 64
     - A queued hit can be written in the cycle in which its word is read,
       which would address one word on both ports of the macro.
     - medium
     - A read that finds its word queued is not sent to the macro. An
       assertion in the hit bank checks that the two ports never address
       one word in one cycle.
     - ``held_bins``, phase ``reused_bins``
     - fixed, passed

Release 1.7 review
==================

Release 1.7 mends case 65, which was seen at the ports with
``CONTEXT_ENTRIES`` at 12 and at 32. Once the mended plan stood, a reviewer
who read only the requirements, the specification and the interface
specification worked cases through it and gave cases 66 to 70.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18 10

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - State
   * - 65
     - After a core reset, three tracks of event e wait in the context
       table. Event e is sent as one hit marker with ``hit_last``, and the
       first hit of e+1 follows at the next edge. W was the hit position
       until the writer reported its first event, so it became e+1 for one
       cycle while e still waited at the writer's head, and rule 3 dropped
       the first track of e. The same happens with one real hit in place of
       the marker and after a reset of both domains.
     - high
     - After a core reset W is the number of the first hit or marker that
       leaves the writer's input register, until the writer reports its
       first event, and before that hit the kept hit position
       (specification, section Event order). Assertions check that W is
       never newer than a hit at the writer's head or in its spare
       register, than the open event or than a closed half, and that W
       never moves back.
     - ``core_reset``, phase ``first_event_reset``; ``axi_reset``, phase
       ``first_event_both``
     - fixed, passed
   * - 66
     - The interface specification took the event of the last hit that left
       the hit writer's whole input stage, three places deep, while the
       specification counts a hit once it leaves the first place. With hits
       of a newer event at the head and in the spare at a core reset, one
       document drops the older tracks that follow and the other holds
       them.
     - medium
     - The interface specification states when a hit is numbered, which
       event counts as written after a core reset, after a reset of both
       domains and once every event is handed over, and that a hit that the
       reset discards before it is numbered leaves the numbering as it was
       (section Event framing).
     - ``core_reset``, phase ``order_reset_held``
     - fixed, passed
   * - 67
     - A hit accepted at the edge at which a core reset is asserted is
       discarded in the writer's input register and never numbered. Three
       such resets in a row, each catching one hit five events after the
       last, leave the hit position 15 events behind the source, and the
       next hit is numbered 16 events too low.
     - medium
     - None in this release, which changes only W. The specification
       states the case (section Event order).
     - none
     - unchanged, open
   * - 68
     - The documents did not say whether the rule that numbers the first
       transfer after a reset of both domains still applies after a core
       reset alone that comes before the first hit.
     - low
     - The specification states that both positions and whether each
       stream has had its first transfer are kept through a core reset
       alone (section Event order).
     - none
     - fixed, open
   * - 69
     - The claim that W is never newer than an event whose hits the engine
       holds was false for hits that a core reset discards and for the first
       hit after a reset of both domains, and the bound of six events on a
       track's lead over W left out a skip.
     - low
     - The claim is stated for hits numbered since the last core reset, and
       a track enters at most ten events ahead of W after a skip (section
       Event order). The bounds remain within the comparison's range.
     - the assertions of case 65, and case 54 for the bounds
     - fixed, passed
   * - 70
     - The documents did not say whether a marker without its last bit
       starts its event in the hit writer.
     - low
     - It does, like a hit (specification, section Events and halves).
     - none
     - fixed, open
