===========================
Karst-ROI integration notes
===========================

The ASIC carries two Karst-ROI engines, one for each detector half. Each copy
is the hard block ``karst_roi``, hardened flat in sky130hd with eight SRAM
macros, and delivered as GDS, LEF, Liberty, netlist, SPEF and SDC views
(section Views). The base, ECO and metal-only revisions share the macros, pins,
power grid and clock tree, so you can exchange one for another at the pins.
The block runs at 80.16 MHz, or at 92.18 MHz in its fast speed grade (section
Clocks).

Clocks
======

The block is signed off in two speed grades, each in a mode of its own:
``func`` and the fast grade ``func_fast``. The two modes differ only in the
clock periods and the port budgets (section Port budgets). ``func`` is the
main mode, and power and IR drop are judged in it at 80.16 MHz (sections
Supply and Power).

===========  ======================  ======================
Clock        ``func``                ``func_fast``
===========  ======================  ======================
``clk``      12.475 ns (80.16 MHz)   10.848 ns (92.18 MHz)
``axi_clk``  24.95 ns (40.08 MHz)    21.696 ns (46.09 MHz)
===========  ======================  ======================

In both grades ``axi_clk`` must be ``clk`` divided by two in the chip's clock
unit, so each rising edge of ``axi_clk`` follows a rising edge of ``clk``. The
block accepts ``axi_clk`` at its pin between 0.27 ns and 0.81 ns behind the
``clk`` edge that it follows, at both corners and in both grades. This is the
clock-to-output delay of a ``dfxtp`` divider, and the block's constraints give
``axi_clk`` this range as source latency. A divider whose delay falls outside
the range needs the block to be timed again.

The two clocks are related, and the block times all paths between them. It
has no asynchronous clock and no synchronizer between its clocks.

Both clocks must run while a reset is asserted, because the reset synchronizers
need clock edges.

In the ``scan_shift`` mode the tester pulses both clock ports at 25 MHz
(40 ns), keeping the same phase of ``axi_clk`` behind ``clk``.

Clock insertion delay
=====================

The chip's clock tree must allow for the delay from each clock pin of the
block to its sinks. The tables give the arrival of the rising edge at the SRAM
clock pins (``clk0`` and ``clk1`` of every ``u_bank_*.u_sram``), at the port
registers of each interface and at all registers of the clock. The port
registers of an interface are those whose D input is reached from its input
ports and those that drive its output ports. Each arrival is counted from the
block's clock pin, so the source latency of ``axi_clk`` is not in it. It is
taken midway between the early and the late arrival, so it holds no on-chip
variation derate. The skew is the largest arrival less the smallest. The
external delays in section Port budgets count from the mean of all registers
of the clock. The registers of ``clk`` include the 138 spare flip-flops
(section Port registers and spare cells), which are sinks of the ungated tree.
The macros have a typical Liberty view only, so the arrivals at their clock
pins are estimates (specification, section Margins).

The figures are from the base layout of run 31, timed in the ``func`` mode
with the parasitics extracted at each corner. They hold for ``func_fast`` as
well, because the insertion delay does not depend on the clock period.
``make insertion-report`` measures them again from the base revision's views.
It writes each corner's table to a file of its own
(``build/pnr/karst_roi_insertion_slow.rpt``, ``_typ.rpt`` and ``_fast.rpt``)
and all three to ``build/pnr/karst_roi_insertion.rpt``. The report fails if a
group of sinks is empty or an arrival can't be read.

Slow corner (ss_100C_1v60), in ns:

