Exshaw-SIIT integration notes
=============================

These notes are for the chip team that places two Exshaw-SIIT blocks, one per
switch pipe. They hold for both revisions and the speed grade. A0 is the first
revision, and B0 is a metal-only respin of the two partitions, which the chip
can swap in without moving anything (see Revisions A0 and B0 below). The
1.25 GHz speed grade has B0's function in the same outline, pins and budgets,
with a layout of its own (see The 1.25 GHz speed grade at the end). Ports and registers are given
in the interface specification, and the translation in the specification,
section Translation.

Placement in the chip
---------------------

The block is a rectangle 364.176 um wide and 455.76 um tall, 1.2515 tall to 1
wide, fixed at RTL freeze. From north to south it holds a strip for the top's
own logic, lanes 0 and 1, the map, and lanes 2 and 3 (the specification,
section Floorplan). Each lane's 512-bit buses sit at the height of that lane,
and the switch's port logic should face them on the same rows.

=====  ================================================  =====  ==========================================
edge   ports                                             layer  position
=====  ================================================  =====  ==========================================
west   ``in<n>_*`` (ingress, with ``in<n>_tready``)      M4     at the height of lane n
east   ``out<n>_*`` (egress, exception flags,            M4     at the height of lane n
       ``out<n>_tready``)
north  APB, ``apb_pclk``, ``apb_presetn``                M5     west half
north  ``scan_en``, ``scan_in``, ``core_clk``,           M5     middle, above the partitions' scan pins
       ``core_rst_n``, ``scan_out``
=====  ================================================  =====  ==========================================

Measured from the south edge, lane 0 spans 356.40 to 436.32 um, lane 1 270.00
to 349.92 um, lane 2 89.64 to 169.56 um and lane 3 3.24 to 83.16 um. The block
routes signals on M2 to M7. M8 and M9 carry its supply mesh only and no
signal.

Pins and budgets
----------------

The port list, widths and functions are in the interface specification,
section Top-level ports. The budgets below are the external delays that the
block was closed against, and the chip must meet them on its side.

===================================  ====  ========  ===============  ====  ============
ports                                dir   clock     max in ``func``  min   ``shift``
===================================  ====  ========  ===============  ====  ============
``in<n>_*`` but ``in<n>_tready``     in    core_clk  400 ps (45%)     0     5 ns
``in<n>_tready``                     out   core_clk  355 ps (40%)     0     5 ns
``out<n>_*`` but ``out<n>_tready``   out   core_clk  355 ps (40%)     0     5 ns
``out<n>_tready``                    in    core_clk  400 ps (45%)     0     5 ns
APB inputs                           in    apb_pclk  5 ns (50%)       0     5 ns
APB outputs                          out   apb_pclk  5 ns (50%)       0     5 ns
``scan_en``                          in    both      held at 0        0     5 ns
``scan_in`` but bit 7                in    core_clk  400 ps (45%)     0     5 ns
``scan_out`` but bit 7               out   core_clk  355 ps (40%)     0     5 ns
``scan_in[7]``, ``scan_out[7]``      both  apb_pclk  5 ns (50%)       0     5 ns
``core_rst_n``, ``apb_presetn``      in    both      asynchronous     none  asynchronous
===================================  ====  ========  ===============  ====  ============

Shares are of the clock period in ``func`` (888.9 ps for ``core_clk``, 10 ns
for ``apb_pclk``). In ``shift`` both clocks run at 10 ns. In ``func``
``scan_en`` must be 0. It is timed in ``shift`` alone, against both clocks,
because its change between shift and capture reaches the scan multiplexers and
clock gates of both domains.

Every budget counts from the mean arrival of the clock at the block's
registers, not from its clock pin. The chip should therefore clock the
registers that face the block at the block's own insertion delay (which the
timing views carry), and it then has the whole budget for its logic and wire.
The minimum delays are 0, and hold across the boundary is closed on the
chip's side with the block's timing views.

The budgets were met with a BUFx2_ASAP7_75t_R driving every input and 5 fF on
every output. The resets have no budget. Each enters a synchronizer in both
clock domains, and the path to its first stage is bounded to 800 ps inside
the block.

Clocks and resets
-----------------

