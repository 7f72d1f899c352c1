Run 21: the metal-only stage on the release 1.4 layout, the STATUS term behind the fire mux
============================================================================================

This run built the metal-only revision on the ECO revision of the release
1.4 RTL in the working tree (``make meco-all``, then ``make meco-checks``),
on the commit before this change and then with it. The stage ran at its
pinned four threads and takes about 2 minutes.

The sections up to `New checks seen to fail`_ were measured on the layout
of the same RTL with a 10% capacitance margin in repair (run 20, fourth row
of its table of layouts), on which the change was made. Section `On the run
20 layout`_ gives the stage's figures on the layout that release 1.4
ships, built again from a clean build folder.

Slew miss
---------

The stage routed and spliced cleanly, but its timing step stopped in the
``func`` mode::

    meco timing: pins over the slew limit           slow  2
    Error: meco_timing.tcl, 124 meco timing: FAIL in the func mode, pins over the slew limit at the slow corner: 2, ...

    Pins over the max_slew limit, func mode, slow corner
      spare_10_00_mux2/A0                                          1.1319 of 1.0000
      _039109_/Y                                                   1.1319 of 1.0000

The term was joined ahead of the fire mux ``_039110_`` (``a22o_1``) of
``s_axi_rdata[1]``, so the old read data ``_003666_`` lost its fire mux pin
and was routed to the read cluster's ``mux2_2``. On this layout that net is
the output of ``_039109_``, a ``nand4_1``, and the read cluster
``spare_10_00`` lies 124 um (Manhattan) from it. The rerouted net extracted
to 35 fF at the slow corner, and the ``nand4_1``'s falling edge over it was
1.13 ns. In release 1.3 that net was a buffer output. The clusters lie on a
191 um grid, so no cluster and no route is near enough. The mapping chose
every tap by function and distance alone and never looked at the driver.
The stage's own slew figure covered only the new nets (0.639 ns), and the
miss showed up only in the design-wide pin count.

Fix
---

The term now joins behind the fire mux. The read data of bit 1 is 0 at
``STATUS``, so the new register input is the fire mux output or (read fire
and term). The read cluster's ``a21oi_2`` takes the read fire, the term and
the fire mux output, and its ``inv_2`` drives the first hold buffer
``hold21082``. The ``mux2_2``, with ``A1`` left on the cluster's tie, forms the
term from the group decode and the ``nand2_2``. The weak ``nand4_1`` keeps its
own wire to the fire mux. Only the fire mux output (``a22o_1``) is rerouted,
84 um to the read cluster. Because the term now passes the read path's hold
buffers, the mapping uses the four spare delay buffers only where no delay
cell lies between the fire mux and the register. Here a ``dlygate4sd3_1``
does.

The mapping also estimates each tap's transition at the slow corner from the
driver's Liberty table and 0.3 fF per um of wire. It takes the nearest net of
each function under 0.8 ns, and stops if the fire mux output would pass
that. The estimates against the timed slews of this layout:

=======================  ===============  ==========  =========
Net                      Driver           Estimate    Timed
=======================  ===============  ==========  =========
``_003666_`` (old tap)   ``nand4_1``      1.19        1.132
``_003667_`` (new tap)   ``a22o_1``       0.52        0.601
``net16939`` (fire)      ``buf_2``        0.49        0.506
``net426`` (bit 2)       ``buf_2``        0.64        0.638
``net427`` (bit 3)       ``buf_2``        0.64        0.614
``net1626``              ``inv_8``        0.65        0.498
``net20085``             ``inv_1``        0.49        0.389
=======================  ===============  ==========  =========

In the first build of the new structure the splice refused the read fire
net::

    meco-splice: FAIL, touched net net16939 has 3 new and lost 0 old wire pieces on met4 and above

The router had taken its branch to ``met4``. A branched net with no wire
above ``met3`` is now held to ``met1`` to ``met3`` like the new and rerouted
nets. The timing step now gives the worst slew over every touched net, read
from the stage's list, and stops if a net of that list is missing.

Results
-------

================================  ==================  ==================
Figure                            Before              After
================================  ==================  ==================
Pins over the slew limit          2 (1.132 ns)        0
Worst slew, touched nets          1.132 ns            0.676 ns
Setup, STATUS read, ``func``      +0.640 ns           +2.525 ns
Hold, STATUS read, fast           +0.486 ns           +0.247 ns
Hold, from the flag, fast         +0.365 ns           +0.273 ns
Touched nets                      25                  20
New, branched, rerouted           12, 7, 6            8, 8, 4
Spares used                       12                  8
================================  ==================  ==================

The "before" figures are from the ``func`` mode, where the stage stopped.
The worst slew after is on the flag net ``u_axi_regs.hit_drop_seen_q`` at
``spare_10_00_nand2/B``. The new paths, from ``eco/meco_timing.tcl`` on the
router's extraction, in ns (hold at 60 ps of uncertainty):

==============================  ==========  ==========  ==========  ==========
Path and mode                   Setup slow  Setup fast  Hold slow   Hold fast
==============================  ==========  ==========  ==========  ==========
flag next state, ``func``       +6.995      +10.179     +1.531      +0.424
flag next state, ``func_fast``  +5.368      +8.552      +1.531      +0.424
STATUS read, ``func``           +2.525      +8.822      +2.093      +0.247
STATUS read, ``func_fast``      +0.901      +7.198      +2.093      +0.247
STATUS read, ``scan_shift``     +10.075     +16.372     +2.093      +0.247
from the flag, ``func``         +6.403      +10.497     +1.343      +0.273
from the flag, ``func_fast``    +4.776      +8.870      +1.343      +0.273
from the flag, ``scan_shift``   +33.928     +38.022     +1.343      +0.273
==============================  ==========  ==========  ==========  ==========

