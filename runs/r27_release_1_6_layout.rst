Run 27: release 1.6, reads answered from the write queues laid out
===================================================================

Release 1.6 changes the RTL for case 59 of the design review. Events of one
or two tracks with full windows in one bank lost the hit rate when hits of an
event fell in the bins that the pass two of the event two before still held.
Those hits waited in their queue for that read, and the half was handed over
only once every hit of its event had left the queues. A half is now handed
over when its event closes, and a read of a word whose hit still waits in its
queue takes the hit from the queue (specification, sections Events and
halves and Write queues). The RTL is frozen at ``cd1149b``. This run checks
the change in simulation, lays the three revisions out again in a working
copy, and settles the flow changes that the new netlist needed before the
clean sign-off of run 28.

Throughput
----------

The phase ``reused_bins`` of the ``held_bins`` run offers the input of case
59: events of one track, then of two, with the layer-0 window of each event
on two bins that the event two before used, every track offered 20 cycles
before its event's last hit.

=====================  ==============================  ==============================
Part                   Release 1.5 RTL (``98ebd2c``)   Release 1.6 RTL (``cd1149b``)
=====================  ==============================  ==============================
one-track events       1.251 cycles per hit, 19.6 per  1.000 cycles per hit, 16.0 per
                       track, ``hit_ready`` low 965    track, ``hit_ready`` never low
                       cycles over 3,840 hits
two-track events       1.0007 cycles per hit           1.000 cycles per hit
=====================  ==============================  ==============================

The failing lines on the release 1.5 RTL were::

    ERROR ... cycle 8366: part 1: 1.2514 cycles per hit with hits for held bins, 1.000 required
    ERROR ... cycle 8366: part 1: 19.623 cycles per track with hits for held bins, 16.0 required
    ERROR ... cycle 11493: part 2: 1.0007 cycles per hit with hits for held bins, 1.000 required

The report of case 59 gave 1.310 cycles per hit and 1.038 for two-track
events. Four seeds of the phase's generator gave 1.239 to 1.252 and at most
1.003, so its input differed in a way that the case text does not show. The
two-track part fails by two cycles only, and passes with three other seeds.

With every read of a queued word answered from the queue switched off, the
phase fails on its refined-track compare and on the hit bank's check that the
two ports of a macro never address one word in one cycle. The phases
``stacked_hits`` (``roi_stall`` run) and ``reused_layers`` (``held_bins`` run)
were added for cases 60 and 62 and for two mutants that sign-off's check left
alive, and each catches the change that it was written for (specification,
section Mutants). Of the two mutants, mutant 22 kept macro 6 from answering
reads from its queue, and ``reused_layers`` catches it by its refined-track
compare. Mutant 9 survives (section Checks).

Each hazard of the change has a phase or an assertion that was seen to fail
on a changed copy of the RTL: hits of several events queued for one word, a
pass two reading words for which a newer event's hits wait, a last hit that
waits at the head for queue room, and a write and a read of one word in one
cycle. The new phases came with new case files, and the locked cases were
unchanged.

Clock tree
----------

The first layout stopped in the clock tree step::

    [INFO CTS-0995] The tree is very deep. Paths lose less if cells that lie far apart are joined in twos to fours, so it is built that way.
    [ERROR FLW-0964] the clk tree branches before its trunk buffer

With the forwarding registers beside each bank, the tree builder joined its
top branches right below the pin buffer, and put the buffers of levels 1 to 9
at about (1,260, 450) um, inside the gap between the south macros that the
trunk climbs. Adding a trunk buffer at the gap's mouth let the layout finish,
but some 40 clock nets then ran up the gap, and 106 global-route edges ended
over their reserved capacity, 25 of them in the gap. Three ways out were
tried:

==============================  ========  =========  =============  ===========
Layout                          Edges     clk skew   ``func_fast``  Kept
                                over      slow       setup
