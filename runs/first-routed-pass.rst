First routed pass of every level
================================

Runs r08 to r12 took every level from its placed database through the clock
tree, global and detailed routing, fill, extraction and the GDS, and wrote the
partitions' LEF and timing views. Each change below came from a report of the
run before it. Figures are from the flow's own reports (extracted parasitics,
slow and fast corner loaded together) unless a sign-off run is named.

Clock tree and hold (r08)
-------------------------

The first tree, with no skew bound, clocked the lane's gated branches 50 ps
ahead of the free ones, and hold repair stopped at its buffer limit with 9,181
buffers and -66.8 ps left. A bound of 20 ps brought the skew to 17.6 ps, but
hold repair still took 18,127 buffers. Two causes showed in the paths:

- Every SRAM clock pin loads 25 fF, and hung on the nearest leaf two of them
  slowed that leaf to 206 ps of slew and 132 ps of wire delay, so the SRAM
  inputs needed 147 ps of hold. Each SRAM now has its own clock buffer.
- Every partition input is timed from the mean clock arrival with a minimum
  delay of 0. The reference register's late arrival and the capturing
  register's early one differ by the 5% derates on about 300 ps of insertion
  delay, so about 2,000 port registers missed hold by 50 to 70 ps. The delay
  cells (HB1 to HB4), which the platform's ban on fractional drives bars, are
  allowed for hold repair, and the lane's tree uses SLVT buffers, which took
  45 ps off its insertion delay.

The same derates cost the lane's response take 60 ps of setup: decoded from
the answer ports, as an enable of 150 registers it missed by 52 ps at global
route. The response registers now load every cycle (commit 50fc504).

Routing (r08, r09)
------------------

- 51, then 8, ingress pins had no access point under the M6 straps; pins that a
  strap shuts in now move along their edge.
- About 800 router violations stood at three of the eight payload macros,
  where an M5 track crossed the 24 nm pins and the router's via end reached the
  SRAM's supply pins behind them. The macros now sit half an M5 pitch off the
  tracks; the next route left none at them.
- At the top, 1,164 pins of the mirrored lanes lay between the top's tracks.
  No corner on the row grid puts both a mirrored lane's M4 and M6 pins on
  track, so the stream pins moved to M4 alone and the mirrored lanes to a
  1.08 um offset.
- At the top, repair after the tree and at global route buffered every net into
  or over a partition for sharper edges (7,210 and 3,165 buffers), and routing
  overflowed up to 381% in the 5.4 um channel between the map and lane 1. The
  top now leaves electrical repair to placement, and that channel is 7.56 um.

Power and outlines (r08 to r10)
-------------------------------


The map's first sign-off run read 0.86% on VSS, all of it on the bottom row,
whose rail lies on the die edge and gets no via to the straps. The partitions'
rows now stop one row short of the north and south edges, and the next run
passed at under 0.5%. In the lane, three SRAM clock buffers that legalization
pushed into one corner dropped 0.58% on VDD; they now stand under the pin
channels.

The first routed lane came out at 49.4% in the 343.44 x 77.76 um outline. The
outlines were solved again from the routed areas for the 1.25 ratio of the top
(see the specification, section Floorplan).

The rows then stopped one row short of the edges, which put the partitions'
follow-pin rails out of step with the top's: the top's router reported 15,476
VDD-to-VSS shorts where its rails met the partitions' rail ends. Two rows of
inset keep them in step. A top rail that reached a partition's side still
touched its obstruction (3,692 shorts), so the top's rows stop 0.216 um short
of the partitions.

Results of r12 (commit d639394)
-------------------------------

=========  ============  ===========  ===========  ============  ===========  ==========
level      setup (flow)  hold (flow)  utilization  router marks  cells        SLVT share
=========  ============  ===========  ===========  ============  ===========  ==========
siit_lane  +8.3 ps       +12.0 ps     47.35%       0             61,030       7.79%
siit_map   +17.0 ps      +10.1 ps     52.36%       0             30,479       6.66%
siit       +36.3 ps      +9.8 ps      88.12%       0             28,442       6.37%
=========  ============  ===========  ===========  ============  ===========  ==========

Utilization, SLVT share and cells are the own target check's figures on the
final databases. The flat timing run over all three netlists with their SPEF
passed in both modes at both corners: functional setup +24.3 ps at the slow
corner, hold +9.5 ps at the fast one, and the partitions' mean insertion delays
within 9.8 ps of each other. The outer lanes' lookup request buses have
+358.2 ps (lane 0) and +393.9 ps (lane 3) of setup slack at the slow corner, so
they meet in one cycle with repeaters only. The scan shift passed on every
chain of the flat top (80 chains, at most 736 flops), and the four-state run
passed.

Open after r12:

- 303,041 placed cells over the levels, 2.48 times the estimate of 122,000.
  Hold repair inserted 11,763 of the lane's 61,030 cells (11,670 of them delay
  cells), mostly for its inputs (see above), and the lane's logic was 1.6 times
  its estimate at synthesis.
- The lane holds 49 spare clusters of 3.75% of its cell area, the map 3.66%
  and the top 3.53%, against 3.5% placed for stepping B0.
