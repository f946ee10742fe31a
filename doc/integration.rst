===============================
Dugong-PSR integration notes
===============================

Dugong-PSR reaches the chip as one hard block, ``psr_top``, a 344 x 344 um
square in ASAP7 that runs on one 1.0 GHz clock. Inside it, four placements of
the hardened channel partition ``psr_channel`` (117 x 117 um, all R0) sit in
the south-east corner, and the north-east corner is left empty for the ADC
sample-clock PLL. Signals route on M2 to M7 (M2 to M5 inside the
partitions), the clock H-tree on M6 and M7, and the power grid ends in an M8
and M9 mesh that takes the bumps. The function, the registers and the
clocking are given in *Dugong-PSR specification* and *Dugong-PSR ports and
registers*. This page says what the chip needs in order to place, connect,
power and time the block.

The RTL after release 1.0.1 mends two faults of the top (the trend restart and
the order of a histogram clear and a percentile scan). Its layout, partition
run c14 (c13 again) and top run t21, is signed off at both levels, and the
clock, budget and IR figures on this page are t21's with c14, on the bump map
below. ``make views`` wrote the 46 hand-off views again from c14 and t21
(manifest commit e6026ec, marked dirty because the sign-off run's ``--record``
had rewritten ``runs/signoff.csv`` in that checkout); no release run of the
mended top has been made. Release 1.0 is the design of commit d83bacc, which one ``make
signoff`` built from an empty build folder and signed off at both levels (c13
for the partition, c12 again byte for byte, and t20 for the top), and whose
release runs (``signoff run --release``) pass at both levels. The views
described here were built by the views part of that ``make signoff`` (manifest
commit d83bacc, 46 files) and again by ``make views`` on the same databases at
ab60c31, whose build inputs equal d83bacc's: every view came out byte for byte
the same, and only the session logs differ. What is still open is listed at
the end.

Pins
====

