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
=============  ================================================================

The first run of the A0 lane failed two checks that the pending list caused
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
