=================================
Karst-ROI interface specification
=================================

Karst-ROI connects to five neighbours: the track finder, the outer-tracker hit
stream, the outer-tracker feedback link, the track builder and the AXI4-Lite
configuration bus. The four data streams are valid/ready interfaces on ``clk``,
and a transfer takes place at a rising edge where valid and ready are both
high. The AXI4-Lite slave runs on ``axi_clk``. Every output of the block comes
from a register.

The block has one parameter, ``CONTEXT_ENTRIES``, which does not change what is
seen at the ports apart from the throughput limit given in the specification,
section Sizing.

The registers that hold their value between loads are clock-gated inside the
block (specification, section Clock gates), and ``roi_ready`` reaches only the
ROI output register, while the rest of the engine sees a transfer one cycle
later (specification, section Output credits). Neither is seen at the ports,
whose values, cycle timing and order of transfers are those that this
document specifies.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 10 55

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``axi_clk``
     - in
     - 1
     -
     - AXI clock, ``clk`` divided by two
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``axi_rst_n``
     - in
     - 1
     - async
     - AXI reset, active low, shared with the bus master
   * - ``trk_valid``
     - in
     - 1
     - ``clk``
     - track transfer offered
   * - ``trk_ready``
     - out
     - 1
     - ``clk``
     - track transfer accepted
   * - ``trk_data``
     - in
     - 64
     - ``clk``
     - track word
   * - ``trk_event``
     - in
     - 4
     - ``clk``
     - low four bits of the event number
   * - ``trk_last``
     - in
     - 1
     - ``clk``
     - last transfer of the event on the track stream
   * - ``hit_valid``
     - in
     - 1
     - ``clk``
     - hit transfer offered
   * - ``hit_ready``
     - out
     - 1
     - ``clk``
     - hit transfer accepted
   * - ``hit_data``
     - in
     - 40
     - ``clk``
     - hit word
   * - ``hit_event``
     - in
     - 4
     - ``clk``
     - low four bits of the event number
   * - ``hit_last``
     - in
     - 1
     - ``clk``
     - last transfer of the event on the hit stream
   * - ``roi_valid``
     - out
     - 1
     - ``clk``
     - ROI record offered
   * - ``roi_ready``
     - in
     - 1
     - ``clk``
     - ROI record taken by the feedback link
   * - ``roi_data``
     - out
     - 48
     - ``clk``
     - ROI record
   * - ``ref_valid``
     - out
     - 1
     - ``clk``
     - refined track offered
   * - ``ref_ready``
     - in
     - 1
     - ``clk``
     - refined track taken by the track builder
   * - ``ref_data``
     - out
     - 96
     - ``clk``
     - refined track
   * - ``s_axi_awvalid``
     - in
     - 1
     - ``axi_clk``
     - write address valid
   * - ``s_axi_awready``
     - out
     - 1
     - ``axi_clk``
     - write address ready
   * - ``s_axi_awaddr``
     - in
     - 12
     - ``axi_clk``
     - write byte address
   * - ``s_axi_wvalid``
     - in
     - 1
     - ``axi_clk``
     - write data valid
   * - ``s_axi_wready``
     - out
     - 1
     - ``axi_clk``
     - write data ready
   * - ``s_axi_wdata``
     - in
     - 32
     - ``axi_clk``
     - write data
   * - ``s_axi_wstrb``
     - in
     - 4
     - ``axi_clk``
     - write byte strobes
   * - ``s_axi_bvalid``
     - out
     - 1
     - ``axi_clk``
     - write response valid
   * - ``s_axi_bready``
     - in
     - 1
     - ``axi_clk``
     - write response ready
   * - ``s_axi_bresp``
     - out
     - 2
     - ``axi_clk``
     - write response
   * - ``s_axi_arvalid``
     - in
     - 1
     - ``axi_clk``
     - read address valid
   * - ``s_axi_arready``
     - out
     - 1
     - ``axi_clk``
     - read address ready
   * - ``s_axi_araddr``
     - in
     - 12
     - ``axi_clk``
     - read byte address
   * - ``s_axi_rvalid``
     - out
     - 1
     - ``axi_clk``
     - read data valid
   * - ``s_axi_rready``
     - in
     - 1
     - ``axi_clk``
     - read data ready
   * - ``s_axi_rdata``
     - out
     - 32
     - ``axi_clk``
     - read data
   * - ``s_axi_rresp``
     - out
     - 2
     - ``axi_clk``
     - read response
   * - ``scan_en``
     - in
     - 1
     -
     - scan enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - test mode, 0 in functional mode, bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 8
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - scan chain outputs

