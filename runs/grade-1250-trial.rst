The 1.25 GHz speed grade: trial at 800 ps
=========================================

Run r24 synthesized B0's RTL against the grade's 800 ps constraints and placed
each level on the floorplan of the 1.125 GHz revisions, with the same flow
settings: scan flops swapped in and stitched, clock gates, spares, 5% OCV and
the locked uncertainty (27 ps setup, 8 ps hold), at the slow corner. The
partitions were then routed and their views written, so that the top could be
placed against them. Commit 0e2bd77 (``make place-1250`` and ``make
classes-1250``, which runs ``scripts/path_classes.tcl`` on each placed
database); flat timing by ``make flat-timing-1250 FLAT_STAGE=place``, after
the fix to the flat run's constraints in the next commit. The whole trial,
synthesis to the placed top, took 4 min 17 s.

No class needed a fix: every level and the flat run came out with positive
setup slack at placement, inside the aim of about 5% of the period (40 ps)
with room to spare, so the Vt, sizing, floorplan and RTL steps of the plan
were not taken. The grade's RTL is B0's RTL with no patch.

Synthesis and placement
-----------------------

Placement times ideal clocks on the flow's estimated parasitics. Synthesis
figures are its own estimate on unbuffered fanout.

====================  =========  =========  =========
figure                lane       map        top
====================  =========  =========  =========
synthesized cells     37,470     17,959     8,000
synthesis WNS, ps     -143.7     -29.4      -4.7
placed cells          47,371     23,999     19,082
placed WNS, ps        +17.3      +26.4      +47.9
placed SLVT share     12.5%      21.1%      4.4%
placed utilization    43.7%      51.0%      87.7% (blocks)
====================  =========  =========  =========

At 888.9 ps A0's synthesis gave 37,496, 17,829 and 8,003 cells, so the
800 ps clock costs no logic: the faster cells come from Vt (SLVT), not from
restructuring.

Path classes at placement
-------------------------

Worst setup slack of each class, in ps, with its worst path. The lane's
ports are timed against the 1.125 GHz revisions' budgets (500 and 455 ps on
the stream ports, 600 ps on the lookup, configuration and event pins), so a
lookup pin path has 173 ps inside the lane.

Lane (``siit_lane``):

::

    ingress_ports           141.2  in_tvalid -> u_ingress.west_taken$_SDFF_PP0_/D
    in_tready                79.1  u_ingress.tready_q$_SDFF_PP0_/QN -> in_tready
    egress_ports            135.1  u_egress.u_output.east[509]$_DFF_P_/QN -> out_tdata[445]
    out_tready               69.4  out_tready -> u_egress.u_output.east_flags[7]$_SDFFE_PP0P_/D
    lookup_requests          17.3  u_lookup.lkq_key[3]$_DFFE_PP_/QN -> lkq_key[3]
    lookup_responses         20.3  lkr_mtu[49] -> u_lookup.g_bank[3].mtu_q[1]$_DFF_P_/D
    lookup_credit            87.5  lkq_credit -> u_lookup.credit_in$_SDFF_PP0_/D
    sram_read                88.1  u_payload_ram.g_macro[0].u_ram/rdata_out[24] -> u_egress.u_prepare.gt20$_DFFE_PP_/D
    sram_write               49.5  u_lookup.oldest_ptr[2]$_SDFFE_PP0P_/QN -> u_records.u_header_ram.u_ram/wd_in[172]
    residue_loop            199.4  u_egress.u_cutter.window_residue[1]$_DFFE_PP_/QN -> u_egress.u_cutter.window_residue[1]$_DFFE_PP_/D
    residue_fanout          122.2  u_egress.u_cutter.window_residue[2]$_DFFE_PP_/QN -> u_egress.u_cutter.fifo_raddr[48]$_DFFE_PP_/D
    rotator_slices           88.8  u_payload_ram.g_macro[0].u_ram/rdata_out[20] -> u_egress.g_slice[4].u_slice.rotated[20]$_DFF_P_/D
    whole_level              17.3  u_lookup.lkq_key[3]$_DFFE_PP_/QN -> lkq_key[3]

The lane's present worst path at 888.9 ps ran from a payload macro's read
data into a rotator slice. Here that class (``rotator_slices``) has +88.8 ps
and the SRAM read class +88.1 ps. The residue register closes its loop in one
cycle with +199.4 ps, and its fanout to the rotator selects and read
addresses has +122.2 ps. The worst classes are the lookup pins, whose
budgets leave 173 ps inside the lane.

Map (``siit_map``):

