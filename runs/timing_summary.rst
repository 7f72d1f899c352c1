Timing summary of the revisions
===============================

Worst setup and hold slack, in ns, and the worst slew against its limit,
from the sign-off reports of run 16 for the three revisions of release 1.3. Each slack is the worst of the register
and port paths of its mode and corner. The base revision has 40 ps of hold
uncertainty and a 1.5 ns transition limit, the ECO and metal-only revisions
60 ps and 1.0 ns. The table is written by ``scripts/timing_summary.py`` from
``build/signoff/report.json``, ``build/signoff_eco/report.json`` and
``build/signoff_meco/report.json`` (``make signoff`` writes it to
``build/timing_summary.rst``), and is copied here unchanged.

==============  ============  ==========  =========  ===========  =========  ========  ===========  ==========  =========  ===========
Mode            Corner        Setup base  Hold base  Slew base    Setup eco  Hold eco  Slew eco     Setup meco  Hold meco  Slew meco  
==============  ============  ==========  =========  ===========  =========  ========  ===========  ==========  =========  ===========
``func``        ss_100C_1v60  +0.673      +0.281     1.007 / 1.5  +0.673     +0.328    0.555 / 1.0  +0.670      +0.328     0.555 / 1.0
``func``        tt_025C_1v80  +2.334      +0.156     0.663 / 1.5  +2.334     +0.149    0.366 / 1.0  +2.334      +0.149     0.366 / 1.0
``func``        ff_n40C_1v95  +2.911      +0.075     0.464 / 1.5  +2.911     +0.061    0.255 / 1.0  +2.911      +0.061     0.255 / 1.0
``scan_shift``  ss_100C_1v60  +11.003     +0.281     1.007 / 1.5  +11.003    +0.328    0.555 / 1.0  +10.691     +0.328     0.555 / 1.0
``scan_shift``  tt_025C_1v80  +14.906     +0.156     0.663 / 1.5  +14.906    +0.149    0.366 / 1.0  +14.906     +0.149     0.366 / 1.0
``scan_shift``  ff_n40C_1v95  +16.480     +0.075     0.464 / 1.5  +16.480    +0.061    0.255 / 1.0  +16.480     +0.061     0.255 / 1.0
==============  ============  ==========  =========  ===========  =========  ========  ===========  ==========  =========  ===========
