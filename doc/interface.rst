Exshaw-SIIT interface specification
===================================

This document gives every port and register of Exshaw-SIIT as seen from
outside, and the partition ports as seen by the top. The translation itself
(header fields, exception codes, cut rules and checksum fold) is in the
specification, section Translation.

Top-level ports
---------------

``<n>`` is the lane, 0 to 3. Budgets are external delays in mode ``func``.

========================  ===  =====  ====================================  =================
port                      dir  edge   function                              budget
========================  ===  =====  ====================================  =================
``core_clk``              in   north  core clock, 1.125 GHz                 clock
``core_rst_n``            in   north  core reset, active low, asynchronous  asynchronous
``apb_pclk``              in   north  APB clock, 100 MHz                    clock
``apb_presetn``           in   north  APB reset, active low, asynchronous   asynchronous
``apb_psel``              in   north  APB select                            5 ns
``apb_penable``           in   north  APB enable                            5 ns
``apb_pwrite``            in   north  APB write                             5 ns
``apb_paddr[11:0]``       in   north  APB byte address                      5 ns
``apb_pwdata[31:0]``      in   north  APB write data                        5 ns
``apb_pready``            out  north  APB ready                             5 ns
``apb_prdata[31:0]``      out  north  APB read data                         5 ns
``apb_pslverr``           out  north  APB error                             5 ns
``scan_en``               in   north  scan shift enable                     5 ns in ``shift``
``scan_in[79:0]``         in   north  scan chain inputs                     400 ps, bit 7 5 ns
``scan_out[79:0]``        out  north  scan chain outputs                    355 ps, bit 7 5 ns
``in<n>_tdata[511:0]``    in   west   ingress data                          400 ps
``in<n>_tkeep[63:0]``     in   west   ingress byte enables                  400 ps
``in<n>_tlast``           in   west   ingress last beat                     400 ps
``in<n>_tvalid``          in   west   ingress valid                         400 ps
``in<n>_tready``          out  west   ingress ready                         355 ps
``out<n>_tdata[511:0]``   out  east   egress data                           355 ps
``out<n>_tkeep[63:0]``    out  east   egress byte enables                   355 ps
``out<n>_tlast``          out  east   egress last beat                      355 ps
``out<n>_tvalid``         out  east   egress valid                          355 ps
``out<n>_exc_valid``      out  east   exception code valid on this beat     355 ps
``out<n>_exc_code[3:0]``  out  east   exception code                        355 ps
``out<n>_tready``         in   east   egress ready                          400 ps
========================  ===  =====  ====================================  =================

In mode ``shift`` every port but the clocks and resets has a budget of 5 ns.
``scan_en`` is held at 0 in ``func`` and timed in ``shift`` alone, against
both clocks. Bit 7 of ``scan_in`` and ``scan_out``
is timed against ``apb_pclk`` in both modes, like the APB ports, and the other
stream and scan ports against ``core_clk``.

Scan chains map onto ``scan_in`` and ``scan_out`` as follows: bits 7 to 0 are
the top's own chains (bit 7 holds the ``apb_pclk`` domain), bits 23 to 8
``u_lane0``, 39 to 24 ``u_lane1``, 55 to 40 ``u_lane2``, 71 to 56 ``u_lane3``
and 79 to 72 ``u_map``.

Streams
-------

Both stream interfaces follow AXI4-Stream. A transfer takes place in a cycle
in which ``tvalid`` and ``tready`` are both 1. Once ``out<n>_tvalid`` is
asserted, it stays asserted and the beat stays unchanged until the transfer.
``in<n>_tready`` may depend on nothing but registers. ``out<n>_exc_valid`` and
``out<n>_exc_code`` are qualified by ``out<n>_tvalid`` and belong to the beat
that they come with. ``out<n>_exc_code`` is 0 when ``out<n>_exc_valid`` is 0.

Every output packet belongs to one datagram, and a lane sends its datagrams
in the order in which it accepted them. ``in<n>_tready`` is 0 while the core
is in reset, until the table is emptied after it, while the lane is disabled
in ``CTRL`` (from the next datagram boundary), and while the lane has no free
response register, header-store record or payload FIFO entry for the beat.

Registers
---------

Registers are 32 bits wide at word addresses. ``apb_paddr[1:0]`` is ignored.
Every register but ``ID`` lives in the core clock domain, so an access to one
takes a handshake across the two clocks and ends after a few ``apb_pclk``
wait states. ``apb_pslverr`` is asserted, with no effect on any register, for:

- an access to any register but ``ID`` while the core is in reset,
- a write to a read-only register,
- an access to an unmapped address (reads return 0),
- a write to ``TBL_CMD`` while the previous command is busy.

