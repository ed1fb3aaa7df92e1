Release 1.1: A0, B0 and the 1.25 GHz speed grade
=================================================

Release 1.1 is commit 411e202, tagged ``v1.1``. Its release run is run r38,
one ``make signoff`` of all nine levels from a fresh clone. Run r36, below it,
was an earlier release run of commit 507b1df, whose layouts are the same; it
was stopped before B0's top.

Run r38: the release run of record, one make signoff from a fresh clone
-----------------------------------------------------------------------

Run r38 cloned commit 411e202 into an empty folder beside the project and
ran, with an empty ``HOME``, one command::

    make -k -j3 signoff SIGNOFF_FLAGS=--release

It started at 20:52:29 UTC and ended at 01:11:05 UTC with exit status 2
(15,516 s, 4 h 19 min). Make built the three builds side by side from synthesis to GDS
(the last GDS at 21:03:16), then ran the sign-off command with the release
bars on one level at a time, A0's lane, map and top, then B0's, then the
grade's, and then the own checks of all three (``make -k own-checks
own-checks-b0 own-checks-1250``). Run times are from the creation of each
sign-off folder to its report (make prints no times).

================  ======================================  =========  ========  ===============  =========  ======
level             verdict (``--release``)                 ended      run time  setup / hold ps  power mW   IR
================  ======================================  =========  ========  ===============  =========  ======
siit_lane         SIGNOFF PASS, 29 passed                 21:29:12   1,556 s   +21.3 / +3.6     81.0       0.318%
siit_map          SIGNOFF PASS, 29 passed                 21:37:18   477 s     +58.0 / +3.1     60.0       0.134%
siit              SIGNOFF PASS, 30 passed                 22:24:48   2,845 s   +32.7 / +1.8     390.4      0.526%
siit_lane_b0      SIGNOFF PASS, 30 passed                 22:51:21   1,586 s   +21.3 / +3.6     81.0       0.318%
siit_map_b0       SIGNOFF PASS, 30 passed                 22:58:01   393 s     +57.2 / +2.9     60.0       0.135%
siit_b0           SIGNOFF PASS, 30 passed                 23:44:46   2,800 s   +32.7 / +1.8     390.4      0.526%
siit_lane_1250    SIGNOFF PASS, 29 passed                 00:08:10   1,398 s   +10.4 / +0.5     89.4       0.352%
siit_map_1250     SIGNOFF PASS, 29 passed                 00:15:54   457 s     +14.7 / +5.7     66.6       0.147%
siit_1250         SIGNOFF PASS, 30 passed                 01:08:05   3,125 s   +12.8 / +4.4     431.8      0.804%
================  ======================================  =========  ========  ===============  =========  ======

Not applicable in every run: antenna (the kit has no antenna rules), rebuilt
and faults; levels at the partitions; frozen everywhere but B0's partitions,
whose comparison with A0's final layout passed. Every run's ``record`` check
compared its figures with ``runs/signoff.csv``. IR is the larger of the two
rails' drops. The layouts are, byte for byte, those of runs r36 and r37: the
DEF, GDS and partition views of A0 and B0 match the checksums of release 1.0,
and the grade's DEF, GDS and lane view match the r36 clone's.

Own checks (the end of the same command): the exit status 2 is theirs, from
the three known misses, each a row of the pending list of commit 411e202:

- A0: the lane's hold-repair share, 2,554 of 50,693 placed cells, 5.04% against 5% (FAIL); every other target, totals, flat timing in both modes at both corners, the scan shift of 16, 8 and 80 chains and the four-state run pass, as in run r22.
- B0: the lane's targets as A0's; ``top-unchanged-b0`` (the B0 top's DEF equals A0's), the GDS comparison with A0 at every level, flat timing and the spare reports pass.
- The grade: targets pass at every level; totals FAIL at the top alone (20,645 placed cells, +0.4% on its plan of 20,554; the sum 250,221 against 253,384 passes); flat timing FAIL at the slow corner in ``func`` alone, -1.2 ps on ``core_rst_n`` into ``u_core_reset_apb_sync.stage1`` (``func`` at FF and ``shift`` at both corners pass, hold +5.7 ps); scan shift of all 80 chains and the four-state run pass.

Sign-off's ``equiv`` check passed at every level (6 of 6 items). The
project's own equivalence targets (``make equiv-LEVEL_1250``) are not part of
``make signoff`` and did not run in r38; run r37 proved them on the same
layouts.

``make handoff-A0-LEVEL handoff-B0-LEVEL`` (47 s, exit 0) and
``make handoff-1250-LEVEL`` (36 s, exit 0) wrote the views of all three builds
in the same clone, after the sign-off runs of each.


Run r36: an earlier release run of commit 507b1df, stopped after A0's top
------------------------------------------------------------------------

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

In run r38:

- The own checks' three misses above stay open (exit status 2). The grade's two were mended after commit 411e202 on the main line (run r39, closure record of the grade), which release 1.1 does not carry.
- ``make handoff`` ran as its nine targets, one revision after another, not as one command.

In run r36 (all done again by r38):

- B0's top had no release run: the loop was stopped before it, since a whole top run takes about 55 minutes and the run had to end.
- The first make was stopped after A0's top, so ``make signoff`` did not run to its end as one command; the grade's three targets each exited 0.
- ``make handoff`` ran in the clone for A0 and the grade only.
- r36 ran commit 507b1df; between it and 411e202 only documents, run records, the run table, the pending list's own-check rows and the class report's script changed, none of them read by the layouts.
