Run 12: the metal-only revision on the spare cells
==================================================

Release 1.2 adds ``STATUS[1]`` ``hit_drop_seen`` as a third revision, built
in metal on the spare cells of the routed ECO revision. ``make meco`` ran on
the ECO revision of run 11's commit rebuilt in the working checkout, whose
DEF equals run 11's, and the metal-only configuration then ran in full with
``--record``. The stage itself takes about 5 minutes on four threads.

First tries
-----------

The first mapping took the drop from the counter's bit 0: ``HIT_DROPS[0]``
toggles exactly when a drop is counted, so an ``xor2`` of its output and its
next state gives the strobe. The read term decoded address word 2 from its
``nor2_1`` net. Every touched net was unwired and routed again on ``met1`` to
``met3``. That route came out clean, but the router's timing listed ten pins
over the 1.0 ns slew limit and one over its capacitance limit::

    spare_10_01_xor2/B                 1.7780 of 1.0000
    _035156_/Y                         1.7780 of 1.0000
    _034083_/Y                         1.1707 of 1.0000
    _035156_/Y   (capacitance)         0.0367 of 0.0293

Both tapped nets are driven by weak cells (``nor3_1`` and ``nor2_1``), and
the cluster is 80 um from them, so the new branch doubled their wire. The
strong copies of the strobe's terms (``inv_8`` and ``inv_6`` outputs) have
wire on ``met4``, so they could not be unwired and rerouted on the lower
layers. The stage was therefore changed in three ways:

* A net that only gains a pin keeps its wires and gets a branch, and only a
  net that loses a pin is unwired. The first try of this routed the branched
  nets anew on ``met1`` to ``met3``, because the router routes a net with wire
  above ``-top_routing_layer`` from scratch. The router now keeps its top
  layer, and the new and rerouted nets alone are held to ``met1`` to ``met3``.
  The splice fails if a touched net's pieces on ``met4`` and above differ
  from the ECO revision's, which it did once, on a new net with three
  ``met4`` pieces, before that hold was added.
* The flag takes the drop strobe's own terms, ``entry_valid`` and
  ``entry_count[2]``, from their ``inv_8`` and ``inv_6`` copies, and the
  counters' clear term from an ``inv_4``.
* The read term takes address bits 2 and 3 from their ``buf_2`` port buffers
  and the group decode from a ``nand2_2``.

With these, no pin is over a limit, and the new nets' worst slew is
0.469 ns.

Patch
-----

==================================  ===========================================
Spare                               Function
==================================  ===========================================
``spare_10_01_flop`` (sdfrtp_1)     ``hit_drop_seen``; ``Q`` is the net
                                    ``u_axi_regs.hit_drop_seen_q``
``spare_10_01_aoi21``               not (``entry_valid`` and ``entry_count[2]``
                                    or flag)
``spare_10_01_nor2``                next state, 0 on core reset or clear
``spare_10_00_nor2``                group 0 and address bit 2 low
``spare_10_00_inv``                 its inverse
``spare_10_00_nand2``               not (address bit 3 and flag)
``spare_10_00_aoi21``               the ``STATUS[1]`` term
``spare_10_00_mux2``                the term, or the old read data of bit 1,
                                    into the fire mux ahead of the hold buffer
==================================  ===========================================

The flag joined chain 4 between ``u_axi_regs.track_drops_q[9]`` and
``u_axi_regs.hit_count_q[14]`` (cell 1,894), which adds 3 um of wire. Both the
flag and ``hit_count_q[14]`` hang on ``clknet_leaf_325_clk``.