===========  ==========================  ======  =======  =======  =======  =======
Clock        Sinks                         Pins      Min     Mean      Max     Skew
===========  ==========================  ======  =======  =======  =======  =======
``clk``      SRAM clock pins                 16    5.698    5.866    6.056    0.358
``clk``      ``trk_`` port registers         93    5.776    5.986    6.041    0.265
``clk``      ``hit_`` port registers         47    5.793    5.844    5.858    0.065
``clk``      ``roi_`` port registers         51    5.879    5.899    5.911    0.032
``clk``      ``ref_`` port registers         99    5.883    5.887    5.903    0.020
``clk``      all registers                15587    5.657    5.995    6.211    0.554
``axi_clk``  ``s_axi_`` port registers      284    5.402    5.449    5.487    0.085
``axi_clk``  all registers                  287    5.402    5.449    5.487    0.085
===========  ==========================  ======  =======  =======  =======  =======

Typical corner (tt_025C_1v80), in ns:

===========  ==========================  ======  =======  =======  =======  =======
Clock        Sinks                         Pins      Min     Mean      Max     Skew
===========  ==========================  ======  =======  =======  =======  =======
``clk``      SRAM clock pins                 16    3.079    3.179    3.298    0.218
``clk``      ``trk_`` port registers         93    3.144    3.243    3.269    0.125
``clk``      ``hit_`` port registers         47    3.132    3.167    3.175    0.043
``clk``      ``roi_`` port registers         51    3.182    3.193    3.200    0.018
``clk``      ``ref_`` port registers         99    3.159    3.162    3.184    0.025
``clk``      all registers                15587    3.054    3.246    3.365    0.310
``axi_clk``  ``s_axi_`` port registers      284    2.881    2.904    2.920    0.039
``axi_clk``  all registers                  287    2.881    2.904    2.925    0.044
===========  ==========================  ======  =======  =======  =======  =======

Fast corner (ff_n40C_1v95), in ns:

===========  ==========================  ======  =======  =======  =======  =======
Clock        Sinks                         Pins      Min     Mean      Max     Skew
===========  ==========================  ======  =======  =======  =======  =======
``clk``      SRAM clock pins                 16    2.026    2.095    2.179    0.152
``clk``      ``trk_`` port registers         93    2.078    2.139    2.154    0.076
``clk``      ``hit_`` port registers         47    2.067    2.094    2.099    0.032
``clk``      ``roi_`` port registers         51    2.102    2.109    2.115    0.012
``clk``      ``ref_`` port registers         99    2.077    2.080    2.092    0.015
``clk``      all registers                15587    2.010    2.136    2.207    0.197
``axi_clk``  ``s_axi_`` port registers      284    1.881    1.900    1.917    0.037
``axi_clk``  all registers                  287    1.881    1.900    1.918    0.037
===========  ==========================  ======  =======  =======  =======  =======

What sets the delay
-------------------

The ``clk`` tree is deep rather than long. Measured on the routed base layout
of run 31 (``make clock-levels-report``), it holds 4,709 cells and 634 mm of
routed wire, and it is 21 levels deep. Its cells stand on levels 1 to 20
below the pin, and those of levels 16 to 20 drive its 15,603 sinks. 215 of
its cells are clock gates (``sdlclkp_1``, ``sdlclkp_2`` and ``sdlclkp_4``) on
levels 11 to 17. The cells below a gate form the gate's own branch, which the
tree builder built from the gate down (specification, section Clock gates).
These cells and their wire, with the clock pins that they drive, make up the
clock network's power in section Power.

The ``clk`` pin lies in the middle of the south edge, at x = 1,365 um. Its
only load is the tree's root buffer (``clkbuf_0_clk``, a ``clkbuf_8``), which
is placed about 23 um above the pin and acts as its input buffer. The root
buffer drives 710 um of wire north to a ``clkbuf_16`` near (1,271, 635) um, a
third of the way up the die, and the 518 um net of that cell is the first to
branch. The route from the pin to the loads of this net holds 1,254 um of
wire and two cells. The edge reaches them 0.912 ns after the pin at the slow
corner, 0.495 ns at the typical and 0.330 ns at the fast corner, which is
15% of the mean insertion delay at every corner.

