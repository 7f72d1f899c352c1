Run 31: release 1.7, three revisions from a clean checkout
==========================================================

A fresh clone of commit ``c9ffc77``, with an empty build folder, ran::

    make signoff SIGNOFF_CORES=14 SIGNOFF_ARGS=--record

It synthesized the release 1.7 RTL (``afb40e3``), built the base layout with
the clock-tree stage of run 30, the ECO revision and the metal-only revision
with their views, ran the own checks of each, measured the fast grade's power
and IR drop, and then ran sign-off on all three configurations with
``--record``, on sign-off 1.6d. The base layout's DEF and routed picture
equal those of the working copy's last layout byte for byte. It took 2 hours 20 minutes.

The clone lay outside the checkout's folder, where sign-off's lock check
finds no lock to compare with and reports it as not applicable. That check
was run alone on each configuration in the checkout instead, and passed
(``PASS  lock  3 of 3``, ``2 of 2`` and ``2 of 2``).

Own checks
----------

=======================================  ====================================
Check                                    Result
=======================================  ====================================
floorplan and scan checks                every check passed
bench from a random register start       12 of 12 runs BENCH PASS
equivalence of the placed netlist        EQUIVALENT (exit 0)
scan shift and reset, three netlists     SCAN SHIFT PASS, NETLIST RESET PASS
ECO stage                                ECO PASS, 4 added, 1 resized
ECO disturbance and frozen layout        eco-checks passed, hold buffers 3.02%
metal-only splice                        PASS, 27 touched nets spliced
metal-only checks                        meco-checks passed
=======================================  ====================================

Sign-off
--------

Sign-off gave SIGNOFF PASS on the base (28 passed) and on the ECO revision
(29 passed, frozen 6 of 6). The metal-only sign-off printed PASS for every
check up to ``goals`` and was then killed by the machine for lack of memory
(``Out of memory: Killed process 22591 (python3) ... anon-rss:12097888kB``)
before it gave a verdict or wrote its report, so the timing summary could not
be written and ``make signoff`` ended with ``signoff: failed: signoff-meco
timing-summary``. Sign-off of the metal-only configuration was run again
alone in the same build folder with ``-j 8`` and ``--record``:

    PASS  frozen       11 of 11 items passed, 440 s
    PASS  faults       16 of 16 items passed, 308 s
    PASS  drc          3 of 3 items passed, 2017 s
    SIGNOFF PASS karst_roi_meco: 30 passed; not applicable: lock, rebuilt, levels, record

The timing summary was then written from the three reports.

=====================================  ===========  ===========  ===========
Figure                                 Base         ECO          Metal-only
=====================================  ===========  ===========  ===========
``func`` setup, slow                   +1.494 ns    +1.495 ns    +1.494 ns
``func_fast`` setup, slow              +0.195 ns    +0.133 ns    +0.133 ns
``scan_shift`` setup, slow             +10.545 ns   +10.548 ns   +10.545 ns
hold, worst                            +0.045 ns    +0.025 ns    +0.025 ns
worst transition                       0.640 ns     0.640 ns     0.640 ns
power, ``workload``                    84.92 mW     84.92 mW     84.92 mW
static IR drop, VDD                    0.198%       0.198%       0.198%
sign-off cell count                    52,764       52,764       52,432
=====================================  ===========  ===========  ===========

Sign-off's frozen check counts 14 rerouted nets in the ECO revision, where
``scripts/def_net_changes.py`` finds 13 changed or new nets in the check's own
DEFs, and 28 in the metal-only revision against the stage's 27 touched nets.

The base revision's lines from sign-off::

    PASS  electrical   28 of 28 items passed, 283 s
    PASS  mutants      2 of 2 items passed, 494 s
    PASS  drc          3 of 3 items passed, 1922 s
    SIGNOFF PASS karst_roi: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

With ``func_fast`` activity at 92.18 MHz (``make ir-fast``) the base draws
92.84 mW, and the static drop is 0.211% on VDD and 0.194% on VSS.

Against run 28
--------------

=======================================  ==============  ==============
Base figure (sign-off)                   Run 28          Run 31
=======================================  ==============  ==============
``func`` setup, slow                     +1.216 ns       +1.494 ns
``func_fast`` setup, slow                +0.049 ns       +0.195 ns
hold, fast, 40 ps                        +0.017 ns       +0.045 ns
worst transition                         0.567 ns        0.640 ns
power, ``workload``                      85.02 mW        84.92 mW
synthesized cells                        52,529          52,764
cell area                                896,417 um2     889,866 um2
wire length                              5.558 m         5.328 m
global-route edges over reserve          57              69
``clk`` skew over all registers, slow    0.575 ns        0.554 ns
ECO added and resized                    10 and 8        4 and 1
ECO hold buffers                         3.71%           3.02%
=======================================  ==============  ==============

The mutant draw gives 29 of 30 caught over all modules and 20 of 20 in
control logic. Mutant 9 survives, as in run 28 (specification, section
Mutants). Line and branch coverage are 99.8%, with lines 826 to 829 of the
hit writer unreached.

Not run
-------

``signoff run --release`` was not run. The testbench ran at 12 context
entries only in sign-off.
