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

Both levels ran with the RTL of commit 50fc504. The mutant survivors are those
of the CI run (see the CI run record).