From the first branch point, 14 to 16 branch levels spread the edge over the
outline and through the clock gates, and a leaf buffer drives each cluster of
clock pins. Some of these levels are short. On the path to the earliest
register at the slow corner, 8 of the 19 levels drive less than 50 um of wire
each, and on the path to the latest register 1 of the 17. The earliest
register at the slow corner is a spare flip-flop (``spare_02_01_flop``) near
the south edge, which its own leaf buffer at (516, 170) um drives alone. The
latest is ``u_scheduler.head_phi[49]``, a bit of the pass scheduler's head
register. Its gate (``u_head_gate`` of the scheduler, a ``sdlclkp_1``) stands
at level 11 near (765, 809) um, and the six levels of the gate's branch below
it carry the edge to the register's leaf buffer near (1,270, 738) um. The
slowest stage on the traced paths is the trunk's ``clkbuf_16``, which drives
518 um and two loads in 0.445 ns. The slowest in the gate's branch is a
``clkbuf_8`` that drives 353 um and six loads in 0.434 ns.

The delay is nearly all cell delay. The wire takes 0.109 ns of the latest
register's 6.211 ns (1.8%) at the slow corner, and 2.2% and 2.4% of the
latest register's delay at the typical and fast corners. A level costs about
0.20 to 0.33 ns at the slow corner for a clock buffer or clock gate on a net
under 50 um, and up to 0.35 ns for a ``clkbuf_16`` that drives about 700 um.
The wire acts mainly through its capacitance, which is counted in the delay
of the cell that drives it. The 0.035 ns from the pin to the root buffer is
almost all the ``buf_4`` that the block's constraints put on each input
(section Port budgets). Your own driver takes its place.

The table splits the path to the latest register at the slow corner. Each row
counts the wire of the nets that its cells drive.

===================  =====  =========  ==========  ==========  =====
Part                 Cells  Wire (um)  Cell (ns)   Wire (ns)   Share
===================  =====  =========  ==========  ==========  =====
Pin to root buffer       0         27       0.000       0.035   0.6%
Root buffer              1        710       0.415       0.013   6.9%
Trunk                    1        518       0.445       0.006   7.3%
Branch levels           14      4,276       4.863       0.055  79.2%
Leaf                     1         95       0.379       0.001   6.1%
Total                   17      5,626       6.102       0.109   100%
===================  =====  =========  ==========  ==========  =====

``make clock-levels-report`` measures these figures again at each corner, from
the base revision's views. It traces the SRAM clock pin and the ``trk_`` and
``roi_`` port registers nearest their group's mean, and the earliest and the
latest register. It writes their stages and the tree's cells by level to a
file for each corner (``build/pnr/karst_roi_clock_levels_slow.rpt``,
``_typ.rpt`` and ``_fast.rpt``) and all three to
``build/pnr/karst_roi_clock_levels.rpt``. The report fails if a group of sinks
is empty, a path leaves the tree, or the tree reaches a pin that is neither a
tree cell nor a clock pin. Its arrivals are taken midway between the early and
the late arrival, as in the tables above.

Balancing the chip's clock tree
-------------------------------

The registers of each engine receive the ``clk`` edge a mean 5.995 ns after
the engine's ``clk`` pin at the slow corner. Your chip's clock tree must
balance this delay for both engines against its other sinks. Either give
those sinks about the same insertion delay, or drive each engine's ``clk`` pin
that much earlier than them. Aim at the mean of all registers, because the
external delays in section Port budgets count from it, and reach the two
engines' pins at the same time.

Balance at each corner. The mean falls to 3.246 ns at the typical and
2.136 ns at the fast corner, so the slow and fast corners differ by 3.859 ns.
The block's delay is about 98% cell delay in ``sky130_fd_sc_hd`` clock
buffers and clock gates, so a balancing delay made of the same clock buffers
follows it across the corners, while one made of long wire or other cells
does not. The delays are the same in both speed grades. The registers of one
engine arrive within 0.554, 0.310 and 0.197 ns of each other at the slow,
typical and fast corner. What your tree leaves unbalanced at a
corner, and the skew between the two engines' ``clk`` pins, add to this spread
on every path between an engine and your registers.