The flag's next state has +15.762 ns of setup in ``scan_shift``. The worst
hold path of the STATUS read starts at
``s_axi_araddr[2]`` and passes ``hold21082`` with 0.374 ns of delay. No pin
is over the slew or capacitance limit at either corner in any mode. The
design's worst setup slack in ``func_fast``, +0.070 ns from ``roi_ready``,
is the ECO revision's path (+0.071 ns there). With the four spare buffers
forced in, the new structure also passed, with +0.413 ns of hold on the
STATUS read at the fast corner and 556 um of chain wire.

``make meco-checks`` passed: SCAN SHIFT PASS with chain 4 at 2,101 cells,
NETLIST RESET PASS, and BENCH PASS in the ``overflow``, ``core_reset``,
``axi_reset`` and ``axi`` runs on the metal-only netlist. ``make
meco-masks`` lists ``mcon``, ``met1``, ``via``, ``met2``, ``via2``, ``met3`` and
the ``met2`` and ``met3`` fill as changed, and no other layer. Sign-off's
equivalence (6 of 6 items) and frozen (11 of 11) checks passed on the
metal-only configuration. ``make meco-selftest`` passed.

New checks seen to fail
-----------------------

Each check of the mapping was run on a copy of the ECO revision's DEF with
one fault:

==========================================  ==================================================================
Fault                                       Message
==========================================  ==================================================================
``input426`` made a ``dlygate4sd3_1``       every net that carries read address bit 2 would pass 0.8 ns of slew
fire mux ``B2`` moved to the read fire      ``_039110_`` is not the fire mux of ``u_axi_regs.s_axi_rdata[1]``
fire mux output given a second load         fire mux output ``_003667_`` drives 2 pins, not one
read cluster ``mux2_2`` ``A1`` left open    ``spare_10_00_mux2`` A1 is not on the tie of ``spare_10_00``
==========================================  ==================================================================

With ``hold21082`` made a ``clkbuf_1``, the mapping chose the four spare
buffers again. The timing step stopped with ``no net net_not_in_layout in
the patched layout`` when that name was added to the touched list.

On the run 20 layout
--------------------

``make layout-all eco-all meco-all meco-checks`` in an empty build folder
rebuilt the run 20 base (``func_fast`` +0.242 ns and hold +0.048 ns on the
router's extraction, as in run 20's table), its ECO revision (ECO PASS, 27
added and 8 resized, hold buffers 3.18%) and the metal-only stage on it. The
mapping found the same fire mux ``_039110_`` with the old read data
``_003666_`` on ``A1`` and its output ``_003667_`` into the hold buffer
``hold21386`` (``dlygate4sd3_1``), so the term again passes no spare buffer.
The splice passed with 20 touched nets (8 new, 8 branched, 4 rerouted) on 8
spares, and the timing step passed in all three modes. Its figures, in ns,
with hold at 60 ps of uncertainty:

==============================  ==========  ==========  ==========  ==========
Path and mode                   Setup slow  Setup fast  Hold slow   Hold fast
==============================  ==========  ==========  ==========  ==========
all paths, ``func``             +1.434      +3.300      +0.324      +0.058
all paths, ``func_fast``        +0.138      +1.673      +0.324      +0.058
all paths, ``scan_shift``       +9.793      +16.320     +0.324      +0.058
flag next state, ``func``       +7.350      +10.218     +1.539      +0.411
flag next state, ``func_fast``  +5.723      +8.591      +1.539      +0.411
STATUS read, ``func``           +2.889      +9.023      +1.814      +0.168
STATUS read, ``func_fast``      +1.265      +7.399      +1.814      +0.168
STATUS read, ``scan_shift``     +10.439     +16.573     +1.814      +0.168
from the flag, ``func``         +6.665      +10.558     +1.289      +0.273
from the flag, ``func_fast``    +5.038      +8.931      +1.289      +0.273
from the flag, ``scan_shift``   +34.190     +38.083     +1.289      +0.273
==============================  ==========  ==========  ==========  ==========

The worst slew over the touched nets is 0.717 ns, and no pin is over the
slew or capacitance limit at either corner in any mode. ``make meco-checks``
passed: SCAN SHIFT PASS, NETLIST RESET PASS, and BENCH PASS in the
``overflow``, ``core_reset``, ``axi_reset`` and ``axi`` runs on the metal-only
netlist. ``make meco-masks`` lists ``mcon``, ``met1``, ``via``, ``met2``,
``via2`` and ``met3``, and the ``met2`` and ``met3`` fill (41/28 and 34/28), as
changed, and no other layer. The boundary timing against the ECO revision's
views is in the integration notes, section Metal-only revision. The
sign-off of this revision is that of run 22.

Not checked
-----------

On the layout with the capacitance margin, the whole sign-off of the
metal-only revision was not run; run 22 ran it on the run 20 layout. The guard on the fire mux
output cannot fail on this layout, because an ``a22o_1`` is estimated at
0.73 ns even 144 um away, the farthest that a point lies from a cluster, so
the slew guard was seen failing only through the address tap above.
