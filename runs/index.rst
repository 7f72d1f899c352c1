Runs
====

Each row is a run that decided something. Slack is at the slow corner
(ss, 1.60 V, 100 C) with 5% OCV and 0.37 ns of setup uncertainty; before the
clock tree the clocks are ideal. Area is standard-cell area without taps, with
the spare cells from run 10 on.

====  =====================================  ===============  ========  ======  ======  ========  =====  ===========
Run   Netlist                                Stage reached    WNS ns    TNS ns  Hold    Overflow  DRC    Area um2
====  =====================================  ===============  ========  ======  ======  ========  =====  ===========
01    16 entries, 51,501 cells               synthesis        n/a       n/a     n/a     n/a       n/a    629,250
01    12 entries, 45,972 cells               synthesis        n/a       n/a     n/a     n/a       n/a    591,984
02    16 entries, 51,501 cells               placement        +0.42     0       n/a     n/a       n/a    760,253
03    12 entries, 45,972 cells               placement        +0.09     0       n/a     n/a       n/a    742,146
04    12 entries, 46,554 cells               routed, GDS      +0.752    0       +0.106  3 edges   0      773,049
05    run 04 layout                          sign-off         +0.771    0       +0.101  n/a       0      773,160
06    frozen outline, 46,546 cells           sign-off         +0.789    0       +0.090  4 edges   0      772,632
07    frozen outline, 46,546 cells           sign-off         +0.917    0       +0.099  0 edges   0      780,028
08    ECO on run 07, 60 ps, 1.0 ns           ECO sign-off     +0.917    0       +0.073  n/a       0      780,348
09    clean checkout, both revisions         sign-off, both   +0.917    0       +0.099  0 edges   0      780,028
10    port regions and spares, both          checks, no DRC   +0.503    0       +0.074  27 edges  0      797,640
11    clean checkout, release 1.1            sign-off, both   +0.503    0       +0.074  27 edges  0      797,637
12    metal-only on the run 11 ECO           sign-off         +0.505    0       +0.070  n/a       0      798,929
13    clean checkout, release 1.2            sign-off, three  +0.503    0       +0.074  27 edges  0      797,637
14    run 13 base, workload power            power report     n/a       n/a     n/a     n/a       n/a    797,637
15    clock-gated RTL, 45,585 cells          routed, ECO      +0.575    0       +0.071  53 edges  0      791,040
16    reset bypass kept, 45,960 cells        sign-off, three  +0.673    0       +0.075  21 edges  0      792,050
17    pins of release 1.2, 45,960 cells      sign-off, three  +0.821    0       +0.070  18 edges  0      789,151
18    clean checkout, release 1.3            sign-off, three  +0.821    0       +0.070  18 edges  0      789,151
19    run 18 layout in ``func_fast``         timing           -0.807    -96.5   n/a     n/a       n/a    789,151
20    fast-grade RTL, 48,906 cells           sign-off, two    +0.267    0       +0.044  25 edges  0      836,689
21    metal-only on the run 20 ECO           meco, checks     +0.138    0       +0.058  n/a       n/a    n/a
22    clean checkout, release 1.4            sign-off, three  +0.267    0       +0.044  25 edges  0      836,689
23    release 1.4, ECO and metal-only        release bars     +0.154    0       +0.057  n/a       0      836,861
24    clean checkout, release 1.4.1          release, three   +0.267    0       +0.044  25 edges  0      836,689
25    release 1.5 RTL, 49,565 cells          meco, checks     +0.293    0       +0.073  27 edges  0      842,432
26    clean checkout, release 1.5            sign-off, three  +0.293    0       +0.073  27 edges  0      842,432
27    release 1.6 RTL, 52,529 cells          meco, checks     +0.035    0       +0.052  57 edges  0      896,417
28    clean checkout, release 1.6            sign-off, three  +0.049    0       +0.017  57 edges  0      896,417
29    release 1.7 RTL, 52,764 cells          meco, checks     +0.146    0       +0.055  34 edges  0      n/a
30    clean checkout, release 1.7            base sign-off    +0.146    0       +0.055  34 edges  n/a    n/a
31    clean checkout, release 1.7            sign-off, three  +0.195    0       +0.045  69 edges  0      889,866
====  =====================================  ===============  ========  ======  ======  ========  =====  ===========

Records:

* `Run 01: first synthesis and the context entry count <r01_first_synthesis.rst>`_
* `Run 02: first placement on the plan's outline <r02_first_placement.rst>`_
* `Run 03: placement at 12 entries on the derived outline <r03_placement_12_entries.rst>`_
* `Run 04: clock trees, routing and GDS <r04_first_routed_layout.rst>`_
* `Run 05: first whole sign-off run <r05_first_signoff.rst>`_
* `Run 06: frozen outline and sign-off <r06_frozen_outline_signoff.rst>`_
* `Run 07: global-route overflow cleared on the frozen outline <r07_closure.rst>`_
* `Run 08: hold and transition ECO on the run 07 base <r08_eco.rst>`_
* `Run 09: release 1.0, both revisions from a clean checkout <r09_release.rst>`_
* `Run 10: port registers at their pins, spare cells and the ECO on the new base <r10_release_1_1_layout.rst>`_
* `Run 11: release 1.1, both revisions from a clean checkout <r11_release.rst>`_
* `Run 12: the metal-only revision on the spare cells <r12_metal_only_revision.rst>`_
* `Run 13: release 1.2, three revisions from a clean checkout <r13_release.rst>`_
* `Run 14: workload power of the release 1.2 base <r14_power_measure.rst>`_
* `Run 15: the clock-gated base, its ECO revision and the metal-only stage <r15_clock_gated_layout.rst>`_
* `Run 16: reset bypass kept whole, port registers pulled in, three revisions signed off <r16_release_1_3_signoff.rst>`_
* `Run 17: the pins of release 1.2, spares judged on the legal placement, the metal-only hold delay <r17_release_1_2_pins.rst>`_
* `Run 18: release 1.3, three revisions from a clean checkout <r18_release.rst>`_
* `Run 19: release 1.3 timed in the fast grade <r19_fast_grade_measure.rst>`_
* `Run 20: the fast grade laid out and signed off <r20_fast_grade_layout.rst>`_
* `Run 21: the metal-only stage on the release 1.4 layout, the STATUS term behind the fire mux <r21_metal_only_fire_mux.rst>`_
* `Run 22: release 1.4, three revisions from a clean checkout <r22_release.rst>`_
* `Run 23: release bars of the ECO and metal-only revisions, earlier releases rebuilt <r23_release_bars_and_earlier_releases.rst>`_
* `Run 24: release 1.4.1, the design testbench at the release mutant bar <r24_release_1_4_1_testbench.rst>`_
* `Run 25: release 1.5, the mended event order and read slots laid out <r25_release_1_5_layout.rst>`_
* `Run 26: release 1.5, three revisions from a clean checkout <r26_release_1_5.rst>`_
* `Run 27: release 1.6, reads answered from the write queues laid out <r27_release_1_6_layout.rst>`_
* `Run 28: release 1.6, three revisions from a clean checkout <r28_release_1_6.rst>`_
* `Run 29: release 1.7, the event being written after a reset laid out <r29_release_1_7_layout.rst>`_
* `Run 30: release 1.7 from a clean checkout, stopped on the reset port <r30_release_1_7_reset_port.rst>`_
* `Run 31: release 1.7, three revisions from a clean checkout <r31_release_1_7.rst>`_
