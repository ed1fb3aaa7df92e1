Release 1.1: A0, B0 and the 1.25 GHz speed grade
=================================================

Run r36: a fresh clone running make signoff with the release bars
-----------------------------------------------------------------

Run r36 cloned commit 507b1df into an empty folder beside the project and ran,
with an empty ``HOME``::

    make -k -j3 signoff SIGNOFF_FLAGS=--release

It started at 16:15:41 UTC. Make built every level of the three builds side by
side from synthesis to GDS (A0's layouts, B0's patched RTL, synthesis and
metal-only stage, and the grade's layouts with the lane's hold ECO, which runs
the sign-off command's ``parasitics`` check on the routed lane); the last GDS
was written at 16:26:53. Every DEF, the GDS of the grade's top and the grade
lane's fast view equal, byte for byte, those built in the project's own folder
for run r37, whose A0 and B0 DEF, GDS and views equal release 1.0's.

Make then ran the release runs one level at a time, A0 first. A whole top run
took about 55 minutes (most of it the DRC deck and LVS), so the nine runs in
make's order would have ended later than the run could go on. Once A0's top had its
verdict (17:53:30), that make was stopped before B0's lane had done more than
start, and the remaining targets ran one at a time in the same clone, the
grade's first::

    make signoff-1250-siit_lane SIGNOFF_FLAGS=--release   (and so on, one level after the other)

The own checks of all three builds ran in the same clone beside A0's runs
(``make -k own-checks own-checks-b0 own-checks-1250``, 1,544 s, exit 2).

Verdicts
--------

=================  ============  =============  ============  ===============  ===============  ============
figure             A0 lane       A0 map         A0 top        grade lane       grade map        grade top
=================  ============  =============  ============  ===============  ===============  ============
verdict            PASS          PASS           PASS          PASS             PASS             PASS
ended (UTC)        16:49         16:58          17:53         18:18            18:27            19:43
run time           about 21 min  about 9 min    about 55 min  1,485 s          547 s            4,582 s
setup slack (ps)   +21.3         +58.0          +32.7         +10.4            +14.7            +12.8
hold slack (ps)    +3.6          +3.1           +1.8          +0.5             +5.7             +4.4
power (mW, TT)     81.0          60.0           390.4         89.4             66.6             431.8
IR drop            0.318%        0.134%         0.526%        0.352%           0.147%           0.804%
=================  ============  =============  ============  ===============  ===============  ============

Every run passed the ``record`` check, which compares its figures with
``runs/signoff.csv`` (a slack within 2% of the period). A0's run times are
from the times its reports were written (make prints none); the grade's from
the loop that ran them. The grade's top reads its drop as 0.71% on VDD and
0.80% on VSS against 2%.

B0's partitions ran after the grade in the same clone: ``siit_lane_b0``
SIGNOFF PASS (30 passed, 1,526 s, ended 20:09; setup +21.3 ps, hold +3.6 ps,
81.0 mW, 0.318%) and ``siit_map_b0`` SIGNOFF PASS (30 passed, 578 s, ended
20:18; +57.2 ps, +2.9 ps, 60.0 mW, 0.135%), each with its ``frozen``
comparison against A0's final layout passing. The loop was stopped as B0's
top began (20:18:54).

Own checks (run r36, same clone)
--------------------------------

- A0: the lane's hold-repair share 5.04% (FAIL, the project row of release 1.0); every other target, totals, flat timing, the scan shift of 16, 8 and 80 chains and the four-state run pass, as in run r22.
- B0: the GDS comparison with A0 at every level, ``top-unchanged-b0``, flat timing and the spare reports pass; the lane's targets as A0's.
- The grade: targets pass at every level; totals FAIL at the top alone (20,645 placed cells, 0.4% over its plan) and flat timing FAIL on one reset path (-1.2 ps at SS), both open in ``signoff/pending`` (run r37); scan shift of all 80 chains and the four-state run pass.

The figures equal those of run r37 in the project's folder, on the same layouts.

Not run or not done
-------------------

- B0's top had no release run in r36: the loop was stopped before it, since a whole top run takes about 55 minutes and the run had to end. B0's layouts in r36 equal release 1.0's byte for byte (DEF, GDS and views, and ``make top-unchanged-b0`` and the GDS comparison pass in the same clone), and release 1.0's run r23 passed the B0 top with ``--release``; that is not a release run of this commit. The release is therefore not tagged ``v1.1``.
- The first make of r36 was stopped after A0's top, so ``make signoff`` did not run to its end as one command, and its exit status is that of the stop; the grade's three targets each exited 0.
- ``make handoff`` ran in the clone for A0 and the grade (``handoff-A0-LEVEL``, ``handoff-1250-LEVEL``); B0's needs B0's release runs.
- Between commit 507b1df and the commit that carries this record only documents, run records, the run table, the pending list's own-check rows and the class report's script changed; none is read by the layouts. The release runs read the pending list of 507b1df, which held only the A0 lane's own-check row; the two rows of the grade's own checks came after.
