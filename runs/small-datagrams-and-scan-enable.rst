Small datagrams at one beat per cycle, and scan_en timed in shift
===================================================================

Two faults of the design were found after release 1.1.1, and both reach every
build. A lane took three cycles for every datagram of one or two output beats,
against the requirement of one output cycle per beat. ``scan_en`` was a
constant in both modes (0 by case analysis in ``func``, 1 in ``shift``), so
its change between shift and capture was timed nowhere, and the partitions'
timing views carried no arc for it. The same work ran the four-state bench on
the routed netlists of A0 and B0 and the scan shift through B0's chains, which
their own checks had not done.

A0 ships as qualified and B0 only connects spare cells for its two changes,
so neither can take a new lane. The rate is mended in the 1.25 GHz speed
grade alone. The ``scan_en`` constraints hold for every build, so A0 and B0
were signed off again on their unchanged layouts.

Run r46: A0 and B0 on the new constraints
-----------------------------------------

The machine was new, so every layout was built again from committed files.
A0's and B0's DEF and GDS at every level came out with the checksums of
release 1.0 (run record "Release 1.1.1"), both before and after the new
constraints and flow files (``make layouts layouts-b0``, commits b44e8a6 and
703935c), so the layouts that sign-off judged here are the qualified ones.

Small datagrams. The locked testbench now ends its steady run with 200
back-to-back one-beat datagrams of 40 and then 64 bytes on lane 0, both keys
in the lane's cache and DF set. In A0 (and B0, which has the same lane logic
for this case) each takes 3.00 cycles, so the figure
``small_cycles_per_beat`` is 3.00 against the goal of 1.0. The cause is in
two places. The egress prepares one datagram at a time: the prefetch of the
next first beat waits for ``issue_first`` of the current one, and the FIFO
read, the capture, the length comparison and the cut and flag registers then
pass before the next ``issue_first``. Behind it the lookup issues one key a
cycle through one cache port, and every datagram needs two. The goal is open
for ``siit`` and ``siit_b0`` in ``tb/pending``.

``scan_en``. Its case analysis was removed from the shift constraints of every
level. In shift it is now a data input with the shift budget (4 ns at the
partitions, 5 ns at the top, a minimum of 0), and at the top it is timed
against both clocks, since chain 7 and the APB domain's clock gates take it
too. The two cross pairings of its input delays are false paths with their
reason beside them. Shift-mode timing views (``LEVEL.CORNER.shift.lib``) are
written beside the functional ones and handed off.

Every level of A0 and B0 was laid out while ``scan_en`` was a constant to
every stage, and each has one or two flops whose scan enable hangs on the
port's own net. Sign-off's reading of the routed A0 layouts in ``shift``:

==========  ============================================  ==========  ==========  ==========
level       worst end                                     SS (ps)     TT (ps)     FF (ps)
==========  ============================================  ==========  ==========  ==========
siit_lane   ``u_lookup.g_bank[0].addr_q[77]/SE``          -45.2       -38.1       -29.5
siit_map    ``g_lane[1].u_fifo.g_store[6].entry[14]/SE``  -50.2       -38.3       -30.5
siit        ``u_counters.lane_counters[114]/SE``          -7.5        -6.0        -3.2
==========  ============================================  ==========  ==========  ==========

The same flop fails the port-buffer check at both partitions (a switching
port must reach logic through a buffer). In the assembled block the top's own
buffers stand in front of each partition's ``scan_en`` pin, and flat timing
passes in both modes at both corners (``make own-checks own-checks-b0``):

=========  =====================  =====================  =====================  =====================
build      ``func`` SS setup      ``func`` FF hold       ``shift`` SS hold      ``shift`` FF hold
=========  =====================  =====================  =====================  =====================
A0         +15.0 ps               +5.5 ps                +1.0 ps                +1.1 ps
B0         +15.0 ps               +3.7 ps                +0.3 ps                +1.3 ps
=========  =====================  =====================  =====================  =====================

Each miss of the partitions' and the top's own runs is a row of
``tb/pending`` for A0 and for B0. The other own checks of A0 and B0 pass, but
for the lane's hold-repair share of 5.04% (the row of release 1.0): targets,
totals, scan shift of every chain, the four-state run on RTL and netlists,
the GDS comparison, the spare reports and the B0 top against A0's.

Verdicts (whole runs with ``--record``):

=============  ================================================================
level          verdict
=============  ================================================================
siit_lane      SIGNOFF OPEN, 26 passed; open: slack (hold/shift), electrical
siit_map       SIGNOFF OPEN, 26 passed; open: slack (hold/shift), electrical
siit           SIGNOFF OPEN, 26 passed; open: slack (hold/shift), goals (the rate), levels
=============  ================================================================

