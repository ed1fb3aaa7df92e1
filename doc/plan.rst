Exshaw-SIIT specification
=========================

Exshaw-SIIT translates IPv4 datagrams to IPv6 for the four 400GbE ports of one
switch pipe, following RFC 7915, with addresses taken from a /96 prefix or from
an explicit map. It folds the TCP or UDP checksum for the new pseudo-header,
cuts DF-clear datagrams that are too long for the path MTU on 8-byte
boundaries, and flags everything it does not translate for the host. The chip
places two of these blocks, one per pipe.

The block is built in ASAP7 at 1.125 GHz as a top level ``siit`` holding four
copies of the hardened lane partition ``siit_lane`` (``u_lane0`` to
``u_lane3``) and one hardened map partition ``siit_map`` (``u_map``). Ports and
registers are specified in the interface specification. This document gives
the function, the pipeline, the sizes and the physical plan.

Levels
------

=====  =============  ==========================  ===========  ==============  =======================================
level  module         instances                   estimate     planned cells   macros
=====  =============  ==========================  ===========  ==============  =======================================
top    ``siit``       1                           12,000 own   22,207 own      none of its own
lane   ``siit_lane``  ``u_lane0`` to ``u_lane3``  23,000 each  52,295 each     8 fakeregfile_128x64, 1 fakeram7_64x256
map    ``siit_map``   ``u_map``                   18,000       25,693          8 fakeram_256x128
=====  =============  ==========================  ===========  ==============  =======================================

The requirements estimate about 122,000 placed cells over the levels. The
plan, derived below from synthesis and the routed layouts, is 257,080 placed
cells and 44 macros. No level is padded or cut toward its estimate.
``BANK_QUEUE_DEPTH`` (4 to 12) sizes the map partition, as derived under
Throughput.

Planned size
~~~~~~~~~~~~

We plan each level in placed cells, the standard cells of its routed database
without tap, end, fill and decap cells. The logic is planned at its
synthesized count. The cells that the layout adds are planned as measured on
the routed layouts of run r16 (commit 5e3f402), except hold repair, which is
planned at 5% of the level's placed cells. Totals count the lane four times.

The lane's logic alone is 1.6 times its estimate, and none of it is padding
(run record "First synthesis of every level"). Synthesis flattens each level,
so only registers, clock gates and macros keep their unit's name. A gate is
counted with the unit of the first named cell that its output reaches, or,
where it drives only ports, of the first named cell that feeds it, so the
units' gate counts are approximate at their edges. The bank queues are of
depth 10.

=========  ============================================================  ======  =========
level      unit                                                          cells   registers
=========  ============================================================  ======  =========
siit_lane  ``u_ingress``: west register, header check, end records       1,654   697
           ``u_lookup``: requests, response registers, pairing, cache    13,756  4,617
           ``u_records``: datagram records and header store              4,910   2,630
           ``u_egress.u_prepare``: descriptor, first beat, cut and flag  4,481   834
           ``u_egress.u_cutter``: output windows and residue loop        2,593   427
           ``u_egress.u_header``: header builder and checksum fold       1,338   456
           ``u_egress.g_slice``: rotator slices                          4,609   592
           ``u_egress.u_merge`` and ``u_egress.u_output``                4,037   1,239
           configuration registers                                       118     115
           total                                                         37,496  11,607
siit_map   ``g_lane``: lane FIFOs, input registers and hash              3,317   1,776
           ``g_bank.u_queue``: bank queues and request crossbar          9,052   2,036
           ``g_bank.u_bank``: read registers, compare and response       4,104   1,680
           ``u_table``: table clear and table commands                   1,356   395
           total                                                         17,829  5,887
siit       ``u_regs``: core side of the registers                        2,630   785
           ``u_counters``: packet and lookup counters                    3,946   768
           ``u_apb`` and the four reset synchronizers                    336     90
           channel pipeline registers                                    1,091   482
           total                                                         8,003   2,125
=========  ============================================================  ======  =========

=================================  =========  ========  ======  =======
planned placed cells               siit_lane  siit_map  siit    total
=================================  =========  ========  ======  =======
logic from synthesis               37,496     17,829    8,003   175,816
tie cells at tied pins             513        332       8       2,392
spare cells                        2,548      1,248     924     12,364
clock tree buffers                 1,087      612       298     5,258
port buffers                       1,944      1,787     4,893   14,456
other repair                       6,093      2,601     6,971   33,944
hold repair, 5% of placed cells    2,614      1,284     1,110   12,850
planned                            52,295     25,693    22,207  257,080
requirements' estimate             23,000     18,000    12,000  122,000
measured, run r16                  61,030     30,479    33,127  307,726
hold repair measured, run r16      11,763     6,110     12,190  65,352
measured, run r18                  50,657     24,501    19,818  246,947
hold repair measured, run r18      2,518      426       201     10,699
=================================  =========  ========  ======  =======