=========  =========  ====  ==========  ============================================================================
address    name       type  reset       content
=========  =========  ====  ==========  ============================================================================
0x000      ID         RO    0x53494954  block identifier
0x004      CTRL       RW    0x0000000F  [3:0] lane enables, one per lane
0x008      STATUS     RO    0x00000000  [0] table ready (emptied after reset), [1] table command busy
0x010      PREFIX0    RW    0x0064FF9B  /96 prefix bits 95 to 64 (address bytes 0 to 3)
0x014      PREFIX1    RW    0x00000000  /96 prefix bits 63 to 32
0x018      PREFIX2    RW    0x00000000  /96 prefix bits 31 to 0
0x01C      MTU        RW    0x00000500  [15:0] default path MTU; a write below 1,280 stores 1,280
0x020      TBL_ROW    RW    0x00000000  [9:0] table row for the next command
0x024      TBL_KEY    RW    0x00000000  IPv4 key
0x028      TBL_ADDR0  RW    0x00000000  IPv6 address bits 127 to 96
0x02C      TBL_ADDR1  RW    0x00000000  IPv6 address bits 95 to 64
0x030      TBL_ADDR2  RW    0x00000000  IPv6 address bits 63 to 32
0x034      TBL_ADDR3  RW    0x00000000  IPv6 address bits 31 to 0
0x038      TBL_MTU    RW    0x00000000  [15:0] path MTU, [31] valid
0x03C      TBL_CMD    RW    0x00000000  write 1: write the row; write 2: read the row; reads [31] busy
0x100+16n  IN_PKTS    RO    0           lane n: datagrams accepted (counted at ``tlast``)
0x104+16n  OUT_PKTS   RO    0           lane n: output packets sent, each fragment counted
0x108+16n  EXC        RO    0           lane n: output beats sent with ``out<n>_exc_valid``
0x10C+16n  CUT        RO    0           lane n: translated datagrams with a cut decided, counted at their last beat
0x200+8b   LOOKUPS    RO    0           bank b: lookups read by the bank, not the answers from a lane's cache
0x204+8b   HITS       RO    0           bank b: lookups that hit
=========  =========  ====  ==========  ============================================================================

The reset value of ``PREFIX0`` to ``PREFIX2`` is the well-known prefix
64:ff9b::/96 of RFC 6052, and ``MTU`` resets to 1,280. ``PREFIX0`` to
``PREFIX2`` take effect word by word, so a datagram translated between the
writes may see old and new words. To change the prefix under traffic, stop the
lanes in ``CTRL`` first. Counters are 32 bits, wrap, and are cleared only by
the core reset. ``CUT`` counts a datagram whose cut was decided even when its
stream ends inside the first fragment, so that only one output packet is sent.
A datagram with a first-beat code is not counted, even when the cut condition
holds for it. Write values 0 and 3 of ``TBL_CMD`` do nothing. ``TBL_CMD`` acts
on write data bits 1 and 0 and reads back the busy bit alone, ``MTU`` compares
write data bits 15 to 0 with 1,280, and unused bits read 0. An IPv6 address is
held with its first byte on the wire in bits 127 to 120.

Table commands
~~~~~~~~~~~~~~

Software computes the row of a key with the hash in the specification, section
Hash and table entry, writes ``TBL_ROW``, ``TBL_KEY``, ``TBL_ADDR0`` to
``TBL_ADDR3`` and ``TBL_MTU``, and then writes 1 to ``TBL_CMD``. A read writes
``TBL_ROW`` and then 2 to ``TBL_CMD``, and once busy is clear the row's key,
address, path MTU and valid bit stand in ``TBL_KEY``, ``TBL_ADDR0`` to
``TBL_ADDR3`` and ``TBL_MTU``. A command takes one cycle of the row's bank. A
command given while the table is still being emptied after a reset waits, busy,
until the table is ready. Every command, also one that waits for the clear,
takes ``TBL_ROW`` to ``TBL_MTU`` as they stand when ``TBL_CMD`` is written, and
a read's result then replaces ``TBL_KEY`` to ``TBL_MTU``. A write to a row that
holds another key replaces it.

Where requests meet
-------------------

==============================================  ================================================================
requests                                        outcome
==============================================  ================================================================
a table write and a lookup of the same row      a lookup served by the bank before the write's cycle sees the
                                                old entry, one served after it the new entry. The order of a
                                                write and lookups already queued in the bank is free. A
                                                datagram accepted after the command's busy bit is seen clear
                                                sees the new entry.
a table read and a lookup of the same row       both see the same entry. The order is free.
table command and lookups in one bank           the command takes the bank's next cycle, ahead of queued lookups
four banks answering one lane in one cycle      all four answers are taken in that cycle
two lookups of one datagram                     the order in which the answers come back is free
lanes meeting in one bank queue                 up to four requests enter per cycle; none is lost or reordered
                                                within a lane's requests to that bank
