Partition tree and clock-pin slew (runs c6 and c7)
==================================================

Run c5 with its ECO failed one sign-off item: the clock pin of
``u_normalize/g_divider[0].remainder[17]`` had 60.77 ps of slew at TT against
60 ps, and our own clock report gave 98.8 ps of register skew at SS.

Tree trials on c5's placement
-----------------------------

The tree stage ran in a scratch folder on c5's placed database, timed at SS on
placement parasitics, with the clock buffers moved back beside their loads as
in the flow.

.. list-table:: Tree trials (SS, placement parasitics)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Tree
     - Skew
     - Register range
     - Worst clock-pin slew
   * - leaves of 30 pins over 30 um (c5)
     - 67.4 ps
     - 276.9 to 344.3 ps
     - 98.1 ps
   * - the same, ``-balance_levels``
     - 67.4 ps
     - 276.9 to 344.3 ps
     - 98.1 ps
   * - leaves of 20 pins over 20 um
     - 60.3 ps
     - 278.6 to 338.9 ps
     - 41.2 ps
   * - 20 over 20, ``-balance_levels``
     - 46.7 ps
     - 290.3 to 337.0 ps
     - 35.0 ps

Leaves of 20 pins over 20 um with balanced levels became the flow's setting
(``CTS_ARGS`` in ``flow/psr_channel/config.mk``), with a written clock slew
target of 40 ps at SS before routing.

Run c6
------

The tree stage added 4,445 hold buffers on placement parasitics. After the
route and the ECO the partition met setup by 8.6 ps at SS and hold by 2.3 ps
at FF on the flow's extraction. The whole sign-off run was open on one item
only::

    OPEN  clocks       12 of 15 items passed
        fail slew/func/TT: 83.126 ps (at most 60), u_normalize/g_divider[0].remainder[17]$_DFFE_PP_/CLK; 1 of 4631 pins over

The same register again, now worse. Its leaf buffer stands at (67.4, 60.8) um
with six registers within 5 um of it, and this one at (93.9, 67.2) um, 26 um
away in the channel between the two SRAMs. In run c6, 77 registers stood more
than 15 um from their leaf buffer, 18 more than 20 um and 6 more than 25 um.

Fix: the ECO gives every register more than 20 um from its leaf buffer a
BUFx4f beside it (``buffer_far_clock_pins`` in ``flow/common/tree.tcl``), so
the long wire ends on a buffer input, which has no clock-pin limit, and the
register gets a short wire. Run c7 is c6's route with that ECO.

Run c7
------

The ECO found 18 registers more than 20 um from their leaf buffer and gave
each a buffer beside it (``FLW-9039``). After the ECO the flow's extraction
read +8.2 ps of setup at SS and +2.9 ps of hold at FF. The whole sign-off run,
with the partition's pending row removed, gave::

    PASS  clocks       15 of 15 items passed
    SIGNOFF PASS psr_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +9.3 ps at SS, hold +3.1 ps at FF, 4,356.7 um\ :sup:`2` of cells,
19.56 mW, and the run recorded in ``runs/signoff.csv``. The first sign-off run
of c7 failed only because the pending row of the clock-pin slew was still
there, with nothing failing under it.

.. list-table:: Partition before and after
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - c5 + ECO
     - c6
     - c7
   * - Worst clock-pin slew at TT (limit 60 ps)
     - 60.77 ps
     - 83.13 ps
     - passes
   * - SS setup (sign-off)
     - +7.6 ps
     - +9.1 ps
     - +9.3 ps
   * - FF hold (sign-off)
     - +5.8 ps
     - +2.2 ps
     - +3.1 ps
   * - Verdict
     - FAIL (clocks)
     - OPEN (clocks)
     - PASS

Not checked in this record: the partition's register skew and hold-buffer
area on c7 come from ``make measure`` with the top (see the top's run record).