Every top pin but the sample pins is on M4 on the west edge, with ``clk`` near
the middle of it. Channels 2 and 3 take their samples on the north edge, each
pin above its partition's own sample pin, and channel 3's pins end at
x = 250.000 um, the plan's line west of the keep-out (the floorplan moves the
group west by whole tracks to stay within it). Channels 0 and 1 take theirs on the south
edge where rows are, since their partitions' sample pins face the middle
channel: channel 0's pins lie in the west band just west of ``u_ch0``
(x = 86.672 to 98.832 um) and channel 1's in the channel between ``u_ch0`` and
``u_ch1`` (x = 218.960 to 225.040 um). All sample pins are on M7. The tables
below are written by ``scripts/integration_pins.tcl`` (``PINS_ODB`` names the
database) from the final databases of run c7 for the partition and of run t17
for the top (the partition's pins have not moved since c7). The supply pins are described under Power.

.. list-table:: psr_top pins (344 x 344 um, origin at the lower left corner)
   :header-rows: 1
   :widths: 30 10 10 38 12

   * - Pins
     - Edge
     - Layer
     - Position (um)
     - Count
   * - ``scan_in[19:0]``
     - west
     - M4
     - y = 4.860 to 37.884
     - 20
   * - ``scan_out[19:0]``
     - west
     - M4
     - y = 39.612 to 72.588
     - 20
   * - ``scan_en``
     - west
     - M4
     - y = 74.364
     - 1
   * - ``test_mode``
     - west
     - M4
     - y = 76.092
     - 1
   * - ``rst_n``
     - west
     - M4
     - y = 77.820
     - 1
   * - ``axi_rst_n``
     - west
     - M4
     - y = 79.548
     - 1
   * - ``timebase_sync``
     - west
     - M4
     - y = 81.276
     - 1
   * - ``s_axi_araddr[11:0]``
     - west
     - M4
     - y = 83.004 to 102.108
     - 12
   * - ``s_axi_arready``
     - west
     - M4
     - y = 103.884
     - 1
   * - ``s_axi_arvalid``
     - west
     - M4
     - y = 105.612
     - 1
   * - ``s_axi_rdata[31:0]``
     - west
     - M4
     - y = 107.340 to 161.196
     - 32
   * - ``s_axi_rready``
     - west
     - M4
     - y = 162.924
     - 1
   * - ``s_axi_rresp[1:0]``
     - west
     - M4
     - y = 164.652 to 166.380
     - 2
   * - ``s_axi_rvalid``
     - west
     - M4
     - y = 168.108
     - 1
   * - ``clk``
     - west
     - M4
     - y = 171.996
     - 1
   * - ``s_axi_awaddr[11:0]``
     - west
     - M4
     - y = 175.644 to 189.900
     - 12
   * - ``s_axi_awready``
     - west
     - M4
     - y = 191.196
     - 1
   * - ``s_axi_awvalid``
     - west
     - M4
     - y = 192.492
     - 1
   * - ``s_axi_wdata[31:0]``
     - west
     - M4
     - y = 193.788 to 233.964
     - 32
   * - ``s_axi_wready``
     - west
     - M4
     - y = 235.260
     - 1
   * - ``s_axi_wvalid``
     - west
     - M4
     - y = 236.556
     - 1
   * - ``s_axi_bready``
     - west
     - M4
     - y = 237.852
     - 1
   * - ``s_axi_bresp[1:0]``
     - west
     - M4
     - y = 239.148 to 240.444
     - 2
   * - ``s_axi_bvalid``
     - west
     - M4
     - y = 241.740
     - 1
   * - ``irq``
     - west
     - M4
     - y = 243.036
     - 1
   * - ``axi_phase``
     - west
     - M4
     - y = 244.332
     - 1
   * - ``smp0_data[95:0]``
     - south
     - M7
     - x = 86.672 to 98.832
     - 96
   * - ``smp0_valid``
     - south
     - M7
     - x = 98.960
     - 1
   * - ``smp1_data[95:0]``
     - south
     - M7
     - x = 218.960 to 225.040
     - 96
   * - ``smp1_valid``
     - south
     - M7
     - x = 225.104
     - 1
   * - ``smp2_valid``
     - north
     - M7
     - x = 100.624
     - 1
   * - ``smp2_data[95:0]``
     - north
     - M7
     - x = 100.880 to 124.880
     - 96
   * - ``smp3_valid``
     - north
     - M7
     - x = 225.744
     - 1
   * - ``smp3_data[95:0]``
     - north
     - M7
     - x = 226.000 to 250.000
     - 96

The partition's pins are one plan for all four placements. Positions are in
the partition's own coordinates. A partition at (x0, y0) in the top has its
``clk`` pin at (x0, y0 + 58.524), for example at (99.984, 58.524) for
``u_ch0``.

.. list-table:: psr_channel pins (117 x 117 um, origin at the lower left corner)
   :header-rows: 1
   :widths: 30 10 10 38 12

   * - Pins
     - Edge
     - Layer
     - Position (um)
     - Count
   * - ``sum_valid``
     - west
     - M4
     - y = 1.692
     - 1
   * - ``sum_data[127:0]``
     - west
     - M4
     - y = 2.124 to 55.884
     - 128
   * - ``sum_ready``
     - west
     - M4
     - y = 56.268
     - 1
   * - ``clk``
     - west
     - M4
     - y = 58.524
     - 1
   * - ``rst_n``
     - west
     - M4
     - y = 60.732
     - 1
   * - ``cfg_req``
     - west
     - M4
     - y = 61.260
     - 1
   * - ``cfg_we``
     - west
     - M4
     - y = 61.740
     - 1
   * - ``cfg_addr[11:0]``
     - west
     - M4
     - y = 62.220 to 67.692
     - 12
   * - ``cfg_wdata[31:0]``
     - west
     - M4
     - y = 68.172 to 83.532
     - 32
   * - ``cfg_ack``
     - west
     - M4
     - y = 84.060
     - 1
   * - ``cfg_rdata[31:0]``
     - west
     - M4
     - y = 84.540 to 99.900
     - 32
   * - ``mark_in[15:0]``
     - west
     - M4
     - y = 100.380 to 107.820
     - 16
   * - ``mark_out[3:0]``
     - west
     - M4
     - y = 108.300 to 109.788
     - 4
   * - ``chan_id[1:0]``
     - west
     - M4
     - y = 110.316 to 110.796
     - 2
   * - ``scan_en``
     - west
     - M4
     - y = 111.276
     - 1
   * - ``scan_in[3:0]``
     - west
     - M4
     - y = 111.804 to 113.292
     - 4
   * - ``scan_out[3:0]``
     - west
     - M4
     - y = 113.772 to 115.260
     - 4
   * - ``smp_valid``
     - north
     - M5
     - x = 0.636
     - 1
   * - ``smp_data[95:0]``
     - north
     - M5
     - x = 0.876 to 24.876
     - 96

Clock
=====

``clk`` is the only clock pin. ``axi_clk`` is made inside the top by a clock
gate that passes every other ``clk`` pulse, so it runs at 500 MHz and rises
with every other ``clk`` rise. The top's root buffer drives a trunk to the
centre of an H-tree whose four equal branches end at the partitions' ``clk``
pins. The top's own registers hang on a separate branch from the root.

.. list-table:: Clock arrival at SS, from the top's ``clk`` pin unless noted
   :header-rows: 1
   :widths: 52 18 30

   * - Item
     - Figure
     - Source
   * - Partition ``clk`` pins (taps), late, on sign-off's parasitics
     - 262.6 to 267.5 ps (FF 165.9 to 169.6 ps)
     - run t21 with c14, ``tap_spread.tcl``
   * - Spread of the four taps, SS and FF (limit 25 ps)
     - 4.91 ps, 3.73 ps
     - run t21 with c14, ``tap_spread.tcl``
   * - Partition port registers, mean, from the partition's ``clk`` pin
     - 260.2 ps
     - run c13 (as c12), written beside the views
   * - Top boundary flops against the partition port flops, late and early
       (limit 30 ps)
     - SS 11.2 ps and 12.1 ps; FF 16.3 ps and 15.1 ps
     - run t21 with c14, ``arrival_gap.tcl``
   * - Top registers, insertion and skew
     - 571.8 ps, 73.8 ps
     - run t21, ``clock_report.tcl``
   * - ``axi_clk`` registers, insertion (limit 700 ps)
     - 511.6 ps
     - run t21, ``clock_report.tcl``
   * - All registers of both levels, insertion and skew (limits 600 ps,
       100 ps)
     - 571.8 ps, 87.3 ps (FF: 381.5 ps, 82.5 ps)
     - run t21 with c14, flat

The port registers of every partition therefore see ``clk`` about 505 ps
after the top's pin at SS (526.6 ps, mean of the late arrivals on t21 with
c14, ``arrival_gap.tcl``; 504.5 ps on t20) and 330 ps at FF (318 ps on t20), and the port budgets below count
from such mean arrivals. The Liberty views
carry each level's insertion as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs on ``clk``.

