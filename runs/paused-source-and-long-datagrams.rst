A paused source, datagrams of 256 N + 1 beats, and the grade laid out again
===========================================================================

Two faults came with the grade lane's small-datagram change (run record
"Small datagrams at one beat per cycle, and scan_en timed in shift", run r49),
and B0 has neither:

- A datagram's first window waited for its second input beat, so a source that paused after the first beat delayed the first output beat by the pause: the locked bench reads 18 cycles after a pause of 8 and 26 after 16, against the bound of 16, where B0 passes the same run.
- The assertion ``record_after_first_window`` compared two 8-bit pointers, the datagram's end and its start, which are equal for every datagram of 256 N + 1 beats, so it failed on legal input.

The locked testbench's steady run now sends such datagrams (a 200-byte
datagram on lane 0 with pauses of 0, 2, 4, 8, 16 and 40 cycles after the first
beat, with fresh keys and then cached, and datagrams of 16,384, 16,385,
16,449 and 32,769 bytes translated whole at a path MTU of 65,535, cut, and
with TTL 1 on lanes 0 to 2). The grade's RTL of run r49 fails it with 18 and
then 26 cycles of latency.

Run r50: the mend, and the grade laid out again
-----------------------------------------------

RTL (``rtl/g1250/siit_lane_rate.patch``, commit ef4ff38). In
``siit_lane_egress_cutter`` a first window reads only its datagram's first
beat, and ends the datagram only if the datagram has one beat. It now waits
for its end record or for that first beat to be counted by the delayed write
pointer, as a later window waits for the higher of the two beats that it
reads; the end record of a one-beat datagram is held by then. The wait had
counted the beat after the first. The change is one constant in each of the
three places that keep the wait as a bit: the start queue's bits, the two kept
beats' bits, and the bit written with a pushed record. The assertion now
compares beat numbers of 32 bits that follow the write pointer's steps, in
simulation only. The other comparisons of the change between a beat pointer
and a start are distances from the write pointer, under 128 because the FIFO
holds 128 beats, and do not wrap.

Simulation on the grade's RTL: the locked bench's twelve runs pass, the steady
run with a worst latency of 15 cycles and ``small_cycles_per_beat`` 1.00; 16
further seeds (mixed 1, 2, 3 and 11; workload, backpressure, map, cuts,
exceptions and steady with seeds 2 and 3) pass with no assertion failing; the
lane rate check passes (``make rate-1250``, 1.000 to 1.006 cycles per output
beat, as in run r49; ``make rate-fault`` still finds B0 over the bound).
Probes, not kept in the tree:

- With the wait removed altogether the bench still passes: the preparation of a first window takes longer than the end record of a one-beat datagram, so the wait does not bind in this design. It stays, as the guard that the assertion checks.
- With the wait removed and every end record held 8 cycles longer, ``record_after_first_window`` fails on one-beat datagrams (``rfc7915`` run), so the assertion still catches the fault that it guards.

First layout. The lane laid out again from synthesis on the mended RTL, with
the flow of run r49, missed setup in sign-off timing by 25.7 ps on 20 ends:
the placer had pulled the few-bit answer registers of the lookup (tag, hit,
path MTU, answer valid) towards the lookup slots that they feed, up to 216 um
from their ``lkr_*`` pins, which leave them 200 ps less the derates on a clock
path that the pin's budget does not share (``u_lookup.g_bank[3].mtu_q[1]``
behind a BUFx3 and four inverters, -25.7 ps), and ingress registers up to
80 um from theirs (-16.4 ps). Its clock tree came out 285 to 300 ps, and the
top laid out on it read -17 ps in the flow's own report on its reset pins into
their synchronizers: their 700 ps bound is counted from an input delay at the
top's mean clock arrival (658 ps there), which follows the partitions' clock.

Placement of port registers (``flow/siit_lane_1250/global_place.tcl``, commit
1acd6b4). Each register that a pin of ``lkr_*``, ``in_t*`` or ``out_tready``
reaches through at most three gates (1,201 of them; clock gates stay free) is
fixed a few rows inside the edge, at the mean position of those pins and of
the output pins that it drives, for global placement, and legalized with the
rest afterwards. A first form without ``out_tready`` left the output stage's
flags 110 um west of that pin, and the clock gates that ``out_tready`` enables
read -16.4 ps. With the three groups the lane's flow read +7.5 ps, and its
clock tree came out 250 to 265 ps; the final top's reset paths read +23.2 ps
in sign-off.

