Timing summary of the revisions
===============================

Worst setup and hold slack, in ns, and the worst slew against its limit,
from the sign-off reports of run 24 for the three revisions of release 1.4.1.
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
``func``        ss_100C_1v60  +1.486      +0.250     1.039 / 1.5  +1.493     +0.227    0.685 / 1.0  +1.495      +0.225     0.685 / 1.0
``func``        tt_025C_1v80  +2.905      +0.124     0.673 / 1.5  +2.893     +0.105    0.416 / 1.0  +2.893      +0.104     0.416 / 1.0
``func``        ff_n40C_1v95  +3.300      +0.044     0.472 / 1.5  +3.300     +0.057    0.289 / 1.0  +3.300      +0.057     0.289 / 1.0
``func_fast``   ss_100C_1v60  +0.267      +0.250     1.039 / 1.5  +0.154     +0.227    0.685 / 1.0  +0.154      +0.225     0.685 / 1.0
``func_fast``   tt_025C_1v80  +1.278      +0.124     0.673 / 1.5  +1.266     +0.105    0.416 / 1.0  +1.266      +0.104     0.416 / 1.0
``func_fast``   ff_n40C_1v95  +1.673      +0.044     0.472 / 1.5  +1.673     +0.057    0.289 / 1.0  +1.673      +0.057     0.289 / 1.0
``scan_shift``  ss_100C_1v60  +10.566     +0.250     1.039 / 1.5  +9.985     +0.227    0.685 / 1.0  +9.984      +0.225     0.685 / 1.0
``scan_shift``  tt_025C_1v80  +14.860     +0.124     0.673 / 1.5  +14.816    +0.105    0.416 / 1.0  +14.816     +0.104     0.416 / 1.0
``scan_shift``  ff_n40C_1v95  +16.346     +0.044     0.472 / 1.5  +16.348    +0.057    0.289 / 1.0  +16.347     +0.057     0.289 / 1.0
==============  ============  ==========  =========  ===========  =========  ========  ===========  ==========  =========  ===========
