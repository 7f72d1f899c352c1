=======================
Karst-ROI specification
=======================

Karst-ROI is the region-of-interest back-projection engine of the track-trigger
ASIC. It takes pixel tracks from the track finder, projects each track to four
outer-tracker layers and looks up the outer-tracker hits that fall in a window
around each projection. A refit narrows the track, the narrowed window is
searched again, and the engine sends region-of-interest (ROI) records to the
outer-tracker feedback link and refined tracks to the track builder. The ASIC
carries two engines, one for each detector half.

The block is hardened flat as one level, ``karst_roi``, in sky130hd with eight
``sky130_sram_1kbyte_1rw1r_32x256_8`` macros. It runs at 80.16 MHz and
sustains one track every 16 cycles and one hit every cycle. The ports, data
formats and registers are defined in the interface specification. What the
chip must provide at the block boundary is given in the integration notes.

Clocks, resets and modes
========================

Clocks
------

============  =======================  =======================  ==================================
Clock         Period                   Fast grade               Source
============  =======================  =======================  ==================================
``clk``       12.475 ns (80.16 MHz)    10.848 ns (92.18 MHz)    input port, twice the
                                                                bunch-crossing rate
``axi_clk``   24.950 ns (40.08 MHz)    21.696 ns (46.09 MHz)    input port, ``clk`` divided by two
                                                                in the chip's clock unit
shift         40 ns (25 MHz)           40 ns (25 MHz)           both clock ports, pulsed by the
                                                                tester
============  =======================  =======================  ==================================

The fast grade is the same block run 15% faster, signed off in a mode of its
own beside the functional one (section `Modes`_).

The two functional clocks are synchronous. Each rising edge of ``axi_clk``
follows a rising edge of ``clk`` by the divider's delay, which is derived in
section `Divided clock phase`_. Both clocks are created on their ports with
waveforms that start at 0, they are in no clock group, and the paths between
them are timed like any other path. No path between them has a synchronizer.
The setup uncertainty is 0.37 ns on both clocks in every mode, and the hold
uncertainty is 40 ps in the base revision and 60 ps in the ECO and metal-only
revisions, in both grades.

A one-cycle strobe from the ``axi_clk`` domain lasts two ``clk`` cycles. The
``clk`` domain qualifies each such strobe with a toggle register of the
``axi_clk`` domain, so the strobe acts once. Status that travels the other way
(counters, the idle flag and the core reset state) is held in ``clk``
registers and sampled directly by ``axi_clk`` logic.

Resets
------

Each domain has its own active-low reset pin, ``rst_n`` for ``clk`` and
``axi_rst_n`` for ``axi_clk``. ``axi_rst_n`` is the AXI bus reset, which the
bus master shares. Each pin passes through ``karst_reset_sync``, two
flip-flops in series with no asynchronous clear, so assertion and release both
reach the domain on a clock edge. The synchronizer output changes just after
the second rising edge of the domain clock that follows a change at the pin.

All registers of a domain take their reset from that output. A register with
an asynchronous clear changes just after the second edge, and its clear path is
timed for recovery and removal. A register with a synchronous reset changes at
the third edge. No register changes between clock edges because of a reset,
so the registers that cross between the clocks (configuration, status counters
and strobes) present a clean value to the other domain.

While ``test_mode`` is 1 the synchronizers are bypassed and each pin drives its
domain reset directly.

A reset of one domain alone has these effects:

* ``rst_n`` alone empties the engine. Context entries, occupancy counters, half
  ownership and tags, write queues, the in-flight table, output buffers and the
  status counters return to their reset state. The configuration and the
  positions of both streams (section `Event order`_) are kept. After release
  both halves belong to the hit writer, and the event rules of section `Events
  and halves`_ realign the two streams from whatever events the sources send
  next.
* ``axi_rst_n`` alone returns the configuration registers and the AXI slave to
  their reset values on an ``axi_clk`` edge and ends any AXI transfer in
  progress. The engine keeps running and uses the reset values from that edge
  on. The status counters are not affected.

A reset of both domains also clears the stream positions, which have no other
reset (section `Event order`_).

The port behaviour during each reset, with the edge at which it starts and
ends, is given in the interface specification, section Resets.

Modes
-----

==============  ===========  =============  ========================================
Mode            ``scan_en``  ``test_mode``  Timing
==============  ===========  =============  ========================================
``func``        0            0              ``clk`` and ``axi_clk`` at their periods
``func_fast``   0            0              both clocks at the fast grade's periods
``scan_shift``  1            1              both clocks at the shift period
==============  ===========  =============  ========================================

Both mode pins are held by case analysis in sign-off. ``func`` is the main
mode: power, its goal and the IR drop are judged in it. The constraints of
``func_fast`` (``constraints/karst_roi_func_fast.sdc``) set the period and the
port budgets and then read the functional constraints, so the two modes differ
in nothing else. Placement, repair and the clock tree are driven by
``func_fast``, which is tighter than ``func`` on every clock and port budget.

Units and pipeline
==================

Units
-----

=============================  ==================================================
Unit                           Function
=============================  ==================================================
``karst_event_order``          seven-bit event numbers and positions of both
                               streams, both advance limits
``karst_track_in``             input register and skid, field unpack, marker
                               flag
``karst_projector``            phi and z at the four layer radii, phi and z
                               windows, pass-one bins
``karst_context_table``        FIFO of ``CONTEXT_ENTRIES`` entries, one for each
                               track or marker in flight
``karst_hit_writer``           hit input, occupancy counters, half ownership,
                               write queues, eight write ports
``karst_hit_bank``             SRAM wrapper with request and capture registers,
                               eight instances
``karst_pass_scheduler``       head rule, half tags, read bursts for both passes,
                               in-flight table, output credits
``karst_window_matcher``       nearest hit inside the window over both banks of
                               one layer, four instances
``karst_refit``                curvature and phi0 update from the pass-one
                               residuals
``karst_window_update``        two-cycle step from the refined track to the
                               pass-two bins
``karst_roi_out``              ROI record buffer and output register at the east
                               pins
``karst_track_out``            refined-track buffer and output stage
``karst_axi_regs``             AXI4-Lite slave, configuration registers and status
                               counters
``karst_clock_gate``           wrapper of the integrated clock gate
                               ``sky130_fd_sc_hd__sdlclkp``
``karst_reset_sync``           wrapper of the reset synchronizer
``karst_roi``                  top level
=============================  ==================================================

The fixed-latency units take a new input every cycle and never stall. Their
latencies are 4 cycles for the projector, 4 for the refit and 2 for the window
update. A matcher lane gives its result 2 cycles after the last beat of a read
burst.

Configuration copies
--------------------

The configuration registers of ``karst_axi_regs`` run on ``axi_clk`` in the
south band, so their outputs reach the core late by the divider's delay and
over a long wire. The projector and the window update therefore each keep a
``clk`` copy of the fields that feed their arithmetic, next to the logic that
reads it, one ``clk`` cycle behind the register:

=======================  ==================================  =========
Unit                     Fields                              Registers
=======================  ==================================  =========
``karst_projector``      ``RADIUS_L`` as radix-4 digits,     140
                         ``PHI_WINDOW_L`` base and scale
``karst_window_update``  ``RADIUS_L`` as radix-4 digits      76
=======================  ==================================  =========

Each copy has a clock gate that opens while a field differs from its copy or
while the core reset is asserted. Ungated, the copies would load the same value
on almost every cycle, and their 216 clock pins would draw about 0.9 mW at
80.16 MHz (about 4.2 uW each for the pin and its share of the leaf buffers, by
the workload power of run 14), against almost nothing behind the gates. The refit and the matcher lanes read
``REFIT_L``, ``MIN_MATCH`` and ``Z_WINDOW_L`` from the registers directly,
because none of those paths fails in the fast grade.

Hit storage
-----------

Macro m = 2 x layer + bank holds one layer and one bank (the top bit of the
6-bit phi bin) for both events in flight. Its address is ``{half, bin[4:0],
slot[1:0]}``, so each bin has four slots in each half. Port 0 of a macro only
writes and port 1 only reads. The stored word is the 32-bit hit.

The occupancy counters (8 macros, 2 halves, 32 bins, values 0 to 4) are
flip-flops in the hit writer, so the scheduler reads only occupied slots.

``karst_hit_bank`` registers each request next to its macro. The macro gives
read data after the falling edge of its clock, and the capture register takes
``dout1`` at the next rising edge with no logic in between. Data requested in
cycle k is therefore in the capture register in cycle k+3. A read of a word
whose hit still waits in its write queue is not sent to the macro, and the hit
comes from the queue in the same cycle k+3 (section `Write queues`_).

Port 0 and port 1 of a macro never address the same word in one cycle. A
pending pass-two read keeps writes off its bins (section `Events and halves`_),
and any other read of a word that is being written in that cycle finds the
word still queued and is answered from the queue.

Events and halves
-----------------

The two halves of the macros take turns. The hit writer fills one half with
event e+1 while the matcher reads the other half for event e. Both halves
belong to the writer after a core reset.

**Start.** A new event needs a half that the writer owns. The first hit or
marker of a new event, with or without its last bit, starts the event. It waits
at the head of the hit writer's input until a half is free, and a hit only then
enters its write queue, where it takes its slot from that half's counts. A hit
is written only when its bin is not held.

**Handover.** The half that holds event e is handed to the matcher, tagged
with e, in the cycle after e closes, and after every older event. Event e
closes when its ``hit_last`` transfer (a marker included) leaves the head of
the writer's input, having taken its slot, or when a hit or marker of another
event reaches that head, which closes e as if ``hit_last`` had come. Every hit
of e has then taken its slot, and none waits ahead of the write queues for
room.

The handover does not wait for the write queues. A hit of e for a bin that the
pass two of an older event still holds waits in its queue until that read has
issued, and a read of its word before it is written takes the hit from the
queue. The last hit of e can still be in the entry stage at the handover. It
enters its queue, or its write request goes out, in that cycle, and the first
read request of the half comes at least two cycles later.

**Head rule.** The context table is a FIFO, so tracks are handled in the order
they were accepted. Markers take an entry too. The head entry, of event E, is
handled by the first of these rules that applies:

1. A handed-over half has tag E. A real track issues pass one on it, and a
   marker is consumed. If the entry carries ``trk_last``, the half is closed.
2. E is newer than the tag of a handed-over half. That half is closed, and the
   entry stays at the head.
3. E is older than every half's event, counting the tags of handed-over halves
   and W of section `Event order`_. The entry is dropped. A dropped real track is
   counted in ``TRACK_DROPS``, and a dropped marker is not counted.
4. Otherwise the head waits.

Rule 2 closes an event whose last track will not come, because it was lost in
a core reset or skipped by the source. Rule 3 drops tracks of an event whose
hits the engine no longer holds, which realigns the streams after a reset of
one side. Because W is never newer than an event whose hits the engine holds,
rule 3 never drops a track of such an event, however short the first event
after a reset is and however soon the next event follows it.

**Release.** A closed half returns to the writer once its last pass-one read
has issued. Its occupancy counters read zero from then on. Bins that a pending
pass-two read still holds stay unwritable until that read has issued. Hits of
the returned event that still wait in the queues keep their slots, so the next
event in that half can queue a hit for the same word, and the two are written
in the order in which they entered.

Event order
-----------

Event numbers are four bits wide at the ports and seven bits wide inside the
engine. ``karst_event_order`` keeps a position for each stream, the seven-bit
number of its last accepted transfer, and numbers each accepted transfer as the
position plus ``(event - position) mod 16``. A step is therefore 0 to 15 events
forward. Event a is compared with event b through ``d = signed7((a - b) mod
128)``:

* a is newer than b when 1 <= d <= 63,
* a is older than b when -64 <= d <= -1,
* a and b are the same event when d = 0.

The comparison gives the true order while the two events are less than 64
apart. Let N be the number of the newest accepted track or marker, P that of
the newest accepted hit or marker, and W the event being written: the oldest
event that the hit writer has started and not handed over, or the last event
that it started once it has handed over every event. The writer reports W in
a register, a cycle after the event starts or is handed over. After a core
reset, and until the writer reports its first event, W is the number of the
first hit or marker that has left the writer's input register since the
reset, and before that hit the kept hit position. Two advance limits act on
the registered readies:

* ``trk_ready`` is low while ``signed7(N - W) >= 6``, counting the track of
  the present cycle.
