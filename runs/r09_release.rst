Run 09: release 1.0, both revisions from a clean checkout
=========================================================

A clean clone of commit ``f465643``, with ``build/`` empty, ran::

    make signoff SIGNOFF_CORES=14 SIGNOFF_ARGS=--record

It synthesized the frozen RTL, built the base layout to GDS with its views
and reports, ran the own checks, built the ECO revision on the routed base
database with its views and checks, and ran both sign-off configurations in
full. It took 73.5 minutes, 14 of them before the first sign-off run and
about 30 for each DRC deck. The base and ECO DEFs were identical to those of
runs 07 and 08 in the working checkout, line for line but for the date.

Own checks::

    check_layout: pass utilization: 44.9% of 5.134 mm2, target 46 +- 5
    scan-shift: PASS in 3 s            (base routed netlist)
    netlist-reset: PASS in 1 s         (base routed netlist)
    measure_disturbance: PASS, the ECO is within the disturbance and hold-buffer limits
    check_frozen_layout: PASS, macros and power grid are unchanged
    scan-shift: PASS in 2 s            (ECO routed netlist)
    netlist-reset: PASS in 0 s         (ECO routed netlist)
    views: 4 SDCs, none sources another file

Sign-off::

    PASS  drc          3 of 3 items passed, 2125 s
    SIGNOFF PASS karst_roi: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  frozen       6 of 6 items passed
    SIGNOFF PASS karst_roi_eco: 30 passed; not applicable: rebuilt, levels, faults, record

``--record`` wrote both configurations' figures to ``runs/signoff.csv``.
``runs/timing_summary.rst`` holds the timing of both revisions by mode and
corner.

=====================================  ==============  ==============
Figure                                 Base            ECO
=====================================  ==============  ==============
Setup slack, worst                     +0.917 ns       +0.917 ns
Hold slack, worst                      +0.099 ns       +0.073 ns
Hold uncertainty                       40 ps           60 ps
Worst slew (limit)                     0.858 (1.5)     0.858 (1.0)
Cell area without taps                 780,028 um2     780,348 um2
Power on the workload                  132.8 mW        132.8 mW
IR drop, VDD and VSS                   0.233, 0.225%   0.233, 0.225%
Mutants caught                         29 of 30        29 of 30
=====================================  ==============  ==============

Release
-------

The run records, README, timing summary and ``runs/signoff.csv`` were then
committed as release 1.0, and the clone was brought to that commit, which
changes no input of the build. ``signoff run --release`` then ran on each
configuration in the clone, on commit ``06d6024``, and both passed with the
record check comparing every figure with ``runs/signoff.csv``::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS karst_roi: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS karst_roi_eco: 31 passed; not applicable: rebuilt, levels, faults

The two release runs took 30 and 33 minutes on fourteen cores.
