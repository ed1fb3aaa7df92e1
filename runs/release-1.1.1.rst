Release 1.1.1
=============

Release 1.1.1 is commit ef742fe, tagged ``v1.1.1``. It is release 1.1 with the
grade top of the main line (run r39): the top's reset pins ``core_rst_n`` and
``apb_presetn`` enter through an LVT BUFx4 port buffer, which mends the two
own checks that failed in release 1.1 (the grade's flat timing, -1.2 ps on
``core_rst_n``, and the top's totals, 0.4% over its plan). Nothing else
changed: A0's and B0's layouts are release 1.0's, and the grade's partitions
release 1.1's. Its pending list holds one row, the A0 and B0 lane's
hold-repair share of 5.04%, which stays with release 1.0.

Run r41: the release run from a fresh clone
-------------------------------------------

Run r41 cloned commit ef742fe into an empty folder beside the project and
ran, with an empty ``HOME``, one command::

    make -k -j3 signoff SIGNOFF_FLAGS=--release

followed by ``make handoff`` in the same clone. Make built the three builds
side by side from synthesis to GDS, ran the sign-off command with the release
bars on one level at a time (A0's lane, map and top, then B0's, then the
grade's), and then the own checks of all three builds.

Layouts
~~~~~~~

Every level's DEF and GDS, the partitions' Liberty views and LEF abstracts (42
files) came out byte for byte those in the project's folder at the start of
the run, whose A0 and B0 files runs r37 and r38 had found equal to release
1.0's, whose grade partitions are release 1.1's (run r37), and whose grade top
is run r39's. The checksums, kept here so that later releases can be compared
with them directly:

===========  ==================  ==================  ==========================================
level        DEF (sha256, first  GDS                 the same as
             16 hex digits)
===========  ==================  ==================  ==========================================
A0 lane      caf7d9d2608b6554    c78bf09bc38d3eb8    release 1.0
A0 map       afeadf9d42a88b95    e3eb1d0397e4e484    release 1.0
A0 top       80eed5d1b456cedc    f53517f75cb59786    release 1.0
B0 lane      d2afbf23ab2fb9de    f12192f128ade207    release 1.0
B0 map       419c698138a0b8c7    2df5752bdfe7a68d    release 1.0
B0 top       80eed5d1b456cedc    fed3f4589ed8bc49    release 1.0
grade lane   2ef4a0060c90e49b    7ebe47b4eb5e4eee    release 1.1
grade map    c66c5088aef2fa30    5e1f367ddff5e59e    release 1.1
grade top    5c1331756dffdfbc    9bac5ede32c530f7    main line run r39 (release 1.1 had r37's)
===========  ==================  ==================  ==========================================

B0's top DEF equals A0's (B0 changes wires of the partitions only). A mistyped
command in a scratch session replaced the machine's ``/dev/null`` with a link
for about 40 s at 02:51:43 UTC, while this run built its layouts; every
layout file came out as listed, so nothing that the run built was affected.

Verdicts
~~~~~~~~

The run started at 02:41:50 UTC and make ended at 07:01:54 UTC, exit status 2
(15,604 s, 4 h 20 min); the layouts took about 11 minutes, then make ran the
nine release runs and the own checks. Run times are from the creation of
each sign-off folder to its report.

================  ======================================  =========  ========  ===============  =========  =======
level             verdict (``--release``)                 ended      run time  setup / hold ps  power mW   IR     
================  ======================================  =========  ========  ===============  =========  =======
siit_lane         SIGNOFF PASS, 29 passed                 03:18:26   1,528 s   +21.3 / +3.6     81.0       0.318% 
siit_map          SIGNOFF PASS, 29 passed                 03:29:49   675 s     +58.0 / +3.1     60.0       0.134% 
siit              SIGNOFF PASS, 30 passed                 04:29:05   3,552 s   +32.7 / +1.8     390.4      0.526% 
siit_lane_b0      SIGNOFF PASS, 30 passed                 04:54:10   1,498 s   +21.3 / +3.6     81.0       0.318% 
siit_map_b0       SIGNOFF PASS, 30 passed                 05:01:30   430 s     +57.2 / +2.9     60.0       0.135% 
siit_b0           SIGNOFF PASS, 30 passed                 05:46:31   2,696 s   +32.7 / +1.8     390.4      0.526% 
siit_lane_1250    SIGNOFF PASS, 29 passed                 06:06:49   1,213 s   +10.4 / +0.5     89.4       0.352% 
siit_map_1250     SIGNOFF PASS, 29 passed                 06:14:06   430 s     +14.7 / +5.7     66.6       0.147% 
siit_1250         SIGNOFF PASS, 30 passed                 06:59:41   2,730 s   +24.6 / +3.6     431.3      0.674% 
================  ======================================  =========  ========  ===============  =========  =======

Not applicable in every run: antenna (the kit has no antenna rules), rebuilt
and faults; levels at the partitions; frozen everywhere but B0's partitions,
whose comparison with A0's final layout passed. Every run's ``record`` check
compared its figures with ``runs/signoff.csv`` and passed. IR is the larger of
the two rails' drops. The grade top's figures are those of run r40 on the
same layout, now in a release run.

Own checks
~~~~~~~~~~

The exit status 2 is the own checks', from one known miss, the row of the
release's pending list:

- A0: the lane's hold-repair share, 2,554 of 50,693 placed cells, 5.04% against 5% (FAIL). Every other target passes (map 1.74% and top 4.14% hold repair, SLVT 12.37 / 7.64 / 2.68%), totals 247,957 against the plan of 257,080, flat timing +15.0 / +5.5 ps, the scan shift of 16, 8 and 80 chains and the four-state run pass.
- B0: ``top-unchanged-b0``, the GDS comparison with A0 at every level, flat timing (+15.0 / +3.7 ps) and the spare reports pass.
- The grade: targets pass at every level (hold repair 4.78 / 3.55 / 2.90%, SLVT 16.87 / 22.02 / 5.73%); totals PASS, 249,538 placed cells against the grade's plan of 253,384, the top 19,962 against 20,554; flat timing PASS in both modes at both corners, setup +11.7 ps (func, slow) and hold +5.3 ps (fast); scan shift of all 80 chains and the four-state run pass.

These are the two checks that failed in release 1.1 (flat setup -1.2 ps on
``core_rst_n``, the top 0.4% over its plan); both pass here, from a fresh clone.

Hand-off
~~~~~~~~

``make handoff`` then ran as one command in the same clone (with the empty
``HOME``), 52 s, exit 0, and wrote the views of A0, B0 and the grade to
``build/handoff/REVISION/LEVEL``.

Not run or not done
~~~~~~~~~~~~~~~~~~~

- The project's own equivalence targets (``make equiv-LEVEL_1250``) are not part of ``make signoff`` and did not run in r41; sign-off's ``equiv`` check passed at every level. Run r39 proved the top's final netlist, and run r37 the partitions'.
- The A0 and B0 lane's hold-repair share (5.04%) stays open with release 1.0.