The AXI4-Lite slave has no protection ports. ``scan_in`` and ``scan_out`` are
connected when the chains are stitched in the layout. In the RTL ``scan_in`` is
unused and ``scan_out`` is tied to 0.

Data formats
============

Bit 0 is the least significant bit of each field.

Track word
----------

=======  ===========  =====================================================
Bits     Field        Type
=======  ===========  =====================================================
15:0     ``phi0``     unsigned, 65536 is one turn
29:16    ``curv``     signed, 14 bits
41:30    ``z0``       signed, 12 bits
55:42    ``cot``      signed, 14 bits (cot theta)
63:56    ``quality``  unsigned, 8 bits, 0 marks a marker
=======  ===========  =====================================================

Hit word
--------

=======  ===========  =====================================================
Bits     Field        Type
=======  ===========  =====================================================
13:0     ``phi``      unsigned, 16384 is one turn
25:14    ``z``        signed, 12 bits
31:26    ``csize``    cluster size, unsigned, 6 bits, 0 marks a marker
36:32    ``bin``      5 bits
37       ``bank``     1 bit
39:38    ``layer``    2 bits
=======  ===========  =====================================================

The source must send ``{bank, bin}`` equal to ``phi[13:8]``. The engine files a
hit by its layer, bank and bin fields and matches it by its phi and z. Bits
31:0 are stored.

ROI record
----------

=======  ==========  ===========================================================
Bits     Field       Content
=======  ==========  ===========================================================
47:44    ``event``   event number of the track
43:42    ``layer``   layer L
41:28    ``phi2``    pass-two centre ``phi2_L``, 14 bits
27:20    ``w2``      pass-two half-width ``w2_L``, zero-extended to 8 bits
19:8     ``zc``      z centre ``z_L``, signed, 12 bits
7:0      ``wz``      z window ``wz_L``
=======  ==========  ===========================================================

Refined track
-------------

=======  ============  =========================================================
Bits     Field         Content
=======  ============  =========================================================
95:92    ``event``     event number of the track
91:88    ``m1``        pass-one match mask, bit L for layer L
87:80    ``quality``   quality of the input track
79:66    ``cot``       cot theta of the input track
65:54    ``z0``        z0 of the input track
53:40    ``curv``      refined curvature ``curv'``
39:24    ``phi0``      refined phi0 ``phi0'``
23:18    ``res3``      pass-two residual of layer 3
17:12    ``res2``      pass-two residual of layer 2
11:6     ``res1``      pass-two residual of layer 1
5:0      ``res0``      pass-two residual of layer 0
=======  ============  =========================================================

A residual is ``r2_L`` as a 6-bit signed value (-31 to 31) when layer L matched
in pass two, and ``6'b100000`` when it did not. The field values are
defined in the specification, section Arithmetic.

Event framing
=============

Each transfer carries the low four bits of its event number on ``trk_event`` or
``hit_event``. The two streams frame their events separately:

* ``trk_last`` and ``hit_last`` mark the last transfer of an event on their
  stream. When the event has tracks (or hits), that transfer is a real one.
* An event with no tracks is sent as one track marker with ``trk_last`` set,
  and an event with no hits as one hit marker with ``hit_last`` set.
* A marker is a track with quality 0 or a hit with cluster size 0. It carries
  no track or hit and gives no output. Real data never holds these codes, so an
  all-ones word is real data.