AXI4-Lite and ``axi_phase``
---------------------------

The AXI4-Lite ports change and are sampled only at the ``clk`` edges at which
``axi_clk`` rises. ``axi_phase`` tells the master which edges those are. It is
registered on ``clk`` and is 1 in exactly the ``clk`` cycles that end with an
``axi_clk`` rise, so a master clocked by ``clk`` drives and samples the AXI
ports only at edges where it samples ``axi_phase`` = 1:

.. code-block:: text

   clk edge            e0   e1   e2   e3   e4   e5
   axi_phase sampled    1    0    1    0    1    0
   axi_clk rises        x         x         x
   master moves         x         x         x

While both resets are asserted, ``axi_phase`` is 1 in every cycle and the gate
passes every pulse. A reset of one domain alone never changes the phase. With
``test_mode`` = 1 the gate passes every pulse but ``axi_phase`` keeps toggling
and no longer marks the ``axi_clk`` edges, so a master must not use it in the
test modes.

Resets
======

``rst_n`` resets the core domain (every ``clk`` flop: channels, merge,
histograms, trend, access engine, time base and marker relay) and
``axi_rst_n`` resets the AXI domain (slave, register bank and interrupt). Both
are active low and asynchronous at the pins. Each enters a two-flop
synchronizer on ``clk`` and then a pipelined reset tree, so the block needs
``clk`` running for a reset to act. Both must be asserted together once after
power-up, since that is the only time the ``axi_clk`` phase is set.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Reset
     - Minimum low
     - Effect
   * - ``rst_n`` alone
     - 16 ``clk`` cycles
     - Every core control flop resets, and summaries and records in flight
       are lost. The register bank keeps its values. An access that needs
       the core and is judged while the core is not ready completes with
       SLVERR and changes nothing. After the release the histograms are
       cleared (256 clocks), the trend restarts and the time base starts
       again at 0. ``axi_clk`` keeps its phase.
   * - ``axi_rst_n`` alone
     - 16 ``clk`` cycles
     - The AXI ready and valid outputs are low, the register bank takes its
       reset values and a pending request into the core is abandoned. Core
       traffic continues and ``axi_clk`` keeps its phase.
   * - both
     - 16 ``clk`` cycles
     - Each domain as above. The ``axi_clk`` phase register is set and the
       gate passes every pulse while both are asserted.