::

    lookup_requests          86.2  lkq2_valid -> g_lane[2].u_fifo.in_valid$_SDFF_PP0_/D
    lookup_responses         37.6  g_bank[3].u_bank.resp_addr[109]$_DFF_P_/QN -> lkr01_addr[493]
    table_inputs             83.3  hst_addr[93] -> u_table.command_addr[93]$_DFF_P_/D
    table_outputs            26.4  u_table.hst_raddr[96]$_DFF_P_/QN -> hst_raddr[96]
    sram_read               451.1  g_bank[0].u_bank.u_ram.u_high/rd_out[18] -> g_bank[0].u_bank.read_key[18]$_DFF_P_/D
    sram_write              189.4  u_table.clearing$_DFF_P_/QN -> g_bank[0].u_bank.u_ram.u_high/wd_in[48]
    bank_compare            233.0  g_bank[0].u_bank.read_key[15]$_DFF_P_/QN -> g_bank[0].u_bank.resp_hit$_DFF_P_/D
    bank_access             444.7  u_table.table_write$_DFF_P_/QN -> g_bank[2].u_bank.access_host_read$_DFF_P_/D
    bank_queues             122.7  g_lane[3].u_fifo.head_request[3]$_DFFE_PP_/QN -> g_bank[3].u_queue.g_slot[3].entry[32]$_DFF_P_/D
    whole_level              26.4  u_table.hst_raddr[96]$_DFF_P_/QN -> hst_raddr[96]

The bank compare (read key against the request key into the response
registers) has +233.0 ps. The worst classes are again the pins with 600 ps
outside: the table's read outputs and the lookup responses.

Top (``siit``), with the partitions as their timing views:

::

    ingress_ports           116.4  in2_tdata[305] -> u_lane2/in_tdata[305]
    egress_ports            180.8  u_lane2/out_tdata[403] -> out2_tdata[403]
    egress_ports_exc        236.9  u_lane0/out_exc_valid -> out0_exc_valid
    channel_in              115.6  core_rst_q$_DFF_P_/QN -> lane_enable[3]$_SDFF_PP0_/D
    channel_out             115.6  core_rst_q$_DFF_P_/QN -> lane_enable[3]$_SDFF_PP0_/D
    apb                     628.6  apb_presetn -> u_apb_reset_sync.stage1$_DFF_P_/D
    whole_level              47.9  u_counters.lane_counters[164]$_SDFFE_PP0P_/QN -> u_counters.lane_counters[191]$_SDFFE_PP0P_/D

Flat timing across the partitions
---------------------------------

Every level's placed netlist linked into one design, each partition copy with
its level's estimated parasitics, ideal clocks, the grade's top constraints
in the functional mode, at the slow corner: setup WNS +20.1 ps over the
whole design (inside a lane), hold before repair -13.4 ps at the fast
corner (hold is repaired after the tree). Worst setup slack between regions:

::

      from     to            setup   ends  fail       hold   ends  fail     skew
      port     u_lane0       133.4    618     0       36.1    618     0        -
      port     u_lane1       133.4    618     0       36.1    618     0        -
      port     u_lane2       133.4    618     0       35.9    618     0        -
      port     u_lane3       133.4    618     0       35.9    618     0        -
      port     u_map         581.4      8     0      116.2      8     0        -
      top      u_lane0       281.2    559     0       70.3    559     0        -
      top      u_lane1       294.1    559     0       71.4    559     0        -
      top      u_lane2       277.8    559     0       70.3    559     0        -
      top      u_lane3       264.7    559     0       71.0    559     0        -
      top      u_map         390.8    202     0       77.3    202     0        -
      u_lane0  port          125.7    600     0      117.7    600     0        -
      u_lane0  top           616.6      4     0       84.6      4     0        -
      u_lane0  u_map         522.3     39     0      127.2     39     0        -
      u_lane1  port          125.7    600     0      117.7    600     0        -
      u_lane1  top           615.8      4     0       84.5      4     0        -
      u_lane1  u_map         569.6     39     0       84.3     39     0        -
      u_lane2  port          125.7    600     0      117.6    600     0        -
      u_lane2  top           616.6      4     0       90.4      4     0        -
      u_lane2  u_map         565.3     39     0       83.7     39     0        -
      u_lane3  port          125.7    600     0      117.6    600     0        -
      u_lane3  top           620.0      4     0       90.8      4     0        -
      u_lane3  u_map         523.2     39     0      126.9     39     0        -
      u_map    port          427.4      8     0      240.2      8     0        -
      u_map    top           291.5    187     0       78.8    187     0        -
      u_map    u_lane0       419.8    602     0      117.9    602     0        -
      u_map    u_lane1       427.2    602     0       91.6    602     0        -
      u_map    u_lane2       431.5    602     0      102.2    602     0        -
      u_map    u_lane3       424.0    602     0      109.6    602     0        -

The outer lanes' lookup round trip through the map, by bus:

::

      lane     bus           setup   ends       hold   ends
      u_lane0  request       522.3     39      127.2     39
      u_lane0  answer        419.8    601      117.9    601
      u_lane0  credit        553.4      1      158.3      1
      u_lane1  request       569.6     39       84.3     39
      u_lane1  answer        427.2    601       91.6    601
      u_lane1  credit        598.0      1      117.9      1
      u_lane2  request       565.3     39       83.7     39
      u_lane2  answer        431.5    601      102.2    601
      u_lane2  credit        599.4      1      116.7      1
      u_lane3  request       523.2     39      126.9     39
      u_lane3  answer        424.0    601      109.6    601
      u_lane3  credit        550.9      1      160.4      1

Lanes 0 and 3, the farthest from the map, have +522.3 and +523.2 ps on their
request buses and +419.8 and +424.0 ps on their answers: the channel wires
take a small part of the 800 ps, and the partitions' own budgets bind.
