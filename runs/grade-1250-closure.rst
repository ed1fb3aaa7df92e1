The 1.25 GHz speed grade: full layout and sign-off
==================================================

Runs r25 to r30, r32, r33, r35 and r37 built every level of the grade from its synthesis at 800 ps to
GDS and views (``make layouts-1250 views-siit_1250``), on the floorplans of the
1.125 GHz revisions, and ran the sign-off command on them, one whole run at a
time (``--only timing`` runs with their own ``--out`` beside them). The grade's
RTL is B0's RTL with no patch. Each run changed settings of the grade only
(``flow/LEVEL_1250/setup.tcl``) or added steps to the common layout scripts
that only a setting turns on; A0 and B0 were rebuilt after each such change,
and their DEF, GDS and timing views came out byte for byte the same
(checksums against the layouts of release 1.0, the last time at commit
b651a94 and again after the lane's changes of run r29).

What each run found and what it changed
---------------------------------------

r25, the first full layout (commit 0e2bd77, the trial's settings):

- Lane: sign-off setup -0.5 ps (``out_tready`` to ``skid_flags[0]``), slew up to 346 ps against 320 ps on four pins (a repair buffer 130 um from its loads after detailed routing), ``lkr_tag[0]`` with no port buffer, and the scan pins' functional budget of 0 ps refused by the ``sdc`` check ("max above 0"). Hold-repair cells 2,639, 5.17%.
- Changes: the scan pins take a nominal 50 ps in ``func``; the routed rounds mend slew and capacitance (``routed_repair_design``); every input that ``buffer_ports`` leaves bare gets a buffer; the lane's ingress data pins take an HB4xp67 delay cell as their port buffer (``port_buffer_cells``).

r26 (commit 37e5555):

- Map: -4.2 ps after routing on the bank response registers' outputs to the lookup response pins; the registers' clock gate put them 63 ps after the map's mean arrival at the slow corner, with SLVT at 24%.
- Top: -7.9 ps on ``in2_tready``, whose port buffer was the delay cell HB1xp67, the smallest buffer that the top's hold repair may use.
- Changes: the map's response and table result gate branches in SLVT (``gate_branch_vt``; fed one level earlier instead, the same outputs missed hold by 2.7 ps); the top's ``in<n>_tready`` port buffers a BUFx4.

r27 and r28:

- Lane: sign-off read hold 6 to 9 ps below the flow at ports with a minimum delay (r27: setup +13.0 ps, hold -2.9 ps at SS and -3.8 ps at FF; r28, with the routed hold repair aiming at 8 ps: +6.1 ps in the flow, -2.6 ps at FF, -2.0 ps at SS). Reading the parasitics once for each corner in the flow changed no slack. A session with the fast corner alone read 5 ps where the session with both corners read 12 to 16 ps, on the same paths: the port budgets count from the mean clock arrival, which differs between the two.
- Lane hold-repair cells rose to 3,005 and 3,145 (6.10%), with about 1,000 after the lookup slots' address registers, which write the header store: the SRAMs were clocked about 42 ps after those registers at the fast corner.
- Map: SIGNOFF PASS (r28, the map's layout since; recorded).
- Changes: the lane's SRAM clock buffers two levels above the nearest leaf (``sram_feed_levels``); the routed hold repair aims at 12 ps, may take setup down to 0 and goes on while hold is under 10 ps.

r29 (lane): the routed rounds ended at +0.22 ps setup and +1.9 ps hold in the flow, limited by ends that need both (the ``lkq_key`` outputs); the hold-repair cells fell to 2,288 (4.51%). Sign-off timing: setup +10.4 ps, hold -1.2 ps at FF (12 ends), -0.3 ps at SS (one end) and -0.6 ps at FF in the shift mode (four scan inputs). Three ways to mend the last ends were tried on this layout and not kept:

- a delay cell at every end under 12 ps (then 8 ps) of hold: 1,134 (860) cells, and setup fell to -9.5 ps;
- the same for ends of paths from input ports under 10 ps: 1,008 cells, 6.37% hold repair, setup -1.4 ps in the flow, and the failing ends read 12 to 16 ps in the flow, above that threshold;
- the delay cells and input buffers of port paths under 20 ps made RVT where the end kept 25 ps of setup: 1,532 cells, and setup fell to -40.8 ps, since RVT at 0.63 V is far slower than that margin allowed.

r30 was the layout of the grade at commit a16208f: the lane as in r29, the
map as in r28, and the top built against them.

r32 (lane, commit d38417b): a hold ECO after routing
----------------------------------------------------

Probes on the r30 lane, each a session of the place-and-route tool on the
routed database, took the 13 to 16 ps between the flow's reading of
``in_tdata[44]`` to ``u_ingress.west_data[44]`` and sign-off's (-1.2 ps at FF)
apart:

- both corners loaded, constraints read before the parasitics, as in the routed rounds: 12 to 16 ps;
- the fast corner alone, constraints before the parasitics: +4.9 ps; the port budgets' reference register, chosen by its clock arrival when the constraints are read, was chosen on estimated wires;
- the fast corner alone, parasitics first: +2.2 ps; the reference then stood 1.9 ps and the capturing register 3.5 ps earlier than in sign-off's report;
- the same on sign-off's own extraction of the layout (its ``parasitics`` check alone): -1.46 ps, against sign-off's -1.2 ps. The two extractions differ; Liberty's clock-gate conditions, which sign-off's copy of the libraries drops, changed nothing here.

So a last stage now runs after routing on levels that ask for it (the lane
alone): sign-off extracts the routed DEF; three sessions of one corner and one
mode (fast ``func``, fast ``shift``, slow ``func``) on that extraction list
the ends under 1 ps of hold, and at the slow corner the ends under 30 ps of
setup; one BUFx2 goes before each hold end that keeps 30 ps of setup, only the
new cells are legalized, and only the nets that they split are routed again
(``flow/common/hold_ends.tcl``, ``flow/common/hold_eco.tcl``, settings in
``flow/siit_lane_1250/hold_eco.tcl``). On the r30 lane it found 141 ends in
``func`` at FF, 36 in ``shift`` and 2 at SS, 143 in all, none of them short
of setup, and put a buffer before each (named ``holdN``, so the targets check
counts them as hold repair). The router left no violation.

Sign-off's timing checks on the result (``--only timing``): setup +10.4 ps as
before, hold +0.5 ps at FF and +1.5 ps at SS in both modes; the ``slack``
check failed only because the pending row of the hold misses now covered
nothing, and the row was taken out. The final netlists of lane and map are
equivalent to their synthesis (``make equiv-siit_lane_1250
equiv-siit_map_1250``, exit 0). Two bad inputs were each seen to stop the
stage: a list of ends with a slack that is no number, and lists without the
slow corner's session.

The stage changed ``final.tcl``, which now starts from the stage that the
level names; A0 and B0 rebuilt after it gave DEF, GDS and views byte for byte
equal to release 1.0's. Rebuilt once more after a change of the lists' header,
the lane's ECO DEF, final DEF, GDS and fast view were the same again.

r33 (top, whole sign-off on the r30 partitions, commit a16208f's layout)
------------------------------------------------------------------------

The first whole sign-off run of the grade's top, on the layout built against
the r30 lane and the r28 map: 28 checks passed (setup +16.6 ps, hold +1.4 ps,
IR, DRC, LVS, power 431.4 mW), and ``levels`` failed only because the lane's
own report (r30) said FAIL. Its figures were recorded (63 min).

r35 (top, rebuilt on the ECO'd lane, commit f70386a)
----------------------------------------------------

Built again from the committed files on the r32 lane, the top came out
otherwise than in r31: 1,951 hold-repair cells (9.03%, own targets check FAIL),
1,131 of them before the lanes' ``in_tdata`` pins, and sign-off's timing
checks found ``out3_tready`` to ``u_lane3/out_tready`` 6.6 ps short of setup at
SS, behind one of those cells. The lanes' new fast views were not the cause:
against views of the same lane without the ECO, no input's hold requirement
rose, and 144 fell (``in_tdata[44]`` from 102 to 90 ps). A top built at eight
threads instead of four gave the same 1,951 cells.

The cause was where the global-route stage chose the port budgets' reference
register: the constraints are read before global routing, and the register
whose clock arrival is nearest the mean is then chosen on wires that global
routing changes. A session on the top's clock-tree database, after global
routing, read 804 ends under 0 ps of hold at the fast corner with the
reference chosen before routing, and 332 with the constraints read again on
the routed estimates. The grade top now reads them again after each stage's
parasitics (``reread_constraints_on_wires``, commit 507b1df): built in a
scratch folder on the same partitions it needed 1,029 hold-repair cells
(4.98%), with setup +17.6 ps and hold +5.2 ps in the flow's last routed round.
A0, B0 and the grade's partitions do not set it.

r37 (every level, commit 507b1df)
---------------------------------

The layouts of commit 507b1df, built with four threads a run (``make -j3
layouts layouts-b0 layouts-1250 views-siit_1250``): A0 and B0 came out byte for
byte as in release 1.0 once more (DEF, GDS and partition views), the grade's
lane and map as in r32 and r28, and the top as in the scratch build of r35.

- Sign-off's timing checks on the top (``--only timing``): all pass, setup +12.8 ps (``core_rst_n`` into the APB side's reset synchronizer, bounded to 700 ps), hold +7.0 ps at FF, in both modes.
- Own checks (``make -k own-checks-1250``): targets pass at every level (lane: utilization 45.25%, SLVT 16.87%, hold-repair cells 2,431 or 4.78%, spares 4.03%; map: 51.70%, 22.02%, 922 or 3.55%, 3.83%; top: SLVT 3.55%, 1,029 or 4.98%, spares 3.89%, every channel at most 7.56 um); scan shift of all 80 chains and the four-state run pass.
- Totals: FAIL at the top alone, 20,645 placed cells against its plan of 20,554 (+0.4%); the lane (50,902, -1.3%), the map (25,968, -2.0%) and the sum (250,221 against 253,384) pass. Open, in ``signoff/pending``.
- Flat timing: FAIL, setup -1.2 ps at the slow corner in ``func`` on ``core_rst_n`` to ``u_core_reset_apb_sync.stage1``, the one path under 0; hold +5.7 ps. The flat run counts the port's budget from the mean arrival of all registers of top and partitions (632.5 ps at SS), sign-off's top run from its own (617.7 ps). Every path between partitions and top passes: the worst, ``in3_tdata`` into lane 3, +17.7 ps. Open, in ``signoff/pending``; it was found after the release run r36 had started on this commit, so the layout was not changed.
- Equivalence of the final netlists with their synthesis (``make equiv-siit_lane_1250 equiv-siit_map_1250 equiv-siit_1250``): proved at every level (exit 0).

Worst setup path of each class on the final layouts (``make classes-1250
CLASS_STAGE=final``, the router's session at the slow corner on the flow's
own extraction, constraints read after the parasitics). The figures are the
router's, not sign-off's: on the lane, even on sign-off's extraction, the
router's slow-corner session read the worst setup path 18 ps below sign-off
(-7.6 against +10.4 ps, r32), so a class under 0 here is not a miss at sign-off, whose
worst setup paths are +10.4 ps (lane), +14.7 ps (map) and +12.8 ps (top).

==============  ===================  ===========================  ==========================
level           class                trial (r24, placed)          end (r37, routed)
==============  ===================  ===========================  ==========================
siit_lane       ingress ports        +141.2                       +16.3 (in_tdata[88])
siit_lane       lookup requests      +17.3                        -2.5 (lkq_key[0])
siit_lane       lookup responses     +20.3                        +14.4
siit_lane       SRAM read            +88.1                        +13.8 (payload read data)
siit_lane       rotator slices       +88.8                        +13.8
siit_lane       residue loop         +199.4                       +219.8
siit_lane       residue fan-out      +122.2                       +112.2
siit_lane       whole level          +17.3                        -14.3 (evt_out_pkt)
siit_map        lookup requests      +86.2                        +20.8
siit_map        lookup responses     +37.6                        -8.3 (lkr23_addr[198])
siit_map        bank compare         +233.0                       +212.4
siit_map        SRAM read            +451.1                       +437.7
siit_map        whole level          +26.4                        -8.3
siit            ingress ports        +116.4                       +45.2
siit            egress ports         +180.8                       +86.4
siit            channel in / out     +115.6 / +115.6              +94.7 / +103.5
siit            whole level          +47.9                        +17.4
==============  ===================  ===========================  ==========================


r39 (top, the reset pins' port buffers, commit 6eeb4cd)
-------------------------------------------------------

Run r37's one flat-timing miss was ``core_rst_n`` into
``u_core_reset_apb_sync.stage1``: its 700 ps bound, counted from the mean
clock arrival (632.5 ps in the flat run), left 67.5 ps for the pin, and the
port buffer, an HB1xp67 delay cell (27.3 ps), with a BUFx3 after it (20.2 ps)
took 47.5 ps of it. Port buffers are kept from later repairs, so the flow
could not size that one. The grade top now gives both reset pins an LVT
BUFx4 as port buffer (``port_buffer_cells`` in the grade top's settings, as
for the ``in<n>_tready`` outputs). The top was built again from global
placement in the project's folder, four threads, on the r37 partitions; A0,
B0 and the grade's partitions do not read the setting.

- The reset path: one BUFx4 of 29.1 ps, no other cell; the router's slow-corner slack on it rose from +24.6 to +52.4 ps.
- The rest of the top came out otherwise too: the global-route stage's hold repair inserted 565 cells (576 in r37), and the last round on extracted wires 6 (443 in r37, when the constraints read again there moved the port budgets' reference register). Hold-repair cells 578, 2.90% (was 1,029, 4.98%); placed cells 19,962 (was 20,645); SLVT 5.73%.
- Sign-off's timing checks on the top (``signoff run signoff/siit_1250.toml --only timing`` with its own ``--out``, 573 s): all pass, setup +24.6 ps at SS (was +12.8), hold +3.6 ps at FF (was +4.4), in both modes.
- Own checks: targets pass (channels as before, spares 3.95%, every cell within 22.0 um of a cluster); totals PASS at every level (top 19,962 against its plan of 20,554, sum 249,538 against 253,384); flat timing PASS in both modes at both corners (setup +11.7 ps, on ``in1_tdata`` into lane 1, hold +5.3 ps at FF; the reset path +39.4 ps; mean arrival of all registers 609.6 ps at SS); equivalence of the top's final netlist with its synthesis proved (exit 0); scan shift of 16, 8 and 80 chains and the four-state run pass.
- Worst path of each class at the top (``make classes-siit_1250 CLASS_STAGE=final``, router's figures): ingress ports +53.4, egress ports +98.1, channel in / out +128.1 / +120.2, whole level +25.2 ps (was +45.2, +86.4, +94.7 / +103.5, +17.4 in r37).

Run r40 then ran the whole sign-off command on this top (``signoff run
signoff/siit_1250.toml``, commit 98f0af3, 3,310 s, after release 1.1's run
r38 had ended): SIGNOFF PASS, 30 passed (not applicable: frozen, antenna,
rebuilt, faults), setup +24.6 ps, hold +3.6 ps, IR drop 0.674%, power
431.3 mW, DRC and LVS clean. Its ``levels`` check read the partitions' reports
of run r38, copied into the project's sign-off folder: those runs were of the
same partition GDS, views and RTL, byte for byte. It was not a release run
(no ``--release``), and no fresh clone ran this commit. The change came after
the commit of release 1.1's run, so release 1.1 carries the top of run r37.