The divider that makes ``axi_clk`` must be clocked from the same point of your
tree as the engine's ``clk`` pin, or from one balanced to it, because the block
accepts ``axi_clk`` only 0.27 to 0.81 ns behind the ``clk`` edge at its own pin
(section Clocks).

Resets
======

``rst_n`` resets the core and ``axi_rst_n`` the AXI slave and the configuration.
Both are active low and asynchronous at the pins, and each is synchronized
inside the block on assertion and on release. ``axi_rst_n`` must be the AXI bus
reset that the bus master shares, so that a transfer ended by the reset leaves
no master waiting. Hold each pin asserted as the interface specification,
section Resets, requires.

The reset synchronizers have no asynchronous clear, and the port registers take
their reset from them. From power-up until each clock has given two rising
edges with its reset pin asserted, the ports are undefined, and ``roi_valid``,
``ref_valid``, ``trk_ready``, ``hit_ready``, ``s_axi_awready``,
``s_axi_wready``, ``s_axi_bvalid``, ``s_axi_arready`` and ``s_axi_rvalid`` can
be 1. After power-up both clocks must give at least three rising edges with
both resets asserted before any neighbour or the AXI master leaves reset. That
reset of both domains also clears the engine's event numbers, which no other
reset clears.

A core reset alone keeps the event numbers of both streams, so the two
sources can go on from wherever they are. When both resets are asserted at
once, by a chip reset or by two resets of one domain each that overlap, the
engine numbers the streams afresh, and the track source and the hit source
must then start within seven events of each other. Reset both sources with
such a reset, or keep the bus reset from overlapping a core reset while the
sources run.

You can release ``axi_rst_n`` first and configure the engine while ``rst_n``
still holds the core in reset, because configuration writes are accepted then.
A reset of one domain alone is allowed at any time. What it does is given in
the interface specification, section Resets.

Inside the block the wire from each reset pin to its synchronizer is bounded to
half a period of its clock in each functional mode. In the ``scan_shift`` mode
``test_mode`` bypasses the synchronizers, and the tester must hold both resets
inactive while shifting.

Port budgets
============

The external delay of an interface is the time that the chip takes outside the
block, counted from the mean clock arrival at the block's registers. It applies
to inputs and outputs alike. Hold is closed inside the block with an external
minimum delay of 0 ns. In ``func_fast`` the interfaces to the neighbouring
blocks keep their share of the period, because those blocks move to the
faster clock too.

=====================================================  ===========  ==========  =============
Ports                                                  Clock        ``func``    ``func_fast``
=====================================================  ===========  ==========  =============
``trk_``                                               ``clk``      5.0 ns      4.351 ns
``hit_``                                               ``clk``      5.6 ns      4.871 ns
``roi_``                                               ``clk``      8.1 ns      8.1 ns
``ref_``                                               ``clk``      5.6 ns      4.871 ns
``s_axi_``                                             ``axi_clk``  12.5 ns     10.870 ns
``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``  ``clk``      6.24 ns     5.424 ns
=====================================================  ===========  ==========  =============

In the ``scan_shift`` mode every port but the resets has an external delay of
20 ns, on both clocks.

The ``roi_`` budget is large because the feedback link's framer sits across the
die and samples late. It stays 8.1 ns in ``func_fast``, because the link's
flight time does not shrink with the clock. The block therefore keeps 4.0 ns
of the period for ``roi_ready`` in ``func`` and 2.38 ns in ``func_fast``, as
derived in the specification, section ROI ready.

In both grades ``roi_valid`` stays high until the edge at which the transfer
takes place, and ``roi_data`` changes only at an edge at which a new record is
loaded (interface specification, section Output order). Inside the block
``roi_ready`` reaches only the output register beside the east pins, where it
selects between the next record and the present one, and a transfer register
beside it. The rest of the engine sees the transfer one cycle later.