* A marker without its last bit is legal. Only its event number is used.
* On the hit stream, a hit or marker of another event ends the current event as
  if ``hit_last`` had come.
* Each source numbers its events one after another, modulo 16. A source may skip
  events only within the limits of the specification, section Event order.

Tracks of an event may arrive before, during or after its hits. The engine
holds a track until its event's hits have been written. It holds ``trk_ready``
low while the track stream is six or more events ahead of the event being
written, and ``hit_ready`` low while the hit stream is 11 or more events ahead
of the newest track (specification, section Event order). Both limits hold
across a core reset alone, because the engine keeps the event numbers of both
streams through it. ``trk_ready`` is also low while the context table and the
track input stages are full. Within an event the hits may come in any order.
The first four hits of a bin are kept, and later ones are dropped and counted
in ``HIT_DROPS`` (specification, section Hit filing).

A track is dropped, and counted in ``TRACK_DROPS``, when its event is older
than every event that the engine holds hits for or is writing. The engine
numbers a hit or marker at the edge after its transfer, or later while the
two places ahead of it in the hit writer's input stage are both full. After a
core reset, until a hit or marker transferred after the reset is numbered,
the last event numbered before the reset counts as the event being written,
and after a reset of both domains the first track's event counts. Once every
event has been handed over, the last event that the writer started counts. A
track of an event whose hit or marker has been numbered since the last core
reset, and whose hits the engine still holds, is never dropped. Drops happen
after a reset of one side, and they realign the streams. A hit that the core
reset discards before it is numbered leaves the numbering as it was.

After a reset of both domains the engine numbers the streams afresh from their
first transfers, so the two sources must then start within seven events of
each other. Two resets of one domain each count as a reset of both domains
when they overlap (integration notes, section Resets).

Output order
============

Each real track that is not dropped gives four ROI records and one refined
track. Markers and dropped tracks give nothing.

* The ROI records of a track are consecutive on ``roi_data``, layer 0 first.
* Each output stream carries its tracks in the order in which they were
  accepted.
* The two output streams are independent, and either may run ahead of the
  other.

On both output streams a record or track is offered as soon as the engine has
it, without waiting for ready. Once valid is high, it stays high and the data
stays unchanged until the edge at which the transfer takes place. A new record
or track can be offered from that edge on, so with ready held high the stream
makes one transfer in every cycle for as long as the engine has output. The
data output changes only at an edge at which a new record or track is loaded.
Apart from what a core reset discards (section Resets), no record or track is
lost or sent twice, whatever the ready input does.

The results of an event whose transfers straddle a core reset use only the
transfers accepted after the reset.

Resets
======

Each reset pin passes through a two-stage synchronizer on its own clock. In the
table, edge n is the nth rising edge of the domain clock after the pin changes.

==========  ====  ===============================================================
Pin change  Edge  Effect
==========  ====  ===============================================================
asserted    1     the first synchronizer stage takes the pin
asserted    2     the domain reset is asserted just after this edge, and registers
                  with an asynchronous clear take their reset value
asserted    3     the other registers take their reset value
released    2     the domain reset is released just after this edge
released    4     earliest edge at which a port of the domain can accept a transfer
==========  ====  ===============================================================

A reset pin must be held asserted for at least two rising edges of its clock,
with the clock running. Outputs change only just after a rising edge of their
clock, never between edges. Everything that the domain holds, including
transfers accepted up to edge 3 after assertion, is lost.

While a domain is in reset, from edge 3 after assertion to edge 3 after
release, no port accepts a transfer from or into its logic:

=================  =========================================================================
Reset              Ports held low
=================  =========================================================================
``rst_n``          ``trk_ready``, ``hit_ready``, ``roi_valid``, ``ref_valid``,
                   ``s_axi_arready``
``axi_rst_n``      ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``,
                   ``s_axi_arready``, ``s_axi_rvalid``
=================  =========================================================================

