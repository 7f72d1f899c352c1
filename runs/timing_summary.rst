Timing summary of the revisions
===============================

Worst setup and hold slack, in ns, and the worst slew against its limit,
from the sign-off reports of run 31 for the three revisions of release 1.7.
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
``func``        ss_100C_1v60  +1.494      +0.200     0.640 / 1.5  +1.495     +0.180    0.640 / 1.0  +1.494      +0.180     0.640 / 1.0
``func``        tt_025C_1v80  +2.829      +0.099     0.386 / 1.5  +2.804     +0.079    0.386 / 1.0  +2.804      +0.079     0.386 / 1.0
``func``        ff_n40C_1v95  +3.263      +0.045     0.268 / 1.5  +3.264     +0.025    0.268 / 1.0  +3.264      +0.025     0.268 / 1.0
``func_fast``   ss_100C_1v60  +0.195      +0.200     0.640 / 1.5  +0.133     +0.180    0.640 / 1.0  +0.133      +0.180     0.640 / 1.0
``func_fast``   tt_025C_1v80  +1.202      +0.099     0.386 / 1.5  +1.177     +0.079    0.386 / 1.0  +1.177      +0.079     0.386 / 1.0
``func_fast``   ff_n40C_1v95  +1.636      +0.045     0.268 / 1.5  +1.637     +0.025    0.268 / 1.0  +1.637      +0.025     0.268 / 1.0
``scan_shift``  ss_100C_1v60  +10.545     +0.200     0.640 / 1.5  +10.548    +0.180    0.640 / 1.0  +10.545     +0.180     0.640 / 1.0
``scan_shift``  tt_025C_1v80  +14.734     +0.099     0.386 / 1.5  +14.735    +0.079    0.386 / 1.0  +14.734     +0.079     0.386 / 1.0
``scan_shift``  ff_n40C_1v95  +16.276     +0.045     0.268 / 1.5  +16.275    +0.025    0.268 / 1.0  +16.275     +0.025     0.268 / 1.0
==============  ============  ==========  =========  ===========  =========  ========  ===========  ==========  =========  ===========
