Timing summary of the revisions
===============================

Worst setup and hold slack, in ns, and the worst slew against its limit,
from the sign-off reports of run 11 for the base and ECO revisions and of
run 12 for the metal-only revision. Each slack is the worst of the register
and port paths of its mode and corner. The base revision has 40 ps of hold
uncertainty and a 1.5 ns transition limit, the ECO and metal-only revisions
60 ps and 1.0 ns. The table is written by ``scripts/timing_summary.py`` from
``build/signoff/report.json``, ``build/signoff_eco/report.json`` and
``build/signoff_meco/report.json`` (``make signoff`` writes it to
``build/timing_summary.rst``), and is copied here unchanged.

==============  ============  ==========  =========  ===========  =========  ========  ===========  ==========  =========  ===========
Mode            Corner        Setup base  Hold base  Slew base    Setup eco  Hold eco  Slew eco     Setup meco  Hold meco  Slew meco  
==============  ============  ==========  =========  ===========  =========  ========  ===========  ==========  =========  ===========
``func``        ss_100C_1v60  +0.503      +0.369     0.904 / 1.5  +0.505     +0.379    0.858 / 1.0  +0.505      +0.382     0.858 / 1.0
``func``        tt_025C_1v80  +2.244      +0.142     0.576 / 1.5  +2.245     +0.162    0.533 / 1.0  +2.245      +0.162     0.533 / 1.0
``func``        ff_n40C_1v95  +2.937      +0.074     0.394 / 1.5  +2.938     +0.070    0.371 / 1.0  +2.938      +0.070     0.371 / 1.0
``scan_shift``  ss_100C_1v60  +9.284      +0.369     0.904 / 1.5  +9.274     +0.379    0.858 / 1.0  +9.274      +0.382     0.858 / 1.0
``scan_shift``  tt_025C_1v80  +14.210     +0.142     0.576 / 1.5  +14.204    +0.162    0.533 / 1.0  +14.204     +0.162     0.533 / 1.0
``scan_shift``  ff_n40C_1v95  +16.064     +0.074     0.394 / 1.5  +16.063    +0.070    0.371 / 1.0  +16.063     +0.070     0.371 / 1.0
==============  ============  ==========  =========  ===========  =========  ========  ===========  ==========  =========  ===========
