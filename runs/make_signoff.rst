==================================================================
make signoff from an empty build folder: partition c13 and top t20
==================================================================

This is the first build of both levels by ``make`` alone from an empty build
folder, with no stage, session or stamp written by hand. The partition it
built is run c13 and the top run t20. Before it, the top's flow took two
changes at the causes of the open items of runs t17 and t18 (`top_t18`_),
which a first top run in the old build folder (t19) started to try.

The changes
-----------

Far register clock pins (commit eebafb9, ``flow/psr_top/post_cts.tcl``).
t18 failed sign-off's clock slew on ``u_trend.accumulator[181]`` (63.8 ps
against 60 ps at TT), which the stock tree builder hung 98.7 um from its
leaf buffer. A session on t18's sign-off extraction at TT read every
register further than 20 um from the cell that drives its clock:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Distance to the clock driver
     - Registers
     - Clock-pin slew at TT
   * - more than 50 um
     - 8
     - 23.8 to 37.3 ps up to 63.5 um; 63.8 ps at 98.7 um
   * - 20 to 50 um
     - 154
     - at most 34.9 ps (48.0 um)
   * - 20 um or less
     - 10,792
     - not read one by one; sign-off found no other pin over 60 ps

After the tree stage each register more than 50 um from its clock driver
gets a ``BUFx4f_ASAP7_75t_L`` of its own beside it, so that the long wire
ends on a buffer input and the register sees a short one; the tree's
``dont_touch`` marks are lifted around each edit. The reach was first 30 um
(22 buffers) and was set to 50 um before any run used it, since each buffer
adds some 20 ps to its register's clock at SS, which the skew over both
levels pays.

