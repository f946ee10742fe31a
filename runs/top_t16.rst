=================================================
Run t16: the top on c9, routed and signed off
=================================================

Run t16 is the top built from synthesis on partition c9's views at commit
9473560 (flow cfc40db: slew passes after the last session on the global
routes). Its global route stage is recorded in `top_t15`_ (setup -0.0 ps, hold
+19.4 ps on the stage's estimate, no overflow, no slew pass needed). This
record covers the detailed route, the swaps, sign-off, the causes of its open
items and the flow changes they led to, which run t17 is the first to use.

The run
-------

``make top-final`` continued from the global route stage at 8 threads: the
detailed route took 1 h 26 min (peak 31.6 GB) and ended with 0 violations;
557,034 um of wire. The swap stage read::

    [INFO FLW-9031] before the swaps, slow: setup WNS -20.5 ps TNS -64.4 ps, hold WNS 16.1 ps TNS 0.0 ps
    [INFO FLW-9051] wire18013/A 332.2 ps: driver wire20654 BUFx6f_ASAP7_75t_L to SLVT
    [INFO FLW-9031] after the swaps, slow: setup WNS 9.2 ps TNS 0.0 ps, hold WNS 16.1 ps TNS 0.0 ps

and 11 cells went to SLVT. Sign-off, by the command of ``make signoff-top``
with ``-j 8`` (sign-off 1.6d, views of c9)::

    SIGNOFF FAIL psr_top (not signed off): 27 passed; failed: slack; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - t15 (c8)
     - t16 (c9)
   * - setup, worst (SS)
     - +5.3 ps
     - +9.2 ps
   * - hold, worst
     - +8.7 ps (FF)
     - **-37.5 ps** (SS, ``shift`` and ``capture``), **-13.3 ps** (FF)
   * - pins over the slew limit
     - 1 (363.0 ps)
     - 1 (``wire18013/A`` 325.5 ps at SS)
   * - equivalence, RTL, gate simulation, power, IR, routing, DRC, LVS
     - pass
     - pass
   * - cell area, wire
     - 9,457.1 um2, 555,354 um
     - 9,472.7 um2, 557,034 um

The sign-off lines of the misses::

    fail hold/func/FF: -0.013307 ns (at least 0), u_hist.g_channel[1].u_channel.ram_wdata[122]$_SDFFCE_PN0P_/QN to u_hist.g_channel[1].u_channel.u_ram.u_ram/wd_in[122]; 2 of 23792 endpoints miss, by 0.01873 ns in all
    fail hold/shift/SS: -0.03754 ns (at least 0), s_axi_araddr[4] to u_axi_slave.read_addr[4]$_DFFE_PP_/D; 3 of 23792 endpoints miss, by 0.0828 ns in all
    fail slew/func/SS: 1 pins over; worst wire18013/A 0.3255 ns (at most 0.32)

(``shift`` and ``capture`` read the same at SS, -11.8 ps at TT; ``shift`` and
``capture`` at FF read the SRAM path as ``func`` does.)

Causes
------

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Miss
     - Cause, as read
     - Change (for t17)
   * - Slew at ``wire18013/A``
     - Its net, ``net20650``, runs 125.5 um on M2 along y = 0.73 um, under
       ``u_ch0`` from (219.1, 4.3) to (94.5, 0.5) um (read from the wire
       decoder on the final database). The partition's abstract obstructs
       M1 to M5 only from y = 1.057 um and up to x = 115.884 um, so a strip
       about 1 um wide stays open along the south and east edges of every
       partition, and the router used it. The stage's estimate read 210.2 ps
       on that pin, the routed wire 332.2 ps. t15's pin (``wire11309/A``,
       188 um on M2 and M3 round the upper partitions) fits the same cause.
     - The top's floorplan obstructs, on M1 to M5, each strip that the
       partition's obstructions leave open inside its outline (commit
       7737d76); it stops if a partition pin stands in one. Tried on t16's
       floorplan inputs: the south and east strips of each partition
       obstructed on the five layers, no pin in them.
   * - Hold on ``s_axi_araddr[4]`` in ``shift`` and ``capture`` at SS
     - The AXI inputs' budgets count from the ``clk`` register nearest the
       mean arrival. Sign-off took ``u_merge.g_link[2].u_fifo.store[3][33]``
       (451.7 ps early arrival at SS), 76.2 ps ahead of the capture register
       (527.9 ps). A one-corner session on t16's global routes with the
       flow's test-mode file took ``u_trend.u_queue.store[0][17]`` (537.6 ps,
       register mean 515.6 ps), and the top's clock read about 30 ps earlier
       on sign-off's parasitics (mean 485.6 ps in a one-corner session on
       them). The flow's test sessions, with the inputs 50 ps early, had left
       at least +20.0 ps.
     - The test sessions take the AXI inputs 100 ps early
       (``flow/psr_top/hold_test.sdc``): 12.5 ps more than the 87.5 ps that
       t16 would have needed with its +20.0 ps.
   * - FF hold at ``u_hist.g_channel[1]``'s SRAM input ``wd_in[122]``
     - The global route stage repairs hold at FF (1,994 buffers), which
       took SS setup to -101.9 ps; the last SS session repaired that, and no
       session read FF again. A one-corner FF reading of the stage's final
       database (t16's ``5_1_grt.odb``) shows the path at -11.4 ps already:
       the SRAM's clock at 350.8 ps, the data through one hold buffer.
     - The stage ends with FF and SS once more (``view slow fast test_fast
       test_slow slow fast slow``, ``flow/psr_top/rules.mk``).

The three changes are in run t17's flow, together with the partition budgets
written again (run c10) and the flow's budget view of the partition (see
`channel_c10`_).

