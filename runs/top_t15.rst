Top run t15: partition c8, slew repair after the global route sessions, registers off branch nets
=================================================================================================

Run t15 builds the top again from synthesis on partition c8's views (the
budgets written from t13's flat timing), with two changes at the causes of
t14's open items. Synthesis and the floorplan came out as t14's (the
floorplan database has t13's checksum). Sign-off closes setup and hold in
every mode at SS and FF, and one slew pin stays open.

Changes
-------

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - t14's open item
     - Cause
     - Change
   * - Two cell pins over 320 ps (``_63363_/A`` 409.6 ps)
     - The global route stage repairs slew before its hold and setup
       sessions and not after them; both pins were over the limit on the
       stage's own final estimate (272.3 and 207.2 ps against the 224 ps the
       30% margin allows)
     - The last session on the global routes repairs slew and capacitance
       first, with a 40% margin (``PSR_GRT_LAST_SLEW_MARGIN``, commit
       d0a5068); t14's routed slews were 1.5 to 1.6 times the estimate on the
       nets that missed
   * - Register skew 130.7 ps at SS in the top
     - One register, ``u_access.cfg_ack_pin[2]``, hung on a level-4 branch
       net of the stock tree (``clknet_4_2__leaf_clk_regs``, 11 loads) at
       423.5 ps, 48 ps ahead of every other top register; without it the
       top's registers spread from 471.4 to 554.2 ps
     - ``plan_rehang`` in ``flow/psr_top/clock_plan.tcl`` (commit 39a6ec0)
       moves each register on a branch net to the nearest buffer that the
       branch drives, before the plan's roots are taken; tried first on
       t14's tree database (one register moved, a second pass moved none)
   * - SS setup -38.6 ps on 15 sample pins
     - The sample paths were timed against c7's view
     - The top is built on c8's views, whose sample inputs need about
       150 ps less inside the partition (a trial on t14's global routes read
       +140.9 ps)

The run
-------

``make top-final`` at commit 39a6ec0, 8 threads. On the tree, the plan moved
one register (a different one, since placement changed)::

    [INFO FLW-0885] register u_merge.link_entry\[1\]\[0\]$_DFF_P_ moved from branch net11377 to clknet_leaf_154_clk_regs, 10.0 um from its driver
    [INFO FLW-0886] 1 registers moved from branch nets to a leaf
    [INFO FLW-0881] 329 roots, means 477.2 to 563.1 ps, 10954 registers 474.6 to 563.2 ps, target 517.2 ps
    [INFO FLW-0882] round 1: 12 pads added, 74 removed, means 500.6 to 563.1 ps, registers 500.4 to 563.2 ps

