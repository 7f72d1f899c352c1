Run 10: port registers at their pins, spare cells and the ECO on the new base
=============================================================================

Release 1.1 keeps the frozen RTL and changes the layout in three ways. Every
interface's first and last registers are held at its pins, spare clusters are
added for metal-only fixes, and the hold and transition ECO carries the
router's hold offset and repairs slew again on its routed wires. The layout
was built with ``make layout-all`` and ``make eco-all`` on commit ``5226aaf``,
at eight threads for the layout and four for the ECO. Sign-off ran all checks
but DRC, mutants, coverage and the bench on both configurations. All passed,
except the goals check, which reads the bench's figures and so could not be
judged without the bench. The whole run is run 11.

Port registers
--------------

In release 1.0 the placer put the track pipeline in the east of the channel
and pulled the pixel-track input registers with it, about 2.5 mm from their
west pins. Every interface had registers beyond 300 um of their pins, because
the pin placer spread the pins over the edge after the cells that read them.

Each interface's pins now keep to a stretch of their edge, and a region holds
the registers traced from them in a box along the placed pins
(``flow/pins.tcl``, ``flow/port_regions.tcl``). The track input unit goes
into its region whole. The clk pin moved to the middle of the south edge. The
table gives the layout check on the placed layouts of both releases, the
farthest register from a pin of each interface, in um::

    check_layout: interface   ports  registers  median um  worst um  worst port
    check_layout: trk_           71         85         68       268  trk_valid
    check_layout: s_axi_        102        302        132       242  s_axi_wdata[0]

==========  ========================  ========================
Interface   Release 1.0 (median)      Run 10 (median)
==========  ========================  ========================
``trk_``    3,116 (1,998)             268 (68)
``hit_``    2,032 (843)               123 (68)
``roi_``    807 (261)                 151 (72)
``ref_``    583 (194)                 204 (78)
``s_axi_``  1,285 (255)               242 (132)
==========  ========================  ========================

The release 1.0 column comes from placing the release commit ``06d6024``
again on the same netlist, which reproduced run 07's placement.

The track bus now leaves the west band from the track input's output
registers and crosses the channel to the projector's first stage. The review
path report gives that path +0.657 ns of setup slack at the slow corner and
+0.201 ns of hold slack at the fast corner, on the router's extraction.

Three other placements were tried and dropped at global routing:

* The AXI port and the refined tracks on the south edge of the east band, so
  that the configuration runs north through the band. Global routing ended
  with 165 edges over their reserved capacity and setup at -1.04 ns, on a
  scheduler to matcher path that the crowded band pushed apart.
* The projector in the west band with the track input. A matcher lane path
  fell to -1.27 ns and the projector's first stage to -0.09 ns.
* Regions sized for 25% instead of 40% of their area. Edges over their
  reserved capacity fell from 27 to 16, but a reset path to the ``hit_ready``
  register at the north edge fell to -0.41 ns.

Spare cells
-----------

The first grid put a cluster at every one of the 140 grid points. Its
flip-flops in empty corners and bands, far from any register, stretched the
``clk`` tree: the mean insertion delay at the tree step rose from 4.48 ns
without spares to 5.02 ns. A point with no cell of the design within 150 um
now gets no cluster, which drops 10 points and brings the mean to 4.63 ns.
A first version placed each cluster in one row of 46 um, which does not fit
the 40 um of rows between macro columns, so cells in the gaps were up to
239 um from a spare flip-flop. Two rows of about 23 um fit there, and the
farthest cell is now 141 um from a spare of each kind.

==============================  ======================  ========================
Figure                          Value                   Limit or aim
==============================  ======================  ========================
clusters                        130 of 140 grid points
spare cells                     1,300
spare area                      13,175 um2              1 to 2% of the cells
share of the cells              1.68%
utilization with spares         46.37%                  about 46%
utilization without spares      46.12%
farthest cell from a spare      141 um                  150 um
==============================  ======================  ========================

