Timing summary of the revisions
===============================

Worst setup and hold slack, in ns, and the worst slew against its limit,
from the sign-off reports of run 28 for the three revisions of release 1.6.
``func_fast`` is the speed grade at 10.848 ns (92.18 MHz). Each slack is the worst of the register
and port paths of its mode and corner. The base revision has 40 ps of hold
uncertainty and a 1.5 ns transition limit, the ECO and metal-only revisions
60 ps and 1.0 ns. The table is written by ``scripts/timing_summary.py`` from
``build/signoff/report.json``, ``build/signoff_eco/report.json`` and
``build/signoff_meco/report.json`` (``make signoff`` writes it to
``build/timing_summary.rst``), and is copied here unchanged.

==============  ============  ==========  =========  ===========  =========  ========  ===========  ==========  =========  ===========
Mode            Corner        Setup base  Hold base  Slew base    Setup eco  Hold eco  Slew eco     Setup meco  Hold meco  Slew meco  
==============  ============  ==========  =========  ===========  =========  ========  ===========  ==========  =========  ===========
``func``        ss_100C_1v60  +1.216      +0.170     0.567 / 1.5  +1.216     +0.213    0.567 / 1.0  +1.216      +0.213     0.567 / 1.0
``func``        tt_025C_1v80  +2.760      +0.051     0.335 / 1.5  +2.760     +0.093    0.335 / 1.0  +2.760      +0.093     0.335 / 1.0
``func``        ff_n40C_1v95  +3.212      +0.017     0.236 / 1.5  +3.212     +0.029    0.236 / 1.0  +3.212      +0.030     0.236 / 1.0
``func_fast``   ss_100C_1v60  +0.049      +0.170     0.567 / 1.5  +0.049     +0.213    0.567 / 1.0  +0.049      +0.213     0.567 / 1.0
``func_fast``   tt_025C_1v80  +1.133      +0.051     0.335 / 1.5  +1.133     +0.093    0.335 / 1.0  +1.133      +0.093     0.335 / 1.0
``func_fast``   ff_n40C_1v95  +1.585      +0.017     0.236 / 1.5  +1.585     +0.029    0.236 / 1.0  +1.585      +0.030     0.236 / 1.0
``scan_shift``  ss_100C_1v60  +10.336     +0.170     0.567 / 1.5  +10.336    +0.213    0.567 / 1.0  +9.793      +0.213     0.567 / 1.0
``scan_shift``  tt_025C_1v80  +14.775     +0.051     0.335 / 1.5  +14.775    +0.093    0.335 / 1.0  +14.546     +0.093     0.335 / 1.0
``scan_shift``  ff_n40C_1v95  +16.404     +0.017     0.236 / 1.5  +16.404    +0.029    0.236 / 1.0  +16.368     +0.030     0.236 / 1.0
==============  ============  ==========  =========  ===========  =========  ========  ===========  ==========  =========  ===========
