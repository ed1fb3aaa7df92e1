The 1.25 GHz speed grade: full layout and sign-off
==================================================

Runs r25 to r30 built every level of the grade from its synthesis at 800 ps to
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

r30 is the layout of the grade at the commit that carries this record: the lane
as in r29, the map as in r28, and the top built against them. Its figures and
sign-off verdicts are in the README and below.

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

