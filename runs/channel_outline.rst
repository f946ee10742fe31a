==============================
Channel outline and lane count
==============================

Runs c1 to c3 sized the partition and fixed ``LANES``. All three ran the
channel flow at 6 threads from synthesis to detailed placement, with scan
flops, clock gates, 5% OCV, 10% on the SRAM and 30/8 ps uncertainty, and were
timed with ideal clocks at SS (setup) and FF (hold).

c1 started from the plan's P = 112 um. It placed 25,682 cells at 53.0%
before the scan swap, and the placer's congestion estimate stayed at 1.11 to
1.15 over its worst 2% of bins, with the cells packed north and the south
strip left empty::

    [INFO GPL-0063] RUDY top 2%: 1.11 ... routability target not reached

We lowered PLACE_DENSITY from 0.62 to 0.55 and moved the scan swap ahead of
the floorplan, so that the scan twins count in the area that sizes the
outline. The functional SDC also held ``scan_en`` by case analysis in the
flow, which hid the slew of its 4,650-pin net from repair; the flow now
leaves it free with its own 200 ps budget, after it showed -36.6 ps on the SE
pins at SS against the 600 ps link budget.

c2 at 118 um gave 50.2% at placement. Measured cell area 3,862.5 um2, taps
59.8 um2 and the two SRAMs 2,809 um2, plus the 9% that the tree, the repair
and the hold buffers add up to routing, give 54% at P = 117 um, so c3 ran
at 117 um.

.. list-table::
   :header-rows: 1

   * - Run
     - P (um)
     - Cells as placed
     - Utilization at placement
     - SS setup WNS (ps)
     - FF hold before repair (ps)
   * - c1
     - 112
     - 25,682
     - 53.0% (no scan)
     - +140
     - -65
   * - c2
     - 118
     - 25,791
     - 50.2%
     - +140.6
     - -60
   * - c3
     - 117
     - 25,789
     - 51.1%
     - +136.8
     - -62.7

At four lanes the count as placed is 25,789, within 1% of the 26,000 that
``LANES`` is sized for, so ``LANES`` stays 4 (three lanes would take about a
quarter of the products, the alignment and the accumulator away). The worst
SS path of c3 is inside ``psr_accum``, from the source select register
through the lane-split logic, +136.8 ps::

    Startpoint: u_config/source[0]$_SDFFE_PN0P_   Endpoint: u_accum/step_next[2]$_SDFF_PN0_
     114.4  114.4 ^ u_config/source[0]$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)
      87.0  201.4 v u_config/_1367_/Y (INVx2_ASAP7_75t_R)   fanout 14
             804.3   data arrival time
     -30.0 uncertainty, -28.9 setup  ->  941.1 required      slack 136.8 (MET)

Hold at FF before repair needs about 60 ps at the link inputs, 45 ps at the
sample pins and 63 ps at the scan chain heads, all padded inside the
partition by design. The routed utilization is an estimate until the
partition is routed.
