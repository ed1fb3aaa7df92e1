Full CI run from a clean checkout
=================================

Run r07 ran ``.ci/run`` on a fresh clone of commit a6292cf with an empty
``HOME``. It passed in 16 minutes 16 seconds of wall time.

- Function checks (lock, design, bench and mutants) at every level. The lock check was not applicable in the clone, which has no locked limits beside it; it passes in the working checkout. Mutants caught with the default draw:

  =========  ===========  ===============  =====================================
  level      all (of 30)  control (of 20)  others
  =========  ===========  ===============  =====================================
  siit_lane  26           19
  siit_map   29           19               1 proved equivalent, 2 set aside
  siit       26           19               2 set aside
  =========  ===========  ===============  =====================================

- The lane from synthesis through placement, with the lookup cache fix of commit f99fe6e: WNS +48.8 ps, TNS 0, placed utilization 44.6%, SLVT 6.2%, 45,342 cells, 8,102 um2 of cells. Its floorplan check passed, the planted fault was rejected on its three faults, and the placed netlist was proved equal to the RTL.
- The early sign-off checks passed at every level (the lane on its placed DEF, the map and the top on their synthesized netlists).

The surviving lane mutants are the lost resets of ``end_push`` and
``length_valid``, which a reset of the specification's minimum length clears
from their sources before they matter, a bit of ``sent_src`` and the
``lkq_key`` load enable, which change nothing at the ports, and a term of the
UDP checksum window that no datagram reaches. Each was read, not proved.

Run r13 repeated the CI run on a fresh clone of commit e7c9fb7, which adds the
coverage check at every level and keeps the lane's equivalence check on its
placed netlist. It passed in 18 minutes. Lines and branches covered: lane
100% and 99.7%, map 100% and 100%, top 99.8% and 99.5%. Mutants caught, all
and control: lane 26 of 30 and 19 of 20, map 29 and 19, top 26 and 19. The
uncovered lines are an APB error case of the register block and one condition
of the ingress.
