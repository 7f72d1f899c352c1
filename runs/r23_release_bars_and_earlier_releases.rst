Run 23: release bars of the ECO and metal-only revisions, earlier releases rebuilt
==================================================================================

This run finished what run 22 left unrun. It ran the release bars of the ECO
and metal-only configurations at the release 1.4 commit, traced the extra
item of the frozen check, and rebuilt the layouts of releases 1.0 to 1.3
from their own commits.

Release bars
------------

``signoff run --release`` ran on ``signoff/karst_roi_eco.toml`` and then on
``signoff/karst_roi_meco.toml`` in the clone of run 22, at commit
``3b92c0d``, on that run's build, one after the other with eight workers.
Each failed the mutant bar alone, as the base did in run 22, and the record
check found every figure equal to ``runs/signoff.csv``::

    FAIL  mutants      1 of 2 items passed, 714 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL karst_roi_eco (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults

    FAIL  mutants      1 of 2 items passed, 766 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL karst_roi_meco (not signed off): 31 passed; failed: mutants; not applicable: rebuilt, levels

The survivors are mutants 1, 3, 10, 25 and 28 in all three configurations,
the same as in the base's release run (run 22). The
second testbench catches all five, but it does not count at a release. The
design's testbench has no case with a layer 3 radius whose bits 9:7 are all
1 (mutant 3) and does not check ``roi_data`` while ``roi_valid`` is low
(mutant 25), and its run list is full. The bar therefore stays missed by one
mutant in each revision until that testbench gains such a case or check.

Frozen check
------------

The frozen check writes the two layouts that it compares as DEFs in its own
output folder (``frozen/start.def`` and ``frozen/final.def``). The script
``scripts/def_net_changes.py`` compares their nets by connections and wire
pieces in any order, and counts the fill shapes. It stops on a file that
ends inside a section or holds another net count than it declares, as it
did on a copy of the final DEF cut short in its nets. Run on
the check's files of run 22::

    python3 scripts/def_net_changes.py build/signoff_meco/frozen/start.def build/signoff_meco/frozen/final.def --list

=============  ============  =============  ===  ==================  ======================
Revision       Check counts  Nets changed   New  Reordered only      Fill shapes
=============  ============  =============  ===  ==================  ======================
ECO            284           256            27   7                   866,266 to 866,416
Metal-only     21            12             8    0                   866,416 to 866,373
=============  ============  =============  ===  ==================  ======================

The special nets are equal in both. In the metal-only revision the 20 nets
are exactly the stage's list (8 new, 8 branched, 4 rerouted). The
connections in the check's netlists (``start.v`` and ``final.v``) change on
those 20 nets and no other. In both revisions the check counts one item more
than the nets that changed, and in both the only other section that differs
is the fill. Nets written in another order only do not count, because the
ECO count would then be 291. So the extra item is not a net of the design.
It goes with the change of fill, as in runs 13, 18 and 20, where the count
was also one above the stage's. The check's report gives only the count, so
the name of the item is not known.

Earlier releases
----------------

Each release commit was cloned and built from an empty build folder with
``make layout-all``, then ``make eco-all`` and ``make eco-checks``, and for
releases 1.2 and 1.3 ``make meco-all`` and ``make meco-checks``. Sign-off's
placement and routing checks then gave the base's cell area and wire
length, against the figures that each release recorded in its
``runs/signoff.csv``.

=======  ============  ==========  ==================  ======================  ================================
Release  Commit        Base build  Base cell area um2  Base wire length um     ECO and metal-only stages
=======  ============  ==========  ==================  ======================  ================================
1.0      ``06d6024``   222 s       780,030 (780,028)   4,226,500 (4,226,490)   ECO 68 added, 122 resized
1.1      ``1d173f8``   262 s       797,640 (797,637)   4,561,200 (4,561,190)   ECO 237 added, 233 resized
1.2      ``2143a24``   285 s       797,640 (797,637)   4,561,200 (4,561,190)   as 1.1, metal-only 19 nets
1.3      ``2c3b3f0``   262 s       789,150 (789,151)   4,720,300 (4,720,320)   ECO 32 added, 50 resized,
                                                                               metal-only 25 nets
=======  ============  ==========  ==================  ======================  ================================

The recorded figures are in parentheses. Sign-off prints five significant
digits, and every figure agrees to them. Each build also redrew the routed
picture, and each equals the picture committed at its release byte for byte. The ECO and metal-only
stages made the changes that runs 08, 10, 12 and 18 record, and every
``eco-checks`` and ``meco-checks`` passed. Sign-off was not run in full on
the earlier releases.

CI
--

``.ci/run`` in a fresh clone of commit ``da65557`` with an empty HOME passed
22 of its 22 steps.
