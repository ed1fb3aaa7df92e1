Sign-off of A0 and B0, and release 1.0
======================================

Run r21: make signoff from a clean checkout
-------------------------------------------

Run r21 cloned commit cfe4129 into an empty folder beside the project and ran
``make -k -j3 signoff SIGNOFF_FLAGS=--record`` with an empty ``HOME``. Make
built both revisions side by side: synthesis and the layout of every level to
GDS with the partitions' views, B0's patched RTL and its synthesis, and the
metal-only stage on the routed A0 partitions. The sign-off command then ran on
one level at a time, A0's partitions and top first and B0's after them. The
run took 9,321 s (2 h 35 min) and ended with exit status 2:

::

    SIGNOFF PASS siit_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS siit_map: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS siit: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS siit_lane_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS siit_map_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL siit_b0 (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, faults, record

The B0 top failed only ``frozen``: "frozen.start is the final layout itself".
The B0 top is A0's top layout with the B0 partitions inside, and its DEF was a
link to A0's. A copy did not help, because the check compares the files'
content. The B0 top's files are now copies, its configuration has no
``[frozen]`` section (``scripts/b0_toml.py`` says why in the file it writes),
and ``make top-unchanged-b0`` compares its DEF with A0's byte for byte
(planted faults: a component moved by a site, a missing file;
``make top-unchanged-fault``). The partitions' B0 configurations keep
``[frozen]`` (ports, placement, base layers, clock tree, pins, pin order,
outline against A0's final DEF), and it passed with 0 changes at both.

The own checks did not run in r21, because make does not run the recipe of
``signoff`` once one of its sign-offs has failed; run r22 ran them. The
layouts came out as in run r20 (lane +15.1 ps and 50,693 placed cells, map
+45.7 ps and 24,501, top +31.1 ps and 20,684), and the A0 partitions' figures
equal those recorded in run r20. The record now holds the top's figures (last
recorded in run r17) and B0's.

=================  ===========  ============  ==========  ===========  ============  ==========
figure             A0 lane      A0 map        A0 top      B0 lane      B0 map        B0 top
=================  ===========  ============  ==========  ===========  ============  ==========
verdict            PASS         PASS          PASS        PASS         PASS          FAIL
setup slack (ps)   +21.3        +58.0         +32.7       +21.3        +57.2         +32.7
hold slack (ps)    +3.6         +3.1          +1.8        +3.6         +2.9          +1.8
placed cells       50,693       24,501        20,684      50,693       24,501        20,684
cell area (um2)    8,697.6      4,095.3       2,464.9     8,697.6      4,095.3       2,464.9
utilization        45.32%       58.64%        87.76%      45.32%       58.64%        87.76%
power (mW, TT)     81.0         60.0          390.4       81.0         60.0          390.4
IR drop            0.318%       0.134%        0.526%      0.318%       0.135%        0.526%
DRC violations     0            0             0           0            0             0
lines / branches   100.0/99.7%  100.0/100.0%  99.8/99.5%  100.0/99.0%  100.0/100.0%  99.8/98.9%
mutants / control  87/95%       100/100%      90/95%      87/95%       100/100%      90/95%
=================  ===========  ============  ==========  ===========  ============  ==========

Utilization is sign-off's figure. The flow and the targets check take the
core as the die less its margins. Sign-off takes the rows' bounding box: in
the lane the two agree (27,758 um2), but in the map the SRAMs at the west and
east ends stand flush with the die's edge and no row reaches past them, so its
core is 26,326 um2 and its figure 58.64%, against 51.39% on the floorplan's
core of 30,039.5 um2, on which the 52% target is judged. The top's rows stand
at 87.76%.

Worst paths at sign-off
-----------------------

Setup at the slow corner and hold at the fast corner, mode ``func``:

- siit_lane setup: 0.021276 ns, u_payload_ram.g_macro[0].u_ram/rdata_out[40] to u_egress.g_slice[3].u_slice.rotated[40]$_DFF_P_/D
- siit_lane hold: 0.003554 ns, u_ingress.west_data[186]$_DFF_P_/QN to u_payload_ram.g_macro[2].u_ram/wdata_in[58]
- siit_map setup: 0.057992 ns, scan_in[0] to g_lane[1].u_fifo.g_store[0].entry[11]$_DFF_P_/SI
- siit_map hold: 0.003141 ns, hst_addr[19] to u_table.command_addr[19]$_DFF_P_/D
- siit setup: 0.032677 ns, scan_in[61] to u_lane3/scan_in[5]
- siit hold: 0.001844 ns, lane_prefix[2][55]$_DFF_P_/QN to lane_prefix[3][40]$_DFF_P_/SI
- siit_lane_b0 setup: 0.021268 ns, u_payload_ram.g_macro[0].u_ram/rdata_out[40] to u_egress.g_slice[3].u_slice.rotated[40]$_DFF_P_/D
- siit_lane_b0 hold: 0.003554 ns, u_ingress.west_data[186]$_DFF_P_/QN to u_payload_ram.g_macro[2].u_ram/wdata_in[58]
- siit_map_b0 setup: 0.057243 ns, scan_in[0] to g_lane[1].u_fifo.g_store[0].entry[11]$_DFF_P_/SI
- siit_map_b0 hold: 0.002944 ns, hst_addr[19] to u_table.command_addr[19]$_DFF_P_/D
- siit_b0 setup: 0.032677 ns, scan_in[61] to u_lane3/scan_in[5]
- siit_b0 hold: 0.001844 ns, lane_prefix[2][55]$_DFF_P_/QN to lane_prefix[3][40]$_DFF_P_/SI

The lane's worst setup path starts at a payload SRAM's read data, whose view
is typical only. Hold is within 4 ps of zero at every level: inputs from the
other level at the map (``hst_addr``), SRAM write data from the ingress
register in the lane, and a scan path between two top registers at the top.
B0 keeps A0's worst paths. The map's hold moves from +3.1 to +2.9 ps on the
same path; in the map the stage rerouted 192 nets and the router moved 62
others.

Hold-repair cells by class
--------------------------

``scripts/hold_breakdown.tcl`` on the routed databases of run r21 (the same
layouts as run r20; B0 changes none of these cells):

``siit_lane``::

    class                                       cells   share
    input in_tdata                                997   1.97%
    SRAM inputs                                   574   1.13%
    input lkr_addr                                512   1.01%
    input in_tkeep                                128   0.25%
    register to register                           93   0.18%
    input cfg_prefix                               90   0.18%
    input lkr_mtu                                  61   0.12%
    scan                                           51   0.10%
    input scan_in                                  23   0.05%
    input cfg_mtu                                  14   0.03%
    input lkr_tag                                   4   0.01%
    input out_tready                                2   0.00%
    input in_tlast                                  2   0.00%
    input cfg_lane                                  2   0.00%
    input lkr_hit                                   1   0.00%
    all hold-repair cells                        2554   5.04%
    placed cells (no fill or taps)              50693
    kind HB3xp67_ASAP7_75t_L                      914
    kind HB4xp67_ASAP7_75t_L                      894
    kind HB2xp67_ASAP7_75t_L                      608
    kind BUFx2_ASAP7_75t_L                        120
    kind BUFx2_ASAP7_75t_SL                        14
    kind BUFx3_ASAP7_75t_SL                         4

``siit_map``::

    class                                       cells   share
    input hst_addr                                130   0.53%
    output hst_raddr                               38   0.16%
    input lkq0_key                                 32   0.13%
    input lkq3_key                                 32   0.13%
    input hst_key                                  32   0.13%
    input lkq1_key                                 32   0.13%
    input lkq2_key                                 32   0.13%
    scan                                           17   0.07%
    input scan_in                                  16   0.07%
    input hst_mtu                                  16   0.07%
    input hst_row                                  11   0.04%
    SRAM inputs                                     6   0.02%
    input lkq1_tag                                  6   0.02%
    input lkq0_tag                                  6   0.02%
    input lkq3_tag                                  6   0.02%
    input lkq2_tag                                  6   0.02%
    register to register                            4   0.02%
    input lkq0_valid                                1   0.00%
    input hst_write                                 1   0.00%
    input rst_n                                     1   0.00%
    input hst_valid                                 1   0.00%
    all hold-repair cells                         426   1.74%
    placed cells (no fill or taps)              24501
    kind HB3xp67_ASAP7_75t_L                      172
    kind HB2xp67_ASAP7_75t_L                      142
    kind HB4xp67_ASAP7_75t_L                       60
    kind BUFx2_ASAP7_75t_L                         52

``siit``::

    class                                       cells   share
    partition siit_lane                           800   3.87%
    output scan_out                                20   0.10%
    scan                                           17   0.08%
    register to register                           12   0.06%
    input scan_in                                   7   0.03%
    all hold-repair cells                         856   4.14%
    placed cells (no fill or taps)              20684
    kind HB1xp67_ASAP7_75t_L                      537
    kind HB2xp67_ASAP7_75t_L                      138
    kind HB3xp67_ASAP7_75t_L                      104
    kind HB4xp67_ASAP7_75t_L                       77

The lane stays 0.04 points over the 5% target (own targets check FAIL, the
project row in ``signoff/pending``). What remains is the ingress data and the
SRAM inputs, as the run record "Closure of A0: hold repair at its cause"
describes.

Run r22: own checks of both revisions
-------------------------------------

Run r22 ran ``make -k own-checks own-checks-b0`` in the working build at
commit 3ce8053, on layouts equal to those of run r21 (the same commit's flow
inputs, rebuilt at the same thread counts):

- targets: lane FAIL on the hold-repair share (5.04%), every other item of
  the lane, the map and the top PASS
- totals: PASS, 247,957 placed cells against the plan of 257,080, 2.03 times
  the estimate of about 122,000; 44 macros
- flat timing A0: PASS, setup +15.0 ps (slow), hold +5.5 ps (fast), both
  modes
- flat timing B0: PASS, setup +15.0 ps, hold +3.7 ps on the map's scan path
  from ``g_bank[1].u_bank.resp_addr[121]`` to ``read_addr[58]``, which the
  map's own timing also puts 2.1 ps lower in B0 than in A0 (+5.8 to +3.7 ps)
- scan shift: PASS, lane 16 chains, map 8, top 80 chains of at most 736
  flops
- four-state run: PASS, control outputs known on 2,151 ``core_clk`` edges
- GDS comparison of A0 and B0: PASS at every level ("every compared layer,
  cell and placement matches" below M1 and inside cells; the top with the
  partitions as blocks)
- spares left: A0 4.00, 3.92 and 3.95% of the cell area, B0 3.99, 3.75 and
  3.95% (lane, map, top)
- B0 top unchanged: PASS, its DEF equals A0's

The B0 stage
------------

The metal-only stage used 9 spares in the lane and 72 in the map, changed the
registers it rewires only (2 in the lane, 44 in the map) and moved no
instance, Vt or clock net; the router left 0 violations. Lane, from its
report:

::

    spares_used 9, spares_left 2490, nets_rerouted 21, nets_moved 0
    u_egress.u_prepare.cut   setup +585.7 ps, hold +27.0 ps
    u_egress.u_prepare.flag  setup +581.5 ps, hold +29.5 ps

Map: spares_used 72, spares_left 1098, nets_rerouted 192, nets_moved 62; the
worst changed register, ``g_bank[2].u_bank.resp_mtu[8]``, has +345.2 ps of
setup against the 150 ps that the specification asks beside the banks, and
hold is at least +37.5 ps on every changed register.

Run r23: release runs
---------------------

Run r23 updated the r21 folder to commit 3ce8053 (the B0 top's copies and
configuration, and the recorded figures of run r21) and ran
``make -k -j3 signoff SIGNOFF_FLAGS=--release`` with an empty ``HOME``. Make
rebuilt only the B0 top's copies of A0's files, then ran the release runs one
level at a time, which compare every figure with the record:

::

    SIGNOFF PASS siit_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS siit_map: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS siit: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS siit_lane_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS siit_map_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS siit_b0: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The six release runs took about 2 h 20 min. The own checks that make runs
after them were still running when this was written; run r22 gives their
results on the same layouts. The release is tagged ``v1.0``.

Not run or not repeated
-----------------------

- ``make handoff`` wrote the hand-off folders of both revisions in the r21
  folder after run r23: 72 files, 2.6 GB, 12 per level. They are not kept
  outside the build folder.
- Run r21 was not repeated in a new clone after the B0 top's change; run r23
  ran in the r21 folder, updated to commit 3ce8053, where make rebuilt only
  what that change touched (the B0 top's copies of A0's files).
