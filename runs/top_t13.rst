Top runs t12 and t13: the partition's timing view against flat timing
=====================================================================

Run t12 carried run t11's fixes (scan restitch, swap stage in two sessions,
test-mode hold sessions of one corner each) from the floorplan to a routed
top. Run t11 had also shown that the top's sign-off and flat timing disagree
by 79 ps on the same path. This record finds why, changes the partition's
timing view at the cause, and runs the top again on the new view (t13).

Run t12 routed
--------------

Run t12 (commit e58e06a, partition c7) left the global route stage with no
overflow and SS setup +0.6 ps (``runs/top_t11.rst``). Its detailed route took
1 h 21 min at 8 threads (peak 31.6 GB) and ended with 0 violations. The swap
stage found nothing to swap::

    [INFO FLW-9031] before the swaps, slow: setup WNS 6.8 ps TNS 0.0 ps, hold WNS 9.4 ps TNS 0.0 ps
    [INFO FLW-9052] 0 drivers swapped for slew

Sign-off was not run on t12, since the view it was built on turned out to be
optimistic (below). A timing preview on its final database (OpenROAD's
extraction, one mode and corner a session, the partition view of c7) read:

.. list-table::
   :header-rows: 1

   * - Mode
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - ``func``
     - +6.8
     - +9.4
     - +234.3
     - +1.4
   * - ``shift``
     - +438.1
     - +34.2
     - +468.3
     - +13.6
   * - ``capture``
     - +438.1
     - +20.9
     - +468.3
     - +9.2

and eight pins over the 320 ps slew limit at FF (up to ``clone12932/A``,
323.6 ps), all on one net (``net9513``) driven by a BUFx24 that the repair
placed at (76.2, 120.2) um; at SS the same session found none.

Why sign-off and flat timing disagreed
--------------------------------------

On run t11 the top's sign-off gave ``u_ch1/smp_data[41]`` +52.6 ps of SS
setup (``sta.tsv``), and flat timing over both netlists gave the same path
into ``u_ch1/u_ingress/data_q[41]`` -26.3 ps. A preview session on t11's final
database with the partition view of c7 read +52.4 ps, so the extraction is
not the cause. The two reports, side by side:

* Top, with the view: the net from the port buffer ``input227`` (BUFx12f) to
  the partition pin takes 84.9 ps and reaches the pin with 257 ps of slew. The
  view's setup arc for a falling sample is 117.3 ps.
* Flat: the first cell inside the partition, ``u_ch1/hold6297`` (BUFx2), takes
  about 84 ps with that slew at its input, where its twins along the same
  chain take 28 to 41 ps. Every delay inside the partition, and the
  partition's part of the capture clock, carry the 5% derates.

Two properties of ``write_timing_model`` explain the difference, each tested
on c7 in a session of its own at SS:

* It leaves timing derates out. A view written with the partition's derates
  and one written after setting every derate to 1.0 are the same file, byte
  for byte.
* Its check arcs are scalar, for the input slew of the session. The abstract
  was written without a driving cell (so that the driver's delay is not
  counted into every arc), that is, for a sharp edge. With 60 ps at the input
  the setup arc of ``smp_data[41]`` (falling) grows from 117.3 to 137.3 ps,
  and with 250 ps to 171.0 ps.

So the top was signed off against a view that gave the partition's own part
of each boundary path no OCV and no slew, and nothing held the top's slew at
the partition pins: a macro pin without ``max_transition`` has no limit, so
sign-off's electrical check did not see the 257 ps, and did not see the
cfg and marker nets either (below).

Fix: a timing view with OCV and a slew budget
---------------------------------------------

* ``scripts/psr_channel_model_common.tcl``: the slew budget at every data
  input of the partition is 60 ps, at every corner.
* ``scripts/psr_channel_abstract.tcl`` writes two raw views: setup arcs with
  60 ps at every data input, hold arcs with a sharp edge, each the worse end
  of what the top may deliver.