With x the first ``clk`` edge that samples ``rst_n`` high, the core logic of
the top and of every channel runs from edge x+5, and core ready
(``STATUS[0]``) reads 1 from then on. The AXI domain runs from the first
``axi_clk`` edge at or after x+4, counted from its own pin. The SDC gives both
pins a maximum delay of 500 ps to their synchronizers, measured without clock
latency, and no hold check.

Timing budgets
==============

Port delays count from the mean clock arrival at the registers of the level
in question, the sign-off convention. Every SDC in the hand-off names the
register nearest that mean with ``-reference_pin``. Setup uncertainty is
30 ps and hold uncertainty 8 ps in every mode, with 5% OCV on cells and nets
and 10% on the SRAMs.

Top pins
--------

The specification gives the budgets of the sample, time-base and AXI pins in
the functional mode, and the top's sign-off configuration adds the scan
ports, ``axi_phase`` and the test modes.
Every input is driven by a BUFx2_ASAP7_75t_R and every output sees 10 fF.

.. list-table:: Top pin budgets (ns, min and max)
   :header-rows: 1
   :widths: 30 16 12 21 21

   * - Pins
     - Modes
     - Clock
     - Input delay
     - Output delay
   * - ``smp0_*`` to ``smp3_*``
     - all
     - ``clk``
     - 0 to 0.4
     -
   * - ``timebase_sync``
     - all
     - ``clk``
     - 0 to 0.55
     -
   * - ``s_axi_*``, ``irq``
     - ``func``
     - ``axi_clk``
     - 0 to 1.0
     - 0 to 1.0
   * - ``s_axi_*``, ``irq``
     - ``shift``, ``capture``
     - ``clk``
     - 0 to 1.0
     - 0 to 1.0
   * - ``axi_phase``
     - all
     - ``clk``
     -
     - 0 to 0.5
   * - ``scan_in``, ``scan_out``
     - ``func``
     - ``clk``
     - 0 to 0.2
     - 0 to 0.2
   * - ``scan_in``, ``scan_out``
     - ``shift``, ``capture``
     - ``clk``
     - 0 to 5.0
     - 0 to 5.0
   * - ``rst_n``, ``axi_rst_n``
     - all
     - none
     - at most 0.5 to the synchronizer
     -

In the functional mode the tester neither drives the scan inputs nor samples
the scan outputs, so they get a fifth of the period. ``scan_en`` and
``test_mode`` are held constant by case analysis in each mode.

Partition pins
--------------

