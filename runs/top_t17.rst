======================================================================
Run t17: the top on c10, held to the budgets, with t16's causes fixed
======================================================================

Run t17 is the top built from synthesis on partition c10's views (budgets of
720, 650 and 650 ps, see `channel_c10`_), in a second checkout, with every
change that t16's sign-off led to (`top_t16`_):

.. list-table::
   :header-rows: 1
   :widths: 36 34 30

   * - Change
     - Why
     - Commit
   * - The flow reads the partition's budget view at SS
     - t15 and t16 used the partition's room past its budgets
     - a40aa43
   * - Each partition's open edge strips obstructed on M1 to M5
     - t16's slew pin (``wire18013/A``) ran 125.5 um on M2 in one
     - 7737d76
   * - Channel 3's sample pins west of x = 250 um, west pins below
       y = 245 um
     - the plan's lines; t15 and t16 passed them by 0.64 and 4.32 um
     - 44b47c0
   * - AXI inputs 100 ps early in the test-mode hold sessions (was 50)
     - t16: -37.5 ps at SS in ``shift`` and ``capture``
     - 0f4ebd9, reason 6f45c79
   * - FF hold and SS setup once more at the end of the global route stage
     - t16: -13.3 ps of FF hold at an SRAM input, left by the last SS session
     - cb54cc8
   * - The last session on the global routes repairs with the stages'
       dont-use list
     - t17 itself (below)
     - c93b297

How it was run
--------------

``make top-grt`` from synthesis at commit 7737d76 with partition c10's
results copied into the checkout's build folder; the AXI margin of 0f4ebd9
was committed while the tree stage ran, and the stage's test sessions read
it. The global route stage ran the sessions that make had read at its start
(``view slow fast test_fast test_slow slow``). Then,
by hand with the flow's own session script, ``fast`` and ``slow``, and once
more ``slow`` after the dont-use change, so the stage's database is what the
committed recipe (``view slow fast test_fast test_slow slow fast slow``) with
one more ``slow`` session gives; the stamps were written again by hand for
the committed files. ``make top-final`` then ran the detailed route, the
swaps and the final stage.

The plan of the register tree::

    [INFO FLW-0884] register clock plan target 531.7 ps at SS
    [INFO FLW-0882] round 1: 8 pads added, 221 removed, means 516.0 to 554.1 ps, registers 511.5 to 562.1 ps
    [INFO FLW-0863] taps 268.0 ps, partition insertion 263.7 ps, 502 boundary flops 534.7 ps, gap -3.1 ps