* ``hit_ready`` is low while ``signed7(P - N) >= 11``. A hit is numbered, and
  counted in P, when it leaves the hit writer's input register, a cycle after
  its transfer, so up to two more hits can be accepted before ``hit_ready``
  falls. A hit stream that skips twice by five events must reach its third
  event while the track stream waits at the first, which takes a lead of 10.

W is never newer than the event of a hit or marker that has left the writer's
input register since the last core reset and has not been handed over. Later
hits can leave the input register while the first
event after a reset still waits at the writer's head, which is why W holds at
that event's number and does not follow the hit position. W never moves back,
except at the first hit after a reset of both domains, which can be numbered
up to eight events below the first track, whose number W held until then. No
track older than the first track can be accepted, so rule 3 drops nothing
then.

A track enters at most six events ahead of W, or ten when it follows a skip
of five. The hit limit keeps P at most 25 events ahead of N. A half is
released only once the head has passed its event, so the writer's events lie
at most 10 events ahead of the head. After a core reset the context table is
empty, and the writer's events lie at most 25 events ahead of the first track,
as P does. Every pair that the engine compares (the head against the half
tags and W, N against W, P against N) therefore lies within 31 events, half
the range of the comparison.

Both positions, and whether each stream has had its first transfer since a
reset of both domains, are kept through a core reset alone, so the numbering
goes on across the reset and both limits hold against the streams before it.
A source that pauses while the other one runs cannot fall behind by more than
the limits allow, however many core resets come. A hit that a core reset
discards in the writer's input register is never numbered, so the hit
position does not move for it. A hit source that skips five events at each
of three such hits in a row is therefore misnumbered by 16 events (design
review, case 67).

A reset of both domains, with both synchronized resets asserted at one ``clk``
edge, clears the positions. The first track or hit after it is numbered by its
four-bit event, and the other stream's position takes the same number, so W
is the first track's event until the first hit. The other stream's first
transfer is numbered within -8 to 7 of that number, and a first track that is
accepted while the first hit is being numbered takes its number from that hit.
The two sources must therefore restart within seven events of each other after
a reset of both domains, and two resets of one domain each that overlap at a
``clk`` edge count as such a reset.

A source may skip events within two limits. The first track after a skip must
be at most five events after the last track before it, and the first hit after
a skip at most five events after the last hit before it. A skipped event
leaves a half that rule 2 must close, or tracks that rule 3 drops.

Write queues
------------

Each macro has a write queue of 8 entries (``QUEUE_DEPTH``). The slot of a hit
and the decision to drop it (section `Hit filing`_) are made when the hit
enters its queue, so at most one hit is dropped in a cycle.

An entry whose bin is free may be written ahead of older entries that wait for
held bins. The oldest eligible entry is written first, so the hits of one bin
keep their order. A hit for a free bin is written past its queue when the
queue has no entry that can be written, so a queue full of hits for held bins
does not stop it. Writes of one word keep their order too. An entry keeps the
holds that named its bin when it entered, until each ends, and a hold that an
older entry still waits for names the same bin of the same half for every
later hit of that bin. A later entry of a word is therefore eligible no earlier
than an older one, and no hit is written past the queue while an entry of its
bin waits.

A read request is compared with the entries of its macro's queue in the cycle
in which it is made. When an entry holds the word, the macro read is dropped,
the queue gives the hit, and the hit bank carries it in three registers beside
the macro read, so that it reaches the matcher when the macro's data would
have. Entries that the reading track's own hold keeps back do not match,
because they belong to newer events in the same half. Of the entries that
match, the youngest is taken, which is the hit of the reading track's event.
An entry that is written in the cycle of the request still matches, so the
written word is never read from the macro in that cycle.

``hit_ready`` is registered. It falls when the input
register, the entry decision stage and the spare behind it are all full, which
happens only while the head hit waits for a free half or for room in its
queue, and under the hit limit of section `Event order`_.

Read slots and pass scheduling
------------------------------

The eight read ports work in parallel, one burst at a time for the whole array.
Pass one of a track reads the occupied slots of its read set 1 on all eight
ports, and pass two reads its read set 2 with the occupancy counts taken at
pass one. A burst lasts from 1 to 8 beats, the largest count of occupied slots
on any port, and a burst may hold no valid hit.

Each read port offers 16 slots in a track interval. A pass-one window covers at
most two bins (8 slots), and pass two reads at most the same two bins. Pass two
of track k takes the slots that pass one of track k+1 leaves free, so one port
sustains one track every 16 cycles even when every track falls in one bank.

A pass one on a closed half goes ahead of a ready pass two, because the half
returns to the writer only after that read. Any other pass one waits for a
ready pass two, which keeps the in-flight entries short.

The in-flight table holds up to 4 tracks (``IN_FLIGHT``) between pass one and
pass two. Pass one stalls while the table is full. The table drives the hold
bus, which names the bins that each pending pass-two read still needs. A
slot's hold fields change only while the slot holds nothing, which the hit
writer relies on, because it loads its copy of a hold only when the hold
starts.

Pass two of a track can issue 12 cycles after the last beat of its pass one:
3 cycles to the capture register, 2 in the matcher lanes, 4 in the refit, 2 in
the window update and 1 in which the entry shows ready. For a full window the
first pass-one beat and the pass-two issue are therefore 19 cycles apart.

Take one track every 16 cycles, each with a full window in one bank, and let
track k take its entry at cycle 0. Its pass-one reads issue in cycles 2 to 9,
and its pass two is ready at cycle 21, while pass one of track k+1 reads in
cycles 18 to 25. Pass two of track k then reads in cycles 26 to 33, its
results return at cycle 38, and the entry is free again. The 4 entries cover 4
x 16 = 64 cycles, so 26 cycles are left for output back pressure before pass
one stalls. The hold bus names the entry's bins from cycle 0 until its
pass-two reads end at cycle 33. In the ``workload`` run all 4 entries are in
use at times, and no entry is held longer than 56 cycles.

Output credits
--------------

``roi_ready`` reaches only the output register at the east pins, which drives
``roi_valid`` and ``roi_data``, and the transfer register beside it. The output
register is not clock-gated. Its next value is prepared from registered state
for both values of ``roi_ready``: the record after the present one, or the
present one held. ``roi_ready`` selects between the two, so it passes one
multiplexer to each D pin. The transfer register is set for one cycle after
each edge at which a record leaves. The rest of the output sees a transfer only
through that register, one cycle later: the read pointer, the fill count, the
choice of the next record and the credit returned to the scheduler.

The ROI buffer has 10 entries. A record is written to an entry when the
scheduler sends it and keeps the entry until the transfer register frees it,
in the cycle after the record leaves. The output register holds a copy of the
oldest record that has not left. The record after it is read from the next
entry, of the two that can follow the oldest one as the transfer register
shows, or is taken from the scheduler's record register when no record waits
in the buffer. A record is therefore ready at every edge, and while
``roi_ready`` stays high one record leaves in every cycle for as long as the
engine has records.

The transfer register returns the credit at the same edge at which it frees
the entry. A record in the buffer has therefore never had its credit returned,
so the buffer holds at most 10 records, one for each credit. The
refined-track output holds 6 tracks (a 4-entry buffer and a two-entry output
stage). Pass two issues only when it holds 4 ROI credits and 1 refined-track
credit, and never against a raw ready input. The ROI records of a track are
written at pass-two issue, and its refined track follows when pass two ends,
so neither output can overflow whatever its ready input does.

The refined-track output has a two-entry output stage. Its head register
is clock-gated, ``ref_ready`` selects between two gate enables that are
prepared from registered state, and a registered pulse for each track that
leaves returns a credit. ``ref_ready`` has 10.848 - 4.87 - 0.37 = 5.6 ns inside
the block at the fast clock, which leaves the gate enables enough time.

Latency
-------

The latency from the edge that accepts a track to the edge that accepts its
first ROI record, without contention and with a full pass-one window, is given
below. The total is the figure that the ``latency`` run of the testbench
measures. The requirement is at most 39 cycles.

===============================================  ======
Step                                             Cycles
===============================================  ======
input and output registers of the track input    2
projection, windows and pass-one bins            4
context entry and head decision                  2
burst choice                                     1
pass-one reads (8 beats for a full window)       8
last beat to the capture register                2
nearest-hit compare after the last beat          2
refit                                            4
window update                                    2
pass-two issue                                   1
ROI record serializer and record register        2
ROI output stage                                 1
total                                            32
===============================================  ======

Arithmetic
==========

This section is the normative definition of the results. The reference model
implements it literally, and the RTL must match it bit for bit.

Notation
--------

All values are two's complement integers, and each step is computed at full
precision before the stated reduction.

* ``x >>> n`` is an arithmetic shift right, the floor of x / 2\ :sup:`n`.
* ``x >> n`` is a shift right of a non-negative value.
* ``x mod m`` lies in 0 to m-1.
* ``sat12`` saturates to [-2048, 2047] and ``sat14`` to [-8192, 8191].
* ``signed14(x)`` reads a 14-bit value as two's complement (-8192 to 8191).

Configuration
-------------

Each layer L (0 to 3) has its own set, written over AXI4-Lite (interface
specification, section Register map).

=============  =====================  ===================
Symbol         Type                   Register field
=============  =====================  ===================
``R_L``        12-bit unsigned        ``RADIUS_L``
``PB_L``       8-bit unsigned         ``PHI_WINDOW_L`` base
``PS_L``       8-bit unsigned         ``PHI_WINDOW_L`` scale
``WZ_L``       8-bit unsigned         ``Z_WINDOW_L``
``A_L``        8-bit signed           ``REFIT_L`` A
``B_L``        8-bit signed           ``REFIT_L`` B
``MIN_MATCH``  3-bit unsigned         ``MIN_MATCH``
=============  =====================  ===================

Projection
----------

A track (phi0, curv, z0, cot) is projected to layer L as follows::

    phi_L = ((phi0 * 1024 - curv * R_L) >>> 12) mod 16384      14 bits
    z_L   = sat12(z0 + ((cot * R_L) >>> 11))
    acurv = min(|curv|, 8191)
    w_L   = min(127, PB_L + ((acurv * PS_L) >> 10))            7 bits
    wz_L  = WZ_L

The pass-one bins are 6-bit values ``{bank, bin}``::

    lo1_L = ((phi_L - w_L) mod 16384) >> 8
    hi1_L = ((phi_L + w_L) mod 16384) >> 8

Because ``w_L <= 127``, ``hi1_L`` equals ``lo1_L`` or ``(lo1_L + 1) mod 64``.
Read set 1 is ``[lo1_L]`` when the two are equal, and otherwise ``lo1_L`` at
position 0 and ``hi1_L`` at position 1. A bin b lies in the macro of layer L
and bank ``b[5]``, at bin index ``b[4:0]``.

Window match
------------

A pass of a track on layer L has a centre c, a half-width w, a z centre zc and
a z window wz. It examines the hits stored for the track's event in the bins of
its read set (slots 0 to count-1), where hphi and hz are the hit's phi and z::

    dphi   = signed14((hphi - c) mod 16384)
    dz     = hz - zc                                         13-bit signed
    inside = |dphi| <= w  and  |dz| <= wz

The best hit is the inside hit with the smallest ``(|dphi|, position, slot)``
in lexicographic order. The layer is matched when any hit is inside, and the
residual is the ``dphi`` of the best hit.

Pass one uses ``c = phi_L``, ``w = w_L``, ``zc = z_L`` and ``wz = wz_L``, and
gives the match bit ``m1_L`` and the residual ``r1_L`` (8-bit signed).

Refit
-----

::

    n = popcount(m1)
    if n >= MIN_MATCH:
        sa    = sum over matched L of A_L * r1_L
        sb    = sum over matched L of B_L * r1_L
        phi0' = (phi0 + (sa >>> 4)) mod 65536
        curv' = sat14(curv + (sb >>> 6))
    else:
        phi0' = phi0
        curv' = curv

Window update and pass two
--------------------------

::

    phi2_L = ((phi0' * 1024 - curv' * R_L) >>> 12) mod 16384
    w2_L   = w_L >> 2                                        0 to 31
    lo2_L  = ((phi2_L - w2_L) mod 16384) >> 8
    hi2_L  = ((phi2_L + w2_L) mod 16384) >> 8

Read set 2 holds the bins of read set 1, at their pass-one positions, that
equal ``lo2_L`` or ``hi2_L``. A pass-two window therefore never reaches a bin
that pass one did not read.

