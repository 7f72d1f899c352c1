Timing summary of the revisions
===============================

Worst setup and hold slack, in ns, and the worst slew against its limit,
from the sign-off reports of run 17 for the three revisions of release 1.3. Each slack is the worst of the register
and port paths of its mode and corner. The base revision has 40 ps of hold
uncertainty and a 1.5 ns transition limit, the ECO and metal-only revisions
60 ps and 1.0 ns. The table is written by ``scripts/timing_summary.py`` from
``build/signoff/report.json``, ``build/signoff_eco/report.json`` and
``build/signoff_meco/report.json`` (``make signoff`` writes it to
``build/timing_summary.rst``), and is copied here unchanged.

==============  ============  ==========  =========  ===========  =========  ========  ===========  ==========  =========  ===========
Mode            Corner        Setup base  Hold base  Slew base    Setup eco  Hold eco  Slew eco     Setup meco  Hold meco  Slew meco  
==============  ============  ==========  =========  ===========  =========  ========  ===========  ==========  =========  ===========
``func``        ss_100C_1v60  +0.821      +0.316     1.039 / 1.5  +0.617     +0.348    0.686 / 1.0  +0.617      +0.348     0.686 / 1.0
``func``        tt_025C_1v80  +2.503      +0.143     0.620 / 1.5  +2.503     +0.137    0.407 / 1.0  +2.503      +0.137     0.407 / 1.0
``func``        ff_n40C_1v95  +3.078      +0.070     0.430 / 1.5  +3.078     +0.056    0.284 / 1.0  +3.078      +0.056     0.284 / 1.0
``scan_shift``  ss_100C_1v60  +9.224      +0.316     1.039 / 1.5  +9.216     +0.348    0.686 / 1.0  +9.210      +0.348     0.686 / 1.0
``scan_shift``  tt_025C_1v80  +14.170     +0.143     0.620 / 1.5  +14.170    +0.137    0.407 / 1.0  +14.150     +0.137     0.407 / 1.0
``scan_shift``  ff_n40C_1v95  +15.998     +0.070     0.430 / 1.5  +15.998    +0.056    0.284 / 1.0  +15.996     +0.056     0.284 / 1.0
==============  ============  ==========  =========  ===========  =========  ========  ===========  ==========  =========  ===========
