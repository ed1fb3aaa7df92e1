Closure of A0: hold repair at its cause
=======================================

Run r18 rebuilt every level from the floorplan at commit 20e66c8. The figures
below are the flow's own reports and the own checks on those layouts; the
sign-off of the same commit from a clean checkout is run r19.

Where the hold cells were
-------------------------

``scripts/hold_breakdown.tcl`` follows each cell that hold repair inserted
(``holdN``) back to the port or cell that drives its chain and forward to the
pins it feeds, and classes it by endpoint. On the run r16 layouts:

====================================  =========  ========  ======
class                                 siit_lane  siit_map  siit
====================================  =========  ========  ======
scan shift paths                      7,965      4,687     157
scan inputs                           26         22        4
partition inputs from another level   1,355      850       \-
partition outputs                     4          \-        \-
ingress inputs (top ports)            658        \-        \-
SRAM inputs                           1,074      143       \-
register to register                  681        408       283
top outputs, scan_out included        \-         \-        7,379
top inputs into the lanes             \-         \-        4,360
top inputs to its own registers       \-         \-        7
all                                   11,763     6,110     12,190
share of placed cells                 19.3%      20.0%     36.8%
====================================  =========  ========  ======

Four causes stood behind these counts.

- Scan hops between clock leaves. A shift path between flops on two leaves
  carries their skew and the derates of both branches. The lane's 3,332 hops
  within one leaf held 7 delay cells, and its 8,223 hops between leaves held
  7,950. The chains had been stitched by location after global placement,
  before the tree existed.
- Padding. Hold repair by default also pads ends that meet the margin
  narrowly. At the lane's routed stage it found 2 ends under 0 and inserted 715
  cells, and every stage (clock tree, global route, routed) repeated this on
  its own estimates, so the counts added up. The clock tree stage, on
  placement estimates, put in 15 to 20 ps more per input than the routed paths
  needed (lane ``in_tdata[300]``: 52 ps of cells at a slack of +20 ps).
- The top's rise from 7,713 to 12,164 buffers. After global routing the top's
  estimate, on the platform's layer values, put its registers' clock 56 ps
  later than extraction did (reference register at 413 ps against 357 ps at
  the fast corner). Hold repair then saw the lanes' outputs to the top's ports
  short of hold and buffered 7,725 of them; extraction showed them +131 ps
  over (``out0_tdata[100]``). The routed repair then added 2,034 cells on the
  ingress side, which the early clock had hidden.
- Budgets. Every partition pin took a minimum delay of 0 from the mean
  arrival, so the receiver repaired the whole hold of each partition-to-partition
  path. The lane's ingress pins were repaired inside the lane against 0 and
  again at the top against the top's own minimum of 0, whose clock path is not
  shared with the lane's registers.

Fixes
-----

- Scan chains are dealt again after the tree (``flow/common/scan_reorder.tcl``):
  each clock domain's flops go to its chains a leaf at a time, in order of
  angle around the scan ports, and within a chain the leaves follow in falling
  clock arrival, so a hop from one leaf to the next is captured no later than
  it is launched. Each chain starts on the latest-clocked and ends on the
  earliest-output flop near its ports. Chains stay balanced (725 or 726 flops
  in the lane). Hops between leaves in the lane went from 8,354 to 881.
- Hold is repaired from global routing on, ends that miss the 5 ps margin only
  (``-hold_missed_only``), without the smallest delay cell.
- From global routing on, estimates follow the extraction rules. Placement
  keeps the layer values: under the rules, the repair after placement strung
  BUFx12f along the top's long scan nets, which then missed setup by 81 ps.
- Partition pins that face another partition's port register or a register of
  the top take 20 ps each way: the receiver's minimum input delay is 20 ps and
  the driver holds its outputs 20 ps after its mean arrival. The partitions'
  own timing gave 33 to 40 ps there. The lane's ingress pins and
  ``out_tready`` take -30 ps, so their hold is paid once, in the lane. The
  top's own ports keep the locked minimum of 0.
- The top keeps a spare cluster at every grid point that reaches rows, because
  the tree and repair now put a few buffers in the side strips beside the map,
  up to 46 um from any cluster.

After
-----

====================================  =========  ========  ======
class, run r18                        siit_lane  siit_map  siit
====================================  =========  ========  ======
scan shift paths                      41         17        10
scan inputs                           23         16        5
partition inputs from another level   680        345       \-
partition outputs (-20 ps)            \-         38        \-
ingress inputs (top ports)            1,125      \-        \-
SRAM inputs                           563        6         \-
register to register                  86         4         9
top inputs into the lanes             \-         \-        177
all                                   2,518      426       201
share of placed cells                 4.97%      1.74%     1.01%
placed cells                          50,657     24,501    19,818
====================================  =========  ========  ======

The lane's share is just under the 5% that the targets check now sets. What
remains is the ingress data (576 inputs at a minimum delay of -30 ps) and the
SRAM inputs, whose 50 ps hold the SRAMs' early clock buffers only partly
cover. The delay cells are HB2 to HB4 (914 HB3, 894 HB4 in the lane).

================================  ==========  ==========  =========
flow's report, run r18            siit_lane   siit_map    siit
================================  ==========  ==========  =========
setup / hold (ps)                 +14.6/+5.1  +45.7/+5.7  +34.2/+5.3
utilization                       45.31%      51.39%      87.7%
unused spares, cell area          3.99%       3.86%       4.01%
================================  ==========  ==========  =========