The block is timed with each input driven by a ``sky130_fd_sc_hd__buf_4`` and
each output driving 20 fF. These two figures are the plan's, since the
requirements give none. A weaker driver or a larger load at the chip level
needs the boundary to be timed again.

Pins
====

Each interface has its pins on one edge. The table gives the span of the pin
shapes along their edge, measured from the lower left corner of the outline.
Every pin stands where release 1.2 placed it (run 11): the flow places each
one from a list taken from that layout (``flow/pin_placement.tcl``), and
stops if a pin is missing from the list or lies off its edge or span. The
base layout of run 31 has all 394 signal pins at those places, and the ECO
and metal-only revisions keep them.

============================================  =====  =====  ====================
Ports                                         Edge   Layer  Span (um)
============================================  =====  =====  ====================
``trk_`` (71 pins)                            west   met3   y 954.91 to 1106.17
``hit_`` inputs (46 pins)                     north  met2   x 1145.56 to 1239.54
``hit_ready``                                 north  met2   x 1203.52 to 1203.66
``roi_`` (50 pins)                            east   met3   y 856.99 to 957.25
``ref_`` (98 pins)                            south  met2   x 2462.08 to 2634.72
``s_axi_`` (102 of 106 pins)                  south  met2   x 2038.42 to 2204.16
``s_axi_awaddr[1:0]``, ``s_axi_araddr[1:0]``  south  met2   x 1955.62 to 1959.90
``clk``                                       south  met2   x 1364.98 to 1365.12
``axi_clk``                                   south  met2   x 2499.34 to 2499.48
``rst_n``                                     south  met2   x 2688.40 to 2688.54
``axi_rst_n``                                 south  met2   x 2689.78 to 2689.92
``test_mode``                                 south  met2   x 2687.02 to 2687.16
``scan_en``                                   south  met2   x 978.58 to 978.72
``scan_in[7:0]``                              south  met2   x 254.08 to 2502.24
``scan_out[7:0]``                             south  met2   x 1603.72 to 1667.34
============================================  =====  =====  ====================

The pin shapes are 0.14 x 0.49 um on met2 and 0.3 x 0.8 um on met3, at the
edge of the outline. The low two bits of each AXI address are not read,
because the registers are 32-bit words. Their pins therefore stand apart at
the west end of the AXI stretch, about 78 um west of the next ``s_axi_`` pin.

The block routes its signals on met1 to met4 and its power grid on met4 and
met5, so the chip must not route across it. The outline is fixed at RTL
freeze as 2,721.36 x 1,958.40 um. The LEF view gives the outline and the
position and layer of each pin.

Port registers and spare cells
==============================

Each interface's pins keep to a stretch of their edge, and a region along that
stretch holds the interface's port registers within 300 um of their pins (the
specification, section Port registers, gives the bound). The layout also
carries spare cells for metal-only fixes (the specification, section Spare
cells). They are inside the block, so a chip-level fix can use them only
through the block owner.

Supply
======

The block has one power net, ``VDD``, and one ground net, ``VSS``. Its supply
pins are the met5 segments of its core ring on all four edges, 144 shapes for
each net. Connect the chip grid to the segments on all four edges, because
they are the feed points of the block's IR-drop analysis.

The specification allows 3% of static drop on each rail. The chip's drop up
to the block's pins adds to the block's own drop from its pins to its cells,
so the chip grid gets what the block leaves of the 3%. The base sign-off of
run 31 measured the block's drop at the typical corner (1.80 V) in the
``func`` mode, with the power of the workload at 80.16 MHz (section Power):

====  =================  =======================
Rail  Block's drop       Left for the chip grid
====  =================  =======================
VDD   0.198% (3.556 mV)  2.802% (50.444 mV)
VSS   0.181% (3.251 mV)  2.819% (50.749 mV)
====  =================  =======================

In the fast grade, with the workload at 92.18 MHz (``make ir-fast``, run 31),
the block draws 92.84 mW and its drop is 0.211% (3.80 mV) on VDD and 0.194%
(3.48 mV) on VSS, which leaves 2.789% and 2.806% for the chip grid.