Pass two uses ``c = phi2_L``, ``w = w2_L``, ``zc = z_L`` and ``wz = wz_L`` over
read set 2, and gives ``m2_L`` and ``r2_L``. Since ``w2_L <= 31``, ``r2_L``
fits in 6 bits.

Results
-------

Each real track that is not dropped gives four ROI records
``{event, L, phi2_L, w2_L, z_L, wz_L}`` for L = 0 to 3 and one refined track
``{event, m1, quality, cot, z0, curv', phi0', res}``, where ``res_L`` carries
``r2_L`` when ``m2_L`` is set. The field layout, the code of an unmatched
residual and the output order are defined in the interface specification,
sections Data formats and Output order.

Hit filing
----------

Within one event a hit is filed by its layer, bank and bin fields. The first
four hits of a bin, in arrival order, take slots 0 to 3, and later hits of that
bin are dropped and counted in ``HIT_DROPS``. Markers are not filed.

Sizing
======

The context entry count moves the size most. The requirements plan 16 entries
and accept 8 to 32. Below 12 entries the throughput falls to one track every 24
cycles, so 12 is the floor in use. At the first synthesis you count the cells
and set ``CONTEXT_ENTRIES`` within 12 to 32 to come nearest 38,000 placed cells.
The entries serve the function at every value, and the ``workload`` run must
show one track every 16 cycles at the value chosen. Synthesis keeps all
registers from the first run, so the count does not shift when the outline is
frozen.

First synthesis
---------------

At 16 entries the first synthesis gave 51,501 cells. After the hit writer was
reworked, 12 entries gave 46,510 cells, 16 gave 47,474 and 32 gave 55,183, so
no count in the accepted range comes near 38,000 and ``CONTEXT_ENTRIES`` is
12, the floor (run 01 in ``runs/``).

Planned size
------------

The planned size is the measured one. At 12 context entries the RTL
synthesizes to 52,764 cells and the eight macros, with 602,200 um\ :sup:`2`
of cells (run 31). The 38,000-cell figure of the requirements is an
estimate, so the design is neither padded nor cut to meet it. The spare cells
of section `Spare cells`_ are added in the layout, after synthesis, and are
not part of these counts.

The share of each unit comes from a synthesis of the frozen RTL with every
unit kept whole (``make unit-counts``). Because no logic is shared across the
unit borders there, its total of 52,282 cells, macros included, is about 0.9%
below the flat netlist's 52,772. Each hit bank is synthesized on its own there,
because the constant bits of its forwarded word differ, and the table counts
the eight.

=========================  ======  ======  ======
Unit                       Copies  Cells   Share
=========================  ======  ======  ======
``karst_hit_writer``       1       22,034  42.1%
``karst_projector``        1       6,486   12.4%
``karst_context_table``    1       5,278   10.1%
``karst_pass_scheduler``   1       5,158   9.9%
``karst_window_update``    1       2,747   5.3%
``karst_window_matcher``   4       2,274   4.3%
``karst_refit``            1       1,832   3.5%
``karst_axi_regs``         1       1,670   3.2%
``karst_hit_bank``         8       1,567   3.0%
``karst_roi_out``          1       1,148   2.2%
``karst_track_out``        1       1,127   2.2%
``karst_event_order``      1       608     1.2%
``karst_track_in``         1       321     0.6%
top-level glue             1       32      0.1%
=========================  ======  ======  ======

The hit writer and the context table hold 27,312 cells between them, about
half of the design. The other units come to 24,970 cells, so the estimate would
leave the two about 13,000 cells. The hit writer is large because its state
must be read and written in the same cycle at one hit per cycle. Its 512
occupancy counters (8 macros, 2 halves, 32 bins, 3 bits each) are 1,536
flip-flops with the multiplexers that give the scheduler any bin's count in
one cycle, and each of the eight write queues keeps fixed slots with an age
matrix so that a macro's write port takes the oldest hit without a search, and
compares every entry with its macro's read address. The context table keeps
the whole context of each track in flight in flip-flops, about 250 bits an
entry, from its arrival until its refined track leaves, and costs about 430
cells an entry. Its entry count is already at the throughput floor.

Floorplan
=========

Outline
-------

The outline is a rectangle of about 1.4:1, wider than tall, at 46%
utilization, counted as standard cells, taps and macros over the core area.
The first estimate is 500,000 um\ :sup:`2` of cells. The outline is fixed at
RTL freeze from the measured cell area.

=======================================  ==========================================
Quantity                                 Derivation
=======================================  ==========================================
macro area                               8 x 479.78 x 397.5 = 1,525,700 um\ :sup:`2`
cells and macros                         500,000 + 1,525,700 = 2,025,700 um\ :sup:`2`
core area at 46%                         2,025,700 / 0.46 = 4.40 mm\ :sup:`2`
core height at 1.4:1                     sqrt(4.40 mm\ :sup:`2` / 1.4) = 1,774 um
core width                               1.4 x 1,774 = 2,483 um
height of the macro stack                200 + 397.5 + 575 + 397.5 + 200 = 1,770 um
width of the macro columns               4 x 479.78 + 3 x 60 = 2,099 um
core chosen                              2,490 x 1,775 um, 4.42 mm\ :sup:`2`
utilization at that core                 2,025,700 / 4,419,750 = 45.8%
width left for the side bands            2,490 - 2,099 = 391 um
=======================================  ==========================================

The area alone gives 1,774 um of height, and the macro rows with their margins
and channel need 1,770 um, so the two agree. The 5 um that the rounded core
adds goes to the margins.

RTL freeze
----------

The RTL is frozen at commit ``afb40e3``, release 1.7. Its reason is the
failing case 65 of the design review, and the change is that of section
`Event order`_. After freeze every RTL change needs a reason from a report, a
review or a failing test.

The outline follows from the standard-cell area that run 06 measured on its
routed layout, with the clock tree, repair buffers, antenna diodes and taps
counted and the fill and decap cells left out.

=======================================  ==========================================
Quantity                                 Value
=======================================  ==========================================
standard cells after routing             775,466 um\ :sup:`2`
taps                                     56,663 um\ :sup:`2`
cells, taps and macros                   832,129 + 1,525,700 = 2,357,829 um\ :sup:`2`
core area at 46%                         2,357,829 / 0.46 = 5.126 mm\ :sup:`2`
core height at 1.4:1                     704 rows of 2.72 um = 1,914.88 um
core width                               5,828 sites of 0.46 um = 2,680.88 um
core area                                5.134 mm\ :sup:`2`
die, with the 20.24 and 21.76 um ring    2,721.36 x 1,958.40 um
die area                                 5,329,511 um\ :sup:`2` (5.330 mm\ :sup:`2`)
=======================================  ==========================================

The core is rounded up to whole rows and sites, so its ratio is 1.400:1. The
core is 16% larger than the plan's estimate, because the cells came to 832,000
um\ :sup:`2` against the estimate's 500,000. The central channel therefore
grows to about 720 um and the east band to about 380 um.

Macro placement
---------------

The macros stand in two rows of four, one column for each layer, with layer 0 at
the west. Columns are 60 um apart.

=========  ======  ===========  =============================================
Row        Bank    Orientation  Faces
=========  ======  ===========  =============================================
north      0       MX           read port south to the channel, write port
                                north to the hit pins
south      1       R0           read port north to the channel, write port
                                south
=========  ======  ===========  =============================================

The south row sits about 200 um above the south edge of the core and the north
row about 200 um below its north edge. The columns start 200 um from the west
edge of the core, so the wider band is on the east, where the south-edge ports
route north.

Regions
-------

============================  ==================================================
Region                        Contents
============================  ==================================================
west band (about 200 um)      track input, held in a region at the ``trk_`` pins
central channel               hit writer in the west half, projector, context
                              table, pass scheduler, window update and the four
                              matcher lanes in the east half
east band (about 380 um)      ROI output register in a region at the ``roi_`` pins,
                              refined-track output in the south of the band
north band                    hit input registers at the ``hit_`` pins and the
                              north-row write path
south band                    south-row write path, AXI register file at the
                              ``s_axi_`` pins and the refit, both below the
                              layer 3 column
============================  ==================================================

The hits for the south row come down the gaps between the columns. The
placer keeps the track pipeline in the east half of the channel, next to the
scheduler and the matcher lanes that read the macros, so the track bus leaves
the west band from the track input's output registers and crosses the
channel to the projector's first stage, a register-to-register path. Run 10
gives its slack.

Port registers
--------------

Every interface keeps its first and last registers within 300 um of their
pins, counted as the Manhattan distance from the pin to the middle of the
register and taken as the largest over the registers behind each pin. A
port path then spends almost nothing of its budget on wire, and the long
wires of an interface lie between its registers, where a whole cycle is
available.

Each interface's pins keep to a stretch of its edge, and a region holds the
registers behind them along that stretch. The register sets are found by
tracing from each input through the logic to the registers that it reaches,
and back from each output to the registers that drive it (clock gates count,
SRAMs do not). The region runs along the placed pins, 20 um past each end,
and is deep enough to hold its registers at 40% of its area. The pins were
placed for release 1.2 next to the registers that the first global placement
put near their stretch, so a pin that reaches registers over the whole region
stands near its middle. The pins stay where the release 1.2 layout placed
them, so that the chip's routes to the block stay: the flow places
each pin from a list taken from that layout (``flow/pin_placement.tcl``,
written by ``scripts/pin_placement.py``) and stops if a pin is missing from
the list or lies off its edge or outside its stretch. The track input unit
goes into its region whole.

============  ======  ===========================  =====================  ==========
Interface     Edge    Pin stretch (um)             Region (um)            Registers
============  ======  ===========================  =====================  ==========
``trk_``      west    y 856.9 to 1106.9            80.7 x 191.3           230
``hit_``      north   x 1145.3 to 1395.3           133.9 x 31.6           47
``roi_``      east    y 856.9 to 1106.9            24.5 x 140.2           52
``ref_``      south   x 2385.7 to 2635.7           212.6 x 30.9           100
``s_axi_``    south   x 1955.3 to 2205.3           288.6 x 69.6           302
============  ======  ===========================  =====================  ==========

The regions are those of the base layout of run 17. Their length along the
edge is that of release 1.2, since the pins are, and their depth follows the
area of the registers that release 1.3 puts behind the pins.

The pixel tracks and the ROI records meet the edges at the level of the
channel, the hits above the middle of the SRAM row, the AXI port below the
layer 3 column and the refined tracks below the east band. The clk pin stands
in the middle of the south edge. ``s_axi_awaddr[1:0]`` and
``s_axi_araddr[1:0]`` are not read, since every register is a 32-bit word, so
they have no register behind them. The layout check
(``flow/check_layout.py``) measures the distances on the placed layout and
fails beyond the bound. Section Floorplan of run 10 gives the measured table.

Read and write pins
-------------------

Only ``dout1``, ``clk1`` and ``addr1[0]`` lie on the read face of a macro.
``addr1[3:1]`` and ``csb1`` lie on its east face, and ``addr1[7:4]`` on the far
face near the east corner. Each read address is therefore registered in the
channel beside its column and buffered through the 60 um gap east of it, or
through the east band for layer 3. On the write side ``din0``, ``clk0`` and
``addr0[0]`` lie on the write face, and ``addr0[7:1]``, ``csb0`` and ``web0``
on the west face, so the write path also uses the gap west of each column.

The capture registers are placed against each macro's ``dout1`` pins.
Placement blockages keep cells out of the gaps except for the write path and
the read-address buffers, and the routing budget of the gaps counts both.
Soft blockages also cover 40 um to each side of the channel-side corner east
of every column, 60 um into the channel and into the gap, because the
read-address wires turn there and global routing overflowed at those corners
without them.

Power grid and IR drop
======================

Signals route on met1 to met4. The grid uses met4 (vertical) and met5
(horizontal), with a ring on both layers around the core. Met5 straps cross the
macros and join their met4 supply rings. The supply pins of the block are the
ring's met5 segments on all four edges, and these are the feed points of the
IR-drop analysis.

The limit is 3% static drop on each rail. The analysis adds the 4 mW that the
requirements give for each SRAM macro (an estimate) to the power that the
macro's typical Liberty already gives its clock pins, about 3 mW. The drop is
therefore computed for about 7 mW a macro and errs high, which only makes the
check stricter. The SRAM share of the reported power is an estimate for the
same reason. The switching activity comes from the ``workload`` run.

