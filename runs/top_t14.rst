Top run t14: the fast view, held sample repeaters, test-mode hold margin, swaps past exhausted endpoints
========================================================================================================

Run t14 builds the top again from placement on run t13's floorplan, with
partition c7's layout and the fixes for each of t13's open items. This
record gives the changes with their causes, the run, its sign-off and the
measurements.

Changes, each at the cause found on t13
---------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - t13's open item
     - Cause
     - Change
   * - FF hold in flat timing, -15.2 ps on 35 endpoints (partition
       ``cfg_rdata`` into ``u_access``)
     - The fast view's clock-to-output arcs followed the latest path with
       the late derate
     - The fast view follows the earliest path with the early derate
       (commit 9057c98); the partition's views were written again by
       ``make channel-abstract`` before placement
   * - Four partition pins over the 60 ps slew budget (up to 188.3 ps)
     - Four 140 um sample nets had no repeater near the pin; at placement
       each had had one, which a later repair took out (and the global route
       stage left them over the limit, see below)
     - ``flow/psr_top/place_repair.tcl``: every partition sample pin more
       than 30 um from its sample port (traced back through buffers) gets a
       held BUFx4f beside it (``PSR_SAMPLE_REPEATER``); all 388 do, since
       the nearest is 100 um from its port
   * - FF hold -1.1 ps on two ``u_trend.accumulator`` bits
     - The global route stage's FF session left +14.1 ps and the detailed
       route took 15.2 ps
     - ``HOLD_SLACK_MARGIN`` 14 -> 20 ps
   * - SS hold -7.1 ps in shift and capture on ``s_axi_araddr[5]``
     - Sign-off picks the AXI ports' reference register with three corners
       loaded, each flow session with one: 41.6 ps apart at SS on t13
     - ``flow/psr_top/hold_test.sdc``: the flow's test sessions take the
       AXI inputs 50 ps earlier at hold (``axi_input_hold_margin``; sign-off
       keeps 0)
   * - SS setup -4.4 ps on four ``u_merge.slot_entry[3]`` bits
     - The swap stage stopped at the first endpoint with no cell left to
       swap (a sample pin at -17.0 ps on its extraction) and never reached
       the ``u_merge`` paths, which had RVT cells
     - ``flow/psr_top/eco_swap.tcl`` sets such an endpoint aside and goes
       on to the next

The run
-------

Commit 9286dbd, then 2f76272 from the global route on: the first attempt
stopped in the repair on global routes::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (396, 421) usage=65534 limit=3300

after ``repair_timing``'s buffer removal had swung ``u_ch3/scan_in[3]``
between -45 and -366 ps several times (iterations 10 to 50 of the repair's
table). Commit 2f76272 gives the setup repairs on global routes
``-skip_buffer_removal``, and the stage ran again from the tree's database.
Placement, the tree and its sessions were those of the first attempt (the
edit of ``hold.tcl`` only concerns the global route stage, so the tree's stamp
was adopted).

Stage by stage (8 threads; the flow's own sessions, placement and
global-route parasitics):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Point
     - SS setup WNS
     - FF hold WNS
     - t13 at the same point
   * - after the tree, slow session
     - -0.1
     - (SS +5.1)
     - +0.1
   * - after the tree, fast session (margin 20 ps)
     -
     - +8.1 (stopped at the 10% buffer cap, 5,966 buffers)
     - +13.4 (2,384 buffers)
   * - global route, before repair
     - -73.3
     - -127.6
     - -208.6, -142.2
   * - after the repair on global routes
     - -36.2
     -
     - -0.9
   * - after the stage's hold and setup sessions
     - -4.4
     - +19.3 (fast alone), +20.0 (test view)
     - -4.0, +14.1

The FF margin of 20 ps padded many more endpoints after the tree than 14 ps
had (8,685 against 2,594), and the session stopped at its buffer cap with
+8.1 ps left; the global route stage's sessions then reached the margin.

