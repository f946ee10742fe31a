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

Run t9 continued: repair on the stage's global routes
-----------------------------------------------------

The database keeps the stage's global routes as guides, and
``estimate_parasitics -global_routing`` in a new session reads them: with SS
alone it gave -34.7 ps of setup where the stage had read -35.9 ps with both
corners. The sessions on global routes now start from those guides and route
only what their repair moved (``global_route -start_incremental`` and
``-end_incremental``; the session then stops if any signal net is left
without guides). In the first trial the order SS, FF, SS went wrong twice::

    [INFO FLW-0877] before, slow alone: setup WNS -34.7 ps TNS -229.5 ps, hold WNS -9.2 ps TNS -146.7 ps
    [INFO FLW-0877] after, slow alone: setup WNS -32.2 ps TNS -119.0 ps, hold WNS 5.1 ps TNS 0.0 ps
    [INFO FLW-0877] before, fast alone: setup WNS 213.5 ps TNS 0.0 ps, hold WNS -39.5 ps TNS -14265.0 ps
    [INFO RSZ-0032] Inserted 494 hold buffers.
    [INFO FLW-0877] before, slow alone: setup WNS -142.6 ps TNS -8779.7 ps, hold WNS 7.2 ps TNS 0.0 ps
    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (292, 516) usage=65534 limit=3300

The fast session, which cannot see the slow corner's setup, put hold buffers
on the trend accumulators' and histogram offsets' paths (SS setup -32.2 to
-142.6 ps), and the slow session after it stopped in the global router with
an edge usage that had wrapped below zero. It stopped the same way with the
clock nets' non-default rules taken off, so the rules were not its cause.

Both corners can be loaded together without axi_clk's mixed latency in the
functional constraints' hold view (``PSR_HOLD_VIEW``: clk alone, propagated
through the AXI clock gate with each corner's own delays). Between registers
every hold check there is the one that sign-off makes with axi_clk; setup on
axi_clk paths is timed at 1 ns in place of 2 ns, and the AXI ports' budgets
refer to the register nearest clk's mean arrival, one clocked 86 ps before the
AXI slave's registers (five ``s_axi_araddr`` inputs read -32.5 ps of hold at
SS there and none missed in the sign-off view). A trial of one hold-view
session on the stage's database gave, read afterwards in the sign-off view
with one corner loaded: hold +9.4 ps at SS and +7.1 ps at FF, SS setup
-58.1 ps (407 hold buffers). The sessions on global routes are now: hold view,
SS, FF, SS. In run t9::

    [INFO FLW-0877] after, fast in the hold view: setup WNS -272.2 ps TNS -18336.6 ps, hold WNS 0.6 ps TNS 0.0 ps
    [INFO FLW-0877] after, slow alone: setup WNS -32.2 ps TNS -119.0 ps, hold WNS 9.4 ps TNS 0.0 ps
    [INFO FLW-0877] after, fast alone: setup WNS 213.5 ps TNS 0.0 ps, hold WNS 10.0 ps TNS 0.0 ps
    [INFO FLW-0877] after, slow alone: setup WNS -30.8 ps TNS -115.3 ps, hold WNS 9.4 ps TNS 0.0 ps

(the hold view's setup figures include the axi_clk paths at 1 ns). Read
afterwards at FF alone, one endpoint missed hold by 1.8 ps
(``u_hist.g_metric[1].offset_value[0]``). The fourth session was run on a copy
of the database and taken over into the build folder; the first three ran in
it. The worst SS setup endpoints after the sessions were the histogram
offsets (``u_hist.g_metric[1].offset_value[23]``) and the trend accumulators,
with ``u_ch1/smp_data[58]`` at -32.2 ps before the last session.

Detailed route
--------------

From these global routes, with setup at -30.8 ps (TNS -115 ps) and no
overflow: 15,989 violations after the first iteration and none after the
seventh, 71 min 29 s at 8 threads, 30.7 GB at the peak; 579,157 vias, signal
wire 133,029 um on M2, 251,135 on M3, 72,672 on M4, 71,596 on M5, 30,533 on M6
and 17,075 on M7.

ECO on the routed top
---------------------

``flow/psr_top/eco.tcl`` on the extracted routed database::

    [INFO FLW-9031] before the setup session, slow: setup WNS -52.7 ps TNS -485.4 ps, hold WNS 7.2 ps TNS 0.0 ps
    [INFO RSZ-0034] Found 36 slew violations.
    [INFO RSZ-0038] Inserted 17 buffers in 33 nets.
    [INFO RSZ-0051] Resized 29 instances: 7 up, 0 up match, 0 down, 22 VT
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO FLW-9031] before the hold session, fast: setup WNS -262.8 ps TNS -17545.6 ps, hold WNS -10.7 ps TNS -17.5 ps
    [INFO RSZ-0032] Inserted 49 hold buffers.
    [INFO FLW-9042] 176 nets changed by the ECO are routed again