==============================  ========  =========  =============  ===========
trunk buffer added              106       n/a        +0.210 ns      no
buffers lifted out of the gap   91        2.144 ns   +0.082 ns      no
every south gap blocked         37        0.650 ns   -0.124 ns      no
trunk gap blocked               57        0.575 ns   +0.035 ns      yes
release 1.5 RTL, same flow      27        0.585 ns   +0.293 ns      n/a
==============================  ========  =========  =============  ===========

Lifting the tree's inner buffers out of the gaps after the build moved 150
cells and unbalanced the tree (``u_bank_3`` ``clk0`` 0.865 ns late against
the mean). Blocking every gap made the tree four levels deeper, with a mean
latency of 6.28 ns against 5.68 ns in release 1.5, and the 5% derate on the
longer insertion delay left ``roi_ready`` 0.124 ns short on 21 endpoints.
Blocking only the gap nearest the pin while the trees are built keeps the
tree's cells out of the trunk's path and the tree at 17 to 20 levels, as
before. ``flow/cts.tcl`` does that now.

Placement and congestion
------------------------

The new netlist is 2,964 cells larger (52,529 against 49,565), most of them in
the compare and select beside each write queue and the three forwarding
registers of each hit bank, and it places differently. The occupancy counters
moved from about (728, 885) um to the north-east corner at (2,503, 1,335) um,
and the context table from (1,872, 1,037) to (1,106, 754) um. The projector
moved west, so the configuration wires from the register file at the
south-east pins to its copies cross the south band. Of the 53 edges that the
congestion report lists, 48 lie there, between x = 1,900 and 2,300 um below
y = 300 um. Every edge is over by one or two tracks with free tracks, and
detailed routing ends with no violation. Timing is met in both grades, so
the placement was kept and the count is listed as open.

Metal-only stage
----------------

The mapping stopped twice on the ECO revision of this layout::

    meco-map: FAIL, every net that carries drop strobe or entry count bit 2 would pass 0.8 ns of slew at spare_10_00_aoi21
    meco-map: FAIL, fire mux output _006293_ has wire on the held layers

No net of the drop strobe came within 729 um of the flag cluster, but the
``HIT_DROPS`` counter beside it takes the strobe inverted, from an ``inv_8``
29 um off. The flag cluster's inverter now takes that net and drives both
inputs of the ``a21oi_2``'s AND. The fire mux and ``s_axi_rdata[1]`` lie 68 um
apart in the crowded corner by the AXI pins, and both the fire mux's output
and its read-data input run on ``met4``, which the stage may not change. The
``STATUS`` term is now ORed into the read data ahead of the fire mux, at the
input of the ``dlygate4sd3_1`` in front of it, whose net has no wire above
``met2``. The delay cell then delays the term, so no spare buffer chain is
used. A relay through a spare buffer was tried first for the strobe and found
no buffer that both the tap and the new net reach within 0.8 ns.

The stage then routed its 19 touched nets, 9 of them new, with no violation,
and ``make meco-checks`` passed. The spare exclusion list of release 1.5 names
a spare that this mapping does not come near, and the build no longer passes
it.

Checks
------

In the working copy, on the final RTL and cases, every bench run passed in
the four-state simulator, and sign-off's coverage and mutant checks passed
with lines at 99.8% and 29 of 30 drawn mutants caught (96.7%), all 20 in
control logic. The Verilator runs are those of run 28. With
``CONTEXT_ENTRIES`` at 32 in a scratch copy of the RTL, every run passed in
the four-state simulator, and ``reused_bins`` kept 1.000 cycles per hit and
16.0 per track in both parts. The survivor holds a bit that every hit of its bank
carries at that value (specification, section Mutants). One branch stays
uncovered: the hit writer's pointer to the older closed half when both halves
close in one cycle (``karst_hit_writer.sv``, line 826), which needs an event
closed by the next event's hit while that next event is a single hit with
``hit_last`` and the other half is free. No run drives that. The branch
that release 1.5 left uncovered (``karst_hit_writer.sv``, line 813) went with
the handover rule that it served.

The layouts of this run were built in a working copy and are not the
delivered ones. Run 28 rebuilds all three revisions from a clean checkout.