``roi_data`` and ``ref_data`` can change at edge 2 after assertion, where their
valid is cleared.

``s_axi_arready`` is low during a core reset because reads reach core status.
It follows the core reset state as sampled on ``axi_clk``, so it falls and
rises up to one ``axi_clk`` cycle later than the core ports. Writes are
accepted while only the core is in reset, so you can configure the engine
before releasing it.

A reset of one domain alone has these results:

===============  =========================================  =========================
Reset            Returns to reset state                     Kept
===============  =========================================  =========================
``rst_n``        tracks and hits in flight, event halves,   configuration registers,
                 output buffers, the four counters,         ``SCRATCH``, the event
                 ``STATUS``, including ``hit_drop_seen``    numbers of both streams
``axi_rst_n``    configuration registers, ``SCRATCH``,      tracks and hits in flight,
                 the AXI slave and any transfer in          the four counters,
                 progress, which ends without a response    ``hit_drop_seen``
===============  =========================================  =========================

After ``axi_rst_n`` alone the engine keeps running and uses the reset values of
the configuration from the edge at which they return.

A reset of both domains, in which both domain resets are asserted at one
rising edge of ``clk``, returns everything in both rows to its reset state and
also clears the event numbers of both streams (section Event framing).

In the metal-only revision, a read of ``STATUS`` offered in the first cycle
after ``rst_n`` is released returns ``hit_drop_seen`` as 0, because no hit can
be counted before that read is accepted. A read of ``STATUS`` offered in the
first cycle after ``axi_rst_n`` is released returns ``hit_drop_seen`` as it was
before the reset, or 1 if a drop has been counted since.

While ``test_mode`` is 1 the synchronizers are bypassed, and each pin resets its
domain directly. Registers with an asynchronous reset clear at once. The
registers behind the ports held low have an asynchronous clear, so those ports
fall as soon as their pin is asserted. The exception is ``s_axi_arready`` in a
core reset, which falls at the next rising edge of ``axi_clk``. The other
registers reset synchronously and clear at each rising edge of their clock
while their pin is low. Among them are the four counters and
``hit_drop_seen`` on ``clk``, and the configuration registers and ``SCRATCH``
on ``axi_clk``.

Register map
============

Addresses are byte offsets. ``s_axi_awaddr[11:2]`` and ``s_axi_araddr[11:2]``
select the register, and the two low bits are ignored. All registers are 32
bits wide, and bits outside the listed fields read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 11 17 8 16 48

   * - Offset
     - Name
     - Access
     - Reset value
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4B52_4F49
     - block identifier ("KROI" in ASCII)
   * - 0x004
     - ``COUNTER_CLEAR``
     - WO
     - 0x0000_0000
     - [0] writing 1 clears the four counters and ``hit_drop_seen`` once,
       reads 0
   * - 0x008
     - ``STATUS``
     - RO
     - 0x0000_0001
     - [0] ``idle``, 1 when no track or marker is held, no pass is in
       progress, no hit is queued and both output buffers are empty

       [1] ``hit_drop_seen``, 1 once a hit has been dropped since the last
       ``rst_n`` or counter clear (metal-only revision, else 0)
   * - 0x00C
     - ``SCRATCH``
     - RW
     - 0x0000_0000
     - [31:0] free for software
   * - 0x010 + 4L
     - ``RADIUS_L``
     - RW
     - 0x190, 0x2BC, 0x3E8, 0x514 for L = 0 to 3 (400, 700, 1000, 1300)
     - [11:0] ``R_L``
   * - 0x020 + 4L
     - ``PHI_WINDOW_L``
     - RW
     - 0x0000_1018
     - [7:0] ``PB_L`` (24), [15:8] ``PS_L`` (16)
   * - 0x030 + 4L
     - ``Z_WINDOW_L``
     - RW
     - 0x0000_0040
     - [7:0] ``WZ_L`` (64)
   * - 0x040 + 4L
     - ``REFIT_L``
     - RW
     - 0x0000_F810
     - [7:0] ``A_L`` (16), [15:8] ``B_L`` (-8)
   * - 0x050
     - ``MIN_MATCH``
     - RW
     - 0x0000_0002
     - [2:0] ``MIN_MATCH``
   * - 0x060
     - ``TRACK_COUNT``
     - RO
     - 0x0000_0000
     - real tracks accepted, dropped ones included
   * - 0x064
     - ``HIT_COUNT``
     - RO
     - 0x0000_0000
     - real hits accepted, dropped ones included
   * - 0x068
     - ``HIT_DROPS``
     - RO
     - 0x0000_0000
     - hits dropped because their bin was full
   * - 0x06C
     - ``TRACK_DROPS``
     - RO
     - 0x0000_0000
     - tracks dropped because their event was old

