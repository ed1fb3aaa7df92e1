Exshaw-SIIT design review
=========================

Before design work the plan was read against the requirements, case by case.
Concrete cases were worked through it, and each row below is a fault that one
of them showed. A second reading of the plan against the requirements added
rows 10 to 13. Each row gives the failing case, its severity, what was
changed, and the test or run that covers it. The status of each test or run
is kept in the run records and in the pending list of the sign-off
configuration, not here.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Length and keep faults show only at ``tlast``. A 1,500-byte datagram ends 23 cycles after its first beat, so flagging it on the first beat breaks the 16-cycle bound, and a 9,000-byte datagram (141 beats) does not fit the 128-beat payload FIFO for store-and-forward.
     - high
     - The lane works cut-through. Header faults are flagged on the first beat, length and keep faults on the last beat with codes 10 and 11, and the cutter stops at ``tlast``.
     - Testbench run ``cuts``: long, short and holed streams and a 9,000-byte datagram, checked byte by byte and for the beat that carries the code.
   * - 2
     - The first latency table left out the header store write and read (2 cycles) and pipeline flops on the outer lanes' lookup buses (2 cycles), so lanes 0 and 3 took 17 cycles.
     - high
     - The lookup buses get repeaters only (about 100 um, 50 ps on M7). The header builder takes the answers from the response registers when its datagram is next out.
     - The testbench's latency assertion on every uncontended datagram of every lane and ``FIGURE latency_cycles``. Flat timing across the partitions for the one-cycle lookup buses: run r12 (routed netlists and SPEF) gives lanes 0 and 3 +358.2 and +393.9 ps of setup slack on their request buses at the slow corner.
   * - 3
     - With credits per lane and bank, a bank queue of 8 gave each lane 2 entries, and an 8-cycle credit loop held the outer lanes to 0.51 lookups per cycle against the 0.60 that line rate needs.
     - high
     - Credits cover one FIFO of 8 per lane at the map's edge and return when a request leaves it. A bank queue takes up to four requests per cycle. ``BANK_QUEUE_DEPTH`` is chosen among the depths that hold line rate.
     - Testbench run ``workload`` and ``FIGURE lane_mpps`` at the chosen depth and at both ends of the accepted range.
   * - 4
     - Two banks can answer one lane in the same cycle, so a single response port loses an answer and the lane hangs. Arbitration instead blocks the head of line below the needed lookup rate.
     - high
     - Each bank drives its own response bus with the lane number, and a lane takes up to four answers per cycle.
     - Testbench run ``map``: four keys in four banks on one lane back to back. RTL assertions that every request gets exactly one answer.
   * - 5
     - Untranslated datagrams need a rotate of 0, which a rotator of 4 modulo 8 lacks. A cut also needs the fragment payload size, since the same residue, header length and cut flag give residue 12 at a path MTU of 1,280 and 52 at 1,500.
     - medium
     - Exception datagrams bypass the rotators into the east register. The residue loop takes a registered per-datagram term, the fragment payload size modulo 64 in 8-byte units.
     - Testbench runs ``exceptions`` (an ICMP datagram byte for byte) and ``cuts`` (1,500-byte DF-clear datagrams at path MTUs of 1,280 and 1,500, each fragment against the model).
   * - 6
     - A path MTU under 56 leaves fragments with no payload and the cutter never advances, and under 48 the subtraction wraps. The B0 floor covers hits only, not the default path MTU.
     - high
     - The default path MTU resets to 1,280 and a lower write stores 1,280. A datagram that would need a cut with a path MTU under 56 is exception 9.
     - Testbench run ``map``: entries with path MTUs of 0, 47, 55, 56, 1,279 and 1,280, and a write of 100 to ``MTU``. The B0 run of the same cases is part of the B0 stepping.
   * - 7
     - In B0 the flag was "fragmented or cut" while the cut depended on the flag, so a 1,476-byte DF-clear datagram at a path MTU of 1,500 was consistent both cut and uncut, which wired from spares is a combinational loop. B0 also moves the cut threshold from MTU - 27 to MTU - 20.
     - medium
     - The cut is decided first and the flag from it. A0 registers ``frag_in`` and both comparisons, and the cut and flag registers are placed beside a spare cluster.
     - A0: the registers exist in the netlist and their placement is checked by the floorplan script. B0: testbench cases at total lengths from MTU - 28 to MTU - 19, with and without MF and offset, the structure check for loops, and equivalence of B0 with its patched RTL.
   * - 8
     - The cores were sized so that synthesized area lands on 46% and 52%, but the target is read on the routed database, where hold buffers at about 900 SRAM inputs per lane, spares and the usual growth give 48 to 49% in a lane and 53% in the map.
     - high
     - Cores were first sized for synthesis area x 1.1, plus hold buffers at the SRAM inputs, plus 3.5% spares, and then solved again from the first routed areas, which also hold 11,670 delay cells in the lane, mostly for its inputs. Lanes are 352.08 x 79.92 um, the map 352.08 x 86.40 um, the top 364.176 x 455.76 um.
     - The outlines of the floorplan scripts, and the target check on each routed database against the target within 2 points: run r12 gives 47.35% in the lane and 52.36% in the map.
   * - 9
     - Feeding the top at every M9 strap hides its drop. At about 1.6 W/mm2 with bumps 50 um apart, ASAP7's thin M9 drops 1.3 to 2.7%, against a top share of 1.0%.
     - medium
     - The top is fed at modelled bumps (16 um pads on a 50 um pitch for each rail). The split is 2.0% at the top and 0.5% in each partition. The top's M8 and M9 carry 1.7 um of each rail in every 5.4 um, and the partitions' LEF writes each M6 supply strap in 2.16 um pieces, since the grid analysis draws a block's current at the middle of each pin shape.
     - Sign-off IR drop at every level, with the top's bump sources (generated from its routed DEF) in its configuration: r12 read 3.71% and 4.54% at the top, with the partitions' straps as single shapes and a mesh of 1.6 um in every 10.8 um; r17 reads 0.53% and 0.48%.
   * - 10
     - A DF-set fragment (MF set, offset 0, ``TL`` 1,476, path MTU 1,500) left A0 with no fragment header, because the flag was "DF clear", so its identification and offset were lost. In B0 it gained the 28 bytes of a fragment header while the DF check still compared ``TL + 20`` and passed, so 1,504 bytes left on a 1,500-byte path.
     - high
     - The A0 flag is DF clear or ``frag_in``. The DF check compares ``TL + 28`` when ``frag_in`` is set and ``TL + 20`` otherwise, in both revisions.
     - Testbench runs ``exceptions`` and ``rfc7915``: DF-set fragments at and around the threshold.
   * - 11
     - Lookup answers could arrive with no storage for them. With ``out_tready`` held at 0, one-beat datagrams fill the 128-beat payload FIFO while the header store holds 64 records and the response buses have no ready, so later answers were dropped or overwrote others.
     - high
     - A datagram's requests go out only after its response register and header-store record are reserved, and it waits at the west edge otherwise. The response registers are sized for the bank queue depth.
     - Testbench run ``backpressure``: 40-byte datagrams with ``out_tready`` held at 0, then released. RTL assertions on every answer.
   * - 12
     - The table's valid bits are in SRAM, which no reset clears. After power-up about half the rows read as valid, so random keys can hit a false mapping, and after a core reset old mappings stay in use.
     - high
     - After every core reset the map writes zeros to every row, which takes 256 cycles, with ``in<n>_tready`` low and table commands waiting meanwhile. The specification says that reset empties the table.
     - Testbench runs ``reset_core`` and ``map`` (lookups after a reset of a table that held entries). Gate-level runs of the sign-off command start from random memory contents.
   * - 13
     - Steady flows can overload one bank. With one destination on all four lanes at line rate, one bank must serve 1.20 reads per cycle, so the lanes reach at most 83% of line rate whatever the queue depth. The random-key workload hides it.
     - high
     - Each lane keeps its last four lookup answers and reuses them for repeated keys. A table write empties the caches.
     - Testbench run ``steady``: one destination on all four lanes, and one flow per lane with four of the eight keys in one bank.