The partition's budgets are one set for all four placements, taken from the
worst one, and ``build/handoff/psr_channel_budgets_<mode>.csv`` gives them pin
by pin. They follow the shares that the top used in flat timing of run t15
with partition run c8, with room to spare (see the specification's Timing
budgets), and partition runs c10 and c12 are closed on them: the top may take 720 ps
of a link or scan input and 650 ps of a sample input at max, and must deliver
them no earlier than 10 ps before the mean arrival at min; the partition keeps
400 ps for its link outputs and 350 ps for its scan outputs at max, and holds
its outputs until 60 ps after the mean at min. Up to run c9 the link and scan
inputs had 640 ps, the samples 620 ps and the scan outputs 600 ps.

The top's flow is held to these budgets through a budget view of the
partition at SS (``build/psr_channel/abstract/budget/psr_channel_ss.lib``):
its setup and clock-to-output arcs also take the room that the partition has
above its budgets at each edge, so the flow's boundary paths meet timing only
within their budgets. Sign-off, flat timing and the hand-off read the plain
view. The top's run t15 was built with the plain view only, and used the
partition's room: 693.7 ps of ``u_ch1``'s ``cfg_wdata[0]`` where the budget
was 640 ps and c9 has 53.9 ps of room at that edge.

The min side is held the same way from run t20 on: the top's repair sessions
read a min view of the partition at SS and at FF for min analysis only
(``build/psr_channel/abstract/min/``), whose clock-to-output arcs give the
earliest change that the min budgets allow (285.0 ps from the ``clk`` pin at
SS and 201.2 ps at FF for every output of c12), with the top's early derate
taken off them. A chip team that times the partition from the hand-off's
plain views should add the same: those views give one clock-to-output table
for max and min, from the latest path at SS and TT, and so hold the top to
nothing on the min side at those corners.

.. list-table:: Partition budgets (ns, from the mean ``clk`` arrival at the
   partition's registers)
   :header-rows: 1
   :widths: 46 18 18 18

   * - Pins
     - Direction
     - ``func`` (min, max)
     - ``shift``, ``capture`` (min, max)
   * - ``smp_valid``, ``smp_data``
     - in
     - -0.01, 0.65
     - -0.01, 0.65
   * - ``rst_n``, ``sum_ready``, ``mark_in``, ``chan_id``, ``cfg_req``,
       ``cfg_we``, ``cfg_addr``, ``cfg_wdata``, ``scan_in``
     - in
     - -0.01, 0.72
     - -0.01, 7.2
   * - ``scan_en``
     - in
     - -0.01, 0.2
     - -0.01, 2.0
   * - ``sum_valid``, ``sum_data``, ``mark_out``, ``cfg_ack``, ``cfg_rdata``
     - out
     - -0.06, 0.6
     - -0.06, 6.0
   * - ``scan_out``
     - out
     - -0.06, 0.65
     - -0.06, 6.5

Every data input of the partition also has a slew budget: at most 60 ps at
every corner. The partition's timing view (``psr_channel_<corner>.lib``)
states it as each input's ``max_transition``, so the top's repair and
sign-off's electrical check hold the top to it. The view's arcs are scalar
and hold for one input slew only: its setup arcs are written at 60 ps and its
hold arcs at a sharp edge. On run t11's layout, with no such limit, the top
drove 480 partition pins with more than 60 ps at SS (up to 796 ps on
``u_ch3/cfg_addr[4]``), and a sample input's setup arc grows by 20 ps from a
sharp edge to 60 ps and by 54 ps to 250 ps (``smp_data[41]``, SS).

The view also carries the partition's on-chip variation. ``write_timing_model``
leaves timing derates out of its arcs (a model written with the partition's
5% derates equals one written with none), so a second session
(``scripts/psr_channel_model.tcl``) times each boundary path of the partition
with and without the derates and adds the difference to its arc: up to
29.8 ps on setup arcs, 30.0 ps on hold arcs and 24.7 ps on clock-to-output
arcs at SS (16.4, 16.5 and 13.2 ps at FF). The clock-to-output arcs are one
table for max and min. The slow and typical views take them from the latest
path with the late derate, for setup; the fast view from the earliest path
with the early derate (up to 23.3 ps earlier than the latest path without
derate), for hold. Hold at the slow corner and setup at the fast corner on
the partition's outputs are judged by flat timing. Run t13 was built and
signed off with a fast view whose arcs still followed the latest path.

The outside gets only a fifth of the period on ``scan_en``, because the
partition keeps the rest for its tree of scan flops and clock gates; the
sign-off configuration and the SDC give the same figures.

Flat margins at the four placements
-----------------------------------

The margins below come from the budget table over both levels
(``scripts/budget_margins.tcl``, ``make measure-budgets``) on the top's run
t21 with partition run c14 and the extraction of t21's sign-off; the tables
are written by ``scripts/budget_table.py`` from that table. Each is the
partition's budget less the share that the top uses at each placement, from
the mean clock arrival at that placement's registers, worst over the group's
pins, so a negative margin is a budget that the top breaks. In the test modes
the clock period is 10 ns and the link and scan budgets scale with it; the
sample budget is 650 ps in every mode.

.. include:: integration_budgets.rst

Every budget holds on t21 with c14, at each placement, in every mode, at SS
and FF. The closest on the setup side is the sample inputs in ``func`` at SS
(+19.3 ps, ``smp_data[18]`` of ``u_ch0``), and on the hold side the link
inputs in ``shift`` at FF (+29.4 ps, ``mark_in[10]`` of ``u_ch2``). On t20
with c13 they were the link inputs, +20.9 ps and +32.8 ps. On t17 with c12 one budget broke on the hold side: ``u_ch0``'s
``sum_data[90]`` needed the partition to hold it 66.2 ps after the mean
arrival at SS, 6.2 ps more than the -60 ps budget gives; flat hold was met
only because the partition holds its outputs longer than its budget asks.
The top's flow now holds itself to the min side through the min views
(above), and the link outputs' min side reads +33.0 ps on t21 (+49.5 ps on
t20).