Sign-off judges power and the drop in ``func``, at 80.16 MHz. ``make
ir-fast`` runs sign-off's power and IR checks alone with the power mode set
to ``func_fast`` and the ``workload`` run at 10.848 ns, in
``build/signoff_ir_fast``, against the same 3%. In run 31 the block draws
92.84 mW there against 84.92 mW in ``func``, and the drop is 0.211% on VDD
and 0.194% on VSS against 0.198% and 0.181%. The SRAM allowance does not
scale with the clock, so the power rises by 9%, not 15%.

Clock tree and scan
===================

Each clock has its own tree, built on the placed design. The SRAM clock pins
hang on the ``clk`` tree. Every register group that holds its value between loads is
clock-gated through a ``karst_clock_gate`` of its own, whose scan enable input
is ``scan_en``, so the gates are open while shifting.

Clock gates
-----------

A gate's enable is the OR of every condition that changes its group: the load
(a pipeline stage's valid, a queue entry's write select, an output register's
load), every clear or initialization (the return of a half clears its
occupancy counters) and any synchronous reset. A group whose registers have an
asynchronous clear also opens while the core reset is asserted. The clear
needs no clock in silicon, but a synchronized reset that starts asserted has
no falling edge in a simulation from a random start, and the open gate lets
the clear act on the next clock edge. Where a group was loaded under a
condition before it had a gate, that condition's next value stays in an
assertion, which requires the enable in every cycle in which the value
differs from the register's.

The gate's latch is open while its clock is low, so the enable must be set
up to the rising edge at the gate's clock pin. That edge comes earlier than
at the group's registers, by the gate's delay and the leaf buffers below it,
so the enable has one period less that difference, the 0.37 ns setup
uncertainty and the latch setup, about 10.5 ns at the slow corner. In
``func_fast`` the period is 10.848 ns, and a gate that sees the edge 2.25 ns
before the register that launches its enable, as the spare gate of the hit
writer did in run 19, leaves the enable about 7.9 ns. A late enable is
computed a cycle earlier and registered, as the queue pushes of the hit writer
are. Where the enable follows a decision of its own cycle, the deep terms of
that decision are registered instead. The spare gate of the hit writer
follows the entry decision, which reads the holds that name the head hit and
the status of each write queue (an entry to write, an entry whose holds have
ended, one or two free entries) from registers loaded with their values for
the next cycle. Assertions hold each of them equal, in every cycle, to the
value taken from the head hit, the hold registers and the queue's entries.

These groups are not gated:

* groups of fewer than about 16 registers, such as valid bits, pointers,
  credits, half state and the slot pass-one results (``slot_m1``),
* the input, head and entry registers of the hit writer (138 registers),
  which load on 87.8% of the ``workload`` cycles,
* the data of the ROI output register (48 registers), because an enable from
  ``roi_ready`` would miss its budget in ``func_fast`` (section `ROI ready`_),
* the status counters of ``karst_axi_regs``, because the metal-only
  revision's patch is written against that module as it stands. The size
  rule above covers the gates added in release 1.3, and the configuration
  gates of that module are older.

The table gives every gate with the registers that it drives and its load
share: the share of its clock's cycles (``axi_clk`` for ``u_axi_regs``,
``clk`` for the others) in which the enable is 1 on the ``workload`` run,
from the release of ``rst_n`` to the end of the run, measured on the RTL in
run 15, and for the ROI buffer on the RTL of release 1.4. A ``*`` stands for
a generate index or a unit number, and a range covers the row's gates. The
gate activity check (``make check-gate-activity``) measures every gate again
on the same run and fails where a gate's share lies more than 1.0 percentage
point outside its row, or where a gate and a row don't match. A gate held
open reads 100%, which no row allows.

====================================================================  =====  =========  ========================================  ==============
Gate                                                                  Gates  Registers  Enable                                    Load share
====================================================================  =====  =========  ========================================  ==============
``u_track_in.u_input_gate``                                           1      70         a track accepted at ``trk_``              5.48
``u_track_in.u_head_gate``                                            1      70         the output register takes the input or    5.48
                                                                                        the spare
``u_track_in.u_spare_gate``                                           1      70         the output register is full and a track   0.00
                                                                                        moves in
``u_projector.u_stage_1_gate``                                        1      56         a track enters the projector              5.48
``u_projector.u_stage_2_gate``                                        1      340        stage 1 valid                             5.48
``u_projector.u_stage_3_gate``                                        1      132        stage 2 valid                             5.48
``u_projector.u_stage_4_gate``                                        1      180        stage 3 valid                             5.48
``u_projector.u_configuration_gate``                                  1      140        a radius, base or scale differs from its  0.06
                                                                                        copy, or reset
``u_context_table.g_entry[*].u_entry_gate``                           12     250        entry written                             0.45 to 0.48
``u_hit_writer.g_occupancy_half[*].g_occupancy[*].u_counter_gate``    16     96         a hit filed to this macro and half, the   4.91 to 6.78
                                                                                        half returned to the writer, or reset
``u_hit_writer.g_queue[*].g_entry[*].u_field_gate``                   64     40         the entry is written                      0.00
``u_hit_writer.g_queue[*].u_order_gate``                              8      64         a push to the queue                       0.00
``u_hit_writer.g_queue[*].u_holds_gate``                              8      32         a push, a hold that a waiting entry       0.00
                                                                                        names ends or moves half, or reset
``u_hit_writer.g_hold_register[*].u_hold_gate``                       4      53         a hold starts on the slot                 1.36 to 1.39
``u_hit_writer.u_spare_gate``                                         1      45         the head stalls while a hit moves in      0.00
``u_bank_*.u_write_gate``                                             8      40         a write request                           10.06 to 10.96
``u_bank_*.u_capture_gate``                                           8      32         read data returns from the macro          16.45 to 18.86
``u_bank_*.g_forward[*].u_forward_gate``                              24     26         a read answered from the write queue      0.00
                                                                                        (stage 0), or the stage before valid
``u_scheduler.u_head_gate``                                           1      250        a context entry is popped                 5.48
``u_scheduler.g_slot[*].u_allocation_gate``                           4      163        pass one allocates the slot               1.36 to 1.39
``u_scheduler.g_slot[*].u_track_gate``                                4      30         allocation, or a refit result for the     2.71 to 2.77
                                                                                        slot
``u_scheduler.g_slot[*].u_window_gate``                               4      132        allocation, or a window update for the    2.71 to 2.77
                                                                                        slot
``u_scheduler.g_stage[*].u_stage_gate``                               3      32         a burst beat (stage 0), the stage before  42.74
                                                                                        valid, or reset
``u_scheduler.u_lane_gate``                                           1      132        the first beat of a burst                 10.96
``u_scheduler.u_record_gate``                                         1      48         an ROI record is formed                   21.93
``u_scheduler.u_refined_gate``                                        1      96         pass two ends                             5.48
``u_lane_*.g_candidate[*].u_candidate_gate``                          8      28         a valid hit of the bank on a beat         16.45 to 18.86
``u_lane_*.u_best_gate``                                              4      19         a beat reaches the compare, or reset      42.74
``u_refit.u_stage_1_gate``                                            1      63         a pass-one result enters                  5.48
``u_refit.u_stage_2_gate``                                            1      128        stage 1 valid                             5.48
``u_refit.u_stage_3_gate``                                            1      51         stage 2 valid                             5.48
``u_refit.u_stage_4_gate``                                            1      30         stage 3 valid                             5.48
``u_window_update.u_stage_1_gate``                                    1      184        a refit result enters                     5.48
``u_window_update.u_stage_2_gate``                                    1      84         stage 1 valid                             5.48
``u_window_update.u_configuration_gate``                              1      76         a radius differs from its copy, or reset  0.06
``u_roi_out.g_entry[*].u_entry_gate``                                 10     48         a record is pushed to the entry           2.17 to 2.20
``u_track_out.g_entry[*].u_entry_gate``                               4      96         a track is pushed to the entry            0.00
``u_track_out.u_head_gate``                                           1      96         the head takes the spare or a refill,     5.48
                                                                                        chosen by ``ref_ready``
``u_track_out.u_spare_gate``                                          1      96         a refill while the head is full           0.00
``u_axi_regs.u_scratch_gate``                                         1      32         ``SCRATCH`` written or reset              0.12
``u_axi_regs.u_min_match_gate``                                       1      3          ``MIN_MATCH`` written or reset            0.12
``u_axi_regs.g_layer[*].u_radius_gate``                               4      12         ``RADIUS`` word written or reset          0.12
``u_axi_regs.g_layer[*].u_phi_window_gate``                           4      16         ``PHI_WINDOW`` word written or reset      0.12
``u_axi_regs.g_layer[*].u_z_window_gate``                             4      8          ``Z_WINDOW`` word written or reset        0.12
``u_axi_regs.g_layer[*].u_refit_gate``                                4      16         ``REFIT`` word written or reset           0.12
====================================================================  =====  =========  ========================================  ==============

There are 233 gates over 14,519 registers. The forwarding registers of the
hit banks keep the 26 bits of a hit that the matcher reads. They, the queue
entries, the refined-track buffer and the spare registers of the track input,
the hit writer and the refined-track output stay shut in the ``workload`` run,
because no hit waits for a held bin and neither output stalls there, and they
open in the ``held_bins``, ``roi_stall`` and ``ref_stall`` runs. Every ROI record is
written to an entry of the ROI buffer (section `Output credits`_), so each of
the 10 entries opens on a tenth of the record share of 21.93%.
The configuration copies open only in the two edges in which the synchronized
``rst_n`` is still asserted, because the ``workload`` run writes no register.

Clock tree plan
---------------

The tree is built from the gates down. Before the tree step each gate is
moved to the centre of the registers that it drives and legalized, the tree
builder then puts leaf buffers under each gate that serve its group alone,
and the root path from the south ``clk`` pin to the first branch keeps the
two buffers and the place that it had in release 1.2. A leaf drives at most
24 register clock pins of 1.7 fF. With about 250 um\ :sup:`2` of core for
each register, 24 registers fill a disc of about 90 um, so a leaf cluster may
span 110 um, which is some 350 um of wire and 125 fF, driven by a
``clkbuf_16`` in 0.21 ns at the slow corner, under the 0.25 ns aim. Above the
leaves the tree branches by two to four. About 110 leaves of ungated
registers and 189 new gates form the ungated tree, so about 9 branch levels
reach a gate after the pin and trunk buffers, and the gate with the one to
three levels of its group follows.

The target for the skew over all ``clk`` registers is 0.55 ns at the slow
corner. The tree of run 31 misses it with 0.554 ns, and every mode meets its
timing with it. In the fast grade a register pair that launches late and
captures early loses that skew from its period. The tree builder's bound of
0.6 ns covers its own skew and the reserve that it keeps for legalizing and
routing, 0.47 to 0.51 ns in run 20. A tighter bound makes it balance the
gated branches with further levels, and the skew over all registers comes out
larger, not smaller. The integration notes give the levels, cells and insertion
delays of the tree.

No skew is spent on purpose. The fast grade closed on the balanced tree, so
no report names a path group that needs useful skew, and no hold margin is
given up for it.

Every clock net, gated ones included, must stay at or under 1.0 ns of
transition at the slow corner in the base, because the ECO revision may not
touch the tree and is held to 1.0 ns. The flow's clock report fails above
that limit. In run 31 the worst clock net reads 0.327 ns.

The flip-flops are replaced by their scan equivalents after the floorplan, and the
chains are stitched by placement after a first global placement. Each chain
takes a strip of its domain's cells from west to east and snakes through the
south band, the central channel and the north band in turn, so that it crosses
each row of macros once. A link across a row must go round a macro or through
a gap between two, where the south row's write path and the read addresses
already crowd. There are eight chains:

=======  ===========  =================  ==================
Chains   Domain       Inputs             Outputs
=======  ===========  =================  ==================
7        ``clk``      ``scan_in[6:0]``   ``scan_out[6:0]``
1        ``axi_clk``  ``scan_in[7]``     ``scan_out[7]``
=======  ===========  =================  ==================

Chains 0 to 6 hold 2,207 cells each and chain 7 holds 287 (run 31). In the
metal-only revision chain 5 holds 2,208, because
``hit_drop_seen`` joins it (section `Metal-only stage`_), so the ``clk``
chains differ by one cell at most. The
chains of a domain are balanced within 10% of each other, and no chain
mixes the two domains. No chain ends on the first stage of a reset
synchronizer, because that stage samples an asynchronous pin. Every chain
ends on a flip-flop with an asynchronous reset, so ``scan_out`` is known after
reset. A chain of registers with synchronous resets alone, such as the
status counters, takes the nearest such flip-flop from another chain of its
domain in exchange for its last cell.