The 1.25 GHz speed grade
------------------------

The job for the 1.25 GHz speed grade and its limits were read against the
requirements and the released design once more. Rows G1 to G5 are the faults
that this reading found, with what changed for each. The grade's run records
say how each test or run came out.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - At the top the ``"*"`` budget of the functional mode held ``scan_in``, ``scan_out`` and ``scan_en`` to the 400 and 355 ps stream budgets. The released top's worst path is ``scan_in[61]`` into lane 3, +32.7 ps at 888.9 ps and so about -56 ps at 800 ps, on a path that only shifts, at 100 MHz.
     - high
     - The grade's top limits give the scan ports an entry of their own in the functional mode, ahead of ``"*"``, that binds nothing; they are timed in the shift mode at 5 ns. The grade's constraints give the scan ports a nominal 50 ps outside in the functional mode at the top and in both partitions (sign-off's ``sdc`` check refused 0 ps, run r25), where the 1.125 GHz revisions spent 600 ps, with the reason written beside them; the partitions' sign-off configurations carry the matching ``scan_*`` entry.
     - The sign-off ``sdc`` and ``slack`` checks of every level of the grade in both modes; the grade's flat timing in both modes.
   * - G2
     - The testbench is fixed for the grade, and it asserts cycle counts after reset (``in_tready``, ``out_tvalid``) and of the table clear. A register stage added on the reset or table path would fail those runs with no way to mend the bench, and a mutant that survives in retimed logic could get no new test.
     - high
     - The grade keeps every cycle count that the bench asserts. Where a change cannot, the failing run or surviving mutant stays in as a listed miss with its reason, and the testbench does not change.
     - Every bench run on the grade's RTL and netlists; the mutants on the grade's RTL.
   * - G3
     - Sign-off's 87.76% at the top was read as the density of the top strip. It counts the partitions as blocks in the top's core; the top's own cells fill about 11% of the area outside them. Reworking the top floorplan on that reading would move the partitions and break the drop-in.
     - medium
     - The grade keeps B0's top floorplan, partition origins and pin places, and adds any repeaters or registers in the existing channels and strip.
     - The floorplan check and the die-area goals at the grade's top.
   * - G4
     - The job asked for hold at the fast corner only. The requirements ask for setup and hold at the slow corner and hold at the fast corner too, and faster cells in the grade can move hold at the slow corner.
     - medium
     - Setup and hold at the slow corner, and hold at the fast corner.
     - Sign-off ``slack`` at every corner; the grade's flat timing at both corners.
   * - G5
     - Read literally, "includes the locked limits" pointed a configuration outside the repository, which a fresh clone cannot read.
     - medium
     - Each configuration of the grade includes ``signoff/NAME_1250.limits.toml``, the repository's copy of the fixed limits.
     - The lock check of every level of the grade, and the fresh-clone ``make signoff`` of release 1.1.

The job that brings the grade's flow to sign-off's timing was read against the
grade's closure record and the released design. Rows C1 to C5 are the faults
that this reading found, with what changed for each; row C6 is the gap
between the flow's timing and sign-off's itself. The grade's correlation
record says how each run came out.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - A 3 ps bound between the router and sign-off in any session cannot hold. Sign-off times one corner and mode a session, each with its own port-budget reference, while the flow's rounds load both corners; on the same lane paths a two-corner session read 12 to 16 ps where a fast-corner session read 5 ps (runs r27, r28, r32).
     - high
     - The bound holds in router sessions set up as sign-off's (one corner and mode, sign-off's extraction, constraints after the parasitics). What the flow's rounds still read otherwise is measured by class, mended where the flow can, and sets the rounds' aims.
     - Run r42: the correlation table by class before and after, and ``make correlate-1250`` with its 3 ps bound on every class, corner and mode.
   * - C2
     - Asking whether sign-off's derates, gating checks and library conditions are faults of the command turns the study into a review of sign-off's checks.
     - high
     - Sign-off's reports are taken as given. Each difference is mended in the flow or stated as what remains.
     - Run r42: the correlation record names each cause on the flow's side.
   * - C3
     - A hold margin of +2 ps can break the 5% hold-repair share: aiming the lane's routed repair at 8 ps took it to 6.10% (run r28).
     - high
     - The locked limits and the 5% share come first. The margins are aims, and a missed margin is stated with its best figure and what limits it.
     - Own targets check (hold-repair share) and sign-off ``slack`` on the rebuilt grade (run r43).
   * - C4
     - Leakage at the slow corner was asked for, but sign-off's power runs at the typical corner only, so the "before" column has no such figure.
     - medium
     - Leakage and total power at TT from sign-off's power report.
     - The recovery table, from whole sign-off runs of release 1.1.1 (run r41) and of the rebuilt grade.
   * - C5
     - New grade layouts fail sign-off's ``record`` check at release unless their figures are recorded first. A release run started late runs out of session (run r36 stopped before B0's top). Files shared by A0 and the grade can change A0 unseen.
     - medium
     - Whole runs of the new grade levels are recorded before the release commit. The release run starts in a session's first hour. Every run record gives A0's and B0's checksums against release 1.0.
     - The release 1.2 record (checksums, ``record`` check, nine verdicts); not yet run.
   * - C6
     - The flow's timing and sign-off's disagreed by more than the margins that the flow closes to: outputs 20 to 56 ps low, gates with one signal on two inputs up to 26 ps low, the flow's extraction 13% above sign-off's per net, and port hold 12 to 14 ps high where constraints were read before the wires.
     - high
     - The grade's flow times outputs, joint inputs and extraction as sign-off does, and reads the constraints again on each stage's wires.
     - Run r42 (every class within 1.2 ps in sessions set up as sign-off's, the binding checks within 1.1 ps in the flow's own sessions) and run r43 (the grade rebuilt on that flow).