``out_tready`` (commit e34fbcf). The top laid out on that lane passed setup
(+0.2 ps, at ``out3_tready``) but missed hold by 5.4 ps at FF on
``out0_tready`` into lane 0 in sign-off timing. The lane's pin was left 1 to
6 ps between its setup, bound by the output stage's clock gates (20 to 30 ps
left inside the lane), and its hold, bound by the stage's flags (+5 ps inside
the lane with a minimum delay of 0), once the top's clock path adds its
derates. The lane's constraints now give ``out_tready`` a minimum delay of
-15 ps, so that the lane delays the flags' branch beside its registers (43 ps
or more of setup there) and leaves the clock gates' branch.

Top hold ECO (commit 55786cb). Sign-off timing of the next top read -1.3 ps of
``shift`` hold at FF from ``scan_en`` to ``u_regs.tbl_addr[95]``, which the
ECO had given one BUFx2 for -3.4 ps, counted at 8 ps. The top's ECO now counts
5 ps a BUFx2, so that end gets two; sign-off timing of the top then passes in
both modes (setup +12.3 ps, hold +1.3 ps in ``shift`` at FF).

The map's layout is unchanged byte for byte (DEF, GDS and netlist have the
checksums that its run r49 report lists). It is signed off again because its
bench reads the lane's RTL.

Sign-off (whole runs with ``--record``):

=================  ==========================================  ====================  ===========
level              verdict                                     setup / hold (ps)     last check
=================  ==========================================  ====================  ===========
siit_lane_1250     SIGNOFF PASS, 28 passed                     +6.8 / +4.0           1,292 s
siit_map_1250      SIGNOFF PASS, 28 passed                     +7.1 / +3.8           698 s
siit_1250          SIGNOFF PASS, 29 passed                     +12.3 / +1.3          3,705 s
=================  ==========================================  ====================  ===========

The top's worst setup end is ``out0_tready`` into lane 0 and its worst hold
``scan_en`` into ``u_regs.mtu[14]`` in ``shift`` at FF. Power on the workload
at TT: 89.8 mW (lane), 66.5 mW (map), 433.2 mW (top with its partitions);
static drop at the top 0.602% (VDD) and 0.729% (VSS) at the bumps, DRC and
LVS clean. The bench at every level reads 415.74 Mpps on the slowest lane,
latency 15 cycles and ``small_cycles_per_beat`` 1.00.

A first whole run of the new lane failed ``drc``: its GDS was still run r49's,
because ``make views-siit_lane_1250`` writes no GDS; ``make layouts-1250``
does, and the run was made again.

Own checks of the grade on these layouts (``make own-checks-1250``):

==========================================  =========================  =========================
figure, lane / map / top                    run r49                    run r50
==========================================  =========================  =========================
setup at sign-off (ps), aim +5              +1.4 / +7.1 / +14.3        +6.8 / +7.1 / +12.3
hold at sign-off (ps), aim +2               +3.8 / +3.8 / +1.5         +4.0 / +3.8 / +1.3
lane utilization, 46% within 2 points       47.43%                     47.53%
hold-repair cells, at most 5%               3.57 / 1.84 / 1.16%        4.02 / 1.84 / 2.88%
SLVT share, at most 25%                     20.45 / 12.64 / 3.85%      20.63 / 12.64 / 4.89%
placed cells                                54,021 / 25,146 / 19,401   54,082 / 25,146 / 19,998
lane power on the workload at TT (mW)       89.9                       89.8
flat setup / hold (ps)                      -6.6 / -16.9               +4.5 / +0.9
==========================================  =========================  =========================

Flat timing by session (``build/flat_1250/report.txt``): ``func`` SS setup
+4.5 ps, ``func`` FF hold +3.8 ps, ``shift`` hold +0.9 ps at both corners.
Totals: 261,472 placed cells over the grade's levels against its plan of
268,064 (the lane 54,082 against 55,253, the top 19,998 against 20,554). The
scan shift passes through the lane's 16 chains (longest 773 flops), the map's
8 (736) and the top's 80 (773); the four-state run on the routed netlists
passes (control outputs known on 2,140 ``core_clk`` edges after the first
reset); the lane rate check passes and B0 still fails it. Equivalence of each
routed netlist with the grade's RTL is proved (``make equiv-1250``, exit 0 at
all three levels). Flat timing passes where run r49 failed; the causes of
run r49's misses were not traced, and these layouts differ at the lane and
the top.
