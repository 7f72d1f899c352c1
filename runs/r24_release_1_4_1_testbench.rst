Run 24: release 1.4.1, the design testbench at the release mutant bar
=====================================================================

Release 1.4 was signed off in ordinary runs, but ``signoff run --release``
failed its mutant bar on all three configurations (runs 22 and 23). At a
release only the design's testbench counts, and it caught 25 of the 30 drawn
mutants against a bar of 26. Mutant 3 needs a layer 3 radius whose bits 9:7
are all 1, mutant 25 flips ``roi_data`` while ``roi_valid`` is low, and
mutants 1, 10 and 28 need a write-queue entry refilled while an older entry
waits. Release 1.4.1 changes the testbench only. The RTL stays at
``d8a42b9`` and the layouts, netlists and views are those of release 1.4.

Testbench change
----------------

``git diff 3b92c0d -- tb/karst_roi_tb.sv`` shows 133 added lines and no
removed or changed line, so no existing line needed a change. Every run,
plusargs entry, case, check, assertion and watchdog of release 1.4 stays,
and the ``workload`` stimulus is the same.

* Every run checks that ``roi_data`` and ``ref_data`` change only at an edge
  that loads a record or track, as the interface specification states in
  its section Output order, and only just after a rising edge of ``clk``. A
  core reset returns the output buffers to their reset state, which can act
  up to the third edge after ``rst_n`` falls, so an edge is not judged when
  ``rst_n`` was low at it or at one of the two edges before. The interface
  specification gives no such rule for ``s_axi_rdata`` while
  ``s_axi_rvalid`` is low, so it is not checked there.
* The ``axi`` run, once its own case has drained, clears the counters and
  runs the case ``axi_radii``. It holds the eight radius stages of the second
  testbench's ``radius_digits`` run, with new radii written before each
  event, and every layer's radius takes bits 9:7 = 111 in one of them (985,
  2968, 1000 and 975 for layers 0 to 3).
* The ``handover`` run then runs ``handover_age``, the stimulus of
  ``queue_age``. The ROI link stays stalled until the hit stream has been
  quiet for 300 cycles, exactly two records are let out with the held count
  checked before (8) and after (10), and the link then takes one record in
  six cycles.
* Each phase ends with every output compared with the model, the counters
  of its case and ``STATUS`` of the idle engine.

``model/gen_cases.py`` writes the two new cases. Their events follow the
last event of the run's own case, and the generator checks with the
reference model that each phase gives the same outputs after that case as on
its own. The twelve locked cases and the second testbench's cases came out
byte-identical.

Each new check was seen to fail. Mutant numbers are those of sign-off's
draw, and their lines come from its mutant check on commit ``773c59c``. The
bad inputs were scratch copies outside the repository, each run with the
bench of that commit:

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Check
     - Mutant or bad input
     - Failing line
   * - ``roi_data`` holds between loads
     - mutant 25
     - ``roi_data changed from dfffffffffff to ffffffffffff at an edge that loads no record (roi_valid 0 to 0, roi_ready 1)`` at cycle 12 of ``core_reset``
   * - data changes only at ``clk`` edges
     - RTL copy whose ROI output register takes its value 1 ns after the edge
     - ``roi_data or ref_data changed between clk edges`` at cycle 58 of ``workload``
   * - ``ref_data`` holds between loads
     - RTL copy whose head register flips ``ref_data[0]`` while nothing loads
     - ``ref_data changed from 000000000000000000000001 to 000000000000000000000000 at an edge that loads no track (ref_valid 0 to 0, ref_ready 1)`` at cycle 12 of ``workload``
   * - ``axi_radii`` outputs
     - mutant 3
     - ``ROI record 51: expected ddf2619ec040 (event 13 layer 3 phi2 7974 w2 25 zc -320 wz 64) seen ddcb519ec040 (event 13 layer 3 phi2 7349 w2 25 zc -320 wz 64)``
   * - ``handover_age`` outputs
     - mutant 1 (10 and 28 alike)
     - ``refined track 26: expected 9f350000000000ff48000000 (event 9 m1 1111 ...) seen 9d350000000000ff49000800 (event 9 m1 1101 ...)``
   * - held records before the release
     - RTL copy with a 12-entry ROI buffer
     - ``12 ROI records held at the stalled link, expected 8``
   * - taken and held after it
     - RTL copy with a 9-entry ROI buffer
     - ``2 ROI records taken and 6 held, expected 2 and 10``
   * - phase scoreboard complete
     - ``axi_radii`` with one more ROI record
     - ``scoreboard at ROI record 128 of 129 in case axi_radii``
   * - phase scoreboard complete
     - ``axi_radii`` with one more refined track
     - ``scoreboard at refined track 32 of 33 in case axi_radii``
   * - phase counters
     - ``axi_radii`` expecting 129 hits
     - ``HIT_COUNT 128, expected 129``
   * - phase ``STATUS``
     - ``axi_radii`` expecting a busy engine
     - ``read 008: 00000001 with response 00, expected 00000000 with 00``
   * - staged configuration writes
     - ``axi_radii`` writing an RO register
     - ``write 00000502 to 060: response 10, expected 00``

Mutants 10 and 28 fail the same refined-track compare of ``handover_age``.

