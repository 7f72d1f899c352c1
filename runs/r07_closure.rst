Run 07: global-route overflow cleared on the frozen outline
===========================================================

Run 06 left 4 gcell edges one track over their reserved capacity, all
horizontal and all in the middle of the central channel below the layer-1
column. Global routing gave this list::

    capacity:14 usage:15   (1048.8, 917.7) - (1055.7, 924.6)
    capacity:14 usage:15   (1048.8, 924.6) - (1055.7, 931.5)
    capacity:15 usage:16   (1014.3, 959.1) - (1021.2, 966.0)
    capacity:14 usage:15   (1021.2, 959.1) - (1028.1, 966.0)

Cause
-----

The nets on those edges were of three kinds. About a third were local nets
of the hit writer's occupancy counters (``u_hit_writer.occupancy[481]`` to
``[485]`` and their read multiplexers, whose select nets reach 200 to 330
pins). The edges lie on the west side of the 1,536 counter flip-flops, which
the placer had packed at x = 983 to 1,392 um, y = 792 to 1,219 um. The rest
were long wires that cross the channel from west to east at that height: the
pixel-track inputs (``trk_data[0]`` to ``[6]`` run from the west pins to
``u_track_in`` in the east band, about 2.5 mm) and the hit writer's own
outputs to the scheduler, each rebuffered along the way. Neither the clock
tree (one leaf net) nor the read-address buffers or the channel mouths were
among them.

The placer's routability mode judges crowding by its own global routes, but
those ran on the full capacity of each layer, while the router keeps 40%,
20%, 10% and 10% of met1 to met4 for detailed routing. The placer therefore
saw room at the counters that the router did not have.

Fix
---

* The placer now gets the router's layer reserve before global placement
  (``flow/global_place.tcl`` and ``flow/route_capacity.tcl``). The reserve
  itself is unchanged.
* The placement target density falls from 0.55 to 0.50. That gives the dense
  blocks of the channel about a tenth more room, the margin that one track
  in fourteen needs.

Instance padding on the counter flip-flops was tried first and left the
placement unchanged, because the global placer does not read per-instance
padding. With the reserve alone at 0.55, 2 edges stayed over. At 0.50 alone
the 4 edges cleared, but 2 others went over once a single port buffer was
added, so neither change alone left a margin. Each try was judged at global
route.

At 0.50 the timing-driven placer dropped the input buffer of ``hit_valid``,
and sign-off's electrical check failed::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: hit_valid

A detailed-placement hook (``flow/port_buffers.tcl``) now puts a buffer back
on any input left on logic and keeps it::

    ports: buffer port_buffer9565 put back on hit_valid, which fed sky130_fd_sc_hd__nand2_1

Results
-------

Global routing now ends with no edge over its reserved capacity, after
incremental repair as well::

    [INFO GRT-9038] Overflow: 1 tracks on 1 gcell edges, 0 edges short of tracks.
    ...
    met3            657071        165888           25.25%             0 /  0 /  0
    Total          2649234        599432           22.63%             0 /  0 /  0

===========================================  ==============  ==============
Figure                                       Run 06          Run 07
===========================================  ==============  ==============
Edges over reserved capacity                 4               0
Tightest area, share of detailed capacity    101%            107%
Global-route wire length                     5,364,121 um    5,582,109 um
Setup slack at global route (flow)           +0.55 ns        +0.74 ns
Sign-off setup slack, slow corner            +0.789 ns       +0.917 ns
Sign-off hold slack, fast corner             +0.090 ns       +0.099 ns
Worst slew                                   0.877 ns        0.858 ns
Routed wire length (sign-off)                4,035,390 um    4,226,500 um
Cell area without taps (sign-off)            772,632 um2     780,030 um2
Hold buffers                                 1,430           2,210
Detailed-routing violations                  0               0
===========================================  ==============  ==============

The sign-off figures of run 07 come from a sign-off run of the slack,
electrical, clocks, placement, routing and antenna checks on commit
``ac2a4e6``, all of which passed. The spread placement costs 4.7% of wire
and 1% of cell area, about 40% of it in 780 more hold buffers, and gains
0.13 ns of setup.

Sign-off
--------

A whole run with ``--record`` on commit ``e18c87e``, with the locked limits
that carry the frozen outline as goals, gave SIGNOFF PASS in 31 minutes on ten
cores, and ``runs/signoff.csv`` holds its figures::

    PASS  slack        45 of 45 items passed, 246 s
    PASS  mutants      2 of 2 items passed, 303 s
    PASS  ir           2 of 2 items passed, 463 s
    PASS  drc          3 of 3 items passed, 1842 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS karst_roi: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The goals put the die at 5,329,511 um2 (at most 5,330,000) and the core
aspect ratio at 1.400 (1.35 to 1.45). IR drop is 0.233% on VDD and 0.225% on
VSS, and power on the workload 132.8 mW.

Open
----

The tightest area in the south-east, beside the ``ref_`` and ``s_axi_``
pins, rose from 101% to 107% of what detailed routing can fill, with 0.1% of
the die above 100%. Detailed routing there ended with no violation. The
pixel-track input registers still sit in the east band, about 2.5 mm from
their pins, so the west band holds no logic. Their paths meet timing with
repeaters, but the wires cross the whole channel.
