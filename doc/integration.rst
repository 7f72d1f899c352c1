===========================
Karst-ROI integration notes
===========================

The ASIC carries two Karst-ROI engines, one for each detector half. Each copy
is the hard block ``karst_roi``, hardened flat in sky130hd with eight SRAM
macros, and delivered as GDS, LEF, Liberty, netlist, SPEF and SDC views. The
base and the ECO revision share the macros, pins, power grid and clock tree, so
you can exchange one for the other at the pins.

Clocks
======

``clk`` runs at 80.16 MHz (12.475 ns). ``axi_clk`` runs at 40.08 MHz and must be
``clk`` divided by two in the chip's clock unit, so each rising edge of
``axi_clk`` follows a rising edge of ``clk``. The block accepts ``axi_clk`` at
its pin between 0.27 ns and 0.81 ns behind the ``clk`` edge that it follows, at
both corners. This is the clock-to-output delay of a ``dfxtp`` divider, and the
block's constraints give ``axi_clk`` this range as source latency. A divider
whose delay falls outside the range needs the block to be timed again.

The two clocks are related, and the block times all paths between them. It
has no asynchronous clock and no synchronizer between its clocks.

Both clocks must run while a reset is asserted, because the reset synchronizers
need clock edges.

In the ``scan_shift`` mode the tester pulses both clock ports at 25 MHz
(40 ns), keeping the same phase of ``axi_clk`` behind ``clk``.

Resets
======

``rst_n`` resets the core and ``axi_rst_n`` the AXI slave and the configuration.
Both are active low and asynchronous at the pins, and each is synchronized
inside the block on assertion and on release. ``axi_rst_n`` must be the AXI bus
reset that the bus master shares, so that a transfer ended by the reset leaves
no master waiting. Hold each pin asserted as the interface specification,
section Resets, requires.

You can release ``axi_rst_n`` first and configure the engine while ``rst_n``
still holds the core in reset, because configuration writes are accepted then.
A reset of one domain alone is allowed at any time. What it does is given in
the interface specification, section Resets.

Inside the block the wire from each reset pin to its synchronizer is bounded to
half a period of its clock in the ``func`` mode. In the ``scan_shift`` mode
``test_mode`` bypasses the synchronizers, and the tester must hold both resets
inactive while shifting.

Port budgets
============

The external delay of an interface is the time that the chip takes outside the
block, counted from the mean clock arrival at the block's registers. It applies
to inputs and outputs alike. Hold is closed inside the block with an external
minimum delay of 0 ns.

=====================================================  ==============  ===========  ==============
Ports                                                  Mode            Clock        External delay
=====================================================  ==============  ===========  ==============
``trk_``                                               ``func``        ``clk``      5.0 ns
``hit_``                                               ``func``        ``clk``      5.6 ns
``roi_``                                               ``func``        ``clk``      8.1 ns
``ref_``                                               ``func``        ``clk``      5.6 ns
``s_axi_``                                             ``func``        ``axi_clk``  12.5 ns
``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``  ``func``        ``clk``      6.24 ns
all but the resets                                     ``scan_shift``  both         20 ns
=====================================================  ==============  ===========  ==============

The ``roi_`` budget is large because the feedback link's framer sits across the
die and samples late. The block keeps 4.0 ns of the period for ``roi_ready``,
as derived in the specification, section Margins.

The block is timed with each input driven by a ``sky130_fd_sc_hd__buf_4`` and
each output driving 20 fF. These two figures are the plan's, since the
requirements give none. A weaker driver or a larger load at the chip level
needs the boundary to be timed again.

Pins
====

=========  =====================================================================
Edge       Ports
=========  =====================================================================
west       ``trk_valid``, ``trk_ready``, ``trk_data``, ``trk_event``, ``trk_last``
north      ``hit_valid``, ``hit_ready``, ``hit_data``, ``hit_event``, ``hit_last``
east       ``roi_valid``, ``roi_ready``, ``roi_data``
south      ``ref_`` and ``s_axi_`` ports, ``clk``, ``axi_clk``, ``rst_n``,
           ``axi_rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
=========  =====================================================================

The block routes its signals on met1 to met4 and its power grid on met4 and
met5, so the chip must not route across it. The outline is fixed at RTL
freeze as 2,721.36 x 1,958.40 um. The LEF view gives the outline and the
position and layer of each pin. The south-edge pins lie at the east end of
that edge.

Supply
======

The block has one power net and one ground net. Its supply pins are the met5
segments of its core ring on all four edges. Connect the chip grid to the
segments on all four edges, because they are the feed points of the block's IR-drop
analysis.

The block meets a static drop of 3% on each rail, measured from those pins. The
chip's own drop up to the pins adds to it, so the chip must share its IR-drop
limit between its grid and the block's. The block's figure assumes 4 mW for
each SRAM macro on top of the macro's Liberty power, and errs high.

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
with the layout.

Hierarchy
=========

The block is flat, with one level and no hardened partition inside it. Flat
timing across a hierarchy therefore does not apply within the block. At the
chip level you can time the block from its Liberty view, or flat from its
netlist and SPEF.