Measures
--------

``make -k -j3 measure measure-budgets`` on t16's final database with c9 and
sign-off's extraction. The first attempt stopped in every flat session on
"parasitics missing on loaded nets": the measure's partition netlist
(``build/measure/psr_channel.v``) is rebuilt only when the final database is
newer, and c9's results had been copied into the build folder with their
dates, so the netlist was still c8's. With it removed the run finished:

.. list-table::
   :header-rows: 1
   :widths: 40 14 23 23

   * - Figure
     - Limit
     - t15 (c8)
     - t16 (c9)
   * - tap spread SS / FF
     - 25 ps
     - 4.6 / 3.0
     - 4.9 / 3.7
   * - the top's own register skew SS
     - 100 ps
     - 56.6
     - 87.1
   * - register skew over both levels SS / FF
     - 100 ps
     - **107.0** / 65.8
     - **100.02** / 87.5
   * - insertion, ``clk`` top / flat, ``axi_clk`` (SS)
     - 600 / 700 ps
     - 528.0 / 576.4, 481.1
     - 568.4 / 568.4, 525.6
   * - arrival gap SS / FF
     - 30 ps
     - 10.0 / 12.6
     - 7.5 / 10.3
   * - hold buffers, top
     - 10% of cell area
     - 9.4%
     - 9.1%
   * - SLVT, top
     - 25%
     - 4.0%
     - 4.0%
   * - channels
     - 12 um
     - 10.01
     - 10.01
   * - IR sum VDD / VSS
     - 3%
     - 1.74 / 1.72
     - 1.80 / 1.74
   * - flat timing, worst
     - 0
     - met
     - **FF hold -13.3 ps** in ``func`` and ``capture`` (the SRAM path
       above); SS setup +9.2 ps, shift and capture SS hold +28.6 / +16.1 ps

Register skew over both levels is 100.02 ps at SS, from
``u_ch3/u_align/data_pipe[518]`` (c9's earliest register) to the top's
``u_merge.link_entry[1][41]`` at 568.4 ps; the top's own spread grew from
56.6 to 87.1 ps (``u_access.cfg_rdata_pin[60]`` the earliest). Flat
timing's worst hold in ``shift`` and ``capture`` at SS is +28.6 and +16.1 ps
on other endpoints, so it does not see the -37.5 ps that sign-off reads on
``s_axi_araddr[4]`` there (the same input reads +14.5 ps in ``func``): the
input's budget counts from the register that the SDC helper picks in each
session, which is not the same register in the two.

The budget table, against c9's budgets (640, 620 and 600 ps at max)::

    group              side    func/ss    func/ff   shift/ss   shift/ff capture/ss capture/ff
    link_inputs        max       -26.7      216.1     5892.5     6095.5     5733.3     5976.1
    link_inputs        min        63.8       39.9       63.3       39.9       63.8       39.9
    link_outputs       max       267.0      397.7     5650.9     5785.3     5667.0     5797.7
    link_outputs       min       -18.0      -16.6       -1.9       -4.1      -18.0      -16.6
    sample_inputs      max       -13.1       48.1       -5.2       52.4      -13.1       48.1
    sample_inputs      min        53.9       39.0       47.8       34.8       53.9       39.0
    scan_in            max       -26.8      135.3      941.1     1099.6      933.2     1095.3
    scan_in            min       138.1       82.5      132.0       78.2      138.1       82.5
    scan_out           max       -71.2       75.0      520.9      670.7      528.8      675.0
    scan_out           min       202.9      155.3      209.0      159.5      202.9      155.3

(the scan enable's rows as on t15). Against c10's budgets (720, 650 and 650
ps) the same uses give link inputs +53.3 ps, scan inputs +53.2 ps and samples
+16.9 ps, but scan outputs -21.2 ps (``u_ch3/scan_out[3]``, 671.2 ps used);
t16's flow had no budget view. New on t16 is the min side of the link
outputs: -18.0 ps at SS (``u_ch1/sum_data[106]``) and -16.6 ps at FF, where
the top's hold needs the partition's output held longer than its -60 ps
budget; flat hold is met there, since c9's outputs are late (its view's
clock-to-output arcs of ``mark_out`` and ``sum_valid`` grew by up to 115 ps).
The flow's budget view covers only the max side; the min side is not in it.

.. _top_t15: top_t15.rst
.. _channel_c10: channel_c10.rst