On t15 with c8, three setup-side budgets broke in ``func`` at SS
(``cfg_wdata[0]`` of ``u_ch1``: 693.7 ps of 640; ``scan_in[3]`` of ``u_ch3``:
659.5 of 640; ``scan_out[2]`` of ``u_ch3``: 617.7 of 600), and the budgets
were written again from those figures to the ones above.

Power
=====

Each partition has M1 and M2 rails (0.018 um on a 0.54 um pitch) and M5
straps over the rows and over the SRAMs' M4 supply stripes (0.12 um wide, a
VDD and VSS pair every 5.4 um), and its supply pins are those M5 straps. The
top has the same rails and M5 straps in its bands and channels and over its
SRAMs, M6 straps (0.288 um) and M7 straps (0.544 um) on a 10.8 um pitch, and
an M8 and M9 mesh of 1.92 um straps with a VDD and VSS pair every 12.5 um.
Over each partition, M6 straps of 0.544 um on a 2.7 um pitch cross every pin,
with a VDD strap over the pins' middle, and the top's M7 straps take the
current up to M8. M7 is left otherwise free over the partitions for the top's
nets that cross them. Each pair of neighbouring layers is joined by its own via
arrays. M2 and M8 both run east to west, so the rails reach the mesh only
through the M5 straps. Nothing is drawn in the keep-out. The reasons and the
trials behind this grid are in ``runs/top_grid.rst``.

The chip feeds the block from a staggered array of bumps on M9 with 16 um
pads: VDD bumps on a 50 um grid from (25, 25) and VSS bumps on a 50 um grid
from (50, 50). Each rail therefore has a bump every 50 um, and a pad stands
25 um from its nearest pads of the other rail in x and in y, with 9 um of
clearance. Sites whose pads would touch the keep-out are left out, which
leaves 45 VDD and 32 VSS bumps. A pad feeds the M9 straps of its own rail that
lie wholly under it. The top's sign-off configuration represents each pad by
five points 4 um apart along each such strap, generated by
``scripts/power_sources.tcl`` from the top's database, which also refuses a
map whose pads overlap or a pad with no strap of its rail under it. SRAMs
count 3 mW per 256x128 and 5 mW per 256x256 for the IR check.