The sessions on the global routes (worst slack; hold at the session's corner):

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Session
     - Before
     - After
   * - 1 view
     - SS hold -1.3, FF hold -40.4 ps
     - FF hold +2.4 ps (287 buffers)
   * - 2 slow
     - setup -59.3 ps
     - setup 0.0, hold +37.1 ps
   * - 3 fast
     - hold -27.0 ps
     - +17.7 ps (2,162 buffers)
   * - 4, 5 test
     - +17.7 / +40.9 ps
     - +20.0 / +40.9 ps
   * - 6 slow, last
     - setup -103.4 ps
     - setup +0.1 ps; slew passes -7.1, -8.2, -9.6% of the limit
   * - 7 fast
     - **hold -0.3 ps**
     - +20.0 ps (23 buffers)
   * - 8 slow, last
     - setup -68.5 ps
     - +0.1 ps; slew passes -10.8, -10.0, -10.0%
   * - 9 slow, last, dont-use list
     - setup +0.1 ps
     - +0.1 ps; slew pass 1 +40.8%, hold +40.4 ps

Session 7 confirms the FF hold cause of t16 on this run: after the last SS
session the FF hold had gone from +17.7 to -0.3 ps. A one-corner FF reading
of the stage's final database read +18.0 ps (``u_trend.bucket_end[6]``).

The slew passes of sessions 6 and 8 did not converge: one pin,
``u_ch1/scan_in[0]`` (66.1 ps against the partition's 60 ps), was driven by
an HB1xp67 that the slew repair had put 3 um from the pin, and each pass put
one more. The sessions load the database without the stages' dont-use list
(which names the ``xp`` cells); with the list, one repair cleared it (session
9). The hold buffers of every session are HB4xp67 (8,378 in t16's final
database), which the list also names; that is left as it is, and noted.

The detailed route took 1 h 07 min (peak 33.4 GB) with 0 violations at the
end, 557,130 um of wire. The swap stage found nothing to do::

    [INFO FLW-9031] before the swaps, slow: setup WNS 7.4 ps TNS 0.0 ps, hold WNS 29.0 ps TNS 0.0 ps
    [INFO FLW-9052] 0 drivers swapped for slew

Sign-off
--------

The whole ``signoff`` run of ``make signoff-top`` with ``-j 9`` (sign-off
1.6d, c10's views), at commit 3232379, whose pending file has no row for the
top::

    SIGNOFF FAIL psr_top (not signed off): 27 passed; failed: levels; not applicable: lock, frozen, antenna, rebuilt, faults, record
    fail psr_channel: no run of its own has judged this GDS; see 'signoff help levels'

The checkout's build folder held no run of the partition (c10's had run in
another). Without it the partitions' power was only what their Liberty
states, so the run's power and IR figures leave the partitions out. With
c10's run copied into ``build/signoff/psr_channel``, ``signoff run --only
levels`` passed; a second whole run was started and stopped by the session's
end.

A third whole run, ``signoff run signoff/psr_top.toml -j 11 --record`` (the
command of ``make signoff-top``, at commit fb71f8d, whose top flow and
constraints are those of 3232379), in the same build folder with c10's
sign-off run in ``build/signoff/psr_channel``::

    SIGNOFF PASS psr_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    PASS  ir           2 of 2 items passed, 2645 s
    drop/VDD  1.4879 % (at most 2), 10.4 mV at u_ch1 (285.264, 58.462)
    drop/VSS  1.4317 % (at most 2), 10 mV at u_ch1 (285.072, 58.448)
    total     129.7 mW on the run test=workload, mode func, corner TT
    levels    build/signoff/psr_channel/report.json says PASS

Its slack, electrical and DRC figures equal the first run's (setup +7.4 ps,
hold +7.0 ps). Power counts each partition with the 19.59 mW of its own run;
``make measure-ir`` on the two reports: VDD 1.81% (top 1.49 + partition
0.32), VSS 1.76% (1.43 + 0.33), at most 3%.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - t16 (c9)
     - t17 (c10)
   * - setup, worst (SS)
     - +9.2 ps
     - +7.4 ps
   * - hold, worst
     - -13.3 ps (FF), -37.5 ps (SS, test modes)
     - +7.0 ps (FF), +21.8 ps (SS, test modes)
   * - pins over a slew limit
     - 1 (325.5 ps)
     - 0
   * - IR drop VDD / VSS
     - 1.48% / 1.43%
     - 1.49% / 1.43% (third run; the first left the partitions' power out)
   * - cell area, wire
     - 9,472.7 um2, 557,034 um
     - 9,510.7 um2, 557,130 um

Own scripts
-----------

``make -k -j2 measure measure-budgets`` (the IR sum again after sign-off had
written its report), ``make scan-shift SCAN_LEVEL=psr_top`` and the
floorplan check, on t17's final database with c10 and sign-off's
extraction:

.. list-table::
   :header-rows: 1
   :widths: 40 14 23 23

   * - Figure
     - Limit
     - t16 (c9)
     - t17 (c10)
   * - tap spread SS / FF
     - 25 ps
     - 4.9 / 3.7
     - 3.9 / 3.5
   * - the top's own register skew SS
     - 100 ps
     - 87.1
     - 55.4
   * - register skew over both levels SS / FF
     - 100 ps
     - **100.02** / 87.5
     - **118.4** / 89.1
   * - insertion, ``clk`` top / flat, ``axi_clk`` (SS)
     - 600 / 700 ps
     - 568.4 / 568.4, 525.6
     - 540.1 / 579.8, 515.6
   * - arrival gap SS / FF
     - 30 ps
     - 7.5 / 10.3
     - 13.3 / 9.96
   * - hold buffers, top
     - 10% of cell area
     - 9.1%
     - 9.36%
   * - SLVT, top
     - 25%
     - 4.0%
     - 4.1%
   * - channels
     - 12 um
     - 10.01
     - 10.01
   * - IR sum VDD / VSS
     - 3%
     - 1.80 / 1.74
     - not read (the run left the partitions out)
   * - flat timing, worst
     - 0
     - FF hold -13.3 ps
     - met: ``func`` SS setup +7.4 ps, FF hold +3.6 ps; ``shift`` FF hold +11.5 ps
   * - scan shift, 20 chains (Verilator)
     - flushed
     - pass (5,556 cycles, 107 s)
     - pass (5,548 cycles, 143 s)
   * - floorplan check
     - pass
     - two pin rules fail (t15's floorplan)
     - pass

Register skew over both levels runs from ``u_ch0/u_product/curr_square[55]``
to ``u_ch3/u_ring/hold[250]``, both inside c10 (its own 114.3 ps). The floorplan
check first read one chain as broken: the chain from ``scan_in[4]`` reaches
``u_ch1/scan_in[0]`` through 12 buffers, eight of them the HB1xp67 of the
slew passes that did not converge, and the check followed 8; it now follows
32 (seen to fail with that chain cut at the fourth HB1xp67).

The budget table, against c10's budgets::

    group              side    func/ss    func/ff   shift/ss   shift/ff capture/ss capture/ff
    link_inputs        max        87.6      328.4     6669.1     6874.2     6567.6     6808.4
    link_inputs        min        57.5       33.6       66.8       33.8       57.5       33.6
    link_outputs       max       315.3      459.9     5711.8     5853.7     5715.3     5859.9
    link_outputs       min        -0.6       17.9        2.9       24.1       -0.6       17.9
    sample_inputs      max        34.4       82.3       35.9       84.9       34.4       82.3
    sample_inputs      min        51.7       36.3       51.1       35.9       51.7       36.3
    scan_in            max        61.7      219.6     1743.2     1902.1     1741.7     1899.6
    scan_in            min       133.0       79.6      132.4       79.3      133.0       79.6
    scan_out           max        61.3      180.1     1109.8     1227.5     1111.3     1230.1
    scan_out           min       198.3      152.6      199.0      152.9      198.3      152.6

(the scan enable's rows held in ``func`` and met in the test modes). Every
max side is met, which the budget view was for (t16: four groups broken). One
min side is short by 0.6 ps: ``u_ch0``'s ``sum_data[90]`` at SS, which the
top's hold needs held 60.6 ps after the mean; the budget view does not hold
the min side.

Weak points
-----------

* t17's global route stage was completed by hand (three sessions after the
  recipe's six) and its stamps written again by hand; a clean build runs the
  committed recipe and one fewer ``slow`` session.
* The partition's results in this checkout were rebuilt from the tree stage
  by mistake while the sign-off ran (a ``make top-routed-image`` that saw the
  partition's tree stage as stale under main's newer flow, stopped in the
  detailed route); they were restored from a copy of c10 taken before. The
  sign-off had read the views and the top's final database before that, and
  the rebuild had rewritten only the partition's tree and global route
  databases (file dates), not its final database, GDS or views.
* Eight HB1xp67 buffers in series stand on ``scan_in[4]``'s way to
  ``u_ch1/scan_in[0]``; they meet timing and were not removed.

With partition c12
------------------

Partition run c12 (`channel_c12`_) keeps c10's floorplan and pins (its
abstract LEF is byte for byte c10's) and differs from the tree stage on, so
t17's layout was taken with c12's partition in the same build folder: c12's
databases, views and sign-off run copied in, and the top's final stage run
again by its ORFS command (``do-finish do-gds``) outside make, to merge c12's
GDS into the top's; a first sign-off without that step failed LVS
("psr_channel is not drawn as in its library") and was stopped. The top's
layout, netlist and routes are t17's; its stamps now disagree with the
partition's views, so make would build the top again (that build is run
`top_t18`_).

Own scripts before sign-off, on t17's sign-off extraction and c12's final
database (``make -k -j2 measure-flat measure-clocks-flat measure-budgets``,
then ``measure-taps measure-arrival-gap``, ``make scan-shift
SCAN_LEVEL=psr_top``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - t17 with c10
     - t17 with c12
   * - flat ``func`` SS setup, FF hold
     - +7.4 ps, +3.6 ps
     - +7.4 ps, +1.8 ps
   * - flat, every mode at SS and FF
     - met
     - met (``shift`` FF hold +4.1 ps, SS +31.8 ps)
   * - register skew over both levels, SS / FF
     - **118.4** / 89.1 ps
     - 76.6 / 61.0 ps
   * - insertion over both levels, SS
     - 579.8 ps
     - 540.4 ps
   * - tap spread, SS / FF
     - 3.9 / 3.5 ps
     - 3.94 / 3.48 ps
   * - boundary-flop gap, SS / FF
     - 13.3 / 9.96 ps
     - 15.7 / 13.1 ps
   * - budgets, max side (worst)
     - +34.4 ps
     - +33.6 ps (samples of ``u_ch1``)
   * - budgets, min side (worst)
     - -0.6 ps
     - **-6.2 ps** (``u_ch0`` ``sum_data[90]``, SS)
   * - scan shift, 20 chains (Verilator)
     - pass, 143 s
     - pass, 5,548 shift cycles, 202 s

The flat FF hold of +1.8 ps is at ``u_hist.g_channel[2]``'s queue scan
input, fed from a partition's scan output. The min-side budget is the one
port that needs the partition to hold ``sum_data[90]`` longer than the -60 ps
budget gives; it is listed open.

Sign-off with c12: ``signoff run signoff/psr_top.toml -j 13 --record`` (the
command of ``make signoff-top``, sign-off 1.6d) at commit ae1c7d4, with c12's
sign-off run in ``build/signoff/psr_channel``::

    SIGNOFF PASS psr_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    setup/func/SS   0.007421 ns (at least 0), u_hist.g_channel[1].u_channel.data_addr[3]$_DFF_P_/QN to u_hist.g_channel[1].u_channel.ram_wdata[93]$_SDFFCE_PN0P_/D
    hold/func/FF    0.003104 ns (at least 0), u_ch0/sum_data[90] to u_merge.link_entry[0][38]$_DFF_P_/D
    hold/shift/SS   0.021809 ns (at least 0), s_axi_araddr[9] to u_axi_slave.read_addr[9]$_DFFE_PP_/D
    slew/func/TT    39.017 ps (at most 60), u_merge.g_link[3].u_fifo.store[4][73]$_DFFE_PP_/CLK; 0 of 10954 pins over
    drop/VDD        1.4894 % (at most 2), 10.4 mV at u_ch1 (285.264, 58.462)
    drop/VSS        1.4333 % (at most 2), 10 mV at u_ch1 (285.072, 58.448)

``make measure-ir`` on the two reports: VDD 1.79% (top 1.49 + partition
0.30), VSS 1.73% (1.43 + 0.29). The worst FF hold is on the same pin that
breaks its min-side budget (``u_ch0``'s ``sum_data[90]``); with c10 the
worst FF hold of the same layout was +7.0 ps. ``make -j2 views`` then built the 46 hand-off files from this pair
(manifest commit ae1c7d4).

.. _channel_c10: channel_c10.rst
.. _top_t16: top_t16.rst
.. _channel_c12: channel_c12.rst
.. _top_t18: top_t18.rst