The layout check passed on the placed layout: every cluster holds every
kind, every output is open, every input is on the cluster's tie cell, and
every spare flip-flop is clocked from the ``clk`` port through buffers
alone. Sign-off's structure, equiv, gatesim, placement, routing and LVS
checks passed with the spares in place.

ECO
---

The first ECO run stopped in legalization: a base fill cell was put back over
an antenna diode that the repair had shifted. The fill cells are now put back
only where no new, resized or moved cell stands.

The second run passed every limit but slew: 11 pins read up to 2.26 ns on
the router's extraction. Slew repair had split long configuration nets with
buffers in the gap between columns 2 and 3, and the incremental router, which
keeps every other wire, found no room in the gap and detoured. One net
measured 400 um between its pins and 2,209 um as routed::

    INST load_slew15014 sky130_fd_sc_hd__buf_4 1919120 168640
       X -> net14700 wire 2209.155 um fanout 2 driver load_slew15014

The stage now times its result on extracted wires and runs up to two more
rounds while a pin is within the 20% slew margin of its limit, each of which
repairs slew on those wires, restores hold and routes what it changed. Round
2 found 24 pins and repaired all of them with 11 new and 4 resized cells.

===========================================  =================  =================
Figure                                       Run 08 (1.0)       Run 10
===========================================  =================  =================
Added or resized instances                   0.32%              0.79%
Existing cells moved                         0.02%              0.05%
Hold buffers, share of cell area             1.22%              1.31%
Spare cells unchanged                        n/a                1,300 of 1,300
Sign-off setup, slow corner                  +0.917 ns          +0.505 ns
Sign-off hold, fast corner, 60 ps            +0.073 ns          +0.070 ns
Base's hold at 60 ps                         +0.079 ns          +0.054 ns
Sign-off worst slew                          0.858 ns           0.858 ns
===========================================  =================  =================

The hold floor now adds 26 ps to the base's worst hold slack in the router's
terms, and sign-off reads the ECO's worst hold slack 16 ps above the base's
at 60 ps (the base's +0.074 ns at 40 ps less 20 ps). One base cell, an
antenna diode, was shifted 2.3 um by repair to make room for a resized
neighbour. It counts as moved, and the stage now fails only on such a shift
beyond its 20 um bound.

Base
----

===========================================  ==============  ==============
Figure                                       Run 07 (1.0)    Run 10
===========================================  ==============  ==============
Edges over reserved capacity                 0               27
Global-route wire length                     5,582,109 um    6,004,486 um
Setup slack at global route (flow)           +0.74 ns        +0.15 ns
Sign-off setup slack, slow corner            +0.917 ns       +0.503 ns
Sign-off hold slack, fast corner             +0.099 ns       +0.074 ns
Worst slew                                   0.858 ns        0.904 ns
Routed wire length (sign-off)                4,226,500 um    4,561,200 um
Cell area (sign-off, spares included)        780,030 um2     797,640 um2
Hold buffers                                 2,210           2,240
Mean clk insertion delay, slow corner        4.448 ns        4.670 ns
Power on the workload                        132.8 mW        135.2 mW
Detailed-routing violations                  0               0
===========================================  ==============  ==============

The regions cost setup margin and wire. The registers at the edges lengthen
the paths behind them, the clock tree reaches further, and 27 global-route
edges end over their reserved capacity, though all have free tracks and
detailed routing ends with no violation::

    [INFO GRT-9010] 27 gcell edges exceed the adjusted capacity by 30 tracks; all have free tracks.

Most of them lie around the AXI register file below the layer 3 column and
at the south mouth of the gap beside it, where the configuration outputs run
north. Run 07 had cleared all such edges. This is listed as open.

Not checked here
----------------

DRC, the bench, coverage and mutants were not run on this layout. Run 11
runs them, with every other check, from a clean checkout.