The block's drop is an estimate that errs high, because it counts 7.1 mW for
each SRAM macro (section Power).

Power
=====

The block draws an estimated 84.92 mW on the testbench's ``workload`` run, in
which the sources offer one track every 16 cycles and one hit every cycle for
41.5 us, with ``clk`` at 80.16 MHz and ``axi_clk`` at 40.08 MHz. The figure is
sign-off's, from the base layout of run 31, at the typical corner in the
``func`` mode, with the switching activity of the routed netlist and the
extracted parasitics. Glitches are not counted. Sign-off splits it as
follows:

=================================  =====
Part                               mW
=================================  =====
Clock network                      11.97
Registers                          7.79
Combinational logic                8.47
SRAM macros (Liberty)              24.69
SRAM allowance (8 x 4 mW)          32.00
Total                              84.92
=================================  =====

The cells and the macros' Liberty views give 52.92 mW of the total, which is
39.05 mW of internal power, 13.80 mW of switching power and 0.077 mW of
leakage. The SRAM figure, and with it the total, is an estimate. Each of the
eight macros counts 3.1 mW from its typical Liberty view and the 4 mW that
the specification, section Power grid and IR drop, adds for each macro,
7.1 mW in all. ``make power-report`` splits the clock network further, by tree level.
The ECO and metal-only revisions of run 31 draw 84.92 mW each on the same
run.

Scan
====

==============  ===========  =============  ===================================
Mode            ``scan_en``  ``test_mode``  Use
==============  ===========  =============  ===================================
``func``        0            0              normal operation
``scan_shift``  1            1              shift at 25 MHz on both clocks
==============  ===========  =============  ===================================

The block has eight chains, each from ``scan_in[i]`` to ``scan_out[i]``.
Chains 0 to 6 are clocked by ``clk`` and chain 7 by ``axi_clk``. The clock gates
are open while ``scan_en`` is 1. The chain order is set by placement and comes
with the layout, as ``build/pnr/scan_chains.txt`` for the base and ECO
revisions and ``build/meco/scan_chains.txt`` for the metal-only revision.

=============  ===========  ===================
Chains         Clock        Base and ECO cells
=============  ===========  ===================
0 to 6         ``clk``      2,207 each
7              ``axi_clk``  287
=============  ===========  ===================

The figures are from the base layout of run 31. The metal-only revision
stitches the ``hit_drop_seen`` register into a ``clk`` chain, so a pattern
for that chain needs one more shift. In the metal-only revision of run 31 the
register is cell 86 of chain 5, between ``u_axi_regs.hit_drops_q[10]`` and
``u_axi_regs.hit_count_q[11]``.

Hierarchy
=========

The block is flat, with one level and no hardened partition inside it. Flat
timing across a hierarchy therefore does not apply within the block. At the
chip level you can time the block from its Liberty view, or flat from its
netlist and SPEF.

Views
=====

Each revision has its views in a folder of its own. ``make views`` writes
``build/views/base`` from the routed base layout, ``make views-eco`` writes
``build/views/eco`` from the ECO revision, and ``make views-meco`` writes
``build/views/meco`` from the metal-only revision. The folders hold the same
file names, so you can exchange one revision for another by changing the
folder.

===============================  =========================================  ==========================
File                             Content                                    Corner or mode
===============================  =========================================  ==========================
``karst_roi.gds``                layout with metal fill                     all
``karst_roi.lef``                abstract with outline, pins and blockages  all
``karst_roi.v``                  netlist without fill, tap and decap cells  all
``karst_roi_ss_100C_1v60.lib``   timing model                               slow (ss, 1.60 V, 100 C)
``karst_roi_tt_025C_1v80.lib``   timing model                               typical (tt, 1.80 V, 25 C)
``karst_roi_ff_n40C_1v95.lib``   timing model                               fast (ff, 1.95 V, -40 C)
``karst_roi_ss_100C_1v60.spef``  parasitics from the kit's max rules        slow
``karst_roi_tt_025C_1v80.spef``  parasitics from the kit's nominal rules    typical
``karst_roi_ff_n40C_1v95.spef``  parasitics from the kit's min rules        fast
``karst_roi_func.sdc``           constraints                                ``func``
``karst_roi_func_fast.sdc``      constraints                                ``func_fast``
``karst_roi_scan_shift.sdc``     constraints                                ``scan_shift``
===============================  =========================================  ==========================

