=============================
Partition: closure (c5, ECO)
=============================

Run c5 took the partition from the floorplan to GDS again at 6 threads, with
the fixes that the first whole sign-off run (c4) called for, and the scripted
ECO stage then repaired the routed database. A first ECO gave a whole sign-off
run that passed (SIGNOFF PASS), but our own clock report then found 197.7 ps of
register skew at SS, which sign-off does not judge: the ECO had hung a register
on a leaf of the clock gates' own tree, about 100 ps early. The ECO was fixed and
run again from the same routed database. The final partition's sign-off run
fails one item only, the TT slew on one clock pin, 0.77 ps over its limit.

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
clock pins had 109 ps of slew at TT in a sign-off run of c5. It moves those two
clock pins to the nearest leaf under the same gate that feeds registers only
(the first version also took the gates' own leaves), adds one buffer and a few
hold buffers, and routes every signal net again on new guides. An incremental
detailed route of only the changed nets had gone to 305,000 violations at 30%
of its first iteration on c4, so the ECO does not use it.

.. list-table::
   :header-rows: 1

   * - Item
     - c4
     - c5 routed
     - c5, final ECO (sign-off)
   * - SS setup
     - -3.6 ps
     - +13.2 ps
     - +7.6 ps
   * - FF hold
     - -3.4 ps
     - +3.5 ps
     - +5.8 ps
   * - Clock-pin slew at TT (limit 60 ps)
     - 127.7 ps, 42 pins over
     - 109.2 ps, 2 pins over
     - 60.77 ps, 1 pin over
   * - Register skew at SS (own clock report, limit 100 ps)
     - 108 ps
     - not measured
     - 98.8 ps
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
     - 31,250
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

The final ECO's detailed route took five iterations (7,198, 754 and on to 0
violations) at 6 threads; after it the extracted slack read SS setup +11.5 ps
and FF hold +5.1 ps. The sign-off figures are in runs/signoff.csv and come from
``signoff run signoff/psr_channel.toml --record`` on the final partition.
The one clock pin over the TT slew limit (``u_normalize/g_divider[0]
.remainder[17]``, 60.77 ps) had 59.5 ps after the first ECO's route; the ECO
does not yet look at clock-pin slew, and a same-footprint SLVT swap of its leaf
buffer is the planned fix. Hold-buffer area is 8.40% of the cell area and the
SLVT share 22.0% (own scripts on the final partition).