The top is open on its partitions (levels) as well as on its own rows. Its
setup is +32.7 ps and its power 390.4 mW on the workload, as in release 1.0.
Of B0's levels only the lane was run whole on the new constraints (at the
end, after the grade): SIGNOFF OPEN, 27 passed, open on the same ``scan_en``
hold (-45.2 ps at SS, -29.5 ps at FF) and port buffer as A0's lane, setup
+21.3 ps. B0's map and top were not run: the time went to the grade's top,
whose first run (below) failed on the top's ``scan_en`` constraints.

The first whole run of the A0 lane failed two checks that the pending list caused
itself: the locked row for the rate goal, ``siit*``, also names the
partitions and the grade, under which nothing fails, and the lane's
``scan_en`` port had no row for its missing port buffer. The rate row now
names ``siit`` and ``siit_b0`` alone, and the port-buffer rows were added.

Four-state run and scan shift. ``make xcheck-netlist`` on A0's routed
netlists and ``make xcheck-netlist-b0`` on B0's: ``XCHECK PASS``, control
outputs known on 2,151 ``core_clk`` edges after the first reset, in both.
``make scan-shift-b0`` on B0's routed netlists: the lane's 16 chains (longest
726 flops), the map's 8 (736) and the top's 80 (736) all shift. These are now
part of ``make own-checks`` and ``make own-checks-b0``.

Run r47: the grade with small datagrams at one beat per cycle
-------------------------------------------------------------

The grade's RTL is B0's tree with one patch, ``rtl/g1250/siit_lane_rate.patch``
(commit 5d2e9ee), on the lane only:

- the cache has a second lookup port, so both keys of the oldest datagram with requests to make are answered from it in one cycle, through two local answer registers; requests to the map stay one a cycle on the lane's port;
- the egress holds two descriptors, each until its datagram's first window leaves, and one prefetched first beat, from which a datagram issues in the cycle the beat arrives; cut, flag and code 8 are registered at issue from the path MTU comparisons that come with the descriptor;
- a second prefetch may follow while the first is in flight when the datagram issuing now is short; a beat that arrives with nowhere to go is dropped and read again; the end-record queue holds four entries and the start queue eight;
- a descriptor taken from a lookup slot carries code 0 (such datagrams always have it), because the two-port pairing can complete a descriptor one cycle before its record's code is written.

The locked bench reads ``small_cycles_per_beat`` 1.00 (TL 40 one cycle a
datagram, TL 64 two), the worst latency 15 cycles and the workload's slowest
lane 415.74 Mpps, with every run passing in both simulators. Synthesis
counts 39,923 cells and 12,364 registers in the lane (B0: 37,470 and 11,607).

The layout of every level was built again (``make layouts-1250``). Two
things stopped the first pass, and both were mended in the flow:

- ``scan_en`` in shift reached a flop at the root of its net with no delay at every level (grade map -60.9 ps at SS, lane -34.7 ps at FF). The hold ECO after routing now runs for the map and the top as well as the lane, takes the slow corner in shift among its sessions, and puts a chain of buffers before an end further short than one buffer.
- The output stage's flags (``east_flags``, ``skid_flags``) read up to -24.7 ps of hold at FF with 13 to 22 ps of setup at SS, all from ``out_tready`` on a short and a long branch, at its minimum delay of -30 ps. The ECO now also looks for a pin on the short branch with setup room (four buffers went before one gate input of ``east_flags[6]``), but the next branch had none. The grade lane's ``out_tready`` now keeps a minimum of 0, as the partition pins facing the top's ports do, and the top's own repair on ``out<n>_tready`` covers it; the flat run checks the pair.

After that the lane's hold ECO found one end short (the ``scan_en`` flop, five
buffers) and none in ``func``. The lane was planned again on this layout for
the totals check (55,253 placed cells), since its logic grew by 2,453 cells.

=========================================  =========================  =========================
figure, lane / map / top                   run r43 (before)           run r47
=========================================  =========================  =========================
setup at sign-off (ps), aim +5             +6.2 / +7.1 / +8.0         +6.4 / +7.1 / +2.4
hold at sign-off (ps), aim +2              +2.5 / +3.8 / +3.6         +3.6 / +3.8 / +0.7
flat setup / hold (ps)                     +3.9 / +3.8                +3.8 / +3.2
hold-repair cells, at most 5%              3.67 / 1.81 / 1.08%        3.90 / 1.84 / 1.56%
SLVT share, at most 25%                    17.31 / 12.64 / 5.14%      18.54 / 12.64 / 2.83%
placed cells                               50,045 / 25,138 / 19,937   53,617 / 25,146 / 19,882
power on the workload at TT (mW)           89.8 / 66.5 / 433.2        89.5 / 66.5 / 431.7
=========================================  =========================  =========================