Each SDC holds the constraints of its mode as its revision was signed off,
written out once the clock trees were built. It sources no other file. Its
port budgets count from one register clock pin (``-reference_pin``), the one
that stays nearest the mean clock arrival at all three corners.

Each Liberty view is written with only its own corner loaded, from
``karst_roi_func.sdc`` without the port drivers and with no source latency on
``axi_clk``. Add the chip's own drivers and divider latency when you time the
block from these views.

Speed grade
-----------

Each revision's views folder holds ``karst_roi_func_fast.sdc`` beside
``karst_roi_func.sdc`` and ``karst_roi_scan_shift.sdc``. To take the block in
the fast grade, time it with ``karst_roi_func_fast.sdc`` in place of
``karst_roi_func.sdc``. The two differ only
in the clock periods and the budgets at the ports (section Port budgets), and
the ROI link keeps its 8.1 ns in both. The other views serve both grades. The
Liberty arcs do not depend on the clock period, so set your own clocks to the
grade's periods when you time the block from them.

The capture of the macros' read data is an estimate, like the arrivals at
their clock pins, because the macros have a typical Liberty view only. The read
at the slow corner is not bounded, and the specification, section Read
capture, gives the margin that the capture keeps in ``func_fast``.

Revisions
=========

The ECO revision is the base revision's routed layout with a hold and
transition repair on top. It keeps the ports, pins, pin order, outline, macros,
power grid, clock tree and spare cells of the base, so its LEF abstract can
differ from the base's only in the antenna figures of the pins whose nets were
rerouted, and the insertion delays of section Clock insertion delay hold for
both. In run 31 the two abstracts differ only in the antenna figures of
``s_axi_wdata[5]``. It is signed off with a hold uncertainty of 60 ps, against
40 ps in the base, and a transition limit of 1.0 ns, against 1.5 ns. Its
netlist is equivalent to the base's and to the frozen RTL.

The ECO added or resized cells on the paths behind some ports, so the
boundary timing of those ports moves. The tables give the change from the
base to the ECO view, in ns, of the first entry of each Liberty table (the
smallest input slew and load), as ``scripts/compare_liberty.py`` prints it
for the views of release 1.7 (run 31). A positive hold change means that the
input must be held longer after the clock edge at the block's pin.

Slow corner (ss_100C_1v60), in ns:

==========  ==================  ==================  ==================
Ports       Setup               Hold                Clock to output
==========  ==================  ==================  ==================
``trk_``    no change           no change           no change
``hit_``    no change           no change           no change
``s_axi_``  +0.019              -0.358              no change
``scan_``   no change           no change           no change
``roi_``    +0.068              -0.045              no change
``ref_``    no change           no change           no change
``rst_n``   no change           no change           n/a
==========  ==================  ==================  ==================

Fast corner (ff_n40C_1v95), in ns:

==========  ==================  ==================  ==================
Ports       Setup               Hold                Clock to output
==========  ==================  ==================  ==================
``trk_``    no change           no change           no change
``hit_``    no change           no change           no change
``s_axi_``  +0.008              -0.079              no change
``scan_``   no change           no change           no change
``roi_``    no change           -0.031              no change
``ref_``    no change           no change           no change
``rst_n``   no change           no change           n/a
==========  ==================  ==================  ==================