Small datagrams in the grade's lane
-----------------------------------

The grade lane's change for small datagrams (two lookup ports on the cache,
two descriptors and a second prefetch in the egress) was read against the
requirements and the specification by a reviewer with no part in it, who
worked cases through it in simulation on the grade's RTL. No output was
wrong in any case (the bench, 73 seeds of mixed traffic, core resets, the
credit loop with both keys missing, the latency bound). The faults were of
rate alone, and the lane was changed for all four (run r49). The lane rate
check (``make rate-1250``) measures every case below and fails B0's RTL, which
takes up to 3.00 cycles per output beat.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - 600 back-to-back TL 40 datagrams with DF set, both keys cached, and one to five cycles of ``out_tready`` low, or one TTL 1 datagram (code 5), at datagram 100. The lane dropped from 1.00 to 2.00 cycles per output beat for the rest of the stream: the descriptors behind the stall went through the header store, which gave one every two cycles and never drained while input came at one a cycle.
     - high
     - The records read the next stored record in the cycle that the presented one pops, and do not store a datagram that is next behind a popping head.
     - Lane rate check, the two recovery runs: 1.00 in every window of 100 output beats after the disturbed one (1.03 in that window).
   * - R2
     - One-beat datagrams with code 5 or code 2 alternating with translated TL 40 datagrams: 1.74 cycles per output beat (B0 2.99). Same cause as R1.
     - medium
     - R1's fix.
     - Lane rate check, patterns with TTL 1 and IHL 6: 1.000.
   * - R3
     - The prefetch took a one-beat datagram of up to 44 bytes as one output window, whatever its fragment header and code. TL 37 to 44 with MF set left in two windows, and each second prefetch was dropped and read again (1.50 cycles per output beat, as B0). One-beat coded datagrams of 45 to 64 bytes (ICMP, TL 64) left in one window but were not taken as short (1.99).
     - medium
     - R4's fix removes the flag: the prefetch no longer depends on the size of the datagram ahead.
     - Lane rate check, single sizes with MF set and TL 64 ICMP: 1.000.
   * - R4
     - A one-beat datagram followed by a longer one cost a cycle: 40 then 64 or 100 bytes 1.33, 40, 40, 100 bytes 1.25, 40 then 200 bytes 1.20. The continuation read of the longer datagram took the one FIFO read port, and the free cycle before it could not prefetch, since a second beat would find the one held first-beat register full.
     - medium
     - The preparation keeps two first beats, as it keeps two descriptors, and the cutter prefetches while at most one kept beat is unissued or in flight.
     - Lane rate check, the mixes: 1.000 to 1.006.