Ten cells had pins reconnected: the eight spares, the fire mux ``_034168_``
of ``s_axi_rdata[1]`` (pin ``A1``) and ``u_axi_regs.hit_count_q[14]`` (pin
``SCD``). The stage touched 19 nets: 8 new, 7 branched (``net2270``, ``net2232``,
``net170``, ``net500``, ``net501``, ``_000642_`` and the ``scan_en`` net
``net7371``) and 4 rerouted because they lost a pin (the two clusters' tie
nets, the old read data ``_000722_`` and the hop's scan net). The branched
nets kept from 12 of their 58 wire pieces (``_000642_``) to 53 of 56
(``net2270``), because the router moved some of their pieces on ``met1`` to
``met3`` while it added the branch. Their pieces on ``met4`` stayed as they
were. The longest new net is the flag's output, 117 um. The splice removed
57 ``met2`` and 102 ``met3`` fill shapes within 3 um of the new wires, found
every other net, every cell, pin, blockage and power wire equal to the ECO
revision's, and the antenna checks on the touched nets and on the whole
layout found no violation. Sign-off's frozen check counts 20 nets rerouted
against the splice's 19 changed net entries, and the extra net in its count
was not traced.

The picture shows the patch area, with the used spares in blue and the wire
pieces that the patch added in red (``make meco-picture``, drawn by
``eco/meco_picture.py`` from this run's DEF).

.. image:: ../doc/images/karst_roi_meco_patch.png
   :width: 700px
   :alt: Patch area around the AXI register file with the two spare clusters and the new wires

Masks
-----

``make meco-masks`` compares every GDS layer of the two revisions::

      Layer   Area differing (um2)   Shapes
      34/28                 147.179      102
      41/28                  87.046       57
      67/44                   1.561       54
      68/20                  51.118      989
      68/44                   2.463      144
      69/20                  76.193      985
      69/44                   4.720      118
      70/20                 175.084      422

These are ``met3`` and ``met2`` fill, ``mcon``, ``met1``, ``via``, ``met2``,
``via2`` and ``met3``. Every other layer, ``li1``, ``via3``, ``met4``,
``via4`` and ``met5`` included, shows no difference, so six masks change.

Sign-off
--------

::

    PASS  equiv        6 of 6 items passed
    PASS  gatesim      24 of 24 items passed, 308 s
    PASS  coverage     4 of 4 items passed, 366 s
    PASS  mutants      2 of 2 items passed, 456 s
    PASS  frozen       11 of 11 items passed, 482 s
    PASS  rtl          7 of 7 items passed, 974 s
    PASS  lvs          10 of 10 items passed, 1212 s
    PASS  drc          3 of 3 items passed, 2114 s
    PASS  faults       16 of 16 items passed, 172 s
    SIGNOFF PASS karst_roi_meco: 31 passed; not applicable: rebuilt, levels, record

The frozen check found 0 changes in ``base_layers``, ``placement``,
``ports``, ``pins``, ``pin_order``, ``outline``, ``clock_tree`` and the
``met4``, ``via3``, ``met5`` and ``via4`` layers, with 0 cells added,
removed, resized or moved. ``runs/signoff.csv`` holds the recorded figures.
No ``[frozen]`` key can hold the power grid's ``met1`` rails apart from the
rest of ``met1``, which the patch changes, so the splice checks every power
wire against the ECO revision's instead.

==================================  =================  =================
Figure                              ECO (run 11)       Metal-only
==================================  =================  =================
Setup slack, all modes and corners  +0.505 ns          +0.505 ns
Hold slack, fast corner (60 ps)     +0.070 ns          +0.070 ns
Worst slew (limit 1.0 ns)           0.858 ns           0.858 ns
Power on the workload               135.2 mW           135.2 mW
IR drop, VDD and VSS                0.219%, 0.206%     0.219%, 0.206%
Cell area                           798,929 um2        798,929 um2
Cells added or resized, moved       470, 29            0, 0
Nets rerouted                       n/a                19 (sign-off: 20)
Masks changed                       all metal          6 of the metals
Spares used                         0 of 1,300         8 of 1,300
Chain 4 length                      2,048              2,049
==================================  =================  =================

Worst setup slack went from +0.505056 to +0.504679 ns. The ECO's cells are
counted against the base revision (237 added, 233 resized and 29 moved, run
10), and the metal-only revision's against the ECO revision.

New paths
---------

From ``eco/meco_timing.tcl`` on the router's extraction, in ns:

================================  ==========  ==========  ==========  ==========
Path                              Setup slow  Setup fast  Hold slow   Hold fast
================================  ==========  ==========  ==========  ==========
flag next state (``func``)        +3.496      +9.265      +1.364      +0.362
``STATUS`` read (``func``)        +3.779      +9.124      +1.699      +0.123
from the flag (``func``)          +6.818      +10.632     +1.152      +0.200
from the flag (``scan_shift``)    +34.343     +38.157     +1.152      +0.200
================================  ==========  ==========  ==========  ==========

The worst slew on the new nets is 0.469 ns (the larger of the two corners).
No fix was needed, so no spare buffer is used.

Own checks
----------

=============================================  ===================================
Check                                          Result
=============================================  ===================================
bench runs with STATUS checks, routed netlist  overflow, core_reset, axi_reset and
                                               axi: BENCH PASS
scan shift through every chain                 SCAN SHIFT PASS, chain 4 with 2,049
netlist reset                                  NETLIST RESET PASS
=============================================  ===================================

The same four bench runs with ``SIM_REVISION=meco`` on the ECO revision's
routed netlist failed at ``STATUS`` reads only, as they must on a layout
without the bit::

    overflow:   ERROR 555.682 ns cycle 45: STATUS 00000000 after a HIT_DROPS read above 0, with no clear or core reset between
    core_reset: ERROR 5421.322 ns cycle 435: STATUS 00000000 before rst_n, hit_drop_seen expected 1
    axi_reset:  ERROR 5271.610 ns cycle 423: STATUS 00000000 in the first cycle after AXI reset, hit_drop_seen expected kept at 1
    axi:        ERROR 19968.338 ns cycle 1601: STATUS 00000001 after a write of 0 to COUNTER_CLEAR, hit_drop_seen expected 1

Not checked: the 16 faults and the coverage of the patched lines are judged
on the RTL alone, and the clear trial at the meeting distance rests on the
edges that the interface specification states (specification, section
Metal-only revision).
