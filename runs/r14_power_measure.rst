Run 14: workload power of the release 1.2 base
==============================================

Release 1.3 is to bring the ``workload`` run under 115 mW by clock gating.
This run measures the release 1.2 base layout of run 13 on that run's
activity before any RTL change, with the project's own scripts, and finds
which registers the gates should take. It ran on the base revision's final
DEF, routed netlist and typical-corner SPEF, the functional constraints and
the typical Liberty of the cells and the SRAM::

    make power-report POWER_PNR=$RUN13/build/pnr POWER_VIEWS=$RUN13/build/views/base \
        POWER_REFERENCE_MW=135.16

where ``$RUN13`` is the clean checkout of run 13 with its build folder.

The simulator runs the ``workload`` test twice with ``tb/workload_dump.sv``
bound into the locked testbench: on the RTL, dumping every signal and array
of the engine, and on the routed netlist with the kit's cell models, dumping
its nets and the pins of every cell. Both runs end in ``BENCH PASS`` (182
tracks, 2,912 hits of which 107 are dropped). Each dump starts when ``rst_n``
is released, at 109.788 ns, and ends with the run at 41,526.866 ns, so the
window is 41,417 ns: 3,320 ``clk`` cycles and 1,660 ``axi_clk`` cycles. The
router reads the netlist's dump with ``read_vcd``::

    Annotated 242246 pin activities.
    vcd         240993
    unannotated    66

The 66 unannotated pins are those of antenna diodes, which only the layout
has. The router reports every cell, then reports the registers again with
every pin but ``CLK`` held still, which gives the power that the clock alone
causes in them. ``scripts/power_report.py`` sorts the cells into classes and
units and takes the register and SRAM activity from the RTL dump. The whole
target takes 26 s to 37 s on four threads: 1 s for the RTL run, 5 s to 6 s
for the netlist run and 15 s to 24 s in the router.

Total
-----

The total is 136.12 mW, of which 104.12 mW come from the Liberty models and
32.00 mW are the SRAM allowance. That is 0.96 mW (0.71%) above sign-off's
135.16 mW:

==========================  ========  ========
Class                       Sign-off  Run 14
==========================  ========  ========
Clock network               24.0      24.66
Registers                   45.8      45.82
Combinational logic         8.7       8.95
SRAMs, allowance included   56.7      56.69
Total                       135.16    136.12
==========================  ========  ========

The registers and SRAMs agree, and the whole difference lies in the
switching power of the clock and logic nets, about 4% of the 23.25 mW of
switching. Three causes were ruled out by measurement: a dump from time 0
gives 136.11 mW, a netlist run with zero-delay registers gives the same
figures to 0.01 mW, and the flow platform's copy of the typical Liberty gives
the same figures as the kit's. The parasitics remain. This run reads the
typical SPEF of the views, and how sign-off takes its parasitics was not
examined. A capacitance difference of about 4% on these nets would explain
the gap, but that is not verified.

By class
--------

The clock tree is counted by level from the clock port, with a net's
switching power at its driver. The 30 clock gates sit at ``clk`` levels 9
and 10 and at ``axi_clk`` levels 14 to 16. The registers include the 130
spare flip-flops, and register data includes the registers' leakage.

=================================  =======  ========  =======
Class                              Cells    mW        Share %
=================================  =======  ========  =======
``clk`` tree, levels 1 to 9        55       1.01      0.7
``clk`` tree, level 10             29       0.24      0.2
``clk`` tree, level 11             52       0.50      0.4
``clk`` tree, level 12             93       0.92      0.7
``clk`` tree, level 13             230      2.31      1.7
``clk`` tree, level 14             1,174    7.32      5.4
``clk`` tree, level 15             1,112    12.09     8.9
``axi_clk`` tree, levels 1 to 16   119      0.24      0.2
Register clock pins                14,753   42.98     31.6
Register data                               2.84      2.1
Combinational logic                43,243   8.95      6.6
SRAM macros (Liberty)              8        24.69     18.1
SRAM allowance (8 x 4 mW)                   32.00     23.5
Decap and tap cells                293,867  0.00      0.0
Total                                       136.12    100.0
=================================  =======  ========  =======

By unit
-------

Registers belong to the unit in their name. A logic cell belongs to the unit
of the nearest register or macro input that it feeds, by majority where it
feeds several.