The specification's 3% static drop per rail is shared out between the levels,
since their drops add.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Level
     - Share
     - Measured
   * - ``psr_channel``
     - 1%
     - 0.30% (VDD) and 0.29% (VSS) (runs c12 and c14, sign-off); c9 0.32% and 0.31%
   * - ``psr_top``
     - 2%
     - VDD 1.45%, VSS 1.53% (run t21 with c14, sign-off, on the bump map
       above); with c14's share, 1.75% and 1.82% against 3%
       (``ir_budget.py``). On the earlier map, whose VDD and VSS pads
       overlapped, t17 read 1.49% and 1.43%; run t7's grid read 4.31% and
       4.94%

Keep-out
========

The north-east corner from 258 um to 344 um in x and in y (a quarter of the
side) is reserved for the ADC sample-clock PLL. It holds no cells, no rows,
no routing and no grid on any layer. The top's database has a placement
blockage and an obstruction on M1 to M9 there, and the grid script leaves it
out. ``u_ch3`` ends at y = 244 um, 14 um below it, and channel 3's sample
pins end west of it. Note that the top's LEF is written with
``-bloat_occupied_layers``, so it obstructs the whole outline on every
layer, the keep-out included. How the PLL and its wiring enter that corner is
for the chip to decide.

Test
====

Full scan covers both levels. There are 20 chains: ``scan_in[4c+3:4c]`` and
``scan_out[4c+3:4c]`` are channel c's four chains, and bits 19 to 16 are the
top's own four chains, which held 2,704, 2,704, 2,704 and 2,705 flops in run
t3. The chains are stitched after placement and start and end at the west
edge. ``scan_en`` selects shift in every scan flop and is also the test
enable of every clock gate. ``test_mode`` is static, 1 in both test modes,
and opens the AXI clock gate so that the AXI flops shift and capture on every
``clk`` pulse.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 14 44

   * - Mode
     - ``clk``
     - ``scan_en``
     - ``test_mode``
     - ``axi_clk``
   * - ``func``
     - 1.0 ns
     - 0
     - 0
     - 2.0 ns, every other ``clk`` pulse
   * - ``shift``
     - 10 ns
     - 1
     - 1
     - not defined, the gate passes ``clk``
   * - ``capture``
     - 10 ns
     - 0
     - 1
     - not defined, the gate passes ``clk``

The scan shift simulation passes through every chain of the partition's final
netlist. The top's, with all four partitions as netlists, did not finish
within its 40-minute limit, so the top's chains are traced but not flushed.

Hand-off views
==============

