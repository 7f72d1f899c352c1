Run 08: hold and transition ECO on the run 07 base
===================================================

The ECO revision raises the hold uncertainty from 40 to 60 ps and lowers the
transition limit from 1.5 to 1.0 ns. ``make eco`` ran ``eco/eco.tcl`` on the
routed base database of run 07 at four threads, on commit ``5ce037b``. A
sign-off run of the ECO configuration's structure, crossings, equiv,
antenna, electrical, slack, grid, macros, frozen, placement and routing
checks passed, and the whole run is part of run 09.

What the base held
------------------

At sign-off the base already met both new targets: its worst slew was
0.858 ns, and its worst hold slack at the fast corner, +0.099 ns at 40 ps,
leaves about +0.079 ns at 60 ps. The router's own extraction read the base
less kindly at the slow corner, with 60 pins over 1.0 ns (worst 1.254 ns, on
input buffers of the ``s_axi_`` ports and on clock-gate enables of the
configuration registers) and 737 within the stage's 20% slew margin. No hold
endpoint was under the margin, and no net was over its capacitance limit.

The margins come from comparing the router with the sign-off run of run 06:
the router read hold up to 26 ps more optimistic than sign-off on endpoints
under 0.2 ns, and slew up to 17% low on the SRAM address pins. Slew is
therefore repaired to 20% under the limit and hold to at least the base's
worst slack and 30 ps.

Tries
-----

The first version repaired slew, then hold. On the run 07 base it lost
0.3 ns of setup to the slew repair, which turned delay cells on the
``s_axi_`` inputs into plain buffers and also left hold on ``s_axi_wdata``
paths at -0.23 ns before the hold repair restored it. A setup repair back to
the base's worst slack now runs between the two, and the hold repair works
to the base's worst hold slack where that is above 30 ps. On a copy of the
run 06 base the same stage added 90 cells and resized 145 (0.41%).

Result
------

The stage added 62 slew buffers and 6 hold buffers and resized 122 cells.
Only new and resized cells were legalized: 14 existing cells moved, at most
3.18 um. 430 touched nets were rerouted, none of them a clock net, and
detailed routing ended with no violation and no antenna violation::

    Legalized 68 new and 122 resized cells: 14 existing cells moved, worst displacement 3.18 um
    Rerouting 430 touched nets, 0 of them clock nets
    Routing: 0 violations after detailed routing, 0 antenna violations

``make eco-checks`` measured the disturbance against the specification's
limits, and found macros and power grid unchanged::

    added or resized instances           190      59,097   0.322%  at most 3%     pass
    moved cells                           14      59,089   0.024%  at most 2%     pass
    hold buffer area (um2)           9,526.6   780,348.4   1.221%  under 8%       pass
    check_frozen_layout: PASS, macros and power grid are unchanged

Instances are standard cells and macros, with fill, decap and tap cells left
out, because the ECO refills around every change. Sign-off's frozen check
found no change to ports, pins, pin order, outline, clock tree or logic, and
counted 68 cells added, 122 resized, 14 moved and 497 nets rerouted.

=========================================  ============  ============
Figure (sign-off)                          Base          ECO
=========================================  ============  ============
Hold uncertainty                           40 ps         60 ps
Setup slack, slow corner                   +0.917 ns     +0.917 ns
Hold slack, fast corner                    +0.099 ns     +0.073 ns
Hold slack, slow corner                    +0.497 ns     +0.477 ns
Worst slew, slow corner (limit)            0.858 (1.5)   0.858 (1.0)
Cell area without taps                     780,028 um2   780,348 um2
Routed wire length                         4,226,493 um  4,227,166 um
=========================================  ============  ============

The path groups of the known risk, from the stage's timing of the final
databases (router extraction, ``func`` mode, ns):

======================================  ======  ======  ======
Group                                   Corner  Base    ECO
======================================  ======  ======  ======
Setup, SRAM read-data capture           slow    +2.979  +3.240
Hold, SRAM read-data capture            slow    +6.421  +6.422
Setup, SRAM read-data capture           fast    +4.643  +4.710
Hold, SRAM read-data capture            fast    +6.491  +6.491
Setup, scan hops                        slow    +1.566  +1.568
Hold, scan hops                         slow    +0.497  +0.497
Setup, scan hops                        fast    +4.656  +4.657
Hold, scan hops                         fast    +0.082  +0.084
======================================  ======  ======  ======

The SRAM capture registers take ``dout1`` half a cycle after the macro's
clock, so their hold slack is large and the ECO added nothing there. The scan
hops hold the worst hold slack of the block, and the ECO kept it.

Open
----

Sign-off reads the ECO's worst hold slack at +0.073 ns, on a clock-gate
enable reached from ``s_axi_awaddr[2]``, about 6 ps under what the base
would give at 60 ps. The stage's hold floor is in the router's terms, which
read that path 11 ps more optimistic. The stage's own after-repair table is
taken before metal fill, so the figures to quote are the sign-off ones above
and the per-mode timing reports of the final databases.