Own checks of the grade (``make own-checks-1250 equiv-1250``): targets pass at
every level (lane utilization 47.06%, spares 3.98 / 3.90 / 3.93%), totals
pass, flat timing passes in both modes at both corners (``func`` setup +3.8 ps
at SS, hold +3.2 ps at FF; ``shift`` hold +2.4 ps at SS), scan shift through
all 16, 8 and 80 chains, the four-state run on the routed netlists, and
equivalence of each routed netlist with the grade's RTL (eqcheck exit 0).

The top's first whole run failed two checks on its own ``shift`` constraints.
``scan_en`` had been related to both clocks, with two false paths for the
cross pairings written ``-from`` a clock ``-through`` the port: they matched
no path (``exceptions``), and the pairings they were meant to remove stood as
crossings without a bound (``constrained``, 86 ends in the APB domain and 2,039
in the core's). Every other check of that run passed but DRC and LVS, which
were not reached. ``scan_en`` is now timed against ``core_clk`` alone, and
its paths into the APB domain keep the crossings' false hold and a bound of one
shift period (commit 3d893c0); the A0 top's run above already read these
constraints. The grade top's hold ECO ran again on them (14 ends in ``shift``,
28 buffers), and the top was signed off again.

Whole sign-off runs with ``--record``:

================  ===================================================================
level             verdict
================  ===================================================================
siit_lane_1250    SIGNOFF PASS, 28 passed (+6.4 / +3.6 ps, 89.5 mW)
siit_map_1250     SIGNOFF PASS, 28 passed (+7.1 / +3.8 ps, 66.5 mW)
siit_1250         SIGNOFF PASS, 29 passed (+2.4 / +0.7 ps, IR 0.560%, 431.7 mW)
================  ===================================================================

The margins of the grade's rebuild are aims, not limits, and the top now
misses two of them. Its setup at SS is +2.4 ps (aim +5, +8.0 in run r43), on
``out2_tready`` into lane 2: the top's hold repair on that pin, which now
covers the hold that the lane's ``out_tready`` no longer repairs inside,
costs its setup. Its hold is +0.7 ps, in ``shift`` at FF from ``scan_en`` to
``u_regs.prefix1[28]/SE`` (aim +2; ``func`` hold +3.7 ps at FF), an end that
the hold ECO's sessions read above their 2.5 ps margin. Neither was traced
further in this work. The flat setup aim of +5 ps is still
missed, by 1.2 ps, as in run r43.

Run r48: B0's map and top on the new constraints
------------------------------------------------

B0's map and top were run whole with ``--record`` on the layouts of release
1.0, as B0's lane was in run r46. Both read what A0's levels read, and every
miss is a row of ``tb/pending``.

================  ===================================================================
level             verdict
================  ===================================================================
siit_map_b0       SIGNOFF OPEN, 27 passed; open: slack, electrical (+57.2 / -50.2 ps)
siit_b0           SIGNOFF OPEN, 26 passed; open: slack, levels, goals (+32.7 / -7.5 ps)
================  ===================================================================

- ``siit_map_b0``: ``scan_en`` hold in ``shift`` -50.2 ps at SS on the flop at the root of its net, and that flop's scan enable on the port's own net (port buffer).
- ``siit_b0``: ``scan_en`` hold in ``shift`` -7.5 ps at SS into two counter flops, the rate goal at 3.00 cycles per output beat, and its partitions open.

Run r49: the grade lane for mixed and disturbed streams
-------------------------------------------------------

A review of run r47's lane found four cases in which it still took more than
one cycle per output beat (design review, rows R1 to R4). Two causes lay
behind them. Descriptors that had waited in the header store during a stall
or behind a coded datagram left one every two cycles, since the store was read
only once the presented record had gone, and input kept coming at one a
cycle. And the egress held one prefetched first beat, so a second prefetch
needed the datagram ahead of it to be short, which a flag taken from the
datagram's length judged wrongly for fragments and coded datagrams, and a
one-beat datagram followed by a longer one lost a cycle to the continuation
read.

The lane now reads the next stored record in the cycle that the presented one
pops, and does not store a datagram that is next behind a popping head. The
egress keeps two first beats, each until its datagram's first window leaves
the rotate stage, which reads its columns from the slot, and it prefetches
while at most one kept beat is unissued or in flight. The short flag is gone.

A first form kept the window register beside the two slots. Its lane routed at
48.21% utilization against 46% within 2 points, and its clock tree came out
12 ps deeper (insertion 270 to 287 ps at SS against 258 to 274). The lane's
timing views then asked 5 to 12 ps more hold at every input, and the top put
1,620 hold buffers on ``in<n>_tdata`` (hold-repair share 10.87%) and left
``out3_tready`` 1.8 ps short of setup and ``out0_tready`` 3.6 ps short of hold
in sign-off's timing. Reading the first window from the slot takes the 512
flops out again.