a counter read while it increments              the read returns the value before or after that increment; no
                                                increment is lost
an APB access during a core reset               ends with ``apb_pslverr`` and no effect
an APB access in the first cycle after a reset  is carried out normally
a core reset during an APB access               ends with ``apb_pslverr``, or normally when it ends within four
                                                ``apb_pclk`` periods of the fall of ``core_rst_n``. The access
                                                may or may not have taken effect before the reset.
an APB reset during an access                   the access is abandoned, and a write may or may not take effect
a table command while one is busy               ``apb_pslverr``, no effect
``CTRL`` disabling a lane in mid-datagram       the datagram completes; the lane then stops accepting
==============================================  ================================================================

Partition ports
---------------

These ports are internal to the block and are given for integration and for
the partitions' own constraints. Every one is registered inside its
partition. ``TAG_W`` is 6.

Lane
~~~~

=======================  ====  ===================================================================
port                     dir   function
=======================  ====  ===================================================================
``core_clk``, ``rst_n``  in    clock and synchronous reset from the top
``scan_en``              in    scan enable, also the clock gates' test enable
``scan_in[15:0]``        in    scan chain inputs
``scan_out[15:0]``       out   scan chain outputs
``in_*``                 both  ingress stream, as the top's ``in<n>_*``
``out_*``                both  egress stream, as the top's ``out<n>_*``
``lkq_valid``            out   one lookup request
``lkq_key[31:0]``        out   IPv4 address to look up
``lkq_tag[5:0]``         out   response register (bits 5 to 1) and source or destination (bit 0)
``lkq_credit``           in    one pulse for each request that has left the lane's FIFO in the map
``lkr_valid[3:0]``       in    one answer on bank b's bus (bit b)
``lkr_lane[7:0]``        in    lane of bank b's answer (bits 2b+1 to 2b)
``lkr_tag[23:0]``        in    tag of bank b's answer (bits 6b+5 to 6b)
``lkr_hit[3:0]``         in    bank b's answer hit
``lkr_addr[511:0]``      in    IPv6 address of bank b's answer (bits 128b+127 to 128b)
``lkr_mtu[63:0]``        in    path MTU of bank b's answer (bits 16b+15 to 16b)
``lkr_inval``            in    a table write has taken place
``cfg_lane[1:0]``        in    the lane's own number, tied at the top
``cfg_enable``           in    lane enable from ``CTRL``, and table ready
``cfg_prefix[95:0]``     in    /96 prefix
``cfg_mtu[15:0]``        in    default path MTU
``evt_in_pkt``           out   a datagram was accepted
``evt_out_pkt``          out   an output packet was sent
``evt_exc``              out   a beat with an exception code was sent
``evt_cut``              out   a datagram was cut
=======================  ====  ===================================================================

A lane holds 8 credits after reset and spends one per request. It takes only
the answers whose lane field equals ``cfg_lane``. Every request gets exactly
one answer. An answer that follows an ``lkr_inval`` pulse in a later cycle was
read after that table write.

Map
~~~

=========================================================  ====  ===================================================================
port                                                       dir   function
=========================================================  ====  ===================================================================
``core_clk``, ``rst_n``, ``scan_en``                       in    as the lane's
``scan_in[7:0]``, ``scan_out[7:0]``                        both  scan chains, 8 in the map
``lkq<n>_valid``, ``_key``, ``_tag``                       in    requests of lane n
``lkq<n>_credit``                                          out   a request of lane n has left its FIFO
``lkr01_*``                                                out   answers to lanes 0 and 1, one bus per bank, as the lane's ``lkr_*``
``lkr23_*``                                                out   answers to lanes 2 and 3
``hst_req``                                                in    one table command (a one-cycle pulse)
``hst_write``                                              in    1 for a write, 0 for a read
``hst_row[9:0]``                                           in    table row
``hst_key``, ``hst_addr``, ``hst_mtu``, ``hst_valid``      in    entry to write
``hst_ack``                                                out   the command has been carried out (one pulse)
``hst_ready``                                              out   the table has been emptied after reset
``hst_rkey``, ``hst_raddr``, ``hst_rmtu``, ``hst_rvalid``  out   entry read, valid with ``hst_ack``
``evt_lookup[3:0]``, ``evt_hit[3:0]``                      out   bank b served a lookup, and it hit
=========================================================  ====  ===================================================================

The top pulses ``hst_req`` for one cycle with the command's fields, and holds
the fields until ``hst_ack``. It gives no new command before ``hst_ack``.