* ``scripts/psr_channel_model.tcl`` (a second session per corner) times every
  boundary path of the partition from each input edge and to each output
  edge, once with the constraints' own derate lines and once with none, and
  adds the difference to the arc. It merges the raw views line by line and
  stops on any line or arc that it cannot match, and writes
  ``max_transition : 60.0`` on each of the 168 data inputs. Its log on c7::

    [INFO FLW-9049] setup at ss: 326 arcs, derate adds up to 29.80 ps (smp_data[58],fall,setup)
    [INFO FLW-9049] hold at ss: 326 arcs, derate adds up to 29.99 ps (smp_data[58],fall,hold)
    [INFO FLW-9049] arrival at ss: 340 arcs, derate adds up to 24.69 ps (sum_data[13],rise,arrival)
    [INFO FLW-9050] 992 arcs given on-chip variation, max_transition 60.0 ps on 168 inputs, in psr_channel_ss.lib

  At FF the derate adds up to 16.4, 16.5 and 13.2 ps, at TT 21.2, 21.4 and
  17.3 ps. The setup arc of ``smp_data[41]`` (falling) is now 166.3 ps: 117.3
  from c7's view, 20.1 for the slew, 29.0 for OCV.
* The session was seen to fail once on a bad input: with one capacitance
  line of the hold view edited, it stopped with ``FLW-9044 the raw models
  differ outside their values`` and wrote no view.

Read with the new view on t11's final database, the same path has +3.3 ps,
where flat timing read -26.3 ps; the rest is the slew that the pin gets above
the budget. The same session lists 480 partition pins over 60 ps at SS, up
to 796 ps (``u_ch3/cfg_addr[4]``): every sample pin of ``u_ch0`` and
``u_ch1``, every ``cfg_wdata`` pin, the markers and most ``cfg_addr`` pins.

The clock-to-output arcs stay one table for max and min, from the latest
path, so the top's hold checks at the partition's outputs read a late
arrival; flat timing at FF is the check there.

Run t13
-------