Other repair is the rebuffering, remapping, slew and wire-length repair from
placement to routing. It replaces some synthesized cells (414 in a lane, 40
in the map and 160 at the top), which the plan still counts as logic. Tap and
end cells are not placed cells: 2,698 in a lane, 3,637 in the map and 7,556 at
the top.

The run r16 layouts did not meet the plan: hold repair was 19.3% of the
lane's placed cells, 20.0% of the map's and 36.8% of the top's. Its causes
were fixed in the flow and the budgets (see Clock tree and the run record
"Closure of A0: hold repair at its cause"), and the run r18 layouts meet the
plan at every level, with hold repair at 4.97%, 1.74% and 1.01%. They are
still 2.02 times the requirements' estimate.

The totals check (``make check-totals``) compares each level's placed cells
and their total with the planned figures, which stand in a table at the top of
``scripts/check_totals.tcl``, and prints the estimate beside the total. A
level or total above its plan fails. ``make cell-plan`` prints the breakdown
from ``build/<level>/synth.v`` and ``build/<level>/final.odb``. On the run r16
layouts it gives, for the lane and the total:

::

    LEVEL siit_lane
    synthesized netlist build/siit_lane/synth.v: 37496 cells, 9 macros or partitions
      unit                                     cells registers
      (own)                                      118       115
      u_egress                                 17058      3548
        u_egress.g_slice[*]                     4609       592
        ...
      total                                    37496     11607
    routed database build/siit_lane/final.odb
      kind                                     cells     share
      logic, as synthesized                    37082     60.8%
      tie cells at tied pins                     513      0.8%
      spare cells                               2548      4.2%
      clock tree buffers                        1087      1.8%
      port buffers                              1944      3.2%
      hold repair                              11763     19.3%
      other repair                              6093     10.0%
      placed cells                             61030
      tap and end cells, not placed cells       2698
    plan, hold repair at most 5% of placed cells
      logic from synthesis                     37496
      other kinds as measured                  12185
      hold repair                               2614
      planned placed cells                     52295
      measured placed cells                    61030
    ...
    TOTAL over the levels of siit (4 x siit_lane, 1 x siit_map)
      planned placed cells                    257080
      measured placed cells                   307726

The sign-off's size check reads the ``cells`` figure of each level's locked
limits (46,000 for a lane, 36,000 for the map and 24,000 for the top) and
passes a synthesized netlist of up to 1.5 times that figure. These figures are
the size check's ceilings, not the plan. They are set at twice each level's
estimate, because synthesis settings alone move a count by half.

Translation
-----------

Stream format
~~~~~~~~~~~~~

Each port is a 512-bit AXI4-Stream. Byte ``i`` of a beat is
``tdata[8*i+7:8*i]`` and is valid when ``tkeep[i]`` is 1. Byte 0 of the first
beat is the first byte of the datagram on the wire. The received length ``R``
of a datagram is 64 times the number of beats before its last beat, plus the
index of the highest kept byte of the last beat, plus one. When the last beat
keeps no byte, ``R`` is 64 times the number of beats before it. Bytes are taken
by position, so a hole in ``tkeep`` does not move the bytes behind it, and the
output byte made from a byte under a hole carries that byte's ``tdata`` value.

Header fields
~~~~~~~~~~~~~

The first 20 bytes of the first beat are read as an IPv4 header without
options: version and IHL (byte 0), TOS (byte 1), total length ``TL`` (bytes 2
and 3), identification ``ID`` (bytes 4 and 5), DF, MF and the fragment offset
(bytes 6 and 7), TTL (byte 8), protocol (byte 9), header checksum (bytes 10
and 11), source address (bytes 12 to 15) and destination address (bytes 16 to
19). We define ``frag_in`` as MF set or a non-zero fragment offset.

Exception codes
~~~~~~~~~~~~~~~

A datagram with a first-beat code leaves untranslated. Its beats pass byte for
byte, in the same number of beats, and ``out_exc_valid`` is asserted with the
code on its first beat. Its ``tkeep`` follows the rule for every output packet
below, so its last beat keeps the bytes up to ``R``. When several codes apply, the lowest wins.

