=============================
Partition: closure (c5, ECO)
=============================

Run c5 took the partition from the floorplan to GDS again at 6 threads, with
the fixes that the first whole sign-off run (c4) called for, and the scripted
ECO stage then repaired the routed database. The sign-off run on the result
passed every check that judges the design.

Causes and fixes
----------------

The 42 clock pins over the TT slew limit in c4 were the divider registers of
``u_normalize``, which global placement had packed into the 12 um channel
between the two SRAMs. Their gated tree's leaf buffers found no room there and
were legalised west of the west SRAM, so they drove the registers over it
(23 um, 127.7 ps at TT). A partial blockage now holds the channel to 50%
density during global placement and is removed before detailed placement,
which read it as a hard one and failed on 40 cells (DPL-0036) in the first try.
After the tree, any tree buffer more than 5 um outside the box of its loads
moves to their centroid (9 moved in c5).

The scan outputs lost their port buffers when stitching moved them off their
tie cells; they get a BUFx2 at the port after the tree. The 17 slew misses at
SS came from nets that repair had left just under the limit on estimates;
``SLEW_MARGIN`` is 20%. The hold margin is 12 ps and the setup margin 5 ps.

The ECO reads the routed database with extracted parasitics. On c5 it found
SS setup +13.2 ps, FF hold +3.5 ps (under its 6 ps margin on three endpoints),
three nets near the slew limit and two registers hung on upper tree nets, whose
clock pins had 109 ps of slew at TT in a sign-off run of c5. It moved those two
clock pins to the nearest leaf under the same gate, added one buffer and three
hold buffers, and routed every signal net again on new guides. An incremental
detailed route of only the changed nets had gone to 305,000 violations at 30%
of its first iteration on c4, so the ECO does not use it.

.. list-table::
   :header-rows: 1

   * - Item
     - c4
     - c5 routed
     - c5 after the ECO (sign-off)
   * - SS setup
     - -3.6 ps
     - +13.2 ps
     - +8.1 ps
   * - FF hold
     - -3.4 ps
     - +3.5 ps
     - +5.7 ps
   * - Clock-pin slew at TT (limit 60 ps)
     - 127.7 ps, 42 pins over
     - 109.2 ps, 2 pins over
     - 59.5 ps, none over
   * - Signal slew at SS (limit 320 ps)
     - 17 pins over
     - none over
     - none over, worst 262.8 ps
   * - Router violations
     - 0
     - 0
     - 0
   * - Cells
     - 29,826
     - 31,246
     - 31,251
   * - Utilization
     - 53.8%
     - 54.6%
     - 54.6%
   * - Port-register insertion, SS (own measure)
     - 266.7 ps
     - 239.2 ps
     - 238.7 ps
   * - Static IR drop
     - 0.34%
     - -
     - 0.28%

The ECO's detailed route took five iterations (7,168, 781, 425, 9, 0
violations) at 5 threads. The sign-off figures are in runs/signoff.csv and
come from ``signoff run signoff/psr_channel.toml --record``.