L is the layer, 0 to 3. The configuration registers and ``SCRATCH`` are reset by
``axi_rst_n``. The counters are 32 bits wide, wrap around, and are reset by
``rst_n`` and by ``COUNTER_CLEAR``. Markers are never counted.

Counter timing
--------------

A write of 1 to ``COUNTER_CLEAR`` clears the counters at the first rising edge
of ``clk`` after the ``axi_clk`` edge that accepts the write. A hit is counted
in ``HIT_COUNT``, and in ``HIT_DROPS`` when it is dropped, at the third rising
edge of ``clk`` after the edge that transfers it, if ``STATUS.idle`` is 1 before
the transfer and the engine has already taken a hit of the same event. Under
load a hit is counted later, at the edge after the one at which it leaves the
hit writer's input stage. Hits and markers leave that stage in order, and the
oldest leaves once its event has a half and its write queue has room, or has
nothing to write while the hit's bin is free. A real track is counted in
``TRACK_COUNT`` at the first rising edge of ``clk`` after the edge that
transfers it. A clear meets an increment when both fall on the same edge.

Drop flag
---------

``STATUS[1]`` ``hit_drop_seen`` exists only in the metal-only revision. The
base and ECO revisions read 0 there.

The bit is a ``clk`` register. It is set at the edge at which a drop is counted
in ``HIT_DROPS``, and it is cleared by ``rst_n`` and by a counter clear at the
same edges as the counters. ``axi_rst_n`` leaves it unchanged. ``HIT_DROPS`` is
therefore never above 0 while ``hit_drop_seen`` reads 0. After 2\ :sup:`32`
drops the counter wraps around to 0 and the bit stays 1.

Responses
---------

==================================================  ===============================
Access                                              Result
==================================================  ===============================
read of a register in the map                       its value, OKAY
read of ``COUNTER_CLEAR``                           0, OKAY
read of an address outside the map                  0, SLVERR
write to an RW or WO register                       byte lanes with their strobe
                                                    set are written, OKAY
write to an RO register                             ignored, SLVERR
write to an address outside the map                 ignored, SLVERR
==================================================  ===============================

OKAY is ``2'b00`` and SLVERR is ``2'b10`` on ``s_axi_bresp`` and
``s_axi_rresp``.

AXI4-Lite transfers
===================

The slave takes one write and one read at a time, and the two proceed
independently.

A write is accepted when ``s_axi_awvalid`` and ``s_axi_wvalid`` are both high.
Either may rise first, and the slave waits for the other. It raises
``s_axi_awready`` and ``s_axi_wready`` together for one cycle, after the first
``axi_clk`` edge at which both valids are high and ``s_axi_bvalid`` is low, and
the write is accepted at the end of that cycle. ``s_axi_bvalid`` rises in the
next cycle and stays high until ``s_axi_bready`` is seen. The new value is in
the register by the time ``s_axi_bvalid`` rises, and no further write is
accepted until the response has been taken.