Run t13 (commit bd34c40, partition c7's layout, the new views) started from
t12's floorplan, which the change does not touch (placement reads the
partition's views). Placement's first repair found 620 slew violations where
t12's found 409, and inserted 2,639 buffers (t12: 2,219). After the tree and
on global routes, in the sessions of the flow:

.. list-table::
   :header-rows: 1

   * - Stage, session
     - t12 (c7's view)
     - t13 (new view)
   * - Tree, last SS session: setup / hold
     - see ``runs/top_t11.rst``
     - +0.2 / +6.3 ps
   * - Global route, before repair, SS setup / SS hold / FF hold
     - -229.2 / -71.4 / not read
     - -208.6 / -90.7 / -142.2 ps
   * - Global route, last SS session: setup / hold
     - +0.6 / +19.1 ps
     - -4.0 ps (1 endpoint, ``u_ch1/smp_data[32]``) / +15.8 ps
   * - Global route, FF alone: hold
     - +14.2 ps
     - +14.1 ps
   * - Global route, test modes FF / SS: hold
     - +15.1 / +22.0 ps
     - +16.0 / +27.3 ps
   * - Overflow
     - 0
     - 0

The detailed route took 1 h 30 min at 8 threads (peak 30.8 GB) and ended with
0 violations. It came out slower than the global route on the partition pins,
where the new view's arcs leave least room::

    [INFO FLW-9031] before the swaps, slow: setup WNS -43.1 ps TNS -569.9 ps, hold WNS 22.0 ps TNS 0.0 ps
    [INFO FLW-9050] -43.1 ps to u_ch1/cfg_addr[10]: place8832 BUFx2_ASAP7_75t_L to SLVT
    ...
    [WARNING FLW-9053] no cell left to swap on the path to u_ch0/smp_data[79] (-17.0 ps)
    [INFO FLW-9051] wire14186/A 320.7 ps: driver wire14187 BUFx12f_ASAP7_75t_R to SLVT
    [INFO FLW-9052] 1 drivers swapped for slew
    [INFO FLW-9031] after the swaps, slow: setup WNS -17.0 ps TNS -458.7 ps, hold WNS 22.0 ps TNS 0.0 ps

The swap stage gave 15 cells their SLVT twins (14 for setup, one driver for
slew). A preview on the final database (OpenROAD's extraction, one mode and
corner a session, the new views):

.. list-table::
   :header-rows: 1

   * - Mode
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - ``func``
     - -4.8 (TNS -55.6)
     - +22.0
     - +234.3
     - -1.1
   * - ``shift``
     - +444.6
     - +31.3
     - +470.9
     - +13.4
   * - ``capture``
     - +444.6
     - +31.3
     - +470.9
     - -1.1

The preview's 30 worst SS endpoints (its report's limit) all miss: 25 sample
pins of ``u_ch0`` and ``u_ch1``, ``u_ch1/cfg_addr[10]`` and four
``u_merge.slot_entry`` bits. The FF hold misses are two ``u_trend``
accumulator bits (-1.1 and -1.0 ps), which the global route stage's FF
session had left with +14.1 ps.

Four partition pins break the 60 ps slew budget at SS and FF:
``u_ch0/smp_data[60]``, ``[65]``, ``[67]`` (129 to 188 ps at SS) and
``u_ch1/smp_data[32]`` (153 ps). Each is driven straight by its port's
BUFx12f at the south edge (for instance ``input158`` at (89.9, 1.9) um for
``u_ch0/smp_data[67]``, whose pin is at (117.8, 116.8) um), over about
140 um with no repeater: the repair on global routes judged these four nets
within the budget on its estimate, and their detailed routes are slower.
Every other sample net of ``u_ch0`` and ``u_ch1`` got a repeater near the
pin in that repair.

Correction (read after run t14, ``runs/top_t14.rst``): on this run's global
route database the stage's own estimate already gives these four pins 164.8
to 259.2 ps at SS, so the stage left them over the budget; it was not the
estimate that judged them within it. The stage repairs slew before its hold
and setup sessions and not after them.

Sign-off of t13
---------------

The whole sign-off run (``make signoff-top`` at commit 4699a3d, sign-off
1.6d, the flow's inputs unchanged since bd34c40)::

    SIGNOFF OPEN psr_top (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Equivalence, RTL equivalence, gate simulation, power, IR, routing, DRC and
LVS pass, so the fixes of run t11's failures hold. The open items::

    fail setup/func/SS: -0.004413 ns (at least 0), _80815_/QN to u_merge.slot_entry[3][42]$_DFFE_PP_/D; 5 of 23794 endpoints miss, by 0.009612 ns in all
    fail hold/func/FF: -0.001095 ns (at least 0), u_trend.summary_power[2]$_DFFE_PP_/QN to u_trend.accumulator[154]$_SDFFE_PP0P_/D; 2 of 23792 endpoints miss, by 0.002135 ns in all
    fail hold/shift/SS: -0.007091 ns (at least 0), s_axi_araddr[5] to u_axi_slave.read_addr[5]$_DFFE_PP_/D; 4 of 23792 endpoints miss, by 0.02214 ns in all
    fail slew/func/SS: 4 pins over; worst u_ch0/smp_data[67] 0.1883 ns (at most 0.06), u_ch1/smp_data[32] 0.1526 ns (at most 0.06)

(the FF hold line stands for shift and capture too, the SS hold line for
capture, and the slew line for every mode and corner). Sign-off's own
extraction gives the sample pins positive setup slack where the preview gave
-0.7 to -4.8 ps (+2.1 ps at the worst, ``u_ch0/smp_data[79]``); the fifth
endpoint is ``u_ch1/cfg_addr[10]`` (-1.1 ps).

* The SS hold miss in the test modes is the one that t9 and t11 had. In
  sign-off's shift SDC the AXI ports refer to
  ``u_merge.g_link[0].u_fifo.store[7][20]``, whose clock arrives 436.8 ps
  (early) at SS, while the AXI flops, clocked from ``clk`` through the AXI
  gate in the test modes, see 486.6 ps. The budget's reference is the
  register nearest the mean at every loaded corner, and sign-off loads
  three; a preview session with SS alone chose
  ``u_merge.link_entry[1][10]`` (478.4 ps early). The flow's test sessions,
  one corner each, read +27.3 ps on the global routes.
* The FF hold miss on two ``u_trend`` accumulator bits appeared between the
  global route stage (+14.1 ps in its FF session) and the final database;
  it was not read further.

Own measurements and flat timing on t13
---------------------------------------

``make measure`` on t13 with c7 (sign-off's SS and FF extraction of the top,
the flow's of the partition):

.. list-table::
   :header-rows: 1

   * - Figure
     - t11 (not of record)
     - t13
   * - Tap spread, SS / FF (ps)
     - 2.0 / 1.5
     - 3.8 / 2.7
   * - Register skew over both levels, SS / FF (ps)
     - 76.5 / 59.7
     - 78.4 / 79.4
   * - Insertion, ``clk`` / ``axi_clk``, SS (ps)
     - 547.4 / 484.1
     - 545.6 / 484.7
   * - Boundary flops against port flops, SS / FF (ps)
     - 4.7 / 9.8
     - 10.9 / 15.2
   * - Hold buffers, top (% of cell area)
     - 4.1
     - 4.0
   * - SLVT share, top (%)
     - 4.5
     - 4.6
   * - IR sum VDD / VSS (%)
     - not run
     - 1.75 / 1.71
   * - Flat func SS setup (ps)
     - -26.3 (10 endpoints)
     - -4.4 (4 endpoints)
   * - Flat FF hold, func / shift / capture (ps)
     - -0.6 / +2.7 / +2.7
     - -15.2 / -15.2 / -15.2 (35, 33, 35 endpoints)
   * - Flat SS hold, every mode
     - met
     - met

Flat SS setup now agrees with sign-off (the same ``u_merge.slot_entry[3]``
endpoints, -4.4 ps both; the flat path into ``u_ch1/cfg_addr[10]``'s
register meets): the view's arcs no longer leave out the
partition's OCV and the input slew. Flat FF hold is worse. Its worst path
runs from ``u_ch3/u_config/cfg_rdata[25]`` through the partition's output
buffer into ``u_access.cfg_rdata_pin[121]`` and arrives at 341.3 ps against
a capture at 346.5 ps. The view has one clock-to-output table for max and
min, from the latest path, and the OCV session added the late derate to it
(up to 13.2 ps at FF), so the top's hold repair saw the partition's outputs
later than they are. The fast view, where hold binds, should take its
clock-to-output arcs from the earliest path with the early derate; the slow
view keeps the latest path with the late derate, where setup binds.

The top's scan shift simulation flushes all 20 chains on t13's final netlist
with c7's (Verilator, 5,570 shift cycles, 175 s).

Port budgets against flat timing
--------------------------------

``make measure-budgets`` on t13 with c7 (``scripts/budget_margins.tcl``, the
worst of the four placements for each port group; flat margin in ps, the
budget less the share that the top uses, from the mean clock arrival at each
instance's registers)::

    Flat margin to the partition's port budgets (ps), worst of all instances. A negative margin is a broken budget.
    The margin is the budget less the share that the top uses, from the mean clock arrival at each instance's registers.
    group              side    func/ss    func/ff   shift/ss   shift/ff capture/ss capture/ff
    link_inputs        max       -19.9      193.0     5495.6     5681.5     5380.1     5593.0
    link_inputs        min       102.2       83.4      100.6       78.2      102.2       83.4
    link_outputs       max       264.2      396.2     5661.1     5790.2     5664.2     5796.2
    link_outputs       min       -12.3      -10.3       -9.2       -4.2      -12.3      -10.3
    sample_inputs      max       -80.3      -29.5      -75.7      -28.3      -80.3      -29.5
    sample_inputs      min        52.5       56.1       51.6       55.2       52.5       56.1
    scan_enable_input  max     -1481.3     -804.3      323.3      996.9      318.7      995.7
    scan_enable_input  min       546.8      352.3      546.0      351.4      546.8      352.3
    scan_in            max       -11.5      104.4      593.1      705.7      588.5      704.4
    scan_in            min       158.7      117.8      157.8      116.8      158.7      117.8
    scan_out           max        -0.1      127.4      595.4      726.2      599.9      727.4
    scan_out           min       207.2      157.3      208.1      158.2      207.2      157.3
    288 rows from 6 sessions, 45 with a negative margin

Broken budgets (negative margins), as read:

* Samples, max: -80.3 ps at SS. The top uses about 580 ps of the 500 ps that
  the partition's constraints give it; flat timing still meets on the sample
  registers, since the partition's own path is shorter than the 500 ps that
  it keeps. The budget must be written again from the top's real share and
  the partition closed against it.
* Link outputs, min: -12.3 ps (the flat FF hold miss above: the top's
  ``u_access`` registers take ``cfg_rdata`` sooner than the -60 ps budget
  allows for).
* Link inputs, max: -19.9 ps at SS; ``scan_in`` and ``scan_out``, max, -11.5
  and -0.1 ps at SS in ``func``, where the scan ports have a fifth of the
  period outside.
* ``scan_enable_input``, max, in ``func``: -1,481 ps, as in earlier runs; the
  scan enable is a constant in that mode, and the row's meaning was not
  read further.

Flat timing itself meets on the sample and link input paths at SS; the
negative budget margins say that the split between the levels is not the one
written in the partition's constraints, which the next partition run has to
correct.

How t13 was built
-----------------

Run t13's stages from placement to global route ran in a second checkout of
commit bd34c40 with a build folder of its own, beside t12's detailed route;
its results and stage stamps were then moved into the build folder of the
checkout, where ``make top-final`` ran the swap and final stages. The
partition's views there were written again by ``make channel-abstract`` and
are byte for byte those that t13's placement read. The edit of
``flow/psr_channel/rules.mk`` changed the partition's synthesis stamp, which
would have rebuilt the partition from synthesis; since the edit concerns only
the views, the partition's stages were adopted by hand, as in earlier
sessions.

After t13: the fast view's clock-to-output arcs
-----------------------------------------------

``scripts/psr_channel_model.tcl`` now takes the clock-to-output arcs of each
corner's view from the path that binds there
(``channel_model_output_path``): the latest path with the late derate at SS
and TT, as before (the SS view is byte for byte t13's), and the earliest
path with the early derate at FF::

    [INFO FLW-9049] arrival (earliest path) at ff: 340 arcs, changed by up to -23.27 ps (sum_data[13],rise,arrival)

Read with that fast view on t13's final database (preview, OpenROAD's
extraction, ``func`` at FF), the top's own timing shows the hold miss that
flat timing found::

    u_access.cfg_rdata_pin[121]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  356.51  340.81  -15.70 (VIOLATED)

against -15.21 ps in flat timing on the same endpoint, so the next run's
hold repair on the top sees it. No top was built on this view yet. The new
stop in the session (``FLW-9051``, an earliest path later than the latest)
was not seen to fail.

Next
----

* Build the top on the new fast view.
* Sample nets of ``u_ch0`` and ``u_ch1``: a repeater held at each partition
  pin, so that the 60 ps budget does not rest on the global route's
  estimate of a 140 um net.
* Test-mode hold sessions: refer the AXI ports to the register that
  sign-off's three-corner SDC chooses.
* Write the partition's sample budget again from the top's real share, and
  close the partition against it.
* Then the top again from placement.