``make -j2 views`` writes the views into ``build/handoff/`` from the final
databases of both levels, the partition's abstract and the parasitics of the
last sign-off run at each level, and fails with a message naming any of them
that is missing, or any sign-off parasitics older than their database. It
makes every view again on each run, in one OpenROAD session per level and
mode or corner, and ends with ``MANIFEST.txt``, which lists every file with
its size and SHA-256 and the commit it was built from (with ``-dirty`` when
the checkout had changes).

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File
     - Content
   * - ``psr_top.gds``
     - The assembled layout. The flow's GDS of the top already holds the
       partition's layout, and the step checks that every cell under
       ``psr_channel`` has the same shapes and placements as the partition's
       own final GDS (it would merge that GDS in if the cell were empty).
   * - ``psr_channel.lef``, ``psr_top.lef``
     - Abstracts written by ``write_abstract_lef -bloat_occupied_layers``.
       The partition's must equal, byte for byte, the abstract that the
       top's flow and sign-off read.
   * - ``psr_channel_{ss,tt,ff}.lib``, ``psr_top_{ss,tt,ff}.lib``
     - Timing models of the functional mode, each written in a session that
       loads only its corner. The partition's are the views that the top
       was built and signed off with: OCV added to every arc, setup arcs at
       the 60 ps input slew budget, hold arcs at a sharp edge, and the
       budget as each data input's ``max_transition`` (see Partition pins).
       The top's are written from its functional SDC without driving cells
       and read the partition's; they leave out the top's own OCV, so a
       chip that times the top by its model must add it.
   * - ``psr_channel.v``, ``psr_top.v``
     - Final netlists without supply pins. The top's instantiates
       ``psr_channel`` four times.
   * - ``psr_channel.pg.v``, ``psr_top.pg.v``
     - The same with supply pins. Both kinds leave out the cells without
       signal pins (taps, fill and decap), which are only in the layout.
   * - ``psr_channel_{ss,tt,ff}.spef``, ``psr_top_{ss,tt,ff}.spef``
     - The parasitics that sign-off extracted and read.
   * - ``psr_channel_{func,shift,capture}.sdc``,
       ``psr_top_{func,shift,capture}.sdc``
     - Each mode's constraints, written by ``write_sdc`` after the level's
       SDC was read on its final database at SS. They source nothing, and
       times are in ps.
   * - ``psr_channel_budgets_{func,shift,capture}.csv``
     - The partition's port budgets a bus per row: the sign-off
       configuration's max and min in ns, the SDC's delay on the pin, the
       clock, its period and the reference register.
   * - ``logs/``
     - One log per session, and a read-back of each level and mode in
       ``sta`` from the hand-off's own netlist, SS parasitics, models and SDC.

Estimates and limits of the views
=================================

Several figures and views rest on models rather than on the layout, and are
estimates:

* The SRAMs have a typical Liberty view only, used at every corner with 10%
  OCV. Every timing figure and model that includes an SRAM path is an
  estimate. The kit has no SRAM layout, so the SRAM cells in
  ``psr_top.gds`` are empty and the chip must supply them.
* The top's sign-off timing and the top's models time each partition by its
  Liberty view. The view carries the partition's OCV and holds for inputs
  up to the 60 ps slew budget; its clock-to-output arcs are one table for
  max and min, the latest path at SS and TT and the earliest at FF. Flat
  timing over both netlists is the check that covers the boundary.
* The extraction has one corner, so the SS, TT and FF SPEF files of a level
  hold the same values. The partition's SPEF writes the escaped names of a
  few tree buffers (``clkbuf_0_u_ring/...``) with the divider ``|``, which
  matches the netlist but not the database.
* The Liberty models describe the functional mode only. ``scan_en``,
  ``test_mode`` and the two constant response bits (``s_axi_bresp[0]``,
  ``s_axi_rresp[0]``) have no arcs. Because a model cannot refer to a clock
  generated inside it, the top's models time the ``axi_clk`` registers on
  ``clk`` through the gate, so the AXI ports' arcs are related to ``clk``. A
  chip that times the top by its model must therefore give the paths to and
  from the AXI ports two ``clk`` cycles (``set_multicycle_path -setup 2``
  and ``-hold 1``), as ``axi_phase`` implies.

What stays open
===============

Nothing stands in ``signoff/pending``: both levels of the mended RTL (c14 and
t21) pass sign-off; the partition passes its release bars, and the top's
release run was last made on release 1.0's t20. The README lists the weaknesses that were seen and left. For
the chip they mean:

* The ECO stage on the routed top is in the flow but off by default: its one
  run (t9e) met functional hold and lost setup and slew in its second
  detailed route.
* The closest max-side budget margin at the partition's ports is +19.3 ps
  (sample inputs, ``func`` at SS, t21 with c14). It is inside the block and
  needs nothing from the chip, but a change of the partition's views would
  have to keep within it.
* The top's hold buffers take 9.53% of its cell area (limit 10%, t21), so a
  respin with later partition outputs has little room for more.
* The top's own repair sessions may use HB4xp67 hold buffers, which the
  stages' dont-use list names; sign-off passes with them.