Spare cells
===========

The base layout carries spare cells, so that a functional fix after tapeout
freeze can be made in the metal layers alone. Each cluster holds the cells
that a small fix of this design needs:

=====================  ===================================================
Cell                   Fix that uses it
=====================  ===================================================
``inv_2``              an inverted condition or enable
``nand2_2``            a changed or added qualifying term
``nor2_2``             the same with active-low signals
``a21oi_2``            a gated enable, such as a valid held off by a flag
``o21ai_2``            a condition that one of two terms can set
``xor2_2``             a changed compare bit or a flipped polarity
``mux2_2``             a changed data select in a path
``buf_2``              a repeater for a rerouted long net
``sdfrtp_1``           an added register, with or without a reset
``conb_1``             the tie cell of the cluster
=====================  ===================================================

The gates are at drive 2, which drives a few hundred micrometres of new
wire within the slew limit. The flip-flop is the scan flip-flop with an
asynchronous reset that most registers of the design use, so it can stand in
for any register kind.

The clusters stand on a grid of 14 by 10 points over the core, about 191 um
by 191 um apart, so that every point of the core lies within 136 um of a grid
point. A point that falls on a macro or its keep-out, or on a port-register
region, moves to the nearest free place beside it, and a point with no cell
of the design within 150 um gets no cluster. That test is made on a legal
placement, because legalisation moves repair buffers that stand over a macro
far enough to leave a point that was judged before it without a cell in
reach. Each cluster is placed in two
rows of about 23 um, which fit the gaps between the macro columns. Every cell
of the design must have a spare of each kind within 150 um (straight-line
distance between cell middles), which the layout check measures.

Every input of a spare is tied to its cluster's tie cell, low except the
flip-flop's reset, which is tied high so that the flip-flop runs, and every
output is left open. The gates and tie cells are set dont_touch when they are
placed, so that no repair sizes or removes them. The flip-flop's clock pin is
on the ``clk`` port net before the tree is built, so the tree builder takes it
as a sink of the ungated ``clk`` tree. It is set dont_touch only once the
tree stands, because the tree builder stops on a sink that it cannot touch.

The spare flip-flops join no scan chain. Their ``SCE`` and ``SCD`` inputs are
tied low, so the chains, their lengths and the shift test are those of the
design alone, until a fix uses one, as the metal-only revision does. A fix that uses a spare flip-flop can stitch it into the
nearest chain of its domain in metal, by taking ``SCD`` from a chain
register's ``Q``, ``SCE`` from ``scan_en`` and giving its ``Q`` to the next
register's ``SCD``.

================================  ==============================  ===========
Quantity                          Value                           Share
================================  ==============================  ===========
clusters                          130 of 140 grid points
spare cells                       1,300
spare area                        13,175 um\ :sup:`2`             1.68% of the
                                                                  cells
utilization with the spares       46.37%
utilization without the spares    46.12%
================================  ==============================  ===========

The share is of the routed standard-cell area without taps, fill and decap
(784,462 um\ :sup:`2`), and utilization counts cells, taps and macros over
the core area, both from the routed layout of run 10. The base layout of
run 31 holds 138 clusters of 140 grid points, 1,380 spare cells of
13,986 um\ :sup:`2`. The spares are added
after synthesis, so they count neither toward the synthesized size of
section `Sizing`_ nor toward the design's cells. The hold and transition ECO
keeps every spare in place and unchanged (section `ECO stage`_).

Margins
=======

The macros have a typical Liberty view only. Their delays carry a derate of 10%
instead of the 5% of the standard cells, and figures that involve a macro are
estimates.

ROI ready
---------

The feedback link's framer sits across the die and samples late, so the
``roi_`` interface keeps 8.1 ns of the period outside the block in both
functional modes. The path from ``roi_ready`` to the output register has
12.475 - 8.1 - 0.37 = 4.0 ns inside the block in ``func`` and
10.848 - 8.1 - 0.37 = 2.38 ns in ``func_fast``. This is why ``roi_ready``
drives only the output register at the east pins and the transfer register,
through one gate to each D pin, and the buffer and the scheduler see it one
cycle later (section `Output credits`_).

The output register is not clock-gated. A gate's clock pin sees the edge
earlier than the registers, by the gate's delay and the leaf buffers below it,
so an enable from ``roi_ready`` would have less time than a D pin (run 19).
The path from the output register
to the ``roi_valid`` and ``roi_data`` pins has the same 2.38 ns, so
``roi_valid`` drives only its pin, and the logic inside reads a copy of it.
The review path report gives the slack of the ``roi_ready``
paths in the group ``roi_ready to the output stage and credits``.

Port budgets
------------

Port budgets count from the mean clock arrival at the registers. The
internal budget of a port is the period less the external delay and the setup
uncertainty. The external delays are given in the integration notes, section
Port budgets.

===============  =========  ========  ===========================
Interface        Period     External  Internal
===============  =========  ========  ===========================
``trk_``         12.475 ns  5.0 ns    12.475 - 5.0 - 0.37 = 7.1 ns
``hit_``         12.475 ns  5.6 ns    12.475 - 5.6 - 0.37 = 6.5 ns
``ref_``         12.475 ns  5.6 ns    12.475 - 5.6 - 0.37 = 6.5 ns
``roi_``         12.475 ns  8.1 ns    12.475 - 8.1 - 0.37 = 4.0 ns
``s_axi_``       24.95 ns   12.5 ns   24.95 - 12.5 - 0.37 = 12.1 ns
===============  =========  ========  ===========================

In the fast grade the pixel-track, hit and refined-track interfaces keep their
share of the period, because the neighbouring blocks move to the faster clock
too, and the AXI port keeps its share of the ``axi_clk`` period. Each budget is
the share rounded up to the picosecond. The ROI feedback link keeps its 8.1 ns,
because its flight time across the die does not shrink with the clock.

===============  =========  ==============================  =============================
Interface        Period     External                        Internal
===============  =========  ==============================  =============================
``trk_``         10.848 ns  40.1% = 4.351 ns                10.848 - 4.351 - 0.37 = 6.1 ns
``hit_``         10.848 ns  44.9% = 4.871 ns                10.848 - 4.871 - 0.37 = 5.6 ns
``ref_``         10.848 ns  44.9% = 4.871 ns                10.848 - 4.871 - 0.37 = 5.6 ns
``roi_``         10.848 ns  8.1 ns                          10.848 - 8.1 - 0.37 = 2.38 ns
``s_axi_``       21.696 ns  50.1% = 10.870 ns               21.696 - 10.870 - 0.37 = 10.5 ns
===============  =========  ==============================  =============================

Divided clock phase
-------------------

The chip's divider is a flip-flop (a ``dfxtp``) clocked by ``clk``, so
``axi_clk`` reaches its pin one clock-to-output delay after ``clk``, 0.27 ns at
the fast corner and 0.81 ns at the slow corner. The constraints give
``axi_clk`` a source latency of 0.27 ns early and 0.81 ns late, and apply the
whole range at both corners, which is pessimistic.

A path from ``clk`` to ``axi_clk`` needs a minimum delay of 0.81 + 0.04 =
0.85 ns plus the hold time of its capture register, so hold buffers are
expected there. A path from ``axi_clk`` to ``clk`` loses up to 0.81 ns of
setup time and keeps 12.475 - 0.81 - 0.37 = 11.3 ns, and 10.848 - 0.81 - 0.37
= 9.67 ns in the fast grade, because the divider's delay does not scale with
the period. Without the latency a
``clk`` to ``axi_clk`` path left with 0.05 ns of hold slack would fail by
about 0.22 ns at the fast corner.

Read capture
------------

The capture register samples ``dout1`` at the rising edge that follows the
macro's falling clock edge. The path has half a period, 6.24 ns (5.42 ns in
``func_fast``), less the macro's clock-to-output. The typical Liberty gives
about 0.5 ns for this and the simulation model 3 ns. Both are estimates, so the
capture register has no logic in front of it and is placed against the pins.

Every corner times the macro from its typical view, because the kit gives no
other. The derate on its delays is a margin on that view, not a bound of the
slow corner, and the read from ``clk1`` to ``dout1`` at ss, 1.60 V, 100 C is
therefore not bounded. It stands as an open item in ``signoff/pending``. In run
31 the capture registers keep +3.321 ns of setup slack in ``func_fast`` at the
slow corner, timed on the router's extracted wires. A slow-corner read that
comes up to about 3.3 ns later than the derated typical view still meets them.

Read slots
----------

Let L be the edge that takes the last hit of event e, and let the first track
of e be taken no later than L, with the T tracks of e in one bank. The half is
handed over at L+4, and the first track issues pass one at L+8 and reads at
L+10 to L+17. Each later track of e comes 16 cycles after the one before, so
the last pass-one read is at L+16T+1 at most, and no pass two delays it
(section `Read slots and pass scheduling`_). The half is released at the next
edge, and the writer starts event e+2 one edge later, at L+16T+3. At one hit
per cycle, with 16 hits for each track, the first hit of e+2 reaches the head
of the writer's input at that same edge, so the writer does not wait for the
half, for events of a single track too.

These times hold whatever bins the hits of e fall in. With one track per
event, the pass two of e-2 reads from L+2 to L+9, between the pass ones of e-1
and e, and hits of e for its bins wait in their queues until it has issued.
They are written from about L+12, one per cycle on each macro, while the pass
one of e reads, and every read that comes before its hit's write takes the hit
from the queue (section `Write queues`_). Neither the handover nor the release
waits for them.

A first track taken after L delays the release by as many cycles. The
sustained rates therefore hold while the first track of each event is taken no
later than the edge that takes the event's last hit. When event e+1 brings
fewer than 16 hits for each track of event e, its hits end before the reads of
e do, and the writer waits for the half.

Held bins
---------

After the release, the last track's pass two still holds up to two bins of each
layer until its reads issue. With T = 10 the last pass-one read issues at cycle
151, pass two can issue at 163 and, behind the next event's pass one on the
same port, reads in cycles 168 to 175. Hits of event e+2 start at 160. A held
bin can take only four useful hits, so each macro has at most 8 useful hits
waiting for held bins, which its 8-entry queue holds while hits for free bins
pass them. With one track per event, the hits of an event that wait for the
pass two of the event two before are written by the time the hits of the next
event in the same half arrive (section `Read slots`_), so they do not add to
these 8. The hit stream therefore keeps one hit per cycle. Under output back
pressure more tracks can hold bins, and ``hit_ready`` may fall.

Projector
---------

The projector has four stages. The first registers the track fields as they
arrive from the west band, so the track bus ends in registers with no logic
before them. The second forms ``phi0 * 1024 - curv * R_L`` and ``z0 * 2048 +
cot * R_L`` as trees of nine rows (seven radix-4 digit rows, the offset row and
the phi0 or z0 row) in four levels of 3:2 compressors. It forms ``acurv *
PS_L + PB_L * 1024`` the same way from eight rows of the inverted curvature
bits, one for each scale bit, and a row of the base with the scale for the +1
of a negative curvature. It registers the bits that the results keep in
carry-save form, with the carry out of the bits below them. The third stage
adds each pair, saturates z and clamps the window, and the fourth forms the
pass-one bins.

Window update
-------------

The window update has two cycles. The first forms ``phi0' * 1024 - curv' *
R_L`` for all four layers with the projector's tree, and registers bits 25:12
in carry-save form with the carry out of bits 11:0. The second cycle adds the
pair and that carry and compares the pass-one bins with the centre's bin.
Because ``w2_L`` is below 256, each window edge lies in the centre's bin or in
a neighbour, chosen by the low 8 bits of the centre against ``w2_L``. The
pass-one bins and their neighbours are formed at the start of the cycle, so the
compare waits only for the add.

A whole carry-propagate add in the first cycle would miss the fast grade's
clock (run 19). The second cycle therefore holds a 14-bit add with a carry
input and one select ahead of the compare, and no window-edge add.

Window compare
--------------

A 14-bit or 13-bit subtract, its negation and a compare with the half-width
in series from the lane's window registers and the capture registers into
``in_window_q`` would miss the fast grade's clock (run 19).