Min side of the port budgets (commit 49e5ae6). The partition's views give
one clock-to-output table for max and min, and at SS (and in the budget view
that the top's flow reads there) it follows the latest path. The top's hold
repair at SS therefore saw the partition's outputs change 150 to 280 ps
later than the min budgets allow (c12, at a 5.8 fF load), and on t17 with c12
the top needed ``u_ch0``'s ``sum_data[90]`` held 66.2 ps after the mean,
6.2 ps past its -60 ps budget. Now the partition's abstract session writes
each output edge's hold requirement against its min budget, and the model
session writes a min view at SS and at FF (``abstract/min/``) whose
clock-to-output arcs follow the earliest path with the early derate, floored
at that requirement: 285.0 ps from the ``clk`` pin at SS and 201.2 ps at FF
on every output of c12 (every entry was floored, since the partition holds
its outputs longer than its budgets ask). The top's repair sessions
(``flow/psr_top/hold.tcl``) read these as ``-min`` libraries before the
design is linked (OpenSTA ignored a ``-min`` library read after linking, in
a trial on t18's tree database) and take the constraints' early derate off
the partition instances, since the floor is a bound and not a delay.
Sign-off, flat timing and the hand-off keep the plain views.

On t18's tree-stage database, a session with the min view at SS found 202
hold misses at zero margin, every one from a partition output (85 from
``u_ch0``, 66 from ``u_ch2``, 32 from ``u_ch1``, 19 from ``u_ch3``; the worst
into ``u_access.cfg_rdata_pin``).

Run t19 (stopped)
-----------------

t19 was ``make top-final`` at eebafb9 in the build folder that held c12 and
t18, from synthesis (the top's rules and sources had changed). The tree stage
placed the 8 far-pin buffers::

    [INFO FLW-0893] u_trend.accumulator\[181\]$_SDFFE_PP0P_/CLK 98.7 um from clkbuf_leaf_141_clk_regs: buffer clock_near_1 beside it
    [INFO FLW-0894] 8 registers beyond 50 um from their clock driver got a buffer of their own

Its last session on the global routes stopped with ``invalid command name
"detge"`` at line 158 of ``hold.tcl``: a comment in that file was edited in
this checkout while the session ran, and the session read the rest of the
file at the shifted offset. No result of t19 past the seventh global-route
session exists. Its logs up to there equal t20's line for line (every INFO
line of placement, the tree stage, and the seven sessions), so t20 stands for
it.

How the clean build was run
---------------------------

A fresh clone of main at eebafb9 under ``/var/cache``, with ``build``
linked to an empty folder, ran ``make channel-abstract`` (99 min). While its
detailed route ran, the clone was brought to d83bacc, whose changes are
comments in ``hold.tcl`` and ``psr_channel_model.tcl``, the Makefile's
sign-off job count and own-check list, and documents. Then ``make -k
signoff`` ran in the same folder from 02:51: it ran the partition's abstract
stage again (its model script's comment had changed; every view came out
byte for byte the same), then the partition's whole sign-off beside the
top's flow from synthesis, the top's whole sign-off, the own checks and the
views. The content stamps rerun a stage whose inputs changed, so each stage's
inputs were d83bacc's when it ran.

Partition c13
-------------

c13 is c12 again, built from synthesis: its final netlist, abstract LEF and
every timing view (SS, TT, FF, the budget view and the min views) equal
c12's byte for byte, and its GDS has c12's size and differs only in the time
stamps of its records (1,688 bytes). Every INFO line of its tree stage,
global route, detailed route and first ECO round equals c12's (c11's stages
to the detailed route ran in another checkout at 8bfc0fc with the same
inputs).

Whole sign-off in ``make signoff`` (``signoff run signoff/psr_channel.toml
-j 6 --record``)::

    SIGNOFF PASS psr_channel: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

setup +3.8 ps (SS), hold +7.3 ps (FF), register skew (sign-off) 71.0 ps,
clock-pin slew 30.7 ps, IR 0.30%, utilization 55.1%. ``lock`` was not
applicable because the clone had no specification folder beside it; the
release run below had it and passed ``lock``.

Release run at the partition's level, in the same folder after that run
(``signoff run signoff/psr_channel.toml --release -j 6``, 11 min 42 s)::

    SIGNOFF PASS psr_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top t20
-------

The top's flow ran from synthesis on c13's views (02:54 to 05:26, 2 h
32 min, beside the partition's sign-off and release runs; its detailed
route took 1 h 31 min, peak 31.8 GB, against t18's 1 h 11 min). Its
placement and tree stage equal t18's up to the far-pin buffers (plan target
528.6 ps, boundary-flop gap -1.3 ps). The repair sessions (worst slack at
the session's corner; hold buffers added):

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Session
     - t20 (min views)
     - t18
   * - tree, 1 slow
     - hold -52.7 to +5.1 ps, 650 buffers
     - hold -52.7 to +5.1 ps, 209 buffers
   * - tree, 2 fast
     - hold -80.4 to +9.3 ps, 6,067 buffers
     - 6,022 buffers
   * - global routes, 1 view
     - FF hold -43.2 to +4.6 ps, 275 buffers
     - 318 buffers
   * - global routes, 3 fast
     - hold +15.9 to +19.4 ps, 1,996 buffers
     - 2,262 buffers
   * - global routes, 8 slow, last
     - setup -54.2 ps before; after the slew repair and the setup repair
       -0.6 ps (hold +16.4 ps)
     - setup +0.3 ps, hold +24.3 ps

The first session after the tree added 441 more hold buffers than t18's: the
min view at SS asks the top to hold every partition output path to the
budget. Global route had no overflow (658,946 um). The detailed route ended
with 0 violations, and the swap stage took SS setup from -8.0 ps
(``u_ch1/cfg_addr[10]``) to +6.3 ps with two cells to SLVT::

    [INFO FLW-9031] before the swaps, slow: setup WNS -8.0 ps TNS -8.0 ps, hold WNS 32.8 ps TNS 0.0 ps
    [INFO FLW-9031] after the swaps, slow: setup WNS 6.3 ps TNS 0.0 ps, hold WNS 32.8 ps TNS 0.0 ps

Whole sign-off in ``make signoff`` (``signoff run signoff/psr_top.toml -j 14
--record``, from 05:31, with c13's run in the same build folder)::

    SIGNOFF PASS psr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - t20 with c13
     - t17 with c12
   * - setup, SS
     - +6.6 ps (``u_trend.bucket_end[1]`` to ``bucket_start[33]``)
     - +7.4 ps
   * - hold, FF
     - +7.5 ps (``u_trend.accumulator[228]`` to its SRAM's ``wd_in``)
     - +3.1 ps (``u_ch0/sum_data[90]`` to ``u_merge``)
   * - hold, SS
     - +32.8 ps
     -
   * - register clock pins, worst slew at TT
     - 34.5 ps (``u_trend.u_queue.store[1][4]``, 48.0 um from its leaf)
     - 39.0 ps
   * - IR, VDD / VSS
     - 1.49% / 1.43%
     - 1.49% / 1.43%
   * - DRC markers, router violations
     - 0, 0
     - 0, 0
   * - placed cells
     - 61,239
     - 61,023

On the final database 10 registers stand between 40 and 50 um from their
clock driver and none further; the 8 beyond 50 um have their own buffer.
The top's floorplan check (``scripts/check_floorplan.tcl``, final stage)
passes on it.

Own checks
----------

``make signoff``'s own part (``make -j2 measure measure-budgets``, the scan
shift of both levels, the four-state simulation and the partition's floorplan
check) on the final databases and the extraction of the two sign-off runs,
against t17 with c12:

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Item (limit)
     - t20 with c13
     - t17 with c12
   * - flat timing, ``func`` SS setup / FF hold / SS hold
     - +6.6 / +7.5 / +27.5 ps
     - +7.4 / +1.8 ps / -
   * - flat timing, ``shift`` and ``capture``, worst hold SS / FF
     - +27.5 / +7.5 ps
     - met
   * - register skew over both levels, SS / FF (100 ps)
     - 77.0 / 68.4 ps
     - 76.6 / 61.0 ps
   * - insertion over both levels, SS / FF (600 ps)
     - 541.2 / 357.1 ps
     - 540.4 / 348.8 ps
   * - the top's own registers, insertion and skew (SS)
     - 541.2 ps, 58.7 ps
     - 540.1 ps, 55.4 ps
   * - ``axi_clk`` insertion, SS (700 ps)
     - 496.8 ps
     - 515.6 ps
   * - tap spread, SS / FF, late (25 ps)
     - 1.99 / 1.79 ps
     - 3.94 / 3.48 ps
   * - boundary-flop gap, SS / FF, late (30 ps)
     - 10.5 / 10.1 ps
     - 15.7 / 13.1 ps
   * - hold buffers, top / partition (10%)
     - 9.56% / 8.74%
     - 9.36% / 8.74%
   * - SLVT, top / partition (25%)
     - 4.38% / 22.0%
     - 4.1% / 22.0%
   * - channels (12 um)
     - 10.01 um
     - 10.01 um
   * - IR sum VDD / VSS (3%)
     - 1.79% / 1.73%
     - 1.79% / 1.73%
   * - port budgets, worst margin max / min
     - +20.9 / +32.8 ps, none broken
     - +33.6 / -6.2 ps
   * - link outputs, min side
     - +49.5 ps
     - -6.2 ps

The budget table (``budget_margins.txt``)::

    group              side    func/ss    func/ff   shift/ss   shift/ff capture/ss capture/ff
    link_inputs        max        20.9      272.0     6691.8     6887.4     6500.9     6752.0
    link_inputs        min        62.9       36.3       64.9       32.8       62.9       36.3
    link_outputs       max       352.6      462.5     5742.9     5853.8     5752.6     5862.5
    link_outputs       min        58.6       49.5       68.3       58.3       58.6       49.5
    sample_inputs      max        28.2       76.0       33.2       80.0       28.2       76.0
    sample_inputs      min        55.3       37.1       51.7       34.7       55.3       37.1
    scan_in            max        80.9      225.9     1765.9     1909.8     1760.9     1905.9
    scan_in            min       133.2       77.1      129.6       74.8      133.2       77.1
    scan_out           max        89.5      195.9     1134.5     1242.0     1139.5     1245.9
    scan_out           min       202.0      158.0      205.6      160.4      202.0      158.0
    288 rows from 6 sessions, 0 with a negative margin, 16 held (scan enable in the functional mode, not timed)

The min views cost the top 0.2 points of hold-buffer area (9.56% against
t18's 9.39%) and moved the closest max-side margin from the samples
(+33.6 ps on t17) to the link inputs (+20.9 ps); every budget holds.

Scan shift: the partition's 4 chains flush (Icarus, 2,380 shift cycles,
193 s) and the top's 20 chains with c13's netlists in place (Verilator, 5,558
shift cycles, 164 s). Four-state (Icarus): no control output unknown after
reset, on the RTL and with the partitions as c13's final netlist (1,236
cycles each). The partition's floorplan check passes, and the top's (run by
hand on t20's final database, outside ``make signoff``) too.

The views part then built the 46 hand-off files (``views_manifest: 46
files listed in build/handoff/MANIFEST.txt``; the manifest names commit
d83bacc as dirty, since the two sign-off runs' ``--record`` had rewritten
``runs/signoff.csv`` in the clone). ``make -k signoff`` ended with exit 0
after 3 h 37 min (from 02:51; the partition's 99 min before it).

The layout pictures in the README are t20's (``make top-routed-image``) and
c13's (``make channel-image-routed``), made in the same build folder, and the
IR map of t20's VSS rail (``doc/img/psr_top_ir_t20_vss.png``) is written by
``scripts/ir_map.py`` from t20's sign-off voltage file (``--ground --die 344
--bin 1.0 --scale-mv 12`` with the four partition outlines; worst 10.03 mV,
1.43%).

Release runs
------------

Both release runs (``signoff run --release``, which fails on any open item)
read the databases and extraction of this build in the same clone:

* The partition, after its whole sign-off at d83bacc (``signoff run
  signoff/psr_channel.toml --release -j 6``, 11 min 42 s)::

      SIGNOFF PASS psr_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

* The top, with the clone brought to ab60c31 (d83bacc and then only
  documents, pictures, ``runs/`` and the emptied ``signoff/pending``; no file
  that a stage reads), alone on the machine (``signoff run
  signoff/psr_top.toml --release -j 14``, 06:58 to 07:36, 37 min 20 s)::

      SIGNOFF PASS psr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

  Its figures equal the whole run's in ``make signoff`` (setup +6.566 ps,
  hold +7.472 ps, cell area 9,564.9 um2, 557,414 um of wire, 129.72 mW),
  and ``record`` compared them with ``runs/signoff.csv`` (19 of 19). Its
  notes, as printed: the mutants' one survivor is 23, ``u_ch3.channel[0]``
  stuck at 1 (a bit of ``u_ch3``'s channel number that is tied to 1
  already), and 19 mutants were set aside by the tool's rule and redrawn;
  the DRC deck ran on 245 of the die's 1,225 windows (another ``--seed``
  draws others); ``rtl`` and ``equiv`` compare with ``scan_en`` and
  ``test_mode`` at 0; paths that touch the SRAMs are estimates, since their
  timing views are typical only; the partitions are timed by their Liberty
  views and traced only to their pins in LVS.

After the top's release run, ``make -j4 views`` in the same clone at
ab60c31 (about 3 min) wrote the 46 hand-off files again from the same
databases and extraction: each equals the file of ``make signoff``'s views
byte for byte (the manifests differ only in the session logs' lines and in
the commit, now ab60c31 with no ``-dirty``).

Other draws
-----------

The DRC deck runs on a draw of windows, and the mutants are a draw too, so
after the release both were drawn again with ``--seed`` on the same
databases (clone at 2c9b673, whose build inputs equal d83bacc's):

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Run
     - Result
     - Time
   * - top, ``--only drc --seed 2`` and ``--seed 3`` (``-j 6`` each, side by side)
     - PASS each, 0 markers in 245 windows each
     - 54 min, 51 min
   * - partition, whole run ``--seed 2`` (``-j 3``)
     - SIGNOFF PASS, 29 passed; mutants 30 of 30 and 19 of 20 (survivor 95)
     - 36 min
   * - partition, ``--only drc --seed 3`` and ``--seed 4`` (``-j 3``)
     - PASS each, 0 markers in 36 windows each
     - 10 min, 8 min
   * - top, ``--only mutants --seed 2`` (``-j 6``)
     - PASS, 27 of 30 and 17 of 20 (six survivors)
     - 10 min

The draws overlap. Located by the centres of their clipped GDS, the top's
three draws (the release run's and seeds 2 and 3) cover about 350 of the
die's 1,225 windows, and the partition's four about 77 of its 144; none of
them has a marker outside the stock rules. The rest of the die has not been
through the deck.

The seed-2 mutant draws left survivors, which need better tests (the RTL
stays as it is). Partition: 95, the normalizer's timeout flag
(``psr_normalize.sv:149``, ``divide_done`` stuck at 1 for ``out_timeout``).
Top: 10 (``u_ch2``'s fall compare, ``psr_edge.sv:41``), 110 (``u_ch1``'s
timeout against a same-edge marker, ``psr_accum.sv:128``), 16
(``hist_read`` without its reset, ``psr_access.sv:166``), 25 (the AXI clock
gate fed an inverted ``clk``, ``psr_clock_gate.sv:9``), 94 (``take``
inverted for ``target_channel``, ``psr_access.sv:185``) and 109
(``issue_dequeue`` stuck at 1 for ``backlog``, ``psr_hist_channel.sv:271``).

``+test=edges`` now ends with every channel on its own detector and a
100-clock ``TIMEOUT``: the one-sample dip in each lane on every channel,
markers exactly at the timeout edge, and timeout closes followed by an edge
close 33 to 36 clocks later with ``SUMMARY`` read while the timeout close's
summary is the last one sent. With it, survivors 95, 10 and 110 are caught
(seed 2: partition 30 of 30 and 20 of 20; top 28 of 30 and 18 of 20), both
benches pass (15 of 15), the default draws pass (the top's only survivor is
still 23), and top coverage is 100.0% of lines and 99.81% of branches. A
hand-applied copy of mutant 95 fails ``test=edges`` at cycle 21751.

Survivors 16, 25, 94 and 109 are open: tests for them (an AXI-output phase
check against ``axi_phase``, resets across ring word-0 reads on every
channel, and a clear 150 clocks after a scan command) were written but not
run through the seed-2 draw to the end, and are not in this commit. Release
1.0.1 brings them in with tests for the survivors of the draws at
``--seed 1`` and ``--seed 3`` (`release_1_0_1`_).

.. _top_t18: top_t18.rst
.. _release_1_0_1: release_1_0_1.rst