Each figure is the largest change over the interface's pins, and a range is
given where both directions reach 5 ps. Changes under 5 ps are given as no
change. The ``roi_`` changes are those of ``roi_ready``. The ``s_axi_`` setup
change is that of ``s_axi_wdata[2]``, and the hold changes are those of
``s_axi_araddr[11:3]``, the largest on bit 5. Every other pin changes by less
than 5 ps at both corners, ``axi_rst_n`` and ``test_mode`` included.
Both revisions meet the port budgets of section Port budgets in ``func`` and
``func_fast`` with an external minimum delay of 0 ns, so a chip level that
keeps those budgets can take either revision.

To replace the base by the ECO revision, take every view from
``build/views/eco`` in place of ``build/views/base``: GDS, LEF, netlist,
Liberty, SPEF and SDC. Keep the views of one revision together, because the
netlist and SPEF of one don't match the other's layout. Time the chip's
paths to the block again with the ECO's Liberty views, or flat with its
netlist and SPEF, at 60 ps of hold uncertainty.

Metal-only revision
-------------------

The metal-only revision is the ECO revision with one register
bit added in the metal layers: ``STATUS[1]`` ``hit_drop_seen`` (interface
specification, section Drop flag). It is built on spare cells of the routed
ECO revision, and chip integration takes it in place of the ECO revision, as
a set of views from ``build/views/meco``.

The base layers are those of the ECO revision: no cell is added, removed,
moved or resized, and fill and decap cells stand as they were. Six masks
change: ``mcon``, ``met1``, ``via``, ``met2``, ``via2`` and ``met3``, with the
metal fill of ``met2`` and ``met3``. Every other layer of the GDS, ``li1``,
``via3``, ``met4``, ``via4`` and ``met5`` included, equals the ECO revision's
(``make meco-masks``, run 31). The LEF abstract keeps the outline, pins and
blockages. The revision is signed off with the ECO revision's limits, 60 ps of hold
uncertainty and a 1.0 ns transition limit, and its netlist is equivalent to
the patched RTL.

The flag is read through the ``STATUS`` read path, so the new logic taps
``s_axi_araddr[3:2]`` and the read group decode of ``s_axi_araddr[11:4]``.
The boundary timing of those inputs moves. The table gives, pin by pin, the
largest change from the ECO to the metal-only view of the first entry of each
Liberty table, on the views of release 1.7 (run 31), read as
``scripts/compare_liberty.py`` reads them:

==========================  =================  =================  =================  =================
Pins                        Setup, slow        Setup, fast        Hold, slow         Hold, fast
==========================  =================  =================  =================  =================
``s_axi_araddr[2]``         +0.823             +0.276             -0.420             -0.123
``s_axi_araddr[3]``         +0.838             +0.277             -0.421             -0.108
``s_axi_araddr[5:4]``       +0.580             +0.201             -0.050 (bit 4)     no change
``s_axi_araddr[7:6]``       +0.746             +0.260 (bit 6)     -0.047             no change
``s_axi_araddr[11:8]``      +0.745             +0.248             -0.047             no change
``s_axi_arvalid``           no change          no change          no change          no change
``scan_in[5]``              no change          no change          no change          no change
==========================  =================  =================  =================  =================

The figures are in ns. No change means under 5 ps. Every other pin changes
by at most 0.010 ns at the slow corner (``s_axi_awaddr[11]``) and 0.003 ns at
the fast corner. The term joins the read data at the fire mux's own read-data
input, so the fire mux passes it in a read fire only and ``s_axi_arvalid``
keeps its timing. No delay cell lies between the fire mux and the register,
so the term passes four spare buffers, which delay it enough for hold at the
register (specification, section Metal-only stage). The chain of
``scan_in[5]`` gained a cell, and its boundary timing is unchanged. The term's
path from the address pins runs through the read cluster and then those
buffers, so the setup times of ``s_axi_araddr[11:2]`` grow by up to 0.838 ns
at the slow corner.

Time the chip's paths to the block again with the metal-only views, or flat
with its netlist and SPEF. The chain length changes as section Scan gives.