The tree stage's stamp was written before the plan's edit was committed, but
the stage ran after it, as the log line above shows; the stamp was refreshed
by hand after the run.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Point (flow's sessions, estimated parasitics)
     - SS setup WNS
     - FF hold WNS
     - t14 at the same point
   * - after the tree, slow session
     - +0.1
     - (SS +5.2)
     - -0.1
   * - after the tree, fast session (margin 20 ps)
     -
     - +15.3 (stopped at the 10% buffer cap, 5,974 buffers)
     - +8.1
   * - global route, before repair
     - -47.5
     - -124.8
     - -73.3, -127.6
   * - after the repair on global routes
     - -0.1
     -
     - -36.2
   * - after the stage's sessions
     - 0.0
     - +17.0 (fast alone), +20.0 (test view)
     - -4.4, +19.3

The last session's slew repair found 317 pins over 60% of their limit and
inserted 463 buffers on 292 nets (setup -104.5 ps before the session's setup
repair, 0.0 after it). The global route had no overflow. The detailed route
took 1 h 44 min (peak 31.5 GB) and ended with 0 violations. The swap stage,
on its own extraction::

    [INFO FLW-9031] before the swaps, slow: setup WNS -45.2 ps TNS -45.2 ps, hold WNS 20.5 ps TNS 0.0 ps
    [INFO FLW-9051] wire11309/A 368.3 ps: driver wire21029 BUFx24_ASAP7_75t_R to SLVT
    [INFO FLW-9031] after the swaps, slow: setup WNS 5.3 ps TNS 0.0 ps, hold WNS 20.5 ps TNS 0.0 ps

Sign-off of t15
---------------

The whole sign-off run (``signoff run signoff/psr_top.toml -j 12 --record``,
the command of ``make signoff-top`` with more cores, at commit 39a6ec0,
sign-off 1.6d, partition c8)::

    SIGNOFF FAIL psr_top (not signed off): 27 passed; failed: slack; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record
    fail pending/*: nothing fails under the pending row psr_top:slack: remove the row
    fail slew/func/SS: 1 pins over; worst wire11309/A 0.363 ns (at most 0.32)

Setup and hold are met everywhere (setup +5.3 ps at SS on
``u_trend.trend_last[21]``, hold +8.7 ps at FF on
``u_merge.g_link[2].u_fifo.store[2][63]``); the slack check failed only on the
pending row, which was then removed. ``signoff run signoff/psr_top.toml
--only slack -j 4`` on the same layout afterwards, with the row gone::

    SIGNOFF PARTIAL psr_top (not signed off): 1 passed; not run: lock, design, bench, ...
    figures: period_ns=1 setup_slack_ns=0.005323 hold_slack_ns=0.008724

Equivalence, RTL equivalence, gate simulation, the workload,
power, IR, routing, DRC and LVS pass.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - t14 (c7)
     - t15 (c8)
   * - SS setup
     - -38.6 ps, 15 sample endpoints
     - +5.3 ps
   * - FF hold
     - met (+3.4 ps flat)
     - +8.7 ps
   * - cell pins over 320 ps
     - 2 (409.6, 332.7 ps)
     - 1 (``wire11309/A`` 363.0 ps SS, 366.4 ps FF)
   * - cells (taps, fill and decap aside)
     - 59,491
     - 60,324

The slew pin
------------

``wire21029`` (BUFx24, at (210.2, 246.2) um) drives ``wire11309`` (BUFx16f, at
(94.9, 174.7) um) alone over 188 um: its guides run along the north edge of
the upper partitions on M2 (116 um) and down their west side on M3 (72 um).
Sign-off's extraction of that net: 36.6 fF and 7.5 kOhm, close to what the
flow's layer RC gives for those lengths (32.5 fF, 8.0 kOhm). So the estimate
does not miss it: read on the global route stage's final database
(``estimate_parasitics -global_routing``, SS), ``wire11309/A`` is already at
348.6 ps. ``wire21029`` is one of the buffers that the last session's slew
repair added: the repair judged its nets on straight wires across the
partition, and the incremental route that follows placed them round it, on
the lowest layers. Nothing repairs slew after that route.

A follow-up in the same session (branch work, not part of t15): after the
incremental route, estimate again and repair slew while any pin is within a
margin of its limit, up to three passes, with setup repaired after each pass.
Tried as a single slow session on t15's global route database:

* with the first repair's 40% margin, each pass found 25 to 28 nets again
  (worst slack 10 to 13% of the limit, at partition pins) and SS setup went
  to -107.2 ps, so that margin is wrong for routed nets;
* with 10% (``PSR_GRT_ROUTED_SLEW_MARGIN``), the first repair inserted 36
  buffers on 39 nets, one pass stopped at a worst slack of 11.6% of the limit
  (``u_ch1/scan_in[1]``, 53.1 of 60 ps), and SS setup ended at 0.0 ps. The
  cell pins' worst slew on that database is within the margin.

The next top run starts from the global route stage with it. No ECO was run
on t15's routed database: an incremental detailed route of changed nets went
to 2,068,045 violations on run t9, and a full re-route of every signal net
took SS setup from -50.1 to -113.0 ps there, so a repeater on this one net was
not tried within this session.

Measurements
------------

``make -k -j2 measure-hold-area measure-vt-share measure-channels``, ``make
-k -j2 measure-taps measure-clocks measure-arrival-gap measure-flat``, ``make
-k -j3 measure-budgets``, ``make measure-ir`` and ``make scan-shift
SCAN_LEVEL=psr_top``, on t15's final database with c8 and sign-off's
extraction:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Limit
     - t14 (c7)
     - t15 (c8)
   * - tap spread SS / FF
     - 25 ps
     - 3.7 / 2.6
     - 4.6 / 3.0
   * - the top's own register skew SS
     - 100 ps
     - **130.7**
     - 56.6
   * - register skew over both levels SS / FF
     - 100 ps
     - **130.7** / 80.1
     - **107.0** / 65.8
   * - insertion, ``clk`` top / flat, ``axi_clk`` (SS)
     - 600 / 700 ps
     - 554.2 / 554.2, 484.9
     - 528.0 / 576.4, 481.1
   * - arrival gap SS / FF
     - 30 ps
     - 9.7 / 13.3
     - 10.0 / 12.6
   * - hold buffers, top
     - 10% of cell area
     - 9.1%
     - 9.4%
   * - SLVT, top
     - 25%
     - 4.5%
     - 4.0%
   * - channels
     - 12 um
     - 10.01
     - 10.01
   * - IR sum VDD / VSS
     - 3%
     - 1.75 / 1.71
     - 1.74 / 1.72 (top 1.48 / 1.42, c8 0.27 / 0.29)
   * - scan shift, 20 chains
     - flushed
     - pass
     - pass (5,550 cycles, Verilator, 178 s)

The top's own skew runs from ``u_hist.u_percentile.word_held[64]`` to
``u_hist.g_channel[1].u_channel.ram_addr[1]``. Over both levels the spread
comes from the partition: ``u_ch3/u_accum/step_next[1]`` (early) to
``u_ch2/u_ring/hold[221]`` (late), c8's own 101.6 ps miss; the partition's
next run balances u_ring's gated branch.

Flat timing (both netlists, sign-off's extraction) is met in every mode at
both corners:

.. list-table::
   :header-rows: 1

   * - Mode
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - ``func``
     - +5.3
     - +20.5
     - +282.4
     - +8.7
   * - ``shift``
     - +436.2
     - +32.5
     - +466.9
     - +12.1
   * - ``capture``
     - +436.2
     - +24.0
     - +466.9
     - +8.7

Port budgets against flat timing
--------------------------------

``make -k -j3 measure-budgets`` on t15 with c8, against c8's budgets::

    group              side    func/ss    func/ff   shift/ss   shift/ff capture/ss capture/ff
    link_inputs        max       -53.7      187.1     5875.6     6063.8     5706.3     5947.1
    link_inputs        min        43.3       29.6       54.7       29.4       43.3       29.6
    link_outputs       max       326.3      438.3     5729.4     5834.3     5726.3     5838.3
    link_outputs       min        21.4       12.1       18.2       16.1       21.4       12.1
    sample_inputs      max        -0.0       54.2        2.8       56.2       -0.0       54.2
    sample_inputs      min        48.6       36.0       51.6       36.9       48.6       36.0
    scan_enable_input  max        held       held      213.6      970.0      210.8      967.9
    scan_enable_input  min        held       held      548.1      332.7      545.0      331.8
    scan_in            max       -19.5      129.2      943.3     1091.2      940.5     1089.2
    scan_in            min       125.5       76.3      128.5       77.2      125.5       76.3
    scan_out           max       -17.7       90.2      579.4      688.2      582.3      690.2
    scan_out           min       202.8      153.3      199.8      152.4      202.8      153.3

Three budgets are broken in ``func`` at SS, while sign-off and flat timing
are met, since c8 has room inside: ``u_ch1`` ``cfg_wdata[0]`` (the top uses
693.7 ps of 640; the same path that the swap stage took from -45.2 ps on
its own extraction), ``u_ch3`` ``scan_in[3]`` (659.5 of 640) and ``u_ch3``
``scan_out[2]`` (617.7 of 600). The samples use their 620 ps to within
0.05 ps (``u_ch0`` ``smp_data[94]``, printed -0.0). The top's flow times these paths through the partition's view, not
against the budget, so nothing in it holds the top to the budget. The
budgets are to be written again from these figures (link inputs and
``scan_in`` to at least 700 ps, ``scan_out`` to at least 620 ps, samples with
room) and the partition closed again on them.

How much room c9 leaves inside, read after its sign-off on its final
database (flow's extraction, SS, ``func``, its current budgets): the worst
setup slack from the link inputs is +55.8 ps (``cfg_addr[3]``), from
``scan_in`` +74.2 ps, to the link outputs +38.9 ps (``cfg_rdata[11]``) and to
``scan_out`` +55.2 ps, from the samples +29.4 ps. So c9's layout would take
``scan_in`` at 700 ps and ``scan_out`` at 620 ps as it stands, but a link
input budget of 700 ps would leave ``cfg_addr[3]`` about 4 ps short: the
partition has to be closed again on it. The other way, holding the top's
flow to the budgets at the partition pins rather than to the views' arcs, was
not tried.

Run t16 to the global route (partition c9)
------------------------------------------

With c9 merged, ``make top-grt`` at commit 9473560 (flow cfc40db: the slew
passes after the last session's incremental route) built the top again from
synthesis on c9's views, up to the end of the global route stage. c9's port
registers come later (271.2 ps from the partition pin at SS against c8's
240.4), so the plan's target rose and it padded more roots::

    [INFO FLW-0884] register clock plan target 539.1 ps at SS
    [INFO FLW-0882] round 0: 672 pads added, 0 removed, means 523.9 to 581.6 ps, registers 523.3 to 586.6 ps
    [INFO FLW-0882] round 1: 31 pads added, 219 removed, means 517.3 to 566.8 ps, registers 516.8 to 567.8 ps
    [INFO FLW-0863] taps 267.9 ps, partition insertion 271.2 ps, 502 boundary flops 539.1 ps, gap 0.0 ps

(t15: target 517.2 ps, registers 500.4 to 563.2 ps.) At the end of the global
route stage::

    [INFO FLW-0871] global route, slow: setup WNS -240.5 ps TNS -8248.8 ps, hold WNS -131.7 ps TNS -3261.1 ps
    [INFO FLW-0871] after repair on global routes, slow: setup WNS -0.5 ps TNS -0.7 ps, hold WNS -131.7 ps TNS -3516.6 ps
    [INFO FLW-0877] after, fast alone: setup WNS 221.2 ps TNS 0.0 ps, hold WNS 19.4 ps TNS 0.0 ps
    [INFO FLW-0877] after, fast in the test view: setup WNS 469.6 ps TNS 0.0 ps, hold WNS 20.0 ps TNS 0.0 ps
    [INFO RSZ-0038] Inserted 515 buffers in 317 nets.
    [INFO FLW-0887] slew pass 1: worst slack 12.9% of the limit
    [INFO FLW-0877] after, slow alone: setup WNS -0.0 ps TNS -0.0 ps, hold WNS 19.4 ps TNS 0.0 ps

No pin is within 10% of its slew limit after the stage's own routes, so no
extra pass ran, and setup and hold are where t15 was at this point. The
later register tree will raise the insertion over both levels (576.4 ps on
t15 with c8, limit 600 ps). Detailed route, sign-off and measures of t16 were
not run in this session; its databases are kept in the build folder.

Floorplan check on the routed databases
---------------------------------------

``scripts/check_floorplan.tcl`` (``PSR_CHECK_STAGE=final``) had not finished on
a routed database: its routed-layer loop waited for the wire decoder's opcode
11 where the end is 12, its chain trace followed the first buffer on a flop's
output (on a routed database often a repeater of functional loads), and a
wire's bounding box comes back as an object that Tcl cannot open. Fixed in
commit 8638455. On c9's final partition it passes (4 chains of 1,157 to 1,158
flops, utilization 54.9%, no net above M5) and fails with one scan input cut
(3 of 4 chains). On t15's final top it finishes in 49 s: keep-out, macros,
channels, layers and the 20 chains pass, and two pin rules fail::

    FAIL pins smp3_*                  97 on north x_max 250.0 {smp3_data[88] at x 250.06} {smp3_data[89] at x 250.32} {smp3_data[90] at x 250.64}
    FAIL pins *                       149 on west y_max 245.0 {axi_phase at y 249.32} {irq at y 247.93} {s_axi_bresp[1] at y 245.15}

The targets were written for the first floorplan (a 334 um die with the
keep-out from 250.5 um); the die is now 344 um and the keep-out starts at
258 um, so both pin groups are clear of it. The targets were not changed.

Not run or not checked
----------------------

* No ECO on the routed database for the slew pin (above).
* The views were written from c8 and t15 by ``make -j2 views`` after the
  sign-off (see the README for the manifest's commit).
* The whole ``make signoff`` from an empty build folder was not run; the top
  was built by ``make top-final`` and signed off by the same command as
  ``make signoff-top``.