- ``core_clk`` runs at 1.125 GHz and ``apb_pclk`` at 100 MHz, asynchronous to each other. Every crossing between them is inside the block. Both clocks must run while their reset is asserted, because each reset is synchronized by flops and no flop has a reset pin.
- Either clock may be stopped while nothing is in progress on its side. For ``core_clk`` that means no datagram in the lanes and no access to a core-side register, and for ``apb_pclk`` no APB access.
- ``core_rst_n`` and ``apb_presetn`` are active low and may be asserted and released at any time, in either order. Each must stay low for at least 40 ns (4 ``apb_pclk`` periods).
- ``in<n>_tready`` falls within five ``core_clk`` edges of the fall of ``core_rst_n``.
- After a core reset the block empties its address map, which takes 256 core cycles. ``in<n>_tready`` stays low meanwhile. It returns, and ``STATUS`` bit 0 shows the table ready, at most 268 core cycles after ``core_rst_n`` rises (267 in simulation, plus one for a late synchronizer sample). ``ID`` stays readable during a core reset, and any other access that starts during it ends with ``apb_pslverr``.

Bring-up
--------

1. Release both resets.
2. Poll ``STATUS`` until the table is ready.
3. Set the /96 prefix (``PREFIX0`` to ``PREFIX2``) if it is not the well-known prefix 64:ff9b::/96, and the default path MTU (``MTU``, 1,280 after reset).
4. Write explicit mappings with ``TBL_ROW``, ``TBL_KEY``, ``TBL_ADDR0`` to ``TBL_ADDR3``, ``TBL_MTU`` and ``TBL_CMD``, polling the busy bit between commands. The row of a key is the hash in the specification, section Hash and table entry.
5. Lanes are enabled after reset (``CTRL`` = 0xF). Clear a bit of ``CTRL`` to stop a lane at its next datagram boundary.

Datagrams that the block does not translate leave with ``out<n>_exc_valid``
and a code on their first beat, and length and keep faults are flagged on their
last beat. The host must handle or drop them. The codes are listed in the
specification, section Exception codes.

Supply and IR drop
------------------

The block has one supply pair, ``VDD`` and ``VSS``. The top carries them on an
M8 and M9 mesh with 1.7 um of each rail in every 5.4 um (M8 east to west, M9
north to south), over M7 straps that drop onto the partitions' M6 straps. In
the routed layout the supply pins are the ends of the M8 rails at the west and
east edges. The chip feeds the mesh from its bumps straight above the block
onto M9, as in the model below.

At sign-off the top is fed at modelled bumps, which the sign-off reads as
feed points generated from the top's routed layout. The model is:

=====================  ===================================================
item                   model
=====================  ===================================================
pad                    16 um, on M9
pitch                  50 um for each rail, the two rails in a checkerboard
``VDD`` bumps          at (25 + 50i, 25 + 50j) um, 63 within the outline
``VSS`` bumps          at (50 + 50i, 50 + 50j) um, 56 within the outline
feed                   each bump feeds its rail's M9 straps under the pad,
                       at the pad's centre row and 16/3 um above and below
=====================  ===================================================

Coordinates count from the block's south-west corner. The top's share of the
drop holds only for bumps at least this dense on each rail. A sparser bump plan
over the block must be checked again.

The static IR drop limit is 2.5% for each rail in all, of which the top takes
2.0% and each partition 0.5% (the specification, section Power). The
partitions meet their 0.5% in their own sign-off. The figures of run r21,
the sign-off of both revisions from a clean checkout, are:

=========  =========  ================  ================
level      limit      VDD               VSS
=========  =========  ================  ================
siit       2.0%       0.526%, 3.68 mV   0.489%, 3.43 mV
siit_lane  0.5%       0.318%, 2.22 mV   0.305%, 2.14 mV
siit_map   0.5%       0.133%, 0.93 mV   0.134%, 0.94 mV
=========  =========  ================  ================

B0 gives the same figures to within 0.002 points. The same run gives
390.4 mW for the whole block, partitions included, on the workload at TT, in
both revisions.

Hand-off views
--------------

``make handoff`` writes one folder for each revision and level,
``build/handoff/A0/LEVEL/`` and ``build/handoff/B0/LEVEL/``, for LEVEL
``siit``, ``siit_lane`` and ``siit_map``. The chip places the ``siit`` views,
and the partitions' folders complete the top's netlist and parasitics for a
flat timing run.

===========================  ===================================================================
file                         content
===========================  ===================================================================
``LEVEL.gds``                layout
``LEVEL.lef``                LEF abstract
``LEVEL.CORNER.lib``         timing view of ``func``, written in a session of its own corner
                             from the constraints without their driving cells
