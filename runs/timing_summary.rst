Timing summary of both revisions
================================

Worst setup and hold slack, in ns, and the worst slew against its limit,
from the sign-off reports of run 09, the clean-checkout build of release
1.0. Each slack is the worst of the register and port paths of its mode and
corner. The base revision has 40 ps of hold uncertainty and a 1.5 ns
transition limit, the ECO revision 60 ps and 1.0 ns. The table is written by
``scripts/timing_summary.py`` from ``build/signoff/report.json`` and
``build/signoff_eco/report.json`` (``make signoff`` writes it to
``build/timing_summary.rst``), and is copied here unchanged.

==============  ============  ==========  =========  ===========  =========  ========  =========
Mode            Corner        Setup base  Hold base  Slew base    Setup eco  Hold eco  Slew eco 
==============  ============  ==========  =========  ===========  =========  ========  =========
``func``        ss_100C_1v60  +0.917      +0.497     0.858 / 1.5  +0.917     +0.477    0.858 / 1
``func``        tt_025C_1v80  +2.426      +0.206     0.551 / 1.5  +2.427     +0.186    0.551 / 1
``func``        ff_n40C_1v95  +3.047      +0.099     0.393 / 1.5  +3.047     +0.073    0.393 / 1
``scan_shift``  ss_100C_1v60  +9.130      +0.497     0.858 / 1.5  +9.125     +0.477    0.858 / 1
``scan_shift``  tt_025C_1v80  +14.012     +0.206     0.551 / 1.5  +14.012    +0.186    0.551 / 1
``scan_shift``  ff_n40C_1v95  +15.926     +0.099     0.393 / 1.5  +15.926    +0.073    0.393 / 1
==============  ============  ==========  =========  ===========  =========  ========  =========
