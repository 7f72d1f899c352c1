Run 30: release 1.7 from a clean checkout, stopped on the reset port
====================================================================

A fresh clone of commit ``ed75dad`` ran ``make signoff SIGNOFF_CORES=14
SIGNOFF_ARGS=--record``. It rebuilt the layouts of run 29 with the same
figures (34 edges over reserve, ``func`` setup +1.044 ns, ECO 8 added and 2
resized, 27 metal-only nets spliced), passed the own checks of all three
revisions, and sign-off of the base revision then failed one item::

    FAIL  electrical   27 of 28 items passed, 308 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n

Every other check of the base that had finished passed (slack, clocks,
power, IR drop, LVS, coverage, mutants and the rest). The run was stopped in
DRC, before the ECO and metal-only sign-offs, since the base needed a new
layout.

Cause
-----

At detailed placement ``rst_n`` feeds one ``buf_8``. The setup and hold
repair after the clock tree rebuffered the net and left the port on a
``buf_2`` and on the ``mux2_4`` that passes the pin to the core reset in test
mode. The placement hook that puts back a dropped port buffer runs before the
clock tree, so nothing put the buffer back. The release 1.6 netlist gave the
repair no reason to touch that net.

=============================================  ==================================
Stage (``rst_n`` loads)                        Cells on the port net
=============================================  ==================================
detailed placement                             ``rebuffer800`` (``buf_8``)
clock tree, after repair                       ``rebuffer801`` (``buf_2``),
                                               ``_039646_`` (``mux2_4``)
=============================================  ==================================

Fix
---

Two ways were laid out in the working copy, from the placement of run 29:

=====================================  =========  =========  ========  ========
Clock tree stage                       Setup      ``func``   Edges     ECO
                                       flow SDC   setup      over      changes
=====================================  =========  =========  ========  ========
run 29, no fix                         +0.146     +1.044     34        0.01%
port buffers put back after repair     -0.188     +1.499     122       0.65%
reset port nets kept out of repair     +0.201     +1.556     69        see run 31
=====================================  =========  =========  ========  ========

Putting the port buffers back after the repair used the placement hook's
rule, which counts only plain buffers and inverters, and so it buffered 172
ports whose nets met the repair's hold delay cells. With delay cells counted
as buffers it buffered ``rst_n`` alone, but the layout after it went its own
way: the flow's clock-gate enable budget failed by 0.188 ns on
``u_hit_writer.g_queue[1].u_holds_gate``, 122 global-route edges ended over
their reserve, and the ECO stage had to repair setup as well (82 added, 428
resized). ``flow/cts.tcl`` now keeps the nets of ``rst_n`` and ``axi_rst_n``
out of the repair instead. The port keeps its placement buffer, the repair
makes its other choices as before, and sign-off's electrical check passes on
the new base (``PASS electrical 28 of 28``, run alone on the working copy).

Not run
-------

The ECO and metal-only revisions of this run were built and passed their own
checks, but were not signed off, and the base's DRC did not finish.
