Sign-off from a clean checkout, and the top's supply, clock and slew fixes
==========================================================================

Run r15: make -k signoff from a clean checkout
----------------------------------------------

Run r15 cloned commit a44c0fa into an empty folder and ran ``make -k signoff``
with an empty ``HOME``: synthesis, the layout of every level to GDS, the
partitions' views, the sign-off command on ``siit_lane``, ``siit_map`` and
``siit`` in turn, and the own checks. It took 6,199 s (1 h 43 min) and ended
with exit status 2, as it must while a check fails:

::

    SIGNOFF PASS siit_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS siit_map: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF OPEN siit (not signed off): 25 passed; open: ir, drc, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, faults
    check_targets siit_lane final: PASS
    check_targets siit_map final: PASS
    check_targets siit final: PASS
    FAIL 303041 placed cells over the levels of siit, 2.48 times the estimate of 122000, at most 1.5 times (the sign-off's size bar)
    flat-timing: PASS
    SCAN SHIFT PASS: 80 chains, longest 736 flops, 800 shift cycles
    XCHECK PASS: control outputs known on 2151 core_clk edges after the first reset

The layouts came out as in r12 (lane +8.3 ps and 61,030 cells, map +17.0 ps,
top 28,442 cells), so the flow repeats at its pinned thread counts. The lock
check is not applicable in a clone outside the project's folder, which has no
locked limits beside it.

The top's fixes (r16)
---------------------

The r12 and r14 reports of the top named four misses. Each change below came
from them; the layouts were rebuilt from the floorplan (the partitions came out
unchanged: lane +8.3 ps, 61,030 cells; map +17.0 ps, 30,479 cells).

- IR drop. The top's grid analysis reported the drop of each partition at its
  middle (182.088 um), and its largest currents ran on the M9 straps nearest
  x = 182 um. The partitions' M6 supply straps were written in the LEF as one
  shape each across 352 um, and the analysis draws a block's current at the
  middle of each pin shape. The LEF abstract now writes each strap as abutting
  2.16 um pieces, one above each M5 strap (6,031 pieces in the lane, 6,520 in
  the map). Away from the partitions the mesh alone dropped 12 mV on VDD and
  21 mV on VSS near the die's east and north-west edges, so M8 and M9 went from 1.6 um in every
  10.8 um to 1.7 um in every 5.4 um for each rail.
- V6 spacing. The core grid's via stacks from the M2 rails to the M7 straps
  take the 78 nm cut pitch of the partitions' M6 to M7 connection.
- Clock slew at spare flops. 30 spare flops of the top lie more than 40 um
  from every leaf that clocks working registers and keep the tree builder's
  leaves; 11 still move.
- Slow partition outputs. Nets over 90% of the slew limit at global route get
  one buffer each (none on the rebuilt top; 7 on the r12 top in a trial).

The rebuilt top (flow's own reports): setup +30.1 ps, hold +10.1 ps, 0 router
violations, 33,127 cells (28,442 in r12), utilization 88.4%. Hold repair put in
12,164 buffers against 7,713 in r15; the placement differs slightly and the
tree's skew at the registers came out 34.4 ps against 21.6 before. That was not
traced further, and it takes the cells over the levels to 307,726.

Sign-off subsets on the rebuilt top (``--only``, own output folders):

::

    ir          drop/VDD 0.52586 % (at most 2), 3.68 mV at clkbuf_13_7_0_core_clk
                drop/VSS 0.48171 % (at most 2), 3.37 mV at hold65905
    clocks      slew/func/TT 21.975 ps (at most 60), spare_23_3/CLK; 0 of 2279 pins over
    electrical  slew/func/SS 0 pins over; worst load_slew51257/A 0.1548 ns (at most 0.32)

A DRC subset on the same top reported V6 spacing again, with 4,196,111 wires
and 382,772 cells of the database missing from the GDS: the GDS was the one of
the run before. ``final.def`` had a make rule without a recipe, so make never
read its new date, and the GDS was not written again. Those rules now have an
empty recipe, the GDS is written without time stamps (the same DEF gives the
same file), and that DRC result is void.

Own checks on the rebuilt top: targets PASS at every level (124 of 154 top
spare flops on working leaves, 30 on leaves of their own beyond 40 um), flat
timing PASS (setup +24.5 ps at the slow corner, hold +9.7 ps at the fast one,
means of the partitions' clock insertion within 19.8 ps at the slow corner and
24.3 ps at the fast one, outer lanes' lookup requests +370.6 and +375.1 ps),
scan shift PASS on 80 chains, four-state run PASS, totals FAIL (307,726 cells).

Whole sign-off runs r16 and r17
-------------------------------

Run r16 was ``make -k signoff SIGNOFF_FLAGS=--record`` in the working build
(layouts as above, GDS written again): ``siit_lane`` and ``siit_map`` PASS
(27 passed each), and the top FAIL on one item only, the pending row of V6
spacing, under which nothing failed any more (28 passed; the DRC deck found no
V6 marker). The make run stopped there, before the own checks, which had run
on the same databases (above). With the row removed, run r17 ran the sign-off
command on the top alone, in full, with ``--record``:

::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  power        4 of 4 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       2 of 2 items passed
    SIGNOFF PASS siit: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

- setup 0.024654 ns, scan_in[65] to u_lane3/scan_in[9]; hold 0.008217 ns at
  the fast corner, apb_pwdata[16] to u_apb.request_wdata[16]
- IR 0.52586 % on VDD (3.68 mV), 0.48171 % on VSS (3.37 mV), limit 2.0%
- 389 mW on the workload run at TT, partitions included
- DRC: 0 wires, vias, pins or cells of the database missing from the GDS; the
  deck ran on 341 of the die's 1,702 windows
- the run took 2,403 s; its figures are recorded in ``runs/signoff.csv``

The partitions' sign-off runs that r17's levels check read are those of r16,
on the same GDS files.