``LEVEL.CORNER.shift.lib``   timing view of ``shift``, written in the same way, with the arcs
                             of ``scan_en``
``LEVEL.v``                  routed netlist
``LEVEL.CORNER.spef``        the sign-off run's extraction at the corner
``LEVEL.MODE.sdc``           the constraints of the mode as read on the routed layout, with the
                             mean-arrival reference resolved
``LEVEL.spares.txt``         spare cells used (instance, kind and the net each now drives) and
                             left (count by kind and share of cell area)
===========================  ===================================================================

CORNER is ``slow``, ``typical`` or ``fast``, and MODE is ``func`` or
``shift``.

=======  =================  ================
corner   cells              used for
=======  =================  ================
slow     SS, 0.63 V, 100 C  setup
typical  TT, 0.7 V, 25 C    power and IR
fast     FF, 0.77 V, 0 C    hold
=======  =================  ================

ASAP7 has one set of RC rules, so the three SPEF files carry the same
parasitics and differ only in their corner's name.

The SRAM macros have a typical view only. Paths through them are therefore
estimates at the slow and fast corners, and they are derated by 10% instead of
5%. The chip takes a revision's folder once that revision has passed sign-off
at every level, which the project overview records.

Test
----

Scan uses ``scan_en`` and 80 chains (``scan_in[79:0]``, ``scan_out[79:0]``),
at most 1,000 flops each, shifted at 100 MHz on ``core_clk`` and
``apb_pclk``. ``scan_en`` is also the test enable of every clock gate, so all
clocks run during shift. Bits 7 to 0 are the top's own chains, and chain 7
holds the ``apb_pclk`` domain. The other bits belong to the partitions, as
given in the interface specification, section Top-level ports. A chain holds
one clock domain and needs no lockup latch. The SDFH scan flops of ASAP7 have
an inverting output, and every chain inverts at each stage.

Revisions A0 and B0
-------------------

B0 changes two pieces of logic from the requirements, by rewiring spare cells
on metal only. It adds, removes, moves and resizes no instance and changes no
clock net. Pins, outline, placement, base layers and clock tree are those of
A0, and the LEF abstracts and the top's floorplan are the same. The chip can
swap the GDS, netlist, parasitics and timing views of B0 for those of A0
without moving anything. The top itself is unchanged and uses no spare. Its
B0 GDS holds the B0 partitions.

========  ==========================================================  =======================
revision  cut                                                         fragment header flag
========  ==========================================================  =======================
A0        DF clear and ``TL + 28 > MTU``                              DF clear or ``frag_in``
B0        DF clear and (``frag_in ? TL + 28 > MTU : TL + 20 > MTU``)  ``frag_in`` or cut
========  ==========================================================  =======================

- Fragment header (lane, RFC 8021). In B0 a fragment header is added only to a datagram that is already a fragment or is cut, no longer to every DF-clear datagram. A DF-clear datagram that is not a fragment and is not cut leaves with a 40-byte header and the protocol as next header, 8 bytes shorter than in A0. Such a datagram is cut in B0 only once ``TL + 20 > MTU``. One with ``TL`` from MTU - 27 to MTU - 20 is therefore cut in A0 and sent whole in B0, and ``CUT`` and ``OUT_PKTS`` count it accordingly. DF-set datagrams, fragments and the lane's check for exception 8 are the same in both revisions.
- Path MTU floor (map, beside each bank). In B0 a map hit whose path MTU is under 1,280 is used as 1,280 for the cut and for exception 8. ``TBL_MTU`` still reads back the stored value, and a miss uses ``MTU``, which is never below 1,280 in either revision. Every path MTU in B0 is therefore at least 1,280, so exception 9 cannot occur.

No register or port tells the revisions apart. ``ID`` reads 0x53494954 in
both, and B0 changes no register. The chip must record which revision it
placed. In traffic, a DF-clear datagram that is not a fragment and fits its
path MTU leaves A0 with a fragment header (next header 44) and B0 without one.

B0 must leave at least 3% of the cell area in unused spares at every level.
The spare reports of run r22 give:

=========  ===========  ==================  ==================
level      B0 uses      left in A0          left in B0
=========  ===========  ==================  ==================
siit_lane  9 spares     4.00%               3.99%
siit_map   72 spares    3.92%               3.75%
siit       none         3.95%               3.95%
=========  ===========  ==================  ==================