The detailed route took 1 h 45 min at 8 threads (peak 31.6 GB) and ended
with 0 violations. The swap stage, on its own extraction::

    [INFO FLW-9031] before the swaps, slow: setup WNS -53.4 ps TNS -1265.2 ps, hold WNS 24.9 ps TNS 0.0 ps
    [INFO FLW-9052] 5 drivers swapped for slew
    [INFO FLW-9031] after the swaps, slow: setup WNS -53.4 ps TNS -564.1 ps, hold WNS 24.9 ps TNS 0.0 ps
    [INFO FLW-9054] 201 cells swapped to SLVT

It set aside 62 endpoints with no cell left to swap, all of them partition
sample pins (61 ``smp_data`` bits and ``u_ch1/smp_valid``), and swapped on the
rest, among them two ``u_merge.slot_entry[3]`` paths (-10.9 and -6.8 ps).

Sign-off of t14
---------------

The whole sign-off run (``signoff run signoff/psr_top.toml -j 12 --record``,
the command of ``make signoff-top`` with more cores, at commit 2f76272,
sign-off 1.6d, partition c7)::

    SIGNOFF OPEN psr_top (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The open items::

    fail setup/func/SS: -0.038628 ns (at least 0), smp1_data[29] to u_ch1/smp_data[29]; 15 of 23794 endpoints miss, by 0.1703 ns in all
    fail slew/func/SS: 2 pins over; worst _63363_/A 0.4096 ns (at most 0.32), wire17929/A 0.3327 ns (at most 0.32)

(the slew line stands for every mode; at TT and FF only ``_63363_/A`` is
over). Against t13:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - t13
     - t14
   * - SS setup
     - -4.4 ps, 5 endpoints (``u_merge``, ``u_ch1/cfg_addr[10]``)
     - -38.6 ps, 15 endpoints, all partition sample pins
   * - FF hold
     - -1.1 ps, 2 endpoints (``u_trend``)
     - met in every mode
   * - SS hold, test modes
     - -7.1 ps (``s_axi_araddr[5]``)
     - met
   * - partition pins over 60 ps
     - 4 (up to 188.3 ps)
     - none
   * - cell pins over 320 ps
     - none
     - 2 (``_63363_/A`` 409.6 ps, ``wire17929/A`` 332.7 ps, SS)

Every fix of the table above did what it was for. Two new misses came with
them:

* The sample paths. The worst one::

      0.4000    0.9070 v input external delay
      0.0199    0.9385 v input213/Y (BUFx12f_ASAP7_75t_SL)
      0.1307    1.0693 v sample_rep_u_ch1_smp_data_29_/Y (BUFx6f_ASAP7_75t_SL)
      0.0003    1.0695 v u_ch1/smp_data[29] (psr_channel)

  The port's BUFx12f drives the whole wire (30 fF, about 140 um) into the
  held repeater at the partition pin, and the wire's delay shows in the
  repeater's 130.7 ps. On t13 the same nets ended at the partition pin, whose
  60 ps limit made the repair split the wire with repeaters along it
  (``wire*`` buffers); the held repeater's input has the cell library's 320 ps
  limit, so nothing split the wire. The fix for the next run: held repeaters
  spaced along the path from the port buffer to the pin, not one beside the
  pin.
* The two slew pins. ``_63363_`` (INVx1 at (77.0, 130.4) um) is driven by
  ``place10316`` (BUFx3, swapped to SLVT by the swap stage) at (219.1, 131.0)
  um, over about 142 um with no repeater, on M2 and M3 guides. Read after
  the run on the global route stage's final database (``5_1_grt.odb``, the
  flow's layer RC, ``estimate_parasitics -global_routing``, SS), the
  estimate is already over: 272.3 ps at ``_63363_/A`` (207.2 ps at
  ``wire17929/A``), against the 224 ps that the repair's 30% margin allows.
  The stage repairs slew before its hold and setup sessions, which move,
  resize and buffer cells, and nothing repairs slew after them; the
  extraction then reads 1.5 times the estimate (409.6 ps) on ``_63363_/A``
  and 1.6 times on ``wire17929/A``. The same reading on t13's global route
  database gives its four partition pins 164.8 to 259.2 ps against their
  60 ps limit (188.3 ps extracted at ``u_ch0/smp_data[67]``), so t13's
  record, which says that the repair judged them within the budget, is
  wrong on that point: the stage left them over it.

Measurements
------------

``make -k -j2 measure-taps measure-clocks measure-arrival-gap
measure-hold-area measure-vt-share measure-channels measure-flat``,
``make scan-shift SCAN_LEVEL=psr_top``, ``make measure-ir`` and ``make -k
-j3 measure-budgets``, on t14's final database with c7 and sign-off's
extraction:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Limit
     - t13
     - t14
   * - tap spread SS / FF
     - 25 ps
     - 3.8 / 2.7
     - 3.7 / 2.6
   * - register skew over both levels SS / FF
     - 100 ps
     - 78.4 / 79.4
     - **130.7** / 80.1
   * - the top's own register skew SS
     - 100 ps
     - 70.8
     - **130.7**
   * - insertion, ``clk`` / ``axi_clk`` (SS)
     - 600 / 700 ps
     - 545.6 / 484.7
     - 554.2 / 484.9
   * - arrival gap SS / FF
     - 30 ps
     - 10.9 / 15.2
     - 9.7 / 13.3
   * - hold buffers, top
     - 10% of cell area
     - 4.0%
     - 9.1%
   * - SLVT, top
     - 25%
     - 4.6%
     - 4.5%
   * - channels
     - 12 um
     - 10.01
     - 10.01
   * - IR sum VDD / VSS
     - 3%
     - 1.75 / 1.71
     - 1.75 / 1.71 (top 1.48 / 1.43)
   * - scan shift, 20 chains
     - flushed
     - pass
     - pass (5,548 cycles, Verilator, 212 s)

The skew at SS runs from ``u_access.cfg_ack_pin[2]`` (423.5 ps) to
``u_hist.g_channel[2].u_channel.u_queue.store[15][13]`` (554.2 ps); at FF the
same first register gives 80.1 ps. Its clock path was not traced in this run.

Hold buffers rose from 4.0% to 9.1% of the top's cell area with the FF margin
of 20 ps (inside the 10% limit, with little room left).

Flat timing (both netlists, sign-off's extraction):

.. list-table::
   :header-rows: 1

   * - Mode
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - ``func``
     - **-19.4** (2 endpoints, ``u_ch1/u_ingress/data_q[29]``)
     - +19.5
     - +232.9
     - +3.4
   * - ``shift``
     - +443.9
     - +24.9
     - +470.5
     - +10.8
   * - ``capture``
     - +443.9
     - +19.5
     - +470.5
     - +5.1

t13's flat FF hold miss (-15.2 ps on 35 ``cfg_rdata`` endpoints) is gone: the
top's hold repair saw it through the corrected fast view. The flat setup miss
is the sample path that sign-off names.

Port budgets against flat timing
--------------------------------

``make -k -j3 measure-budgets`` on t14 with c7, against the budgets that c7
was built with (commit 2f76272's partition constraints)::

    group              side    func/ss    func/ff   shift/ss   shift/ff capture/ss capture/ff
    link_inputs        max         8.4      190.6     5426.3     5630.4     5408.4     5590.6
    link_inputs        min       101.8       83.8      102.3       78.4      101.8       83.8
    link_outputs       max       236.6      375.4     5633.5     5769.4     5636.6     5775.4
    link_outputs       min        34.7       34.3       37.8       40.3       34.7       34.3
    sample_inputs      max      -102.9      -60.8      -97.2      -58.4     -102.9      -60.8
    sample_inputs      min        69.1       66.8       68.3       65.8       69.1       66.8
    scan_enable_input  max        held       held      316.1      973.4      310.3      971.0
    scan_enable_input  min        held       held      559.1      348.4      559.9      349.4
    scan_in            max        16.6      128.1      622.3      730.5      616.6      728.1
    scan_in            min       152.8      114.6      152.0      113.6      152.8      114.6
    scan_out           max       -89.6       43.7      504.6      641.3      510.4      643.7
    scan_out           min       207.7      157.1      208.5      158.1      207.7      157.1
    288 rows from 6 sessions, 25 with a negative margin, 16 held (scan enable in the functional mode, not timed)

(The scan enable's functional rows read ``held`` since commit 6510dac: the
enable is a constant there at both levels and changes only at the test
clock.) The link inputs' max margin (-19.9 ps on t13) and the link outputs'
min margin (-12.3 ps on t13) now pass: the top's repair met the link paths,
and its hold repair saw the partition's outputs through the corrected fast
view. The samples' max margin is worse (-102.9 ps, the top used 602.9 ps):
the held repeaters above. ``scan_out`` at max in ``func`` is a new miss
(-89.6 ps, t13 -0.1 ps); it was not read further.

The budgets of run c8 change only the budget, not the top's share, so its
margins follow by arithmetic from the same sessions (computed, not run; the
reference is c7's register mean): link inputs max +48.4 ps and min +28.4 ps,
samples max +17.1 ps and min +30.8 ps, ``scan_in`` max +56.6 ps and min
+63.6 ps (worst of all sessions). The link outputs and ``scan_out`` keep
their budgets, so ``scan_out`` stays at -89.6 ps against c8 too.

A trial on the global route database
------------------------------------

After the run, on t14's ``5_1_grt.odb`` (a session of the slow corner, the
stage's global routes as guides, ``estimate_parasitics -global_routing``), with
the partition views that the build folder then held, those of run c8, and
one repair added: ``repair_design -slew_margin 30 -cap_margin 10
-max_wire_length 60`` under an incremental global route. Not a flow change.

.. list-table::
   :header-rows: 1

   * - Reading (SS, estimate)
     - before
     - after
   * - setup WNS / TNS (ps)
     - 0.0 / 0.0
     - -180.1 / -14,759.7
   * - ``_63363_/A`` slew
     - 272.3
     - 63.8
   * - ``wire17929/A`` slew
     - 207.2
     - 15.6
   * - ``u_ch1/smp_data[29]`` setup slack
     - +140.9
     - +107.4

The repair found 13 slew misses against its margin and 1,841 wires over
60 um, and inserted 2,517 buffers in 1,850 nets (``RSZ-0065``: a limit under
173 um adds wire delay). A global wire limit that short costs far more setup
than it saves, so the slew repair at the end of the stage should keep the
stock wire length. With c8's views the sample path has +140.9 ps at global
route, where c7's gave the routed -38.6 ps: c8's view needs about 150 ps less
inside the partition at SS (the padding that the old -60 ps hold budget
required). The sample paths may need no further change on c8; that is for
the next top run to show.

Next
----

* Build the top on run c8's views (the partition's new budgets).
* Slew: repair slew and capacitance again at the end of the global route
  stage, after its hold and setup sessions, with a margin that covers the
  1.5 to 1.6 times between estimate and extraction seen on long nets; judge
  at global route.
* Sample paths: judge them at global route on c8's views first (+140.9 ps
  in the trial above); if they still need it, split the wire from the port
  buffer to the held repeater with held repeaters along the path, not with a
  global wire length limit.
* The top's register skew at SS (130.7 ps from ``u_access.cfg_ack_pin[2]``):
  trace that register's clock path.
* ``scan_out`` at max in ``func`` against the partition's output budget
  (-89.6 ps).
* The FF hold margin of 20 ps took the top's hold buffers from 4.0% to 9.1%
  of its cell area; a margin only where the detailed route took hold away
  would cost less.