A review of the first version of the change, which the first clean-checkout
run took, found that the hold check rested only while the ``rst_n`` pin was
low and gave a wrong reason for it (the data registers have no reset), and
that a data change between clock edges went unseen. That run was stopped
during the base sign-off, and commit ``773c59c`` brought the reset edges of
the interface specification and the between-edge check.

Checks before the release run
-----------------------------

On the working tree at commit ``773c59c`` (the testbench of the release),
with release 1.4's build:

==========================================  ======================================================
Check                                       Result
==========================================  ======================================================
sign-off ``lock,design,bench,coverage``     PASS, 12 runs BENCH PASS, lines and branches 100.0%
                                            by the design's testbench alone, one exclusion as
                                            before (the ``test_mode`` bypass of
                                            ``karst_reset_sync``)
sign-off ``mutants`` (both benches count)   PASS, 100.0% of 30 and of 20 by the design's testbench
                                            alone, which is what binds at a release
sign-off ``gatesim``, base                  PASS, 24 of 24 items (every run on the synthesized and
                                            final netlists)
==========================================  ======================================================

The bench figures did not move: ``track_interval`` 15.994, ``hit_interval``
1.000, ``roi_latency`` 32 and ``held_hit_interval`` 1.000, as recorded, so
``runs/signoff.csv`` was not recorded again.

Release run
-----------

A fresh clone of commit ``084da71``, with an empty build folder, ran::

    make signoff SIGNOFF_CORES=14 SIGNOFF_ARGS=--release

It rebuilt the three revisions from the frozen RTL, ran the own checks of
each and then ran sign-off with the release bars on all three
configurations. The netlists and DEFs came out byte-identical to run 22's,
and the GDS files differ from run 22's only in the date fields of their
library and structure headers. Every own check passed: the bench from a
random register start (12 of 12 runs), the placed netlist's equivalence, the
scan shift and reset simulations of the three routed netlists, the ECO stage
and its disturbance checks, the metal-only splice, timing and checks, and the
metal-only bench runs. ``make ir-fast`` gave 92.895 mW and 0.213% with
``func_fast`` activity, as in run 22.

Lines from the three reports::

    PASS  bench        16 of 16 items passed, 91 s
    PASS  gatesim      24 of 24 items passed, 304 s
    PASS  mutants      2 of 2 items passed, 348 s
            all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent, 1 set aside)
            control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent, 1 set aside)
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS karst_roi: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  gatesim      24 of 24 items passed, 292 s
    PASS  mutants      2 of 2 items passed, 359 s
            all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent, 1 set aside)
            control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent, 1 set aside)
    PASS  frozen       6 of 6 items passed, 469 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS karst_roi_eco: 31 passed; not applicable: rebuilt, levels, faults

    PASS  gatesim      24 of 24 items passed, 334 s
    PASS  mutants      2 of 2 items passed, 384 s
            all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent, 1 set aside)
            control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent, 1 set aside)
    PASS  frozen       11 of 11 items passed, 505 s
    PASS  faults       16 of 16 items passed, 236 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS karst_roi_meco: 32 passed; not applicable: rebuilt, levels

At a release the second testbench does not count, so the mutant figures are
the design testbench's alone. The mutant check names ``handover`` for
mutants 1, 10 and 28, ``axi`` for mutant 3 and ``core_reset`` for mutant 25.
Mutant 1 inverted one free flag of write queue 3, mutant 3 read triplet 111
of radius digit 4 of layer 3 as 011, mutant 10 stopped the clock of one
write-queue entry, mutant 25 flipped ``roi_data`` bit 45 while no record
loaded, and mutant 28 held one bin bit of a write-queue entry at 0. The
twelve runs took
0.75, 0.96 and 1.16 s of simulation on the RTL in the three bench checks
(``rtl_simulation_s``, base, ECO and metal-only), against the 40 s that the
bench may take.

The sign-off figures equal those of run 22 and ``runs/signoff.csv``, which
the record check confirmed on each configuration: ``func`` setup +1.486 ns,
``func_fast`` setup +0.267 ns, hold +0.044 ns, 84.96 mW and 0.199% IR drop
in the base, and ``func_fast`` setup +0.154 ns and hold +0.057 ns in the ECO
and metal-only revisions. The rows of ``runs/timing_summary.rst`` came out unchanged, and
only its text now names run 24. The whole ``make signoff`` took 2 hours 34
minutes, longer than run 22's 123 minutes, because CI ran beside the base
sign-off.

CI
--

``.ci/run`` with an empty ``HOME`` in a fresh clone of ``084da71`` passed 22
of 22 steps in 20 minutes, while the release run's base sign-off ran beside
it. The design bench's own steps took 51 s (lock, design and bench) and 230 s
(mutants).

What was not done
-----------------

* The new checks were shown failing on the RTL and on bad cases with
  Verilator, not on netlists.
* ``s_axi_rdata`` has no hold check, because the interface specification
  leaves it free while ``s_axi_rvalid`` is low.
* The data hold check rests while ``rst_n`` is low, so a change of the data
  outputs inside a core reset is not judged.
* The second testbench keeps its four runs. Its ``queue_age`` and
  ``radius_digits`` stimulus now also runs in the design's testbench.
* The local CI run shared the machine with the release run, so its 20
  minutes are not a measure of ``make ci``'s time. The CI of the landing
  gives that figure.
