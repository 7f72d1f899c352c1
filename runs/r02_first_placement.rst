Run 02: first placement on the plan's outline
=============================================

The first netlist (16 context entries, 51,501 cells) was taken through the
floorplan, grid, scan insertion and timing-driven placement on the outline
that the plan derives from its estimate of 500,000 um2 of cells: a core of
2,486.76 by 1,776.16 um, macros in two rows of four with 60 um gaps, a
central channel of 575 um.

Placement reached a worst slack of +0.42 ns at the slow corner with 5% OCV
and 0.37 ns of setup uncertainty (ideal clocks), with no slew, capacitance
or fanout violation. The worst path ran from ``trk_event[0]`` through the
track input's advance-limit compare to ``trk_ready``. The grid, pins and
eight scan chains (seven of 2,049 to 2,050 cells on ``clk``, one of 287 on
``axi_clk``) passed the layout check, and the early sign-off run passed lock,
sdc, constrained, exceptions and placement.

The run missed the utilization target. Placement held 760,253 um2 of cells
(14,632 scan flip-flops alone take 455,000 um2), so cells, taps and macros
filled 52.8% of the core against 46%. The cause is the plan's cell estimate,
which is a third below the measured area. The outline derivation was
therefore moved into the flow settings as a formula of the measured cell
area, with allowances of 3% for the clock tree and 6% for repair and hold
buffers.

The chains had been stitched after the first global placement, so the
timing-driven placement moved cells away from their chain neighbours and the
scan wiring came to 515 mm. The chains are now stitched again after the
final global placement (240 mm on the same netlist).

==================  ==========  ==========
Figure              Run 02      Target
==================  ==========  ==========
WNS, slow corner    +0.42 ns    -0.62 ns or better
TNS                 0           
Utilization         52.8%       46%
Scan wiring         515 mm      
==================  ==========  ==========