==========================  =========  =============  =================  ========
Unit                        Registers  Clock pins mW  Data and logic mW  Total mW
==========================  =========  =============  =================  ========
``u_hit_writer``            5,367      20.71          5.18               25.89
SRAM macros                                           24.69              24.69
Clock tree                                            24.66              24.66
``u_scheduler``             2,077      7.89           1.15               9.03
``u_projector``             797        2.54           0.41               2.95
``u_track_out``             586        2.31           0.15               2.45
``u_roi_out``               493        1.94           0.12               2.07
``u_refit``                 308        0.98           0.36               1.34
``u_context_table``         3,300      1.01           0.26               1.27
``u_window_update``         208        0.66           0.58               1.24
``u_track_in``              225        0.89           0.06               0.95
``u_bank_0`` to ``7``       608        2.24           2.73               4.96
``u_lane_0`` to ``3``       236        0.80           0.71               1.54
``u_axi_regs``              414        0.49           0.03               0.53
Spare cells                 130        0.49           0.00               0.49
Reset synchronizers, ports  4          0.01           0.04               0.05
Decap and taps                                        0.00               0.00
SRAM allowance                                        32.00              32.00
Total                       14,753     42.98          93.14              136.12
==========================  =========  =============  =================  ========

Register groups
---------------

A group is one RTL register variable, or one entry of an array, and the
occupancy counters of one macro's half form one group. Its load share is the
share of its clock's cycles in which any of its bits takes a new value in the
RTL dump. The largest variables by bits follow, each with the range of its
entries' shares. Idle clock pins is the clock-pin power in cycles without a
load.

=========================================  ======  =====  ===========  ===========  ===========
Variable                                   Groups  Bits   Load %       Clock pins   Idle clock
                                                                       mW           pins mW
=========================================  ======  =====  ===========  ===========  ===========
``u_context_table.g_entry[*].entry_data``  12      3,000  0.5          0.04         0.04
``u_hit_writer.g_queue[*].word[*]``        64      2,048  0.0          8.09         8.09
``u_hit_writer.occupancy[*]``              16      1,536  4.8 to 6.7   5.81         5.48
``u_hit_writer.g_queue[*].older[*]``       64      512    0.0          2.02         2.02
``u_roi_out.fifo_data[*]``                 8       384    0.0          1.52         1.52
``u_track_out.fifo_data[*]``               4       384    0.0          1.52         1.52
``u_hit_writer.g_queue[*].bin[*]``         64      320    0.0          1.26         1.26
``u_context_table.delay_tag[*]``           4       280    5.5          0.89         0.84
``u_hit_writer.g_queue[*].holds[*]``       64      256    0.0          0.97         0.97
``u_scheduler.slot_centre[*]``             4       224    2.7 to 2.8   0.88         0.86
``u_scheduler.slot_zc[*]``                 4       192    1.4          0.76         0.75
``u_hit_writer.g_queue[*].slot[*]``        64      128    0.0          0.51         0.51
``u_scheduler.slot_total_beats[*]``        4       128    1.8 to 2.2   0.51         0.50
``u_scheduler.slot_width[*]``              4       112    2.7 to 2.8   0.42         0.41
``u_hit_writer.hold_hi_q``                 1       96     5.5          0.31         0.29
``u_hit_writer.hold_lo_q``                 1       96     5.5          0.31         0.29
``u_scheduler.ref_in_data``                1       96     32.0         0.31         0.21
``u_scheduler.slot_hi1[*]``                4       96     1.4          0.38         0.37
``u_scheduler.slot_lo1[*]``                4       96     1.4          0.38         0.37
``u_scheduler.slot_lo_beats[*]``           4       96     1.6 to 2.0   0.38         0.37
=========================================  ======  =====  ===========  ===========  ===========

The hit input path loads on 87.7% of cycles (``input_hit``, ``head_hit``,
``spare_hit``, ``entry_word`` and ``HIT_COUNT``), the refit and window update
stages on 28% to 29%, and the projector, track input and context tag stages
on 5.5%, one track in 18 cycles. ``build/power/power_report.rst`` holds every
variable and all 772 groups.

SRAM ports
----------

A chip select counts as active in a cycle when it is low at the macro's
rising clock edge. A port 0 access is a write of a hit that the hit writer
requested in the cycle before, and a port 1 access is a read whose word the
matcher lane takes two cycles later.

