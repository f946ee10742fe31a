Top run t8: new grid, clock plan and one-corner repair, judged at global route
==============================================================================

Run t8 rebuilt the top from synthesis with the pipelined percentile unit, the
grid of ``runs/top_grid.rst``, the clock plan of ``runs/top_clock_plan.rst``,
the scan chains restitched by clock leaf, no flow-only timing exceptions, and
timing repair in sessions of one corner each. It used the views of partition
run c6 (the port registers' insertion of c7 differs by 0.1 ps). It was stopped
at global route and not routed in detail, for the reasons below.

Synthesis and placement
-----------------------

Synthesis gave 47,058 cells, the count that run t7's synthesis reported too,
with the percentile unit's registered words (``u_hist.u_percentile.word_held``)
in it. The design area report after placement read 73,556 um\ :sup:`2`, 63%.

Tree stage
----------

The clock plan, from the stage's log at SS on placement parasitics::

    [INFO FLW-0881] 326 roots, means 478.6 to 555.3 ps, 10954 registers 478.3 to 556.1 ps, target 525.5 ps
    [INFO FLW-0882] round 1: 20 pads added, 88 removed, means 501.7 to 555.3 ps, registers 501.6 to 556.1 ps
    [INFO FLW-0863] taps 285.4 ps, partition insertion 242.2 ps, 502 boundary flops 527.6 ps, gap -0.0 ps
    [INFO FLW-0834] chain 16: 2738 flops on 276 clock leaves, 276 leaf changes

The first repair inside the tree stage stopped on ``EST-0104``
(inconsistent parasitics state) after the plan's and the chains' netlist
edits, so the stage now leaves all repair to the one-corner sessions that
follow it (``flow/psr_top/hold.tcl``):

.. list-table:: Repair after the tree (placement parasitics)
   :header-rows: 1
   :widths: 16 28 28 28

   * - Session
     - Before
     - After
     - Hold buffers
   * - 1, SS
     - setup -171.6 ps, hold -50.8 ps
     - setup +0.5 ps, hold +5.1 ps
     - 276
   * - 2, FF
     - hold -70.8 ps (1,969 endpoints)
     - hold +8.2 ps
     - 1,847
   * - 3, SS
     - setup -108.8 ps
     - setup 0.0 ps, hold +7.4 ps
     - 0

With both corners in one session, the same database read -148.4 ps of hold
at SS and -153.1 ps at FF, against -50.8 ps and -70.8 ps with one corner
loaded: most of that difference was the generated ``axi_clk``. The hold
buffers after the tree were 2,123, against the 12,184 of run t7's finished
layout; the chains by clock leaf and the plan's narrower register spread
account for it, but the two runs are not compared at the same stage.

Global route
------------

No overflow (M2 21.1%, M3 26.7%, M6 5.0%, M7 3.0% used). The flow's stage,
with both corners::

    [INFO FLW-0871] global route, slow: setup WNS -174.8 ps TNS -11679.2 ps, hold WNS -93.9 ps TNS -5605.9 ps
    [INFO FLW-0871] after repair on global routes, slow: setup WNS -213.0 ps TNS -1266.7 ps, hold WNS -93.9 ps TNS -5890.5 ps

The worst endpoints at SS were all partition pins::

    WORST u_ch0/smp_data[89] -189.4
    WORST u_ch0/smp_data[91] -178.6
    WORST u_ch3/cfg_addr[5] -105.4
    WORST u_ch1/cfg_addr[5] -103.2

Cause: the partition's sample pins are on its north edge, so channel 0's
samples run from the die's south edge (``smp0_data[89]`` at (95, 0) um) to
(123, 119) um. Repair on global routes buffered these nets, and a buffer can
stand only in the channels, so the nets ran round the partition on M2 to M4
(``wire12570`` at (219, 18) um, ``wire12569`` at (173, 119) um, each stage
about 120 ps). Held as dont-touch, repair_design still buffered them (478
buffers in 198 nets), so that attempt was taken out again. The ``cfg_addr``
bus runs from one BUFx3 to all four partitions.

The one-corner sessions on global routes ran ``global_route`` alone and read
-769 ps at SS and -875 ps of setup at FF on the same database where the stage
had read -201 ps: their routes differed from the stage's. ``hold.tcl`` then
ran pin access and the stage's global route arguments first; in run t9 that
stopped on congestion (below).

Two trials on t8's tree-stage database (SS alone, pin access and the stage's
global route arguments, no repair) then tested that explanation:

* With no repair at all, ``smp0_data[89]`` still ran round the partition
  (guides on M2 106 um, M3 131 um, M4 96 um) and missed by 210.5 ps; the port
  itself drove 55.6 fF at 328 ps of slew. The worst sample pins missed by up
  to 382 ps.
* With the partitions' own M7 straps taken out of the grid (grid trial G12),
  ``smp1_data[32]`` crossed ``u_ch1`` on 120 um of M7, and still missed by
  224.7 ps, while ``smp0_data[89]`` kept its way round (202.2 ps).

So buffering was not the whole cause. The sample nets are driven by the
port's own driving cell (a BUFx2 in the constraints) over 120 um or more to an
input buffer beside the partition, where the partition's constraints leave the
top 400 ps at the pin plus 100 ps of wire. A strong buffer fixed at each
sample port, driving a route on M7 straight over the partition, is the next
fix. The same trial also showed the first top-level paths: the merge FIFOs'
data inputs from ``u_ch1`` (``u_merge.g_link[1].u_fifo.store[3][19]``,
-167 ps) and one ``cfg_addr`` bit at each partition (-234 ps at ``u_ch1``).

Decision
--------

Detailed routing was not started: setup missed by 100 to 380 ps on the
partitions' sample and configuration pins, and the sessions' global routes
were not the stage's. The next steps are a strong buffer fixed at each sample
port with its net routed over the partition on M7, one driver for each
partition's configuration bus, and the merge FIFOs' inputs from ``u_ch1``,
then this run again from placement with the grid of G12.

Not judged here, since they need the routed layout: DRC and IR of the new
grid, the routed clock skew and flat timing.

Run t9: sample buffers at their pins
------------------------------------

Run t9 is t8 with the grid of trial G12 and each sample port's input buffer
placed at its pin as a held BUFx12f (``flow/psr_top/place_repair.tcl``), from
the floorplan on. After the tree the one-corner repair met setup and hold
again on placement parasitics (SS setup +0.1 ps, hold +5.1 ps at SS and
+10.0 ps at FF, then SS setup -109.6 ps from the fast session's buffers taken
back to +0.1 ps). On global routes, with both corners loaded::

    [INFO FLW-0871] global route, slow: setup WNS -249.9 ps TNS -19781.7 ps, hold WNS -99.0 ps TNS -4031.0 ps
    [INFO FLW-0871] after repair on global routes, slow: setup WNS -35.9 ps TNS -251.4 ps, hold WNS -101.6 ps TNS -4065.6 ps

Against run t8's -213.0 ps and -1,266.7 ps after the same repair, the sample
inputs no longer lead. Global routing took 9 min 26 s against 5 min 15 s, and
the router lifted the non-default rule of some clock nets to relieve
congestion (``GRT-0273``). The first one-corner session on these global
routes stopped with ``[ERROR GRT-0116] Global routing finished with
congestion``: it routes the repaired database again from scratch (pin access
and 30 congestion iterations, 25 minutes), and the repair's added buffers
left it overflowing where the stage's route of the tree-stage database had
not. So hold on global routes is still unrepaired in t9 (with both corners
loaded: -101.6 ps at SS, -131.3 ps at FF, mixed with axi_clk's latency). The
sessions should time the stage's own routes instead of routing again; that,
the routed layout and its sign-off run are for the next session.