Flat timing (both netlists, both modes): setup +14.5 ps at the slow corner,
hold +5.1 ps at the fast corner. The top's routed netlist is equivalent to its
RTL. Targets, totals (246,947 placed cells against
the plan of 257,080, 2.02 times the estimate of about 122,000) and the scan
shift of all 80 chains pass.

An intermediate layout (lane scan ends not yet chosen, extraction rules at
placement) showed what the order matters for: the top missed setup by 81 ps on
lane 3's scan ports, and flat timing by 12.9 ps from ``out2_tready`` through
96 ps of top-level delay cells into a lane clock gate.

The lane's payload macro grid
-----------------------------

The lane's grid script warns 44 times of no M4-M5 via at ``g_macro[7]`` and
44 times of removed M4-M5 vias at ``g_macro[6]``, both on VDD. The macros sit
on the M5 signal tracks, 13.36 um apart, which is no multiple of the straps'
2.16 um pitch. At ``g_macro[7]`` a VDD strap overlaps the east end of the pins
by 20 nm, too little for a cut; at ``g_macro[6]`` a strap overlaps the west
end by 108 nm, and the via's M4 would leave the pin, so it is removed. The
grid's failed-via report names exactly these 88 vias. Every supply pin shape
of every macro still holds vias (``make macro-pin-vias-siit_lane``; it fails
with 44 shapes without a via once those of ``g_macro[7]`` are dropped, target
``macro-pin-vias-fault``):

::

    u_payload_ram.g_macro\[6\].u_ram     VDD      44          3          3          6        264
    u_payload_ram.g_macro\[7\].u_ram     VSS      44          4          4          8        352
    u_payload_ram.g_macro\[7\].u_ram     VDD      44          3          3          6        264
    supply pin shapes without a via: 0

Shifting the straps by 24 nm removed these warnings and gave 89 others beside
the header RAM, and moving the macros is ruled out by the frozen floorplan, so
the grid stays as it is.

Margins for B0 on the r18 layouts
---------------------------------

``make b0-margins-siit_lane b0-margins-siit_map``, setup at the slow corner
and hold at the fast one:

==================================  =========  ========  ====================
path                                setup      hold      logic spares <=25 um
==================================  =========  ========  ====================
into the lane's cut register        579.5 ps   42.0 ps   132
into the lane's flag register       574.7 ps   31.9 ps   132
out of cut / flag                   100.3 ps   38.2 ps
map read to response, worst bank    553.3 ps   32.2 ps   26 (banks 1 and 2)
==================================  =========  ========  ====================

Every path is over its margin (150 ps on the map path) and every register has
each spare kind within 19 um, so A0 needs no fix for B0. The paths into
``gt20`` and ``gt28`` have 54 ps, but B0 does not change them.

Sign-off
--------

Run r19 cloned commit 20e66c8 into an empty folder and ran ``make signoff``
with an empty ``HOME``. It stopped after 1,776 s at ``siit_lane``, the first
level, with SIGNOFF FAIL: hold at the fast corner missed by 0.35 ps at
``in_tdata[465]`` to ``u_ingress.west_data[465]``, a path without delay cells
that the flow's own extraction put at +4.5 ps, and the recorded figures of
run r16 no longer matched (cell area, setup slack). Every other check of the
lane passed. The map and the top were not signed off in that run.

Run r20 then changed the routed repair, which now repeats on a new extraction
while an end misses, and keeps 6.5 ps of hold in the lane. The top's own
timing counts its port delays from the mean arrival of its own registers, and
flat timing from that of all registers, which the partitions' dominate; the
top's chain ends beside the north edge are clocked about 70 ps before the
latter at the fast corner, so flat timing found ``scan_out[4]`` 6.1 ps short
of hold. Hold repair at the top now keeps 80 ps more on its own scan outputs,
a flow setting beside the locked minimum of 0 in the constraints.

Run r20 (commit fd0460e), in the working build, one sign-off at a time, each
with ``--record``:

::

    SIGNOFF PASS siit_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
      setup_slack_ns=0.021276 hold_slack_ns=0.003554 cell_area_um2=8697.6 power_mw=80.987 (1,552 s)
    SIGNOFF PASS siit_map: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
      setup_slack_ns=0.057992 hold_slack_ns=0.003141 cell_area_um2=4095.3 power_mw=59.966 (673 s)

The lock check was not applicable because the working build's checkout lies
outside the project's folder. The lane's worst setup path at sign-off runs
into the header RAM's write data through one delay cell that its 50 ps input
hold needs, as the flow's own report shows (``wd_in[174]``, +4.6 ps there in
r18); the next ones are rotator slice registers at +10 ps and more. On the r20
layouts the own checks give: flat timing +15.0 ps setup and +5.5 ps hold;
targets pass at the map and the top and fail at the lane on its hold-repair
share (2,554 of 50,693 placed cells, 5.04%, a project row in the pending
list); totals pass (247,957 placed cells, plan 257,080); the scan shift of all
80 chains passes; the top's routed netlist is equivalent to its RTL. The lane
and map are unchanged from r18 but for the lane's last repair. Routed
utilization is 45.32% in the lane and 51.39% in the map; the top's rows hold
87.76% of its core with the partitions, and its unused spares 3.89%.