So setup on the routed top came out 22 ps worse than on global routes, not
better. The detailed route of only those 176 nets, with every other wire kept,
went to 2,068,045 violations in its first iteration (28 minutes) and stopped::

    Error: checkConnectivity break, net smp3_data[73]
    Segmentation fault

The partition's ECO had met the same in its first trials and removes every
signal wire. The top's ECO now does so too, in a route session of its own
(about as long as the first detailed route), and the final stage follows the
detailed route unless ``PSR_TOP_ECO=1`` is given, since the ECO has not yet
completed on a top. The sign-off run below is of t9 without the ECO.

The route session then ran on the repaired database (a copy, taken over into
the build folder afterwards): 54,036 signal wires removed, 16,636 violations
after the first iteration and none after the seventh, 74 min at 8 threads,
29.8 GB at the peak. The result is run t9e (t9 with the ECO).

Its sign-off run was stopped after these checks had reported, since it had
already shown t9e to be worse than t9::

    OPEN  electrical   16 of 19 items passed
            fail slew/func/SS: 12 pins over; worst u_merge.sum_ready[3]$_SDFF_PN0_/D 0.4835 ns (at most 0.32), wire13534/Y 0.4677 ns (at most 0.32)
    OPEN  slack        51 of 54 items passed
            fail setup/func/SS: -0.11301 ns (at least 0), u_access.target_channel[1]$_DFFE_PP_/QN to u_access.response_data[27]$_DFFE_PP_/D; 47 of 23794 endpoints miss, by 0.9448 ns in all
            fail hold/shift/SS: -0.007191 ns (at least 0), s_axi_araddr[6] to u_axi_slave.read_addr[6]$_DFFE_PP_/D; 2 of 23792 endpoints miss, by 0.01097 ns in all
    PASS  lvs          7 of 7 items passed

The ECO met hold in the functional mode at every corner (t9: -10.7 ps at FF)
but left two AXI address inputs at -7.2 ps in the test modes, which the hold
view cannot see (their budgets refer to clk's mean there). Setup went from
-50.1 ps to -113.0 ps and slew from 1 pin to 12: the second detailed route,
on the guides as the repair sessions left them, laid the wires differently
from the first, and the worst path is now inside the top
(``u_access``). The paths were not read further this session. So the flow
keeps the ECO stage out of the chain (``PSR_TOP_ECO=1`` runs it), the build
folder went back to t9's route, and t9 is the run of record. The scan shift
simulation passed on t9e's netlist too (20 chains, 5,562 shift cycles,
125 s).

Sign-off of run t9
------------------

The whole sign-off run (sign-off 1.6d, at commit a086b53, 44 minutes at 8
cores) on t9's final layout with the partition of run c7::

    SIGNOFF FAIL psr_top (not signed off): 25 passed; failed: ir, drc; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

``ir`` and ``drc`` failed only because their pending rows no longer had
anything failing under them (``nothing fails under the pending row
psr_top:ir: remove the row``), and the rows are removed. The figures:

