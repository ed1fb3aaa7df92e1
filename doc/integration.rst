Exshaw-SIIT integration notes
=============================

These notes are for the chip team that places two Exshaw-SIIT blocks, one per
switch pipe. Ports and registers are given in the interface specification.

Placement in the chip
---------------------

The block is a rectangle 364.176 um wide and 455.76 um tall, 1.2515 tall to 1
wide, fixed at RTL freeze. Ingress ports are on the west edge, egress
ports and exception flags on the east edge, and APB, clocks, resets and scan on
the north edge. Each lane's 512-bit buses sit at the height of that lane, so
the switch's port logic should face them on the same rows. The block routes
signals on M2 to M7. M8 and M9 carry power only and are fed at the bumps above
the block.

Clocks and resets
-----------------

- ``core_clk`` runs at 1.125 GHz and ``apb_pclk`` at 100 MHz, asynchronous to each other. Both must run while their reset is asserted, because each reset is synchronized by flops.
- ``core_rst_n`` and ``apb_presetn`` are active low and may be asserted and released at any time, in either order. Each must stay low for at least 40 ns (4 ``apb_pclk`` periods).
- After a core reset the block empties its address map, which takes 256 core cycles. ``in<n>_tready`` stays low meanwhile, and ``STATUS`` bit 0 shows when the table is ready.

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

Test
----

Scan uses ``scan_en`` and 80 chains (``scan_in[79:0]``, ``scan_out[79:0]``),
at most 1,000 flops each, shifted at 100 MHz on ``core_clk`` and
``apb_pclk``. ``scan_en`` is also the test enable of every clock gate, so all
clocks run during shift. Chain 7 holds the ``apb_pclk`` domain. The SDFH scan
flops of ASAP7 have an inverting output, so every chain inverts at each stage.

Hand-off views
--------------

The hand-off views of each level are the GDS, the LEF abstract, a Liberty
view for each corner, the netlist, the SPEF and the SDC of each mode. The
layout flow routes every level and writes its GDS, routed netlist and SPEF,
and the constraints hold the SDC of modes ``func`` and ``shift``. For each
partition it also writes the LEF abstract and Liberty views at the slow,
typical and fast corners from the routed database. The block's own LEF
abstract and Liberty views, which the chip needs, are not built yet.