====  ===================================================================================
code  first-beat condition
====  ===================================================================================
1     version is not 4
2     IHL is not 5 (options are not translated)
3     ``TL`` is under 20, or ``R`` is under 20
4     header checksum fails (the one's complement sum of the ten words is not 0xFFFF)
5     TTL is 0 or 1
6     protocol 1 (ICMP, translated by the host)
7     UDP (protocol 17) with a fragment offset of 0 and a zero checksum in bytes 26 and
      27 of the first beat, whatever ``TL`` and ``R``
8     DF set and too big: ``frag_in ? TL + 28 > MTU : TL + 20 > MTU``
9     a cut is needed and the path MTU is under 56
====  ===================================================================================

Two faults can only be seen at ``tlast``. They are reported with their own
code on the last beat of the last output packet of the datagram. Code 11 wins
over code 10. On an output beat that already carries a first-beat code, the
first-beat code is reported.

====  =======================================================================================================
code  last-beat condition
====  =======================================================================================================
10    ``R`` differs from ``TL``
11    ``tkeep`` is not all ones on a beat before the last, or the last beat's ``tkeep`` is zero or has a hole
====  =======================================================================================================

Addresses and path MTU
~~~~~~~~~~~~~~~~~~~~~~

Each datagram without a code from 1 to 7 makes two lookups, one for its source
address and one for its destination address. A hit gives the entry's IPv6
address. A miss gives the /96 prefix (``PREFIX0`` to ``PREFIX2``) followed by
the IPv4 address. The path MTU is the destination entry's path MTU on a hit
and the default path MTU (``MTU`` register) on a miss. The source lookup's path
MTU is not used. The default path MTU is never below 1,280. In B0, a hit whose
path MTU is under 1,280 is used as 1,280.

Fragment header and cut
~~~~~~~~~~~~~~~~~~~~~~~

The cut is decided first and the fragment header flag from it, so no
definition refers to itself. The comparisons ``TL + 20 > MTU`` and
``TL + 28 > MTU`` and ``frag_in`` are registered in both revisions.

========  ==========================================================  =======================
revision  cut                                                         fragment header flag
========  ==========================================================  =======================
A0        DF clear and ``TL + 28 > MTU``                              DF clear or ``frag_in``
B0        DF clear and (``frag_in ? TL + 28 > MTU : TL + 20 > MTU``)  ``frag_in`` or cut
========  ==========================================================  =======================

A DF-set datagram never gets cut. It carries a fragment header only when it is
already a fragment, and code 8 compares the size that it will have.

A cut datagram is sent as ``K = ceil((TL - 20) / P)`` fragments, where the
fragment payload size is ``P = (MTU - 48)`` rounded down to a multiple of 8.
Fragment ``k`` carries input bytes ``20 + k*P`` up to ``20 + (k+1)*P``
(fragment ``K - 1`` up to ``TL``), and its fragment offset is the low 13 bits
of the input offset plus ``k*P/8``. Its M flag is set on every fragment but
fragment ``K - 1``, and on fragment ``K - 1`` when the input had MF set. The
cutter follows the stream. A fragment ends at ``tlast`` if the stream ends
inside it, and no later fragment is sent. Such a fragment keeps M set unless it
is fragment ``K - 1``. The last fragment sent carries every byte up to ``R``,
including bytes beyond ``TL``. Fragment 0 is always sent.

Output packet
~~~~~~~~~~~~~

A translated datagram leaves as one output packet, or as ``K`` when cut. Each
begins with the IPv6 header:

=========  ===========================================================
bytes      content
=========  ===========================================================
0 to 3     version 6, traffic class = TOS, flow label 0
4 and 5    payload length: the bytes behind the IPv6 header, by ``TL``
6          next header: 44 with a fragment header, else the protocol
7          hop limit = TTL - 1
8 to 23    source address
24 to 39   destination address
40         fragment header: next header = the protocol
41         fragment header: reserved, 0
42 and 43  fragment header: offset (13 bits), 2 reserved bits, M
44 to 47   fragment header: identification, 16 zero bits then ``ID``
=========  ===========================================================

The payload follows the 40 or 48 header bytes. An uncut datagram carries
input bytes 20 up to ``R``. The payload length field is ``TL - 20``, plus 8
with a fragment header, and for fragment ``k`` of a cut datagram it is the
fragment's nominal payload plus 8. ``tkeep`` is all ones on every output beat
but the last of each output packet, which keeps its low bytes. Bytes whose
``tkeep`` bit is 0 carry no data.

Checksum fold
~~~~~~~~~~~~~

A translated TCP (6) or UDP (17) datagram with a fragment offset of 0 has its
checksum (input bytes 36 and 37 for TCP, 26 and 27 for UDP) replaced by
``~(~C + ~S4 + S6)`` in 16-bit one's complement arithmetic, where ``C`` is the
old checksum, ``S4`` the one's complement sum of the two IPv4 addresses and
``S6`` that of the two IPv6 addresses of the new header. The fold is done only
when the field lies inside ``TL`` (``TL`` at least 38 for TCP, 28 for UDP). A
UDP result of 0x0000 is sent as 0xFFFF. The patched bytes travel with the
payload, so in a cut datagram they land in whichever fragment holds them.

Other protocols pass with their payload untouched. Fragments with a non-zero
offset hold no transport header and are not folded.

Lookup cache
~~~~~~~~~~~~

Steady flows send the same keys again and again, and with one destination on
all four lanes a single bank would have to serve 1.2 lookups per cycle. Each
lane therefore keeps its last four lookup answers (key, hit, IPv6 address and
path MTU), replaced in round-robin order, and answers a repeated key from
them without a map request. The cache is consulted when a request is issued,
which under credit back-pressure can be several cycles after the datagram was
accepted. Answers that arrive in the same cycle are all kept, one per cycle in
the cycles that follow, and an answer for a key that is already kept takes no
new place.

A table write empties every lane's cache a few cycles after the bank's write
cycle, and an answer whose request was outstanding when a table write took
place is used for its own datagram but not kept. Until the command's busy bit
is clear, datagrams of one lane may therefore see the old and the new entry in
either order. A datagram accepted at the west edge after a table write has
completed (``TBL_CMD`` busy clear) always sees the new entry.

A miss takes ``PREFIX0`` to ``PREFIX2`` and ``MTU`` as they stand after both
of its datagram's answers are in, never from the cache, so a datagram accepted
after a write to these registers has ended uses the new values.

Units and pipeline
------------------

A lane works west to east and cut-through:

- Ingress register and header check. The first beat's header is checked in the cycle after it is accepted.
- Lookup request. A datagram reserves a response register and a header-store record before its requests go out, and it is held at the west edge while none is free. Requests go to the map under credit.
- Payload FIFO. Every beat, header included, is written across eight fakeregfile_128x64 (64 bits each, 128 beats).
- Response registers take up to four answers per cycle, one from each bank's bus, and pair a datagram's two answers. The header builder reads them when the datagram is next out. A datagram that waits behind others has its two IPv6 addresses (256 bits) written once, whole, to its record in the fakeram7_64x256, and read back when it is next out.
- Header builder and checksum fold.
- Cutter and residue loop. The residue register holds the rotate amount. It updates every beat from itself, the header length, the cut flag and the fragment payload size modulo 64 (a registered per-datagram term in 8-byte units), closes in one cycle, and is copied per rotator slice so that each copy drives a share of the 512 rotator selects.
- Rotators. Header growth is 20 or 28 bytes and cuts fall on 8-byte boundaries, so the rotate amount is always 4 modulo 8. The rotator has eight positions of 8 bytes behind a fixed 4-byte offset.
- Egress register. Exception datagrams bypass the rotators into it.

The map partition takes each lane's requests into a FIFO of 8 at its edge.
The request crossbar moves each FIFO head into the queue of its bank, and each
bank queue of ``BANK_QUEUE_DEPTH`` accepts up to four requests per cycle. A
full bank queue holds only the FIFO heads that target it. Each bank reads both
of its macros, registers the read data, compares the key and valid bit, and
drives hit, IPv6 address, path MTU, lane number and tag on its own response
bus. The path MTU goes from the read register to the response register through
the hit multiplexer only, which is where B0 adds its floor.

Hash and table entry
~~~~~~~~~~~~~~~~~~~~

The table has 1,024 rows, 256 in each bank. For a key ``k`` the row is::

    row = k[9:0] ^ k[19:10] ^ k[29:20] ^ {8'b0, k[31:30]}

Row bits 1 and 0 select the bank and bits 9 to 2 the index inside it.
A key is the IPv4 address with its first byte on the wire in bits 31 to 24.
Software computes the row with the same function when it writes an entry.
An entry uses 177 of the 256 bits of its two macros:

===================  ============
macro and bits       field
===================  ============
low macro [127:0]    IPv6 address
high macro [31:0]    IPv4 key
high macro [47:32]   path MTU
high macro [48]      valid
high macro [127:49]  zero
===================  ============

A lookup hits when the row is valid and its key equals the request's key.
After every core reset the map writes zeros to all 256 rows of each bank,
which takes 256 cycles. The table is then empty, ``STATUS`` shows it ready,
and only then are the lanes enabled and table commands carried out.

Latency
-------

The 16-cycle bound counts from the cycle that accepts an uncut datagram's
first beat at the west edge to the cycle in which its first output beat is
valid at the east edge, with no contention. The table gives the budget of each
step; the testbench asserts the bound on every uncontended datagram of every
lane and prints the worst as ``FIGURE latency_cycles``.

================================================  ======
step                                              cycles
================================================  ======
west register, header check, both requests        3
map, from request port to answer port             5
lane answer register, pairing and descriptor      1
comparisons, cut and flag, header build and fold  3
rotate, merge and east register                   2
total                                             14
================================================  ======

Inside the map, the request passes the input register and hash, the lane
FIFO, the bank queue, the SRAM read, the read register, and the compare and
path MTU into the answer register. The two requests of a datagram share the
lane's request port, so the destination request leaves one cycle after the
source request. The cut and flag registers are fed only by the registered
length comparisons, ``DF`` and ``frag_in``, as the B0 change needs, which
costs the third cycle of the header build.

The lookup buses of the outer lanes get repeaters only and no pipeline flops,
because the hop is about 100 um (about 50 ps on M7). The header store is
bypassed for the datagram that is next out, so it adds nothing here.

No step waits for a datagram's second beat, so a source that pauses after the
first beat does not delay the first output beat; the testbench's steady run
measures pauses of up to 40 cycles, with fresh and cached keys.

Throughput
----------

400GbE with 128-byte frames is 400e9 / ((128 + 20) x 8) = 337.84 Mpps, or
0.3003 datagrams per cycle at 1.125 GHz. The requirement is that a lane
accepts one beat per cycle and spends one output cycle per beat, plus one for
each fragment header that cutting inserts.

A0 and B0 meet it only for datagrams of three or more output beats, because a
lane takes at least three cycles for every datagram. The egress prepares one
datagram at a time (the next first beat is read, compared and flagged only
after the current one has issued), and the lookup issues one key a cycle, two
for every datagram. Back-to-back datagrams of one input beat therefore leave
one every 3.00 cycles, which is 3.00 cycles per output beat at ``TL`` 40 and
1.50 at ``TL`` 64 (testbench figure ``small_cycles_per_beat`` 3.00 against
1.0, run r46), and a lane carries at most 375 Mpps of small datagrams. A
128-byte datagram takes two beats in and three out (156 bytes), so line rate
still holds at 375 Mpps.

The 1.25 GHz speed grade's lane meets the requirement for small datagrams.
Its cache answers both keys of a datagram in one cycle. Its egress holds two
descriptors and two prefetched first beats, and issues a datagram straight
from its first beat, so a one-beat datagram leaves in the cycle after the
one ahead of it, whatever follows. Its records read the next stored header in
the cycle that the presented one leaves, so descriptors that waited in the
header store during a stall drain one a cycle. The testbench reads
``small_cycles_per_beat`` 1.00, and the lane rate check (``make rate-1250``)
reads 1.000 to 1.006 cycles per output beat on single sizes from 20 to 200
bytes with and without a fragment header, on mixes of one-beat and longer
datagrams, on datagrams with first-beat codes and on cut 1,400-byte
datagrams, and 1.00 in every window of 100 output beats after a stall of
``out_tready`` or a coded datagram (run r49).

Four lanes make 2.4 lookups per cycle at line rate (0.60 per lane) against
four bank reads per cycle.

Credits cover the lane's FIFO of 8 at the map's edge and return as a request
leaves it. The credit loop is the same for the inner and the outer lanes,
because the outer lanes' buses have no pipeline flops: the request register
(cycle 0), the map's input register (1), the move into a bank queue (2), the
credit register (3) and the lane's credit input register (4), after which the
credit can be spent in cycle 5. Eight credits over a five-cycle loop allow 1.6
requests per cycle, against the 0.60 needed, so the FIFO only fills when a
bank queue is full.

We set ``BANK_QUEUE_DEPTH`` nearest 18,000 map cells, the map's estimate, among
the depths at which the workload holds line rate on every lane. Every depth
from 4 to 12 holds it (run r03), and the depth is 10 (17,836 map cells in run
r02). The workload's figure at both ends of the accepted range is recorded in
the run records.

Resets
------

``core_rst_n`` and ``apb_presetn`` are active low. Each is synchronized in the
top to its own clock by two flops and then used synchronously, because the
ASAP7 scan flops have no reset pin. The core reset reaches each partition
through two register stages as ``rst_n``. Each domain's reset is also
synchronized into the other domain and clears that side of every crossing, so
a reset of one domain alone returns every handshake to idle.

- A core reset alone returns every core register, counter and pipeline to its reset state and empties the table. In-flight datagrams are lost. ``in<n>_tready`` falls within five ``core_clk`` edges of the fall of ``core_rst_n`` (two synchronizer flops and two register stages to the partitions) and stays 0 until the table is empty again. An APB access to a core-side register or to the table during the reset ends with ``apb_pslverr`` and no effect. The APB side learns of the reset through two ``apb_pclk`` flops, so an access in progress when ``core_rst_n`` falls ends with ``apb_pslverr``, or normally when it ends within four ``apb_pclk`` periods of the fall, and it may or may not have taken effect before the reset. ``ID`` stays readable.
- An APB reset alone returns the APB slave to idle and abandons an access in flight. A write in flight may or may not take effect. Traffic continues, and the core-side registers keep their values.

Each reset must be held low for at least 4 ``apb_pclk`` periods (40 ns). The
longest chain it must clear is its synchronization into the other domain:
two ``apb_pclk`` flops and one register for the core reset, and two
``core_clk`` flops followed by the crossing's APB side for the APB reset.
Four periods cover either chain with one period to spare. The first access
after a reset may start in the first ``apb_pclk`` cycle after it ends.

Clocks and modes
----------------

========  ============  =====================  ==============
clock     port          mode ``func``          mode ``shift``
========  ============  =====================  ==============
core_clk  ``core_clk``  0.8889 ns (1.125 GHz)  10 ns
apb_pclk  ``apb_pclk``  10 ns, asynchronous    10 ns
========  ============  =====================  ==============

Setup uncertainty is 27 ps and hold uncertainty 8 ps on both clocks in both
modes. OCV is a 5% derate on cells and nets, and 10% on the SRAMs, whose views
are typical only. In ``func``, ``scan_en`` is 0 by case analysis. In
``shift`` every port is timed against the 10 ns clock, ``scan_en`` included,
so that its change between shift and capture is timed to every scan
multiplexer and clock gate. The partitions see ``core_clk`` only.
The APB logic and every clock-domain crossing live in the top.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Every partition port is registered inside the partition, so no combinational
path crosses a partition edge. Budgets are external delays in ``func``,
counted from the mean clock arrival at the partition's registers.

=========  ============================================  ======
partition  ports                                         budget
=========  ============================================  ======
lane       ``in_*`` inputs, ``out_tready``               500 ps
lane       ``out_*`` outputs, ``in_tready``              455 ps
lane       ``lkq_*``, ``evt_*`` outputs                  600 ps
lane       ``lkq_credit``, ``lkr_*``, ``cfg_*`` inputs   600 ps
both       ``rst_n`` input                               300 ps
map        ``lkq<n>_*`` inputs, ``hst_*`` inputs         600 ps
map        ``lkq<n>_credit``, ``lkr01_*``, ``lkr23_*``,  600 ps
           ``hst_*`` and ``evt_*`` outputs
both       ``scan_in``, ``scan_out``                     600 ps
both       every port in ``shift``                       4 ns
=========  ============================================  ======

Minimum delays, which set how much hold each side repairs, follow what
faces the pin. A pin that faces another partition's port register or a
register of the top takes 20 ps each way: the receiver's inputs have a
minimum input delay of 20 ps, and the driver holds its outputs 20 ps or more
after its own mean arrival (a minimum output delay of -20 ps). The partitions'
own timing gives their outputs 33 to 40 ps there at the fast corner (run r16),
and the flat timing run checks each pair in both modes. Pins that face the
top's own ports (``out_*``, ``in_tready``, scan) keep a minimum of 0, as those
ports do, so their hold is paid inside the partition and nowhere else. The
lane's ``in_*`` inputs and ``out_tready`` face the top's ports too, but take a
minimum of -30 ps in ``func``, so that their hold is repaired inside the lane
and not again at the top. In ``shift`` they keep a minimum of 0. The
1.25 GHz speed grade's lane gives ``out_tready`` -15 ps: the output stage's
clock gates, whose enables it drives, leave it 20 to 30 ps of setup, and only
the branch to the stage's flags takes the delay.

The reset register for each partition stands beside its ``rst_n`` pin in the
top, so the 300 ps leave the rest of the cycle for the reset's fan-out inside
the partition. The lane's edge ports add 100 ps to the top's 400 ps and 355 ps for the port
buffers in the side strips and the wire. Between partitions, 889 ps less 27 ps
of uncertainty leaves 262 ps inside the driving partition (clock to output and
buffer), up to 338 ps of wire and repeaters, and 262 ps inside the receiving
one.

Floorplan
---------

We size each core for its routed area rather than for synthesis.
Utilization counts standard cells (logic, buffers, clock tree, taps and
spares, without fill) and macros over the core area, and it is measured on the
routed database. The first outlines came from the placed cell area plus 5%
(the run record of the corrected outlines). The first routed layouts (run r08)
added far more: every partition input is timed from the mean clock arrival
with a minimum delay of 0, and the 5% derates on about 280 ps of insertion
delay leave each input register 40 to 60 ps short of hold, so the lane takes
about 9,000 to 12,000 delay cells. With those, the lane reached 49.4% in its first
outline. The outlines were then solved from the routed areas of run r10
(9,298 um2 of cells in the lane and 4,454 um2 in the map, 46.9% and 51.9% with
rows one row short of the edges). The rows now stop two rows short, and the
routed layouts of run r18, with hold repair fixed at its cause, give:

=====  ============  ==========  =================  ===========
level  routed cells  macros      core (rows)        utilization
=====  ============  ==========  =================  ===========
lane   8,774 um2     3,803 um2   352.08 x 78.84 um  45.31%
map    4,201 um2     11,236 um2  352.08 x 85.32 um  51.39%
=====  ============  ==========  =================  ===========

The outlines are 352.08 x 79.92 um (lane) and 352.08 x 86.40 um (map). The
rows stop two rows (0.54 um) short of the north and south edges, because a
follow-pin rail on the die edge gets no via to the straps, and two rows keep
the partition's rails in step with the top's rails that abut it at its east
and west edges. Heights are whole steps of 2.16 um, the common step of the
0.27 um rows and the M4 tracks, and the width is 6,520 sites. The macros are
8.36 x 33.6 um (fakeregfile_128x64), 33.25 x 46.8 um (fakeram7_64x256) and
16.72 x 84.0 um (fakeram_256x128).

The top is 364.176 um wide and 455.76 um tall, 1.2515 tall to 1 wide. We solved
the partition width for the 1.25 ratio: the map's height is fixed at 86.4 um by
its 84 um macros, and the lane's height follows from its routed area and the
width. From north to south the top holds a 12.96 um strip for its own logic,
with the APB, clock, reset and scan pins on the north edge, then lane 0 and
lane 1 in R0, the map, and lane 2 and lane 3 in MX, over a 3.24 um margin at
the south edge:

    12.96 + 6.48 + 79.92 + 6.48 + 79.92 + 7.56 + 86.4 + 6.48 + 79.92 + 6.48 + 79.92 + 3.24 = 455.76 um

The channels are 6.48 um, except the one between the map and lane 1, which is
7.56 um. A lane's stream pins are on M4 alone (48 nm pitch), and a mirrored
lane's pins land on the top's M4 tracks only where its north edge lies 24 nm
past a multiple of 48 nm. The 3.24 um margin puts lanes 3 and 2, and the map
above them, 1.08 um off the 2.16 um steps of the rest, which is where the
mirrored lanes' pins meet those tracks. The wider channel brings lanes 1 and 0
back onto the steps. At 5.4 um that channel overflowed with the repeaters of
lane 1's lookup buses. The width is the partitions' 352.08 um and two strips
of 6.048 um.

The strips along the west and east edges hold the port buffers, so each
lane's ingress pins face its top-level ports at the same height and the
512-bit buses run straight. No plain channel is wider than 12 um.

Top signals cross a partition only on M7, which runs north to south. A bank's
answer bus is one net for each bit for both lanes on its side of the map, so
it runs straight over the inner lane on M7 and drops onto both lanes' pins.
The outer lane's request bus (39 bits) jogs in the channel beside it and
crosses the inner lane beside the inner lane's bus. Repeaters for these buses,
and the pipeline flops of the configuration and counter buses, stand in the
channels.

The top repairs slew, load and wire length at placement only. Repair after
the tree also buffered, for sharper edges that no limit asks for, every net
into or over a partition (7,210 and 3,165 buffers) and overflowed the channels.
At global route the top instead buffers only the nets with a pin over 90% of
the slew limit, each with one buffer halfway to its farthest slow pin, or at
the pin of a partition that drives the net.

Inside a lane the eight payload macros stand in a row along the edge away from
the map, each in R0 with its pins facing west into a 5 um pin channel. The
header macro sits in the east third beside the header builder, with the
residue loop, rotators and egress register. Beside the payload row it left a
narrow passage under it for the wiring from the payload FIFO to the egress,
which the first placement found congested. Inside the map the banks stand west
to east as 0 to 3, each as two macros facing each other (MY, then R0) across
the bank's own logic column. The lane FIFOs and the request crossbar take the
middle column under the lanes' request pins. Macros use R0, MX, MY and R180
only, because their pins are on M4 and must stay horizontal.

Clock tree
----------

Each partition builds its own tree from its one clock pin, with SLVT buffers
in the lane and LVT in the map, and a skew bound of 20 ps. The SRAM clock pins
are taken off the tree builder's sinks, because each loads 25 fF. Every SRAM
then gets a buffer of its own beside its pins, fed from the net one level
above the nearest leaf, so that it is clocked a little ahead of the registers
around it and its 50 ps hold at each input costs fewer delay cells. Spare flops
that the tree builder left on leaves of their own join the nearest leaf that
clocks working registers. At the top, a spare flop more than 40 um from every
such leaf (in the side strips and the south margin) keeps the tree builder's
leaf: moved onto working leaves up to 120 um away, such flops saw 85 ps of
clock slew against the limit of 60.

Once the tree stands, the scan flops of each clock domain are dealt to its
chains again a leaf at a time, and within a chain the leaves follow in falling
clock arrival, so that a shift path between two leaves is captured no later
than it is launched. Each chain ends on the flop near its ports whose output
comes earliest and starts on the latest-clocked one, because the top times
both port paths in one cycle. Hold is repaired from global routing on,
against a 5 ps margin and at ends that miss it only, with the HB2 to HB4 delay
cells, and estimates from global routing on follow the extraction rules.
Before these changes, scan hops between leaves, padding of ends that met hold
narrowly and the top's clock estimate, 56 ps late after global routing, put
in most of the hold-repair cells (run r16: 7,965 of the lane's 11,763 on scan
hops, 7,379 of the top's 12,190 on outputs that met hold by over 100 ps once
extracted).

The top's tree is balanced to the partitions'
insertion delays, which their timing views carry. Paths between partitions run
flop to flop, so the skew between partitions comes straight out of their
slack, and the flat timing run measures it.
``apb_pclk`` gets its own small tree in the top strip.

Power
-----

Partitions route on M2 to M6 and the top on M2 to M7. M8 and M9 carry power
only.

- Partitions have M1 and M2 follow-pin rails, M5 vertical and M6 horizontal straps, power pins on M6, and a macro grid that lands on each SRAM's M4 power pins.
- The top has M7 straps (0.544 um, a pair every 10.8 um) that drop onto the partitions' M6 straps, and an M8 and M9 mesh with 1.7 um of each rail in every 5.4 um, as close as the kit's spacing of wide metal (1.0 um) allows; no signal uses M8 or M9. The via arrays of M6 to M7 (also in the rails' stacks from M2) stand at a 78 nm cut pitch and those of M8 to M9 at 114 nm, for the kit's via spacing rules. It is fed at the chip's bumps, modelled as 16 um pads on a 50 um pitch for each rail, which are the top's power sources at sign-off. The two rails form a checkerboard: VDD bumps stand at (25 + 50i, 25 + 50j) um and VSS bumps at (50 + 50i, 50 + 50j) um, and each bump feeds the rail's M9 straps under its pad at three points across it.
- The top's grid analysis draws a partition's current at the middle of each of its supply pin shapes. The LEF abstract therefore writes each M6 supply strap as abutting 2.16 um pieces, one for each M5 strap under it, where the current leaves M6; the metal is the same. Written as one shape across the partition, each strap took its current at its middle, and the top's drop gathered in the middle of the die (3.7% and 4.5% in run r12; 0.53% and 0.48% with the pieces and the denser mesh, run r16).

The static IR drop limit is 2.5% for each rail in all. We give 2.0% to the
top and 0.5% to each partition, because most of the drop is in the top's thin
M9 between bumps. The SRAMs draw 4 mW for each fakeram_256x128, 2 mW for each
fakeregfile_128x64 and 2.5 mW for the fakeram7_64x256, 106 mW in all, and we
expect about 1.6 W/mm2 over the die.

Test
----

Every level has full scan. Flops are swapped to scan flops after the
floorplan and stitched by location after global placement, then dealt again
by clock leaf once the tree stands (see Clock tree). A chain holds one
clock domain, so no lockup latch is needed, and no chain ends on a
synchronizer's first stage. The chains of one clock domain are balanced
within 10%, and every chain holds at most 1,000 flops. A lane has 11,607 flops
in 16 chains of 725 or 726, and the map 5,887 flops in 8 chains of 735 or 736.
The top has 8 chains of its own, 291 or 292 ``core_clk`` flops in each of
chains 0 to 6 and the 86 ``apb_pclk`` flops in chain 7, so ``scan_in`` and
``scan_out`` are 80 bits wide.
Partition scan ports are declared in the RTL, with the outputs tied low there.

Clock gates are ICG cells behind a wrapper, with the test enable on
``scan_en``. The 512-bit pipeline stages are gated on their advance signal.

Spare cells and stepping B0
---------------------------

Spare clusters of mixed gates and scan flops are placed on a grid at every
level, after global placement in the partitions and after placement repair at
the top, whose port buffers double its cell area. They are sized at 4.5% of the
cell area in the partitions and 4% at the top, where each cluster's last cell
takes the share a little over (4.56% in the lane, 4.60% in the map and 4.83%
at the top). Hold repair and the clock tree come later, so in the routed A0
databases of run r18 unused spares hold 3.99% of the lane's standard-cell area,
3.86% of the map's and 4.01% of the top's. The top keeps a cluster at every
grid point that reaches its rows, since the tree and repair put buffers in
side strips where placement left none. B0 must leave at least 3% unused at
every level, and it uses no spare at the top. No cell centre lies
more than 25 um from a cluster centre, which rows of clusters 40 um apart meet.
Spare flops carry no dont_touch, so the tree builder hangs them on its leaves,
and any that it leaves on a leaf of spares alone join the nearest leaf that
clocks working registers, unless at the top that leaf is more than 40 um away
(see Clock tree). Every spare input is tied through a tie cell, so B0
only rewires metal.

B0 changes two pieces of logic, both written above:

- RFC 8021 in the lane. Only the logic in front of the registered cut and fragment header flag changes, from the A0 row of the table under Fragment header and cut to the B0 row. It uses the registered ``frag_in``, DF and both comparisons, which A0 already has, and it is a full cycle away from the residue loop. The cut and flag registers are placed beside a spare cluster.
- The path MTU floor in the map. The clamp to 1,280 goes between each bank's read register and its response register, from spares placed beside the read register. A0 leaves at least 150 ps of slack on that path at the slow corner.

B0 adds, removes, moves and resizes no instance and changes no clock net. It
is a script on the routed A0 databases, with its RTL and testbench changes as
patches.

RTL freeze
----------

The RTL of revision A0 is frozen at commit 50fc504, after the first routed
pass of every level (run record "First routed pass of every level"). From here an RTL change
needs a reason from a report, a review row or a failing test, and its commit
names that reason.