.. list-table:: Run t9 against run t7 at sign-off
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - t7
     - t9
   * - SS setup (func)
     - -128.7 ps
     - -50.1 ps, 22 endpoints, 422 ps in all; worst ``smp1_data[58]`` to ``u_ch1``, then ``smp1_data[65]``, ``[46]``, ``[91]`` and ``smp0_data[29]`` (-30.9 ps)
   * - Hold
     - -115.6 ps (SS), -97.0 ps (FF)
     - -10.7 ps at FF, 4 endpoints (``u_clock_reset.core_stage_n`` to ``u_merge.g_link[0].u_fifo.store[3][14]`` SI); -1.6 ps at TT; -10.3 ps at SS in shift and capture (``s_axi_araddr[6]``)
   * - Slew at SS
     - 63 pins, worst 632 ps
     - 1 pin, ``_48684_/A2`` 336 ps (limit 320)
   * - Static IR drop
     - 4.31% (VDD), 4.94% (VSS)
     - 1.48% (VDD), 1.43% (VSS), limit 2%
   * - DRC
     - 384 markers of M6.W.2
     - none in the judged rules (245 of 1,225 windows drawn)
   * - LVS, equivalence, gate simulation, routing, macros
     - pass
     - pass
   * - Cells (sign-off's count of the synthesized netlist), wire, power
     - 47,058; 515,684 um; 126.9 mW
     - 47,048; 576,042 um; 128.7 mW

The grid of trial G12 thus met its IR share and left no DRC marker; the IR
figures agree with the trial's estimates (1.47% and 1.41%) within 0.02 points.
A second whole run on the same layout, at commit a9b0f18 with the two rows
removed, gave the same figures and::

    SIGNOFF OPEN psr_top (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Measurements on t9 with c7
--------------------------

``make measure measure-budgets`` on t9's final layout with sign-off's
parasitics (logs in ``build/measure``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Measure
     - Figure
     - Limit
   * - Tap spread, SS late / FF late
     - 7.04 ps / 4.86 ps
     - 25 ps, pass
   * - Insertion, clk (flat, SS)
     - 566.38 ps
     - 600 ps, pass
   * - Insertion, axi_clk (SS)
     - 483.93 ps
     - 700 ps, pass
   * - Register skew over both levels (SS)
     - 97.46 ps (t7 with c5: 126.6 ps)
     - 100 ps, pass
   * - Top registers alone (SS)
     - 468.92 to 566.38 ps, 10,663 registers
     -
   * - Boundary flops against port flops, SS late / FF late
     - 11.94 ps / 16.00 ps
     - 30 ps, pass
   * - Hold buffers, top
     - 2,868 cells, 3.38% of cell area (t7: 9.8%)
     - 10%, pass
   * - SLVT share, top
     - 4.49%
     - 25%, pass
   * - Channels between partitions
     - 10.01 um
     - 12 um, pass
   * - IR drop, top plus partition
     - 1.75% (VDD), 1.71% (VSS)
     - 3%, pass
   * - Flat timing, func
     - SS setup -122.88 ps (101 endpoints, worst ``u_ch1/u_ingress/data_q[65]``); FF hold -10.72 ps (33 endpoints)
     - fail
   * - Flat timing, shift
     - SS pass; FF hold -5.92 ps (29 endpoints, ``u_merge.link_entry[3][53]``)
     - fail
   * - Flat timing, capture
     - SS pass; FF hold -10.72 ps (30 endpoints)
     - fail

The register skew over both levels is now inside its limit at SS (the script
measures SS only). The top's own register spread on the routed layout is
97.5 ps, against 54.5 ps on t8's placement parasitics: the late end is
``u_hist.g_channel[2].u_channel.u_queue.store[12][3]`` (566.4 ps), the early
one ``u_hist.hold[63]`` (468.9 ps).

The partition's port budgets against flat timing (``make measure-budgets``,
the margin is the budget less the share that the top uses; worst of the four
instances, ps):

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 12 12 12 12 12

   * - Group
     - Side
     - func SS
     - func FF
     - shift SS
     - shift FF
     - capture SS
     - capture FF
   * - link_inputs
     - max
     - 4.8
     - 113.7
     - 5476.2
     - 5588.8
     - 5404.8
     - 5513.7
   * - link_inputs
     - min
     - 113.1
     - 89.6
     - 110.0
     - 83.6
     - 113.1
     - 89.6
   * - link_outputs
     - max
     - 228.7
     - 359.4
     - 5625.6
     - 5753.3
     - 5628.7
     - 5759.4
   * - link_outputs
     - min
     - 6.7
     - 7.7
     - 9.8
     - 13.7
     - 6.7
     - 7.7
   * - sample_inputs
     - max
     - -179.5
     - -111.8
     - -174.1
     - -107.7
     - -179.5
     - -111.8
   * - sample_inputs
     - min
     - 42.6
     - 47.7
     - 42.2
     - 45.6
     - 42.6
     - 47.7
   * - scan_enable_input
     - max
     - -1532.1
     - -890.5
     - 273.3
     - 913.6
     - 267.9
     - 909.5
   * - scan_enable_input
     - min
     - 471.3
     - 326.1
     - 470.9
     - 324.0
     - 471.3
     - 326.1
   * - scan_in
     - max
     - -8.6
     - 87.4
     - 596.8
     - 691.5
     - 591.4
     - 687.4
   * - scan_in
     - min
     - 118.0
     - 111.1
     - 117.5
     - 109.0
     - 118.0
     - 111.1
   * - scan_out
     - max
     - -48.5
     - 86.0
     - 546.1
     - 681.9
     - 551.5
     - 686.0
   * - scan_out
     - min
     - 207.3
     - 157.1
     - 207.7
     - 159.2
     - 207.3
     - 157.1

The samples' budget is broken by up to 179.5 ps: the top uses more of the
cycle on the sample nets than the partition's constraints leave it, and the
partition's own sign-off, which times against its budget, cannot see it. This
is the cause of flat timing's -122.9 ps at ``u_ch1``'s ingress registers. The
budget (and the place of the partition's first sample register) has to be
set again against the top's real sample wire, and the partition closed again;
that was not started.

What the sample path spends, read on ``smp1_data[65]`` (flat, SS) and on the
partition alone (run c7's final database with sign-off's parasitics, func):

* At the top: the port's modelled BUFx2 drives 23.6 fF (86.9 ps, 144 ps of
  slew), the held BUFx12f at the pin 41.6 ps, and the wire over ``u_ch1`` to
  its sample pin, which is on the partition's north edge while channel 1's
  ports are on the die's south edge, 157.1 ps on the first cell inside.
* Inside the partition: eleven BUFx2 between the pin and
  ``u_ingress/data_q[65]`` (ten hold buffers and the input buffer), 150 ps at
  FF and about 365 ps at SS. The budget's reference register
  (``u_record/record[163]``) is clocked at 140.2 ps at FF and the ingress
  register at 183.1 ps (behind three delay buffers), so hold against the
  -45 ps budget needs about 100 ps from the pin at FF; the padding gives
  +49.0 ps of hold slack there. Alone the partition meets setup on this pin
  by +60.1 ps at SS and hold by +49.0 ps at FF.

So about 200 ps of the miss is the wire across the partition and the padding
that BUFx2 hold buffers cost at SS against what they give at FF. Mirroring
``u_ch0`` and ``u_ch1`` (MX) would put their sample pins beside the south
ports; the partition's sample hold need (reference register against the
ingress registers' clock) would then want setting again.

Trial t10 (scratch, not in the flow): t9's flow with ``u_ch0`` and ``u_ch1``
placed MX at the same origins, from the floorplan (a copy of
``flow/psr_top/floorplan.tcl`` with that one change). The mirrored partitions
took the same outlines, and the west-edge M4 pins stay on the top's tracks
(the partition is 117 um high and its pins sit 0.012 um off the 0.048 um
pitch, so ``cfg_ack`` at 84.060 um lands at 32.940 um, on a track). The tree
stage and its sessions met setup and hold on placement parasitics as in t9
(SS +0.6 ps, hold +7.3 ps at SS and +10.0 ps at FF), but the global route
stage stopped::

    M6             1312139         78608            5.99%             4 /  1 / 340
    M7             1821930         56230            3.09%             0 /  2 / 109
    Total          8454004       1016803           12.03%             5 /  4 / 464
    [ERROR GRT-0116] Global routing finished with congestion.

t9's stage, on the same layers, had no overflow. Where the overflow stands
(by the mirrored partitions' clock pins and the H-tree's M6/M7 runs, or by
the partition macro grid's M6 straps) was not read; it is the first thing to
look at before this change goes into the flow.

``scan_enable_input`` is held constant in every mode at both
levels; the script lifts the case analysis at the top's ``scan_en`` port and
times the top's own tree to the partition pins against the partition's budget
for the pin. Why that gives -1,532 ps in func and a pass in the test modes was
not read this session; the row stands as the script printed it. ``scan_in`` and ``scan_out`` in func
carry the functional mode's fifth of the period for the scan ports.