Each revision's ``LEVEL.spares.txt`` in its hand-off folder lists the spares
used (instance, kind and the net each now drives) and those left by kind.

The 1.25 GHz speed grade
------------------------

The speed grade is for a faster grade of the chip. It has B0's function, with
``core_clk`` at 1.25 GHz (800 ps), and drops into B0's place: the outline
(364.176 x 455.76 um), the pins with their layers and positions, the
partitions' origins and the top's floorplan are B0's. Its RTL is B0's with
one change in the lane: the lookup cache answers both keys of a datagram in
one cycle, and the egress prepares the next datagrams while the current one
leaves, so datagrams of one or two output beats leave at one output beat per
cycle, where A0 and B0 take three cycles for each. The ports, the output
bytes and the registers are B0's. The 800 ps clock was met by the layout
alone. Each level
has a layout of its own from synthesis (new placement, clock trees, cells and
wires), so the grade is a new mask set, not a respin of B0, and its GDS,
netlists, parasitics and timing views replace B0's as a whole.

- Clocks. ``core_clk`` at 800 ps in ``func``; ``apb_pclk`` at 10 ns; both at 10 ns in ``shift``. The uncertainty (27 ps setup, 8 ps hold) and the 5% derates are those of B0.
- Budgets. The stream and APB budgets of the table above hold in absolute terms: 400 ps in and 355 ps out on the stream ports (50% and 44% of 800 ps), 5 ns on APB. The scan ports carry no function with ``scan_en`` low, and the grade binds them in ``shift`` alone (5 ns); in ``func`` their constraints give them a nominal 50 ps outside. The resets' paths to their synchronizers are bounded to 700 ps inside the block.
- Small datagrams. A lane of the grade moves one output beat per cycle on back-to-back datagrams of any size and mix, so it carries up to 1,250 Mpps of 40-byte datagrams at 800 ps. A stall of ``out_tready`` costs only its own cycles, and a datagram with a first-beat code (``TTL`` 1, an IPv4 option, ICMP) costs no cycle beyond its own output beats (the specification, section Throughput; lane rate check, run r50). A0 and B0 take three cycles for each datagram of one or two output beats.
- Lane pin ``out_tready``. Its minimum delay in the grade lane's constraints is -15 ps (-30 ps in A0 and B0): its setup is bound by the output stage's clock gates and its hold by the stage's flags, and the lane delays only the flags' branch. The top's hold repair on ``out<n>_tready`` covers the rest, and flat timing checks the pair.
- Cycle counts. Every other cycle count is B0's: the latency bound of 16 cycles (15 measured on the workload, and in the steady run with the source pausing up to 40 cycles after a datagram's first beat; 12.0 ns at 1.25 GHz), the table clear of 256 cycles after a core reset (204.8 ns), and ``in<n>_tready`` falling within five ``core_clk`` edges of the fall of ``core_rst_n``. Line rate from 128-byte datagrams rises with the clock: 415.74 Mpps on the slowest lane of the workload, against 374.16 Mpps at 1.125 GHz.
- Power and supply. 433.2 mW on the workload at TT and 800 ps, against 390.4 mW for B0 at 889 ps; static drop at most 0.729% at the same bumps (the top's whole sign-off run r50; 431.3 mW and 0.674% on the top of release 1.1.1, run r40).
- Resets at the top (release 1.1.1). The reset pins ``core_rst_n`` and ``apb_presetn`` enter through an LVT BUFx4 port buffer, as ``in<n>_tready`` leaves through one. In release 1.1 their port buffer was a delay cell, and flat timing of the grade (top and partitions timed as one, the port budgets counted from the mean clock arrival of all registers) read -1.2 ps of setup at SS on ``core_rst_n`` into the APB side's reset synchronizer: a chip that integrates release 1.1's grade top inherits that path. On release 1.1.1's top flat timing passes in both modes at both corners: setup +11.7 ps (on ``in1_tdata`` into lane 1), hold +5.3 ps at FF, the reset path +39.4 ps (run r39). The pins, their budgets and the partitions are unchanged; the top has 19,962 placed cells (20,645 in release 1.1).
- Registers. ``ID`` reads 0x53494954, as in A0 and B0, and no register tells the grade apart: the chip must record which it placed.
- Hand-off. ``make handoff`` writes the grade's views to ``build/handoff/1250/LEVEL/``, with the same files as for A0 and B0. Its ``func`` constraints are the grade's own.

