Sign-off runs of the first routed pass
======================================

Run r12 ran the sign-off command in full on the layouts of commit d639394, one
level at a time, partitions first, each with ``--record``. Excerpts of the
reports follow.

siit_lane
---------

::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  clocks       10 of 10 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS siit_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

- setup 0.001239 ns, lkr_addr[92] to u_lookup.g_bank[0].addr_q[92]; hold 0.011443 ns
- IR 0.31786 % on VDD at the payload SRAM 4, 0.30514 % on VSS
- port registers within 0.015654 ns of the mean clock arrival (at most 0.044445); clock slew 36.523 ps at TT (at most 60)
- 80.63 mW on the workload run at TT

siit_map
--------

::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS siit_map: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

- setup 0.017702 ns, lkq0_tag[0] to the lane 0 FIFO; hold 0.010779 ns
- IR 0.14086 % on VDD, 0.14814 % on VSS
- port registers within 0.034401 ns of the mean clock arrival; clock slew 32.733 ps at TT
- 59.93 mW on the workload run at TT

siit
----

The top's full runs found, in this order, what the pending list now holds:

::

    FAIL  structure    unread apb_paddr[1:0]                 (listed under [[allow]])
    FAIL  crossings    448 crossings of the APB handshake    (listed as [[crossing]])
    FAIL  electrical   slew/func/SS: 4 pins over; worst load_slew53042/A 0.3473 ns (at most 0.32)
    FAIL  clocks       slew/func/TT: 85.343 ps (at most 60), spare_0_3/CLK; 19 of 2278 pins over
    FAIL  ir           drop/VDD: 3.7104 % (at most 2); drop/VSS: 4.535 % (at most 2)
    FAIL  lvs          u_lane2, u_lane3 not at their place in the GDS (mirrored blocks; merge fixed)
    FAIL  drc          rule/V6.S.1-2-3: 34746 of 'Min. spacing between V6 : 45nm'
    PASS  slack        36 of 36 items passed
    PASS  routing      5 of 5 items passed

- setup 0.008182 ns, hold 0.008591 ns (the partitions by their timing views)
- 24,660 timed endpoints, 14 exceptions over 456 endpoints

The second run, after the GDS fix, passed LVS but could not count the
partitions' power: their GDS files had been written again, so no run of their
own had judged them (levels), and its IR drop of 0.42% and 0.61% left out the
partitions. The partitions' runs were then repeated on the new files (r14, both PASS), and
the top's run after them (r14) ended ``SIGNOFF OPEN siit: 25 passed; open: ir,
drc, clocks, electrical``, with IR again at 3.7104% and 4.535% and every other
miss as above, each on the pending list.

Both partitions ran with the RTL of commit 50fc504. The mutant survivors are those
of the CI run (see the CI run record).