``s_axi_arready`` is high while no read is pending and the core is out of
reset. The read data is the register's value just before the edge that accepts
the read. For a ``clk`` register (a counter or ``STATUS``), that edge is the
``clk`` edge that the accepting ``axi_clk`` edge follows, because the block
closes hold on the paths between the two clocks. A simulation without delays,
with ``axi_clk`` behind ``clk`` as the testbench drives it, takes the value just
after that ``clk`` edge instead. ``s_axi_rvalid`` rises in the next cycle with
the data and stays high until ``s_axi_rready`` is seen.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - A pass-one read and a pass-two read want the same read port
     - The order is free. Only the timing shows it, because each pass reads only
       bins of its own track's event and the results leave in acceptance order.
   * - A hit arrives for a half that is being handed over
     - A half is handed over once its event is complete, and a hit of the next
       event never goes into that half. It waits in the hit writer's input
       stage, ahead of the write queues, until the writer owns a half for its
       event. That stage holds three hits, and ``hit_ready`` falls once it is
       full.
   * - A hit arrives for a bin that a pending pass-two read still holds
     - The hit waits in its macro's write queue, and hits for other bins are
       written ahead of it. It is dropped at once only when it is the fifth hit
       of its bin in its event. Its event's reads find it in the queue if they
       come first, so the wait shows only in the timing.
   * - A track arrives before its event's hits are written
     - The track waits in its context entry. The order of the two streams is
       free within the advance limit.
   * - An AXI write changes a configuration register that the core is using
     - Each pipeline stage uses the value present when it handles the track, and
       the projector and the window update the value of one ``clk`` cycle
       earlier. A track accepted after ``s_axi_bvalid`` has risen uses only the
       new value, a track whose outputs have all left before the write is
       accepted uses only the old one, and a track in flight may mix them. Write
       the configuration while ``STATUS.idle`` is 1 if every record must use one
       set.
   * - A write and a read of one register are accepted at the same edge
     - The read returns the old value.
   * - A read of a counter or of ``STATUS`` is accepted at the edge where the
       counter increments
     - The read returns the count, and ``hit_drop_seen``, from before the
       increment.
   * - A write to ``COUNTER_CLEAR`` and a read of a counter or of ``STATUS`` are
       accepted at the same edge
     - The read returns the count, and ``hit_drop_seen``, from before the clear.
   * - The counter clear takes effect at the edge where a counter increments
     - In the base and ECO revisions the order is free, and the counter holds
       0 or 1 afterwards. In the metal-only revision the clear wins. The
       counter holds 0, and when the increment is a drop, ``hit_drop_seen``
       holds 0 as well.
   * - A configuration write arrives while the core is in reset
     - It is accepted, and the core uses the new value when it leaves reset.
   * - ``axi_rst_n`` is asserted during an AXI transfer
     - The transfer ends without a response, and every configuration register
       returns to its reset value.

A half returns to the hit writer only after the last pass-one read of its event
has issued. Bursts issue one at a time for the whole array, and a pass-one burst
reads one stored hit per cycle on each layer's port, so a window across two
full bins (eight hits on a layer) takes 8 beats. Take an event of four tracks
whose windows each cross a bin boundary in one bank, with four hits in both
bins of every layer. Every pass-one burst of that event lasts 8 beats, so its
half cannot return within 4 x 8 = 32 cycles of the edge that accepts the
event's last hit.

An event without tracks has no pass-one read. Its half returns as soon as it has
been handed over and the event's marker has reached the head of the context
table, and it does not wait for the reads of older events. The tracks ahead of
the marker leave the head when they take in-flight entries, before their bursts
end.

You can see this on the hit stream. Let the event without tracks follow the
four-track event above, with the engine idle before the four-track event, every
track and marker of the two events accepted before the last hit of the
four-track event, and ``roi_ready`` and ``ref_ready`` high. Let the event without
tracks have at most 12 hits and the event after it eight or more, and let the
hits after the four-track event be offered one in every cycle, the first no
later than the third edge after the one that accepts the last hit of the
four-track event. The eighth hit of the later event is then accepted within 32
cycles of the edge that accepts the last hit of the four-track event. The input
stage holds three hits, so that hit needs a half that the writer owns, and only
the half of the event without tracks can have returned by then.