========  ==============  ==============  ==============  ==============
Macro     Port 0 select   Port 0 access   Port 1 select   Port 1 access
========  ==============  ==============  ==============  ==============
0         10.9%           10.9%           18.9%           18.9%
1         10.4%           10.4%           17.4%           17.4%
2         10.6%           10.6%           18.8%           18.8%
3         10.7%           10.7%           18.6%           18.6%
4         10.1%           10.1%           18.3%           18.3%
5         10.2%           10.2%           16.5%           16.5%
6         11.0%           11.0%           18.8%           18.8%
7         10.8%           10.8%           17.4%           17.4%
========  ==============  ==============  ==============  ==============

No chip select is active without an access, so the release 1.3 rule on chip
selects changes nothing here. The macro's typical Liberty gives it 3.09 mW
whatever its chip selects do, so the SRAM figure would not show such a
change in any case.

Gate activity check
-------------------

``make check-gate-activity`` compares each clock gate's share of open cycles
on the RTL dump with the specification's table, within 1.0 percentage point.
On the temporary table of the 30 release 1.2 gates in
``tests/cases/clock_gates_r12.rst`` it passes 30 of 30: the context entries
are open 0.45% to 0.48% of ``clk`` cycles, and the configuration gates 0.12%
of ``axi_clk`` cycles, the two edges in which the synchronized
``axi_rst_n`` is still asserted. ``make gate-activity-selftest`` builds a copy
of the RTL in which the ``z`` window gate of layer 2 is open on every edge.
The testbench still passes on it, and the check fails with::

    gate activity: FAIL, gate u_axi_regs.g_layer[2].u_z_window_gate is open 100.00% of 1660 cycles, the row on line 25 states 0.12 (tolerance 1.0 percentage points)

The same target shows the check failing on a gate that no row covers, a row
that matches no gate, an unparsed table line and a missing dump.

What it means for the gating plan
---------------------------------

Register power is almost all clock-pin power: 42.98 mW of the 45.82 mW, or
2.9 uW a register, against 2.84 mW for data. A gated register therefore
saves nearly its whole clock-pin power in the cycles without a load, more
than the 60% of register power that the first estimate for this release
assumed. A
``karst_clock_gate`` on ``clk`` draws 2.2 uW (measured on the context
entries), about one register's clock pins, so even a few hundred new gates
cost under 1 mW. The leaf levels 14 and 15 of the ``clk`` tree draw 19.4 mW
more, and the buffers below a new gate save their share of it only if the
tree is rebuilt from the gates down.

These groups should be gated. The figures are their registers and their
clock-pin power in cycles without a load:

==========================================================  =========  ===========  ==========
Groups                                                      Registers  Load %       Idle mW
==========================================================  =========  ===========  ==========
Write queue entries, every field of an entry on one gate    3,392      0.0          13.92
Occupancy counters, one gate for each macro's half          1,536      4.8 to 6.7   5.47
Scheduler slot tables, each field of each slot              1,360      0.3 to 10.9  5.22
Output FIFOs and the skid spare registers                   976        0.0 to 18.7  3.82
Stages that load once a track                               1,758      5.4 to 5.5   5.62
Total                                                       9,022                   34.05
==========================================================  =========  ===========  ==========

The stages that load once a track are those of the projector, the context
tags, the hold bus, the track input, the scheduler head and the refined-track
data. No write queue entry loaded in the workload, because no hit waited for
a held bin. The plan counted 2.8 mW for the queue entries, so they are the
largest single source and must not be left ungated. The occupancy gate must
also open on the half's return clear, or a returned bin keeps its count into
the next event, so it opens more often than the measured share of new
values. The hit input path at 87.7% stays ungated, and so do the other small
groups, unless they share an enable with a larger group.

Against the 21.1 mW that this run's figure needs to reach 115 mW, these groups
promise up to 34 mW of register clock-pin power, less about 1 mW for the
gates, and the leaf buffers under them come on top. The margin is therefore
far wider than the plan's estimate of under 5 mW. It rests on this workload,
though, in which the queues and FIFOs never fill, and a run with held bins
or back-pressure loads them.

Open
----

* The 0.96 mW difference from sign-off is not explained. Parasitics are the
  likely cause and were not checked.
* The load share is the share of cycles with a new value, which is the lower
  bound of a gate's open share. A clear of counters that are already 0, or a
  load of an equal value, opens the gate without a new value.
* The switching power of the two clock port nets has no driving cell and is
  in no figure, as in the router's own total.
* Register bits are the routed netlist's registers, so synthesis has already
  removed constant bits (26 of the 32 capture bits of each bank).
* ``make check-gate-activity`` reads the specification by default, which has
  no section "Clock gates" yet, so it fails until the release 1.3 table is
  added.
