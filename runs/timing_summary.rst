Timing summary of the revisions
===============================

Worst setup and hold slack, in ns, and the worst slew against its limit,
from the sign-off reports of run 26 for the three revisions of release 1.5.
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
``func``        ss_100C_1v60  +1.461      +0.324     0.896 / 1.5  +1.461     +0.329    0.678 / 1.0  +1.461      +0.329     0.678 / 1.0
``func``        tt_025C_1v80  +2.922      +0.141     0.583 / 1.5  +2.812     +0.135    0.412 / 1.0  +2.812      +0.135     0.412 / 1.0
``func``        ff_n40C_1v95  +3.303      +0.073     0.413 / 1.5  +3.230     +0.061    0.286 / 1.0  +3.230      +0.061     0.286 / 1.0
``func_fast``   ss_100C_1v60  +0.293      +0.324     0.896 / 1.5  +0.088     +0.329    0.678 / 1.0  +0.088      +0.329     0.678 / 1.0
``func_fast``   tt_025C_1v80  +1.295      +0.141     0.583 / 1.5  +1.185     +0.135    0.412 / 1.0  +1.185      +0.135     0.412 / 1.0
``func_fast``   ff_n40C_1v95  +1.676      +0.073     0.413 / 1.5  +1.603     +0.061    0.286 / 1.0  +1.603      +0.061     0.286 / 1.0
``scan_shift``  ss_100C_1v60  +10.552     +0.324     0.896 / 1.5  +10.552    +0.329    0.678 / 1.0  +10.043     +0.329     0.678 / 1.0
``scan_shift``  tt_025C_1v80  +14.937     +0.141     0.583 / 1.5  +14.937    +0.135    0.412 / 1.0  +14.582     +0.135     0.412 / 1.0
``scan_shift``  ff_n40C_1v95  +16.483     +0.073     0.413 / 1.5  +16.483    +0.061    0.286 / 1.0  +16.269     +0.061     0.286 / 1.0
==============  ============  ==========  =========  ===========  =========  ========  ===========  ==========  =========  ===========