Sign-off's electrical check then failed the lane on one pin: 347 ps of slew
against 320 at the far end of a 180 um scan-enable net, which the router's
timer read at 176 ps, since it takes no slew degradation along a wire. The
same check of the routed top listed 76 scan-enable loads of its counters
over the limit and their driver over its capacitance limit. Sign-off's
electrical check now runs on each grade level's routed layout beside its
extraction, and the hold ECO puts a repeater halfway along each such net
(``scripts/electrical_pins.py`` lists the pins, and fails on a report that it
cannot read, seen on a run folder without the electrical check). A BUFx4 left
the top's 75 counter loads at 328 ps, so the top's repeater is a BUFx12f.

Simulation on the grade RTL: the locked bench's twelve runs pass
(``small_cycles_per_beat`` 1.00, latency 15 cycles), as do 24 seeds of
random mixed traffic, 8 with small MTUs and bursts, 8 with core resets, and
the lane rate check (``make rate-1250``, 58 figures from 1.000 to 1.006
cycles per output beat; B0's RTL fails it on 47 of them). Equivalence of each
routed netlist with the grade's RTL is proved (eqcheck exit 0 at all three
levels).

==========================================  =========================  =========================
figure, lane / map / top                    run r47 (before)           run r49
==========================================  =========================  =========================
setup at sign-off (ps), aim +5              +6.4 / +7.1 / +2.4         +1.4 / +7.1 / +14.3
hold at sign-off (ps), aim +2               +3.6 / +3.8 / +0.7         +3.8 / +3.8 / +1.5
lane utilization, 46% within 2 points       47.06%                     47.43%
hold-repair cells, at most 5%               3.90 / 1.84 / 1.56%        3.57 / 1.84 / 1.16%
SLVT share, at most 25%                     18.54 / 12.64 / 2.83%      20.45 / 12.64 / 3.85%
placed cells                                53,617 / 25,146 / 19,882   54,021 / 25,146 / 19,401
lane power on the workload at TT (mW)       89.5                       89.9
flat setup / hold (ps)                      +3.8 / +3.2                -6.6 / -16.9
==========================================  =========================  =========================

The map's layout is unchanged byte for byte (its electrical check lists no
pin, and its hold ECO came out as before).

The lane's setup at sign-off, +1.4 ps, is on ports from the map
(``lkr_addr`` into ``u_lookup.g_bank[0].addr_q``) and misses the +5 ps aim;
the routed rounds stopped at +1.05 ps on the same ends.

Flat timing of the assembled grade (``make flat-timing-1250``) fails, where
it passed in run r47:

- ``func`` at SS, setup -6.6 ps (four ends): a payload SRAM's read data into the rotator slices of lanes 1 and 3 (``u_payload_ram.g_macro[3]`` to ``g_slice[1].rotated[5]``), with the SRAMs' 10% derate. The lane alone reads these ends above its +1.4 ps.
- ``func`` at FF, hold -1.7 ps: the lookup slots' ``dst_addr_q`` into the header store's inputs in every lane; -0.2 ps from ``out3_tready`` into lane 3's ``out_tvalid``.
- ``shift``, hold -16.9 ps at SS and -3.5 ps at FF: ``scan_en`` into the scan enables of the top's table registers (``u_regs.prefix0``, ``tbl_addr``) and counters, counted from the mean clock arrival of all registers, which lies about 15 ps before the top's own (608.8 against 623.4 ps at SS).

Their causes in the new layout were not traced in this work; each level's own
sign-off passes on these paths.

The top's first whole run passed every check but ``levels``: the map's
report of run r47 named the lane's RTL among the files it had read (the map's
testbench runs the whole block), and that RTL had changed since. The map was
run whole again on its unchanged layout, and then the top. The top's setup is
+14.3 ps (on ``in0_tdata[220]`` into lane 0) and its hold +1.5 ps, in
``shift`` at FF from ``scan_en`` to a counter's scan enable, 0.5 ps under the
+2 ps aim.

Whole sign-off runs with ``--record``:

================  ===================================================================
level             verdict
================  ===================================================================
siit_lane_1250    SIGNOFF PASS, 28 passed (+1.4 / +3.8 ps, 89.9 mW)
siit_map_1250     SIGNOFF PASS, 28 passed (+7.1 / +3.8 ps, 66.5 mW)
siit_1250         SIGNOFF PASS, 29 passed (+14.3 / +1.5 ps, IR 0.614%, 433.0 mW)
================  ===================================================================