A hit inside the window lies within 127 of the centre in phi and within 255 in
z, so the lane subtracts only the low 7 bits of phi and the low 8 bits of
z, in both directions. The bits above must equal the centre's, or the
centre's less one for a hit below it, after the low borrow. The hit's high
bits are compared with the centre's high bits, and with those plus and less
one, beside the subtracts, and the borrow picks the compare that applies. The
first cycle registers the distances and a flag for each that says whether the
high bits fit. The compares with the half-width and with ``WZ_L`` move to the
merge cycle, beside the key compares, and both widths are registered with the
beat.

The merge compares the running best with the keys of both banks at once and
then picks the result of the chosen bank, so its longest path holds one
compare. The lane gives its result 2 cycles after the last beat.

Refit stages
------------

The refit has 4 cycles. In one cycle, neither the multiply from the lanes'
``best_offset_q``, which reaches the partial products through 1.4 ns of
buffers, nor the add of phi0 and the phase sum meets the fast grade's clock
(run 19). The cycles therefore hold:

=====  ======================================================================
Cycle  Contents
=====  ======================================================================
1      the residuals that the refit applies, the others cleared, and phi0 and
       the curvature, registered beside the products
2      the Baugh-Wooley partial products of the eight products and a
       carry-save tree that adds them to phi0 x 16 and curvature x 64, down
       to four rows
3      two more carry-save levels to two rows, and the add of the low 10 bits
       with its carry
4      the add of the high bits, and the curvature's saturation
=====  ======================================================================

Because ``sa >>> 4`` and ``sb >>> 6`` are floors, phi0 x 16 and curvature x 64
enter the tree as rows, and the bits below 4 and 6 only carry into the result.
Each product's two rows exceed it by 32768, and the four together by
2\ :sup:`17`, which is taken off phi0 and the curvature in cycle 1. Below
``MIN_MATCH`` every residual is cleared, the sums are zero, and the track
passes unchanged without a select at the output. The registers of cycles 2 and
3 hold only the bits that can be 1.

Revisions
=========

Two revisions are delivered. The base revision is signed off with a hold
uncertainty of 40 ps and a transition limit of 1.5 ns on every net. The ECO
revision raises the hold uncertainty to 60 ps and tightens the transition limit
to 1.0 ns. It is made by a script on the routed base database, with macros,
pins, power grid and clock tree frozen, and must meet these limits:

* at most 3% of instances added or resized,
* at most 2% of existing cells moved,
* hold buffers under 8% of the cell area,
* setup slack non-negative on every path,
* equivalence with the frozen RTL.

ECO stage
---------

The ECO is the stage ``eco/eco.tcl``, which ``make eco`` runs on the routed
base database. It times the base with extracted parasitics at the slow and
fast corners against the ECO constraints, lists what misses, and then, with
every clock net, macro, pin and spare cell fixed, repairs slew and
capacitance, setup back to its floor, and hold. Only new and
resized cells are legalized, within 20 um, the base's fill and decap cells
return where they stood, and only the nets whose pins changed or moved are
rerouted.

A rerouted net can detour around a full gap between the macro columns, so
that a wire estimated at 400 um is routed at 2 mm and slews past the limit.
The stage therefore times its result on extracted wires, and while a pin is
within the 20% slew margin of its limit or over the capacitance limit it
runs up to two more rounds, each of
which repairs slew and capacitance on the extracted wires, takes hold back to
its floor, and legalizes and reroutes what it changed.

The router's extraction differs from sign-off's, so the stage repairs to
margins measured on the base of run 06. Over the endpoints that sign-off gave
under 0.2 ns of hold slack at the fast corner, the router read hold at most
26 ps more optimistic. Hold is therefore repaired to at least 30 ps and to no
less than the base's own worst hold slack plus those 26 ps, so that sign-off's
worst hold slack of the ECO is not below the base's at 60 ps. On the SRAM
address pins the router read slew up to 17% lower than sign-off, so slew is
repaired to 20% under the limit, 0.8 ns. Setup may fall to the layout flow's
50 ps margin and no lower, in the ECO constraints, which are those of the fast
grade and so cover both functional modes. The base keeps 0.2 ns of setup margin on every endpoint for this
stage, because its hold buffers on the SRAM capture registers and scan hops
and its transition repair take setup slack from the worst paths. The floor is
the flow's margin and not the base's worst slack, which would refuse the hold
buffers that the margin is kept for. The stage's record gives the worst setup
slack of each start and end unit before and after, in both grades
(``make eco-all`` writes them to ``build/eco/grade``).

The disturbance limits count standard cells and macros as instances. Fill,
decap and tap cells are left out, because the stage removes and refills them
around every change, and so are the spare cells, which must stand unchanged
in master and place. A cell that repair shifts to make room for a larger
neighbour counts as moved. Hold buffers are the instances that hold repair
inserts (named ``hold`` followed by a number). Sign-off's frozen check judges
ports, pins, pin order, outline, clock tree and logic against the routed base
DEF, and ``make eco-checks`` compares the macros and the power grid, measures
the disturbance and checks the spares.

Metal-only stage
----------------

The metal-only revision adds ``STATUS[1]`` ``hit_drop_seen`` (interface
specification, section Drop flag) to the routed ECO revision in the metal
layers alone. The RTL of the base and ECO revisions stays frozen in ``rtl/``,
and the change is the patch ``eco/karst_axi_regs.patch``, which ``make``
applies to a copy in ``build/meco/rtl``. That patched RTL is synthesized
again, and its netlist is the reference of the revision's equivalence check.

``make meco`` runs the stage on the ECO revision's final layout. The mapping
script ``eco/meco_map.py`` reads the ECO revision's DEF and finds the register
file's registers by name. It finds the fire mux of ``s_axi_rdata[1]`` by
tracing back from that register through its hold buffers, and checks on
random patterns that the mux passes the read data in a read fire and the
register's own output otherwise. Synthesis builds that mux as one ``a22o``
or in NAND form, where a ``nand2`` joins an ``o21ai`` of the read data and the
read fire with a ``nand2`` of the register's output and the hold term, and the
script takes either. It finds every net that the patch taps by
its logic function, simulated over random patterns from the registers and
ports. It also picks the clusters and the scan hop, and writes the mapping and
the new chain list. The stage ``eco/meco.tcl`` connects the spares, and
``eco/meco_splice.py`` puts the new wires into the ECO revision's layout.

The read term uses five cells of the read cluster. Of the three clusters whose
``a21oi_2`` lies nearest the fire mux, it is the one with the fewest kept met1
and met2 wire pieces over its cells among those that every read tap, the old
read data and the join can reach within the slew budget, because the stage's
router cannot move a kept wire that covers a spare's pin. The flag uses three
to five cells of the nearest of the six clusters around the read cluster that
the drop strobe and the flag's own output reach within the slew budget. Where
no cluster serves the least crowded read cluster, the next one is taken. The
mapping can take a list of spares that it must not use, and gives the role of
such a spare to a free spare of the same kind in the nearest cluster that has
one. The release 1.7 layout needs no such list, and ``eco/meco_exclude.txt``
holds the spare that the release 1.5 layout needed.

============================  ===================================================
Spare                         Function
============================  ===================================================
flag cluster ``sdfrtp_1``     ``hit_drop_seen``, on the ungated ``clk`` tree
                              already, reset input left tied high
flag cluster ``inv_2``        the drop strobe, from the inverted strobe that
                              the ``HIT_DROPS`` counter takes, where no net of
                              the strobe itself comes within reach
flag cluster ``a21oi_2``      not (drop strobe or flag), from the ``inv_2`` on
                              both inputs of its AND, or from the hit writer's
                              ``entry_valid`` and ``entry_count[2]``, or
                              ``entry_valid`` and a net of the strobe itself
flag cluster ``nor2_2``       next state, 0 while the counters clear (``rst_n``
                              or a counter clear)
flag cluster ``buf_2``        the flag to the read cluster, where the flip-flop's
                              own output would reach it too slowly
read cluster ``nor2_2``       read group 0 with address bit 2 low
read cluster ``nand2_2``      not (address bit 3 and flag)
read cluster ``mux2_2``       the ``STATUS[1]`` term, the group decode where the
                              ``nand2_2`` output is low and the tied-low ``A1``
                              elsewhere
read cluster ``a21oi_2``      not (term, or the old read data of bit 1)
read cluster ``inv_2``        the new read data, into the pin that the old read
                              data fed ahead of the fire mux
============================  ===================================================

The read data of bit 1 is 0 at ``STATUS``, so the term is ORed into the read
data ahead of the fire mux, which passes it in a read fire only. The join takes
the load pin of the read-data net at the fire mux, and that net is routed
again, so where it has wire on ``met4`` the join moves up through the buffers
ahead of it. On the release 1.7 layout the join lies at the fire mux's own
read-data input, which a ``clkdlybuf4s50_1`` drives on ``met1`` and ``met2``.

The drop strobe is tapped where it is strong and near. On the release 1.7
layout ``entry_count[2]`` reaches the counters from an ``inv_1`` beside them,
and ``entry_valid`` on a long net from an ``inv_6``. The cluster beside the
least crowded read cluster could take neither within the budget, so the flag
stands in the next cluster east, 72 um from both nets, and passes its
cluster's ``buf_2`` to the read cluster 186 um off. Where only the inverted
strobe comes within reach, the flag cluster's ``inv_2`` takes it and drives
both inputs of the ``a21oi_2``'s AND.

A tapped net gets a branch to the read or flag cluster, which lie on a grid
of about 191 um, so a weak driver can pass the ECO revision's transition
limit. The mapping therefore estimates each tap's transition at the
slow corner from the driver's table, the pins and the wire. The net's own
wire is its capacitance in the ECO revision's slow-corner extraction, or half
the perimeter of its cells at 0.3 fF per um where the extraction does not
name it, and the branch from the nearest cell adds 0.3 fF per um. It takes the nearest net of each function whose estimate is under
0.8 ns, and stops if the old read data or the join would pass that. The
estimate only chooses the taps, and the timing step below is the judge.

The term reaches the register through the buffers between the join and the
register, because it joins the read data ahead of them. Where a delay cell
(``dlygate``, ``clkdlybuf`` or ``dlymetal``) is among them, no spare buffer
is used. Where the fire mux drives the register
with no delay cell between, the address bits and the flag reach the register
too soon for hold (run 17). There the term passes four spare ``buf_2``
between the ``mux2_2`` and the ``a21oi_2``: the buffers of the read and flag
clusters and of the two clusters nearest the read cluster, or of three where
the flag takes its own cluster's buffer, chained in the order whose longest
hop is shortest, about 0.3 ns at the fast corner. The release 1.7 layout
needs them.

The stage times the new paths in each mode (``func``, ``func_fast`` and
``scan_shift``) at both corners, reports the worst transition on every
touched net, and stops on any negative slack, failing hold endpoint or pin
over a limit. The flag's reset is synchronous, from the same clear term as
the counters, so a drop in the cycle of a counter clear leaves the flag at
0, as it leaves ``HIT_DROPS``.

The flag joins the ``clk`` scan chain between the two neighbours where it adds
the least wire. Its ``SCD`` takes the first neighbour's output, its ``SCE``
the second neighbour's ``scan_en`` net, and the second neighbour's ``SCD``
takes the flag's output. That chain grows by one cell (section `Clock tree
and scan`_).

No cell is added, removed, moved or resized, fill and decap included. The
used spares are freed for the edit and set dont_touch again, and no command
that can size or insert a cell runs. Each touched net is one of three kinds:

* A new net has no wire yet.
* A net that only gains a pin keeps its wires and gets a branch.
* A net that loses a pin (a tie net, the read data at the join, the scan net
  of the hop) is unwired and routed again, and must have no wire on ``met4``
  and above.

The router would move or rip up neighbouring wires and clock trunks to make
room. The stage therefore routes in a scratch copy of the design. The patch
window is one box around every cell of every touched net and every wire that
a touched net keeps, widened by 40 um.
In the copy every other net is special, its wires in the window stand as
obstructions, the cells and wires outside are left out, and the area beyond
the window is fenced on every layer. The touched nets keep all their wires.
The new and rerouted nets, and the branched nets with no wire above
``met3``, are held to ``met1`` to ``met3``, because the router otherwise
takes the branch of a tapped net to ``met4`` (run 21). The router
cures antennas with metal alone,
because the spares have no diode and a diode would be a new cell, and the
stage fails on any routing or antenna violation and on any change of the cell
count. The splice then takes the touched nets' wiring from the scratch copy
into the layout written before routing. It fails unless every other net, the
cells, pins, blockages and power wires equal the ECO revision's, and unless
the touched nets have on ``met4`` and above exactly the wires that they had.
A kept wire that crossed the fence would no longer be sound, and the router
would route its net anew below ``met4`` (run 17). The window therefore holds
the kept wires. The router may still move a sound wire to make way, so the
splice keeps its check.
It removes the metal fill shapes within 3 um of the new wires, the fill
rules' distance from other shapes, and keeps the rest. The final database is
read back from the spliced DEF, its antennas are checked over the whole
layout, and the new paths are timed as above.

So the base layers, ``met4``, ``via3``, ``met5`` and ``via4`` are unchanged,
and the masks of ``met1`` to ``met3`` and the contacts and vias below
``via3`` change. Timing is judged at the ECO revision's limits, and a miss on
a new path may be fixed only by rewiring or with a spare buffer.

Verification
============

The testbench checks all outputs against the reference model. Each run is
selected with ``+test=NAME``, and ``+revision=NAME`` selects what the runs
expect of ``STATUS[1]`` (``base``, ``eco`` or ``meco`` for the metal-only
revision, ``base`` when it is not given). The reference model takes the same
setting, and each case holds the expected ``STATUS`` of every revision.

================  ===========================================================
Run               Content and pass condition
================  ===========================================================
``workload``      sources offer one track every 16 cycles and one hit every
                  cycle, with one-bank and single-track events. Prints
                  ``track_interval`` (at most 16.0) and ``hit_interval`` (at
                  most 1.0), measured from the first to the last accepted
                  transfer
``latency``       one track after its event's hits have been handed over, with
                  ``roi_ready`` high. Prints ``roi_latency``, within the limit
                  of section `Latency`_
``core_reset``    ``rst_n`` alone in mid-traffic with the hit stream one event
                  ahead, and an access in the first cycle after release, then
                  the cases ``order_reset_lead``, ``order_reset_pause``,
                  ``order_reset_held`` and ``first_event_reset``
``axi_reset``     ``axi_rst_n`` alone in mid-traffic, and an access in the
                  first cycle after release, then the cases
                  ``order_reset_both`` and ``first_event_both``
``overflow``      full bins, back-to-back drops and a full half
``empty``         events with no tracks, no hits or neither, a last track in
                  the other bank, all-ones words as data, and an event
                  without tracks behind four full read sets (section
                  `Release timing`_)
``roi_stall``     ``roi_ready`` random, then toggling every cycle, then the
                  case ``stacked_hits``, with hits of three events queued
                  for one word
``ref_stall``     ``ref_ready`` low for 64 cycles, then released
``axi``           register access while tracks are in flight, an unmapped
                  address, a write and a read of one register in one cycle, a
                  read during a core reset, a counter clear, and dropped
                  hits against a counter clear (section `Metal-only
                  revision`_), then the case ``axi_radii``, with new layer
                  radii before each of its eight events
``handover``      a bin held by a stalled pass two while the next-but-one
                  event writes the same bin, then the case ``handover_age``,
                  with every write queue refilled while an older entry waits
``realign``       ``rst_n`` alone with the track stream ahead, tracks up to
                  six events ahead of the event being written, and an event
                  that the hit source skips behind four full read sets
                  (section `Release timing`_), then the case ``order_skips``
``held_bins``     hits sorted by macro against held bins. Prints
                  ``held_hit_interval`` (at most 1.0). Then the case
                  ``full_windows``, with full windows in one bank at the
                  sustained rates, the case ``reused_bins``, with hits
                  for bins that the event two before holds, and the case
                  ``reused_layers``, with such hits in all eight macros
================  ===========================================================

Every run holds both output streams to the rule of the interface
specification, section Output order, that the data output changes only at an
edge at which a record or track is loaded. A load is an edge after which valid
is high, and before which valid was low or a transfer took place. In every
other cycle ``roi_data`` and ``ref_data`` must keep their value, also while
valid is low, and they may change only just after a rising edge of ``clk``.
A core reset returns the output buffers to their reset state, which can act
up to the third edge after ``rst_n`` falls (interface specification, section
Resets), so an edge is not judged when ``rst_n`` was low at it or at one of
the two edges before. The interface specification gives no such rule for
``s_axi_rdata`` while ``s_axi_rvalid`` is low, so the testbench leaves it
free there.

The ``roi_stall``, ``axi``, ``axi_reset``, ``handover``, ``held_bins``,
``core_reset`` and ``realign`` runs go on with cases of their own once their
first case has drained. The testbench clears the counters, loads the next case
and starts its sources and scoreboard from its first entry. Each phase ends as
a run does, with every output compared, the counters of its case and ``STATUS``
of the idle engine. The case generator numbers the events of each phase on from
the last event of the case before it, and checks with the reference model that
the phase gives the same outputs and counters after that case as on its own.
Bits 47:44 of each entry of a phase's configuration give the sync point before
which it is written, when every earlier output has left, so each track uses one
set of values.

======================  ==========================================================
Case                    Content
======================  ==========================================================
``axi_radii``           the tracks, hits and radii of ``radius_digits`` (below),
                        with new radii before each of eight events, so that every
                        layer's radius takes all eight triplets at digits 1 to 5,
                        bits 9:7 = 111 among them
``handover_age``        the stimulus of ``queue_age`` (below) with its ROI link
                        control. The link stays stalled until the hit stream has
                        been quiet for 300 cycles, two records are let out, with
                        the count of held records checked before and after, and
                        the link then takes one record in six cycles
``full_windows``        24 events of one track, then 12 of two tracks, with every
                        configuration field away from its reset value. Each track
                        reads two full bins in two layers of bank 0, so every
                        pass-one burst lasts 8 beats. The hits come one in every
                        cycle, and the tracks one in 16 cycles behind them, so
                        that the track of each one-track event is taken at the
                        edge that takes the event's last hit. Taken from the first
                        to the last transfer of each stream, cycles per hit must
                        be below 1.0005 and cycles per track below 16.05, the
                        values that print as 1.000 and 16.0
``reused_bins``         240 events of one track, then 96 of two tracks, with
                        ``A_L`` and ``B_L`` at 0, ``PB_L`` at 40 and ``PS_L`` at
                        0 and the other fields at their reset values. Every
                        track is straight across bins 10 and 11 of bank 0 in
                        even events and bins 45 and 46 of bank 1 in odd events.
                        Each event has four hits in each of its two layer-0
                        bins, which the pass two of the event two before holds
                        in the same half, and its other hits, 16 for each track
                        in all, lie in random bins of layers 1 to 3. The hits
                        come one in every cycle and the tracks one in 16
                        cycles, so that the track of a one-track event is taken
                        20 cycles before the event's last hit and the tracks of
                        a two-track event 36 and 20 cycles before it. Each part
                        must meet the rates of ``full_windows``, with every
                        first track taken no later than the last hit of its
                        event
``reused_layers``       40 events of one track with the configuration of
                        ``reused_bins``. Every track is straight across bins 15
                        and 16 of bank 0 in even events and bins 47 and 48 of
                        bank 1 in odd events, in every layer and both passes, so
                        that the hits of each event in all four macros of its
                        bank wait behind the pass two of the event two before.
                        One layer has four hits in each bin, so that every
                        pass-one burst lasts 8 beats, one layer has two and two
                        layers have one, and the full layer moves on every
                        second event. In each layer one hit lies inside the
                        pass-two window and the others lie 64 or more from the
                        centre in phi. The hits inside come last in their
                        event, so they are read from the write queue. The
                        generator checks that forcing any of bits 25:0 of the
                        queued hits of one macro to either value changes an
                        output, except bit 13 forced to the bank bit, which
                        every hit already carries. The hits and tracks come as
                        in ``reused_bins``, and the case must meet the rates of
                        ``full_windows``
``stacked_hits``        eleven events with the ROI link stalled. Two tracks of the
                        first event take 8 ROI credits, so the pass two of the
                        one track of the second event cannot issue and holds bins
                        12 and 13 of its half. The events then take the halves in
                        turn. In that half, two events of a track marker alone and
                        then an event of one track each have one hit in slot 0 of
                        both layer-0 bins, so that the track's pass one must take
                        the youngest of three queued hits for each word. The next
                        event fills the queue of macro 0 to 8 entries and ends on
                        a hit for bin 12, which waits for room with the event's
                        track behind it. The other events have hits in layers 1 to
                        3 alone. The link stays stalled until the hit stream has
                        been quiet for 300 cycles. The stream must have stopped
                        before its end, with only the first event's tracks out
                        and 8 records held
``order_reset_lead``    one hit of the first event e without ``hit_last``, then
                        markers of e to e+6 and a track of e+7. The track must
                        wait 200 cycles, then through a core reset, and 200
                        cycles more while three more hits of e come. Tracks e+7
                        to e+10 are then answered from their own hits, after
                        hits of e to e+6 without tracks
``order_reset_pause``   four events on both streams, then one hit for each event
                        from e+1 on and four for e+11, with the track source
                        paused after event e, and six core resets 60 cycles
                        apart. 60 cycles after the last, the hit port must have
                        stopped at the third hit of e+11, and after one more core
                        reset it must take nothing for 200 cycles. Tracks e+1 to
                        e+10 are then dropped and counted in ``TRACK_DROPS``, and
                        tracks e+11 to e+24 are answered, e+11 from its fourth
                        hit
``order_reset_held``    one event e on both streams, then with the track source
                        paused one hit each of e+1, e+6 and e+11 and eight hits
                        of e+16. The hit port must stop at the second hit of e+16
                        for 200 cycles, then ``rst_n`` is held low across two
                        ``clk`` edges, and the port must take nothing for 200
                        cycles more. Four tracks each of e+1 to e+15 are then
                        dropped against the kept hit position and counted in
                        ``TRACK_DROPS``. The 20 tracks of e+1 to e+5 must be
                        dropped before the hit limit lets go, more than the 12
                        entries of the context table hold. The hit port then
                        goes on, and the tracks of e+16 to e+18 are answered
                        from the hits after the reset
``order_skips``         hits of e, e+5 and e+10, three each, and one track for
                        each event from e to e+11. The track of e+1 must be taken
                        within 200 cycles of being offered, while the hits of
                        e+10 are written. Tracks e+1 to e+4 and e+6 to e+9 are
                        dropped, and those of e, e+5, e+10 and e+11 answered
``order_reset_both``    16 rounds, one for each port event. Each round holds
                        ``rst_n`` and ``axi_rst_n`` low together for 8 cycles,
                        writes the configuration again and sends four tracks
                        and 32 hits of one event. The hits are released one
                        edge before the tracks, so the first track must be
                        taken at the edge at which the first hit leaves the
                        hit writer's input register, and it takes its number
                        from that hit. With ``trk_valid`` held high, the four
                        tracks must be taken at four consecutive edges,
                        because the track advance limit does not hold them
                        and the context table is empty. All four are answered
                        from their own event
``first_event_reset``   two rounds, each from an idle engine whose last transfers
                        were markers of event e-1 on both streams, and a core
                        reset that holds ``rst_n`` low across two ``clk`` edges.
                        Counting edge k as the kth ``clk`` edge after ``rst_n``
                        rises, three tracks of e are taken at edges 28 to 30,
                        one transfer of e with ``hit_last`` and the track of e+1
                        at edge 50, and the two hits of e+1 at edges 51 and 52.
                        That transfer is a hit marker in the first round and a
                        hit inside the first track's layer-0 window in the
                        second. All four tracks must be answered in order, with
                        ``TRACK_DROPS`` at 0
``first_event_both``    the two rounds of ``first_event_reset``, each after a
                        reset of both domains that holds both pins low for 8
                        cycles, with the configuration at its reset values. A
                        round between them offers 42 tracks of port event 0 from
                        edge 28, of which the engine has taken 16 when a hit marker
                        of event 0 comes at edge 50 and a marker of event 1 at
                        edge 51. All 42 must be answered, with ``TRACK_DROPS``
                        at 0
======================  ==========================================================

The five ``order_`` cases check the event numbering and the two advance limits of
section `Event order`_ across core resets, resets of both domains and skips.
Where a limit must stop a source, the case has two sync points: the first gives
the transfers that the limit lets through, which the generator works out from
the limit, and the second those offered. The testbench releases the sources to
the second and checks that they stay at the first, with a transfer offered, for
the stated cycles. The cases after ``core_reset`` keep its configuration,
because no configuration is written between them. ``order_reset_both`` starts
from a reset of both domains, which clears both positions and the
configuration. In ``order_skips`` a track that is not taken within its 200
cycles ends the run with an error, so a hang there is reported and does not
wait for the watchdog.

The two ``first_event`` cases check W of section `Event order`_ just after a
reset, while the first event, sent as one transfer, still waits in the hit
writer and the first hit of the next event is numbered. The fault needs those
edges, so the testbench checks the edge of every transfer, that
``STATUS.idle`` reads 1 before each reset, and in the round of 42 tracks that
the track port holds when the first hit comes. It reads the four counters after
each round. A round that falls short of its outputs is reported, and the phase
goes on with the next round, whose reset brings the scoreboard to its first
entry. A W that followed the hit position would show only at these edges,
where the first hit of e+1 is numbered before the writer reports e, so the
cases hold the fault's timing and no other.

Every run also numbers the accepted transfers of both streams as the engine
does, with the positions kept through a core reset and cleared only while both
reset pins are low. It fails a track taken while the track stream was 6 or
more events ahead of the last hit, judged by the positions after the edge
before it, because ``trk_ready`` is registered. The event being written is
never newer than the last hit, so the track check can only miss a transfer
that the limit stops, never fail one that it allows. A hit is counted in P at
the edge after its transfer and ``hit_ready`` is registered from P, so the
testbench fails a hit taken at edge t while the hits taken up to edge t-3 were
11 or more events ahead of the tracks taken up to edge t-2. A hit that waits in
the hit writer's input register is counted later than that, and one lost
there in a core reset is never counted, so in those two cases the check
can fail a hit that the limit allows.

A second testbench, ``tb/karst_roi_queue_tb.sv``, runs four cases of its own
with the ROI link stalled until the hit stream stops. Up to release 1.4 the
twelve runs left most queue entries unused and wrote at most one set of layer
radii each, so mutants in the queue entries and in the radius digits
survived them. The first two phases now carry the stimulus of ``queue_age``
and ``radius_digits`` into the design's testbench. The twelve runs of release
1.4 placed no hit, inside the phi window, exactly 256 below a z centre, which
the window compare must exclude (section `Window compare`_), and only the
``overflow`` run placed one 128 below a phi centre.

=================  ===========================================================
Run                Content
=================  ===========================================================
``queue_fill``     fills every entry of every write queue three times behind
                   held bins, with odd and even bins in each entry
``queue_age``      with ``+roi_pace=6``, fills every queue behind bins of four
                   tracks whose pass twos end one after another, then refills
                   entry 0 while entry 4 waits and entry 4 while entry 0 waits,
                   so that both wake in one cycle and entry 0 must be written
                   first
``window_edge``    48 tracks in 5 events whose hits lie on the edges of the
                   window compare in every layer and both banks, with a
                   configuration of its own
``radius_digits``  writes new radii before each of eight events, so that every
                   layer's radius takes all eight radix-4 triplets at digits 1
                   to 5 and all four possible ones at digit 0. Each event has
                   four tracks with curvatures of 4096 or more, whose ROI
                   records and refined tracks both change when any single digit
                   is wrong, in the projector or in the window update
=================  ===========================================================

The ``window_edge`` configuration gives half-widths of 0 to 127 and z windows
of 96, 160 and 255, and its radii are multiples of 128, so that a track's
centres share their low 7 phi bits in every layer. Each track reads bins that
no other track of its event reads. In each layer a track has one group of hits:
either one hit inside the window with hits outside it that are nearer in phi,
or hits outside only. The hits lie at these distances from the centre:

* exactly w and wz, and one more, on both sides,
* 127 and 128 in phi and 255 and 256 in z, on both sides,
* the largest power of two that is not above w or wz, on both sides.

The centres include low phi bits of 0 and 127, low z bits of 0 and 255,
windows across phi 0 from both ends, and z centres of -2048 and 2047 with a hit
at the other end of the z range. The generator checks that every layer has
each of these in both banks, and that each hit changes a ROI record or a
refined track when its compare alone gives the other answer. A matcher that
takes the hit 256 below the z centre passed the twelve runs of release 1.4 and
fails this one.

In each round, once the hits have stopped, the testbench lets exactly two ROI
records leave the stalled link, so that the next track's four records fill the
ROI buffer to all 10, which no run of the twelve reaches (the ``roi_stall``
run holds at most 9). It checks the count from the ports, as four ROI records
for each refined track that has left less the ROI records taken. The link then
takes a record on one cycle in ``roi_pace`` (1 when it is not given). At 6 the
holds of ``queue_age`` end at least 24 cycles apart, which leaves every queue
time to refill its entry before the next hold ends. The testbench drives no
core reset. Bits 47:44 of each entry of a case's configuration give the sync
point before which it is written, when every earlier output has left, so each
track uses one set of values. The testbench checks every ROI record and
refined track and the counters at the end.

It also holds both output streams to the rule of the interface specification,
section Output order, that the data output changes only at an edge at which a
record or track is loaded. A load is an edge after which valid is high, and
before which valid was low or a transfer took place. In every other cycle
``roi_data`` and ``ref_data`` must keep their value, so they hold while valid
is low and after a transfer that nothing follows.

Sign-off runs the four cases with the coverage and mutant checks, and ``make
sim-queue`` runs them in the four-state simulator.

Scan shift
----------

``make scan-shift`` runs the stitched netlist in the simulator. It shifts a
pattern through every chain and compares each cell with the chain list. It
then resets each domain through the test bypass: ``rst_n`` alone,
``axi_rst_n`` alone and both together, each from two preloads, the second the
complement of the first. With ``test_mode`` at 1 the pins are held low over
one capture edge of both clocks with ``scan_en`` at 0, so that the registers
with a synchronous reset (the status counters, the configuration registers
and ``hit_drop_seen``) act as well, and every chain is shifted out.

The expected values come from a reference run of the same netlist at
``test_mode`` 0, in which the preload puts the synchronizer stages of the
reset domains at 0 and the capture edge is the same. In the bypass runs those
stages hold 1, so a bypass that still takes the synchronizer output fails. A
flip-flop has a reset when the netlist connects a reset pin to its data,
enable, clear or set input. In a case whose reset reaches it, and in which both
preloads leave it at the same value in the reference, it must read that value.
In a case that leaves it unchanged in the reference, such as the
configuration under ``rst_n`` alone, it must keep its preloaded value.
Flip-flops without a reset, including those that only load in reset because
the reset opens their clock gate, are not checked, and the testbench prints
how many there are. The SRAM outputs are held unknown over each capture edge,
because the macro contents depend on earlier shifts.

Metal-only revision
-------------------

The metal-only revision runs the same twelve runs on its patched RTL, each with
``+revision=meco`` added. Its checks of ``hit_drop_seen`` are placed in those
runs rather than in runs of their own, because sign-off runs the bench on RTL
and on the netlists, and judges a release, only with the runs of the design
description. That list holds twelve runs at most, and a further bench would
count only toward coverage and mutants. All twelve runs take about 0.5 s in the
sign-off simulator.

=================  ==========================================================
Run                Checks added in the metal-only revision
=================  ==========================================================
every run          the final ``STATUS`` read expects the model's
                   ``hit_drop_seen``, and the monitor below judges every
                   ``STATUS`` read
``overflow``       ``STATUS[1]`` reads 0 before the first hit. ``HIT_DROPS``
                   and ``STATUS`` are then read in turn while hits stream, and
                   the bit must read 1 in at least two of those reads
``core_reset``     ``HIT_DROPS`` above 0 and the bit at 1 just before
                   ``rst_n`` in mid-traffic, and the bit at 0 in a ``STATUS``
                   read offered in the first cycle after release
``axi_reset``      ``HIT_DROPS`` above 0 and the bit at 1 before
                   ``axi_rst_n``, and the bit still at 1 in a ``STATUS`` read
                   offered in the first cycle after release
``axi``            the bit kept by a write of 0 to ``COUNTER_CLEAR`` and by a
                   write without byte lane 0, set again by later drops, and
                   cleared by a quiet clear and by a clear during hits
=================  ==========================================================

The monitor watches the AXI ports alone. Each read belongs to the stretch
between counter clears and core resets in which it was accepted, and is judged
only if its data returns in the same stretch. Reads accepted while ``rst_n`` is
low are not judged. In the base and ECO revisions every ``STATUS`` read must
have bit 1 at 0. In the metal-only revision a ``STATUS`` read with the bit at 0
fails once a ``HIT_DROPS`` read above 0, or a ``STATUS`` read with the bit at
1, has been accepted in its stretch.

The ``axi`` run also fills one bin and offers seven hits for it one at a time,
each dropped, each against a write of 1 to ``COUNTER_CLEAR``. It runs in every
revision. The edge at which the drop is counted and the edge at which the
clear acts follow from the port transfers by the interface specification,
section Counter timing, and the run takes their distance in cycles. The first
trial finds the offset at which the two edges meet, because the delay from an
offset to the transfer depends on how the simulator orders the processes at an
edge. The other six aim at distances of 2 down to -3. The run needs at least
one drop before the clear, one at it and one after it, and expects these
values:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Drop counted
     - ``HIT_COUNT``
     - ``HIT_DROPS``
     - ``hit_drop_seen``
   * - before the clear
     - 0
     - 0
     - 0
   * - at the clear, base and ECO revisions
     - 0 or 1
     - 0 or 1
     - 0
   * - at the clear, metal-only revision
     - 0
     - 0
     - 0
   * - after the clear
     - 1
     - 1
     - 1 (0 in the base and ECO revisions)

The hits go in the order of falling distance, so in the metal-only revision
the bit is 1 before the trial at distance 0. Note that reads on ``axi_clk``
cannot place the clear to one ``clk`` edge, so that trial rests on the two edges
that the interface specification states. A design that cleared one edge later
and let the drop win would pass it.

``make sim-netlist`` runs the ``overflow``, ``core_reset``, ``axi_reset`` and
``axi`` runs on a routed netlist with the kit's cell models. On the ECO
revision's netlist, which has no ``STATUS[1]``, they pass with
``SIM_REVISION=base`` and fail at ``STATUS`` reads with ``SIM_REVISION=meco``.

Release timing
--------------

Two runs check when a half returns to the hit writer, which the outputs show
only through timing. Each uses an event of four straight tracks whose windows
cross a bin boundary in bank 0, with four hits in both bins of every layer. The
interface specification, section Requests that meet, shows that their half
cannot return within 32 cycles of the edge that accepts the event's last hit.

* In the ``realign`` run the hit source skips the next event. Its track may be
  dropped only when its event is older than every half's event, so it waits
  for the half of the four tracks. ``TRACK_DROPS`` is read over AXI during the
  32 cycles and must keep its old value in every read accepted within them.
  The run does this twice, and a one-track event ahead of the second round
  puts the four tracks into the other half.
* In the ``empty`` run the next event has no tracks, and the event after it
  needs the half of the event without tracks. The run checks that the eighth hit
  of the later event is accepted within the 32 cycles, under the conditions that
  the same section states.

Mutants
-------

The design's testbench alone catches 29 of the 30 mutants that sign-off draws
from the release 1.7 RTL over all modules and all 20 of those in control
logic (run 31). That is the figure at a release, where the second testbench
does not count, and its bar is 26 and 14. The mutant that survives, mutant 9,
holds bit 13 of the first forwarding register of ``u_bank_3`` at 1. That bank
holds layer 1, bank 1, and bit 13 of a stored word is the top bit of phi,
which the source must send equal to the bank (interface specification,
section Hit word). Every hit of bank 1 carries it at 1, so no input that the
interface allows shows the mutant. The generator of ``reused_layers`` checks
with the reference model that forcing any other used bit of a forwarded hit,
on any macro, changes an output.

Some mutants show only under stimulus that a phase or check of the design's
testbench provides:

* a layer 3 radius whose bits 9:7 are all 1, in ``axi_radii``,
* a write-queue entry refilled while an older entry waits, in
  ``handover_age``,
* a change of ``roi_data`` while ``roi_valid`` is low, in the data hold check
  of every run,
* the number that the first track takes from the first hit after a reset of
  both domains, for each port event, and four tracks offered back to back, in
  ``order_reset_both``,
* a read answered from the write queue of each macro, in ``reused_layers``.

The runs of section `Release timing`_ catch the two mutants that move a drop
earlier or a release later, which change only the timing of the outputs. A
mutant that holds a clock gate open loads its group on every cycle, which no
port shows. The draw replaces such a mutant when its proof finishes, and the
gate activity check of section `Clock gates`_ covers each gate instead.
