=============================================================
Trend restart and clear order mended: partition c14, top t21
=============================================================

These commits mend two faults in the top's RTL that lost or falsified data
that the host asked for, move the top's IR sources to a bump map that a chip
can build, count every hold buffer, and lay both levels out again from an
empty build folder. The partition's RTL did not change. Both are signed
off: the partition (c14) and, after one FF hold miss of 2.6 ps was taken by a
new hold swap in the swap stage, the top (t21).

The two faults
--------------

Trend restart. A ``TREND_CFG`` write (or an AXI reset that changes the
shift) reopened the trend at B = floor((T - D) / 2\ :sup:`shift`) + 1. With
short buckets the merge's summaries of later buckets close buckets early,
three to five ahead of T - D, so the restart went back below buckets that
had closed, closed them again empty and wrote their words with zeros, and
``TREND_LAST`` stepped back. ``psr_trend`` now keeps the end of the last
closed bucket (S) and opens max(floor((T - D) / 2\ :sup:`shift`) + 1,
ceil(S / 2\ :sup:`shift`)), in one more restart stage (four clocks). A first
version took S from the open bucket's start, which after a restart at a long
shift lies far ahead of the time base; ``+test=regs`` failed on it ("IRQ_STATUS
trend bucket bit never set") after a restart from shift 31 back to 10, so S
is a register of its own, loaded at each close.

Clear against a waiting scan. In ``psr_hist_channel`` a pending clear
stopped the update queue and started as soon as the update in flight was
written back, and the scan waited for ``!clearing``, which included a clear
that was only pending. A ``HIST_CLEAR`` written after ``PCT_CMD`` of the
same channel therefore ran first, and the scan read the cleared histogram.
A clear commanded while a scan of its channel waits now holds neither the
queue nor host reads (``clear_behind_scan``), the scan may start while such
a clear is pending, and the clear then waits for the scan's end and its
backlog as after any scan.

Tests. Sign-off takes twelve bench runs at most, so a run may now name
several case files, which play in turn, each from a reset of both domains.
``+test=order,trend_restart`` and ``+test=pct,clear_order`` replace
``+test=order`` and ``+test=pct``. On a scratch copy of the tree with the
faulty ``psr_trend.sv`` and ``psr_hist_channel.sv`` of commit 007fe37, the
top's bench (``signoff run --only design,bench``) gives::

    fail run/test=pct,clear_order: BENCH FAIL at cycle 86861: channel 0: HIST_COUNT 4 after the clear command and 0 in the scan, so either the scan never waited or the clear went first
    fail run/test=order,trend_restart: BENCH FAIL at cycle 75233: TREND_LAST stepped back from 69 to 68 after the restart at T = 2330

and every other run passes; with the mended RTL all 15 pass at both levels.
On the faulty trend alone the new case failed all eight rounds (19 words
read as zeros, ``TREND_LAST`` seen stepping back in two), and on the faulty
histogram unit alone all six rounds ("clearing fell while pct_busy was 1").
The model (``psr_model.py``, ``gen_cases.py``) follows both rules; of the
existing case files only ``pct.hex`` changed (its clears 8 clocks after a
scan command now act after the scan).

Weaknesses of the new cases, as seen while writing them: the shift-7 rounds
of ``trend_restart`` need the ``TREND_LAST`` read and the write within about
25 clocks and fail (loudly) with 10 more clocks of read latency; the
step-back check is a poll and caught the faulty RTL in two rounds of eight
(the word read-back caught all eight); the update-in-flight steps of
``clear_order`` catch the faulty RTL in 2 of 29 steps; and ``clear_order``
fails (loudly) with 30 more clocks of read latency.

Bump map and hold buffers
-------------------------

The top's IR sources had put a VDD and a VSS bump at every 50 um site, 2.9 um
apart, so that their 16 um pads overlapped. ``scripts/power_sources.tcl`` now
writes the points from a staggered array: VDD pads on a 50 um grid from
(25, 25), VSS pads on a 50 um grid from (50, 50), 16 um pads 9 um apart in x
and y, and no pad touching the keep-out (45 VDD and 32 VSS bumps). Each pad
feeds the M9 straps of its rail that lie wholly under it (one VDD strap, two
VSS straps), five points 4 um apart on each. The script refuses overlapping
pads (seen with VSS from (35, 35)) and a pad with no strap under it (seen
with a VSS site that touched the keep-out, where the straps stop).

``scripts/hold_area.tcl`` counted only the hold repair's ``hold<N>``
buffers. It now counts the partition ECO's ``psr_hold_pad_<N>`` too (12 on
the partition): 8.76% of the partition's cell area, where 8.74% was reported
without them.

Layout
------

A new machine had no build folder, so ``make`` rebuilt both levels from the
committed files. ``make channel-abstract`` ran from 01:00 at 007fe37 (the
checkout was brought to 4ea9a8f during its floorplan stage; no partition
input differs), and ``make -k signoff`` from 04:17 at fdc7273 (brought to
c787b91, whose changes are the IR sources and documents, during the top's
placement). The top's flow is pinned at 12 threads from this run on
(it was 8), and the partition's sign-off beside it runs at ``-j 3``.

Partition c14 is c13 again. Every INFO line of its ECO rounds equals c12's
record (before the ECO 18.0 ps SS setup and 1.0 ps FF hold, 12 hold pads,
after the second round 4.3 ps and 7.6 ps), and its whole sign-off gives
c13's figures and writes the same lines to ``runs/signoff.csv``::

    SIGNOFF PASS psr_channel: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

setup +3.753 ps (SS), hold +7.322 ps (FF), 31,594 cells, IR 0.30%,
utilization 55.1%, coverage 100% and 100%, mutants 30 of 30 and 20 of 20.
``lock`` was not applicable in the build checkout (no specification folder
beside it); ``signoff run --only lock`` passes at both levels in the
project's checkout.

Partition release run, in the project's checkout on the same build folder
(``signoff run signoff/psr_channel.toml --release -j 3``, 45 min)::

    SIGNOFF PASS psr_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The partition's scan shift (4 chains, 2,380 shift cycles, 195 s in Icarus)
and the four-state simulation on the mended RTL and with c14's netlist as
the partitions (1,236 cycles each) pass.

Top t21
-------

The top's flow ran from synthesis on c14's views at 12 threads from 04:17.
Its stages up to the global routes took 1 h 28 min, against about an hour at
8 threads for t20, and they read much like t20's:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Stage
     - t21
     - t20
   * - tree, last session (slow)
     - setup +0.3 ps, hold +9.3 ps; 660 and 6,152 hold buffers in the slow
       and fast sessions
     - 650 and 6,067 hold buffers
   * - global route
     - no overflow, 676,079 um
     - no overflow, 658,946 um
   * - global routes, 1 view
     - 262 hold buffers
     - 275
   * - global routes, 3 fast
     - 1,984 hold buffers, hold +19.1 ps
     - 1,996, hold +15.9 to +19.4 ps
   * - global routes, 8 slow, last
     - setup -107.1 ps before, +0.2 ps after (hold +18.1 ps)
     - -54.2 ps before, -0.6 ps after (hold +16.4 ps)

The first detailed route (from 05:45) was stopped at 07:03 in its second
pass, when that session had to land its work. The next session ran ``make
top-final`` in the same build folder, which started the detailed route
again from the global routes' database at 14:22 (12 threads). It took
2 h 0 min and 33.2 GB at its peak: 17,451 violations after the first pass
(35 min), then 1,952, 1,102, 32, 3, 3 and 0 after the seventh.

The swap stage then read, on its own extraction, -9.8 ps of setup at SS
(``u_merge.slot_entry[3][92]`` and two partition data inputs of ``u_ch0``),
and four buffers swapped to SLVT took it to +6.3 ps (hold at SS +19.5 ps).

First sign-off (``make signoff-top``, 16:25 to 17:14, ``-j 14``)::

    SIGNOFF FAIL psr_top (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, faults, record
    fail hold/func/FF: -0.002555 ns (at least 0), u_hist.g_channel[3].u_channel.ram_wdata[73]$_SDFFCE_PN0P_/QN to u_hist.g_channel[3].u_channel.u_ram.u_ram/wd_in[73]; 1 of 23898 endpoints miss, by 0.002555 ns in all

and the same endpoint in ``shift`` and ``capture``. Setup at SS was +6.3 ps,
the swap stage's own figure; the next hold endpoint at FF had +6.0 ps. The
missing path runs from the flop (LVT, 37.1 ps clock to QN at FF) through a
hold buffer and an inverter that are RVT already into the SRAM's data input,
whose clock pin the SRAM clock buffer reaches through 101.7 ps of wire at
FF, so the input needs 50 ps of hold after a late edge. The global routes'
fast sessions had timed it on estimated wires.

Mend (commit e6026ec): the swap stage starts a session with the fast corner
alone, which takes every FF hold endpoint under 3 ps by swapping the cell
nearest the endpoint that has a slower twin (SLVT to LVT, LVT to RVT); the
setup plan makes those swaps first and never swaps those cells back. A probe
on the final database with sign-off's own FF and SS extraction gave, with
the flop swapped to RVT, +6.0 ps of hold on the path and +296 ps on the
flop's worst setup path at SS. The stage's make recipe did not change, so
``make top-final`` reran the swap and final stages only (12 minutes). The
hold session swapped the one flop (hold -2.6 ps before, +5.6 ps after on its
own extraction); the setup plan made the same four SLVT swaps as before. The
flow's extraction of the new final database differs from the first only in
the master named on that flop's three pins.

Second sign-off (``signoff run signoff/psr_top.toml -j 11 --record``, 17:35
to 18:29, beside the measurements)::

    SIGNOFF PASS psr_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

setup +6.3 ps at SS (``func``), hold +6.0 ps at FF (the next endpoint; the
swapped path reads +6.0 ps as well), 48,237 synthesized cells, cell area
9,690 um2, 566,916 um of wire, 129.3 mW, DRC on 245 of 1,225 windows clean
(markers of the 18 rules that stock blocks break are not judged), bench 15 of
15 items on the RTL, gate simulation 24 of 24 (the twelve bench runs on the
synthesized and on the final netlist, each from seed1, seed2, seed3 and
ones), mutants with survivors 4 and 23 as in CI. ``lock``
was not applicable in the build checkout; ``signoff run --only lock`` passes
at both levels in the project's checkout. IR on the staggered bump map: VDD
1.45% and VSS 1.53% (worst 10.14 mV and 10.71 mV), against the 2% share;
``ir_budget.py`` with c14's share gives 1.75% and 1.82% against 3%. The map of
the VSS rail is ``doc/img/psr_top_ir_t21_vss.png`` (``scripts/ir_map.py``
from the sign-off voltage file, ``--ground --die 344 --bin 1.0 --scale-mv
12`` with the four partition outlines).

Own checks on t21 with c14 (``make -k -j2 measure-taps measure-clocks
measure-arrival-gap measure-hold-area measure-vt-share measure-channels
measure-flat measure-budgets`` with ``MEASURE_TOP_PARASITICS`` at the first
sign-off's extraction, whose wires are the final database's; then ``make
measure-ir``, ``scan-shift``, ``floorplan-final`` and ``views``), all pass:

* flat timing: ``func`` setup +6.3 ps (SS) and +255.8 ps (FF), hold +19.6 ps
  (SS) and +6.0 ps (FF, the swapped SRAM input); ``shift`` hold +31.8 ps (SS)
  and +11.8 ps (FF); ``capture`` hold +26.1 ps (SS) and +6.0 ps (FF); test
  modes' setup +454.1 ps (SS);
* clocks: flat ``clk`` insertion 571.8 ps and skew 87.3 ps at SS (381.5 ps
  and 82.5 ps at FF), the top alone 571.8 ps and 73.8 ps, ``axi_clk`` 511.6 ps;
  taps 262.6 to 267.5 ps at SS, spread 4.91 ps (SS) and 3.73 ps (FF);
  boundary flops 11.2 ps (SS) and 16.3 ps (FF) from the partitions' port
  flops;
* port budgets: 288 rows, none negative; closest +19.3 ps (sample inputs,
  ``func`` SS, ``u_ch0`` ``smp_data[18]``) and, on the min side, +29.4 ps
  (link inputs, ``shift`` FF);
* hold buffers 9.53% of the top's cell area (9,058 buffers, no ECO pads),
  8.76% of the partition's; SLVT 4.50% (top); channels 10.01 um;
* the top's 20 scan chains flush (Verilator, 5,582 shift cycles, 165 s); the
  floorplan check passes on both final databases; ``make views`` wrote the
  46 hand-off files (manifest commit e6026ec, dirty for ``runs/signoff.csv``).

Against t20, the mended top's clock is later and wider: 571.8 ps of SS
insertion against 541.2 ps (limit 600 ps, the plan's target 550 ps), 87.3 ps
of skew over both levels against 77.0 ps, and the taps 20 ps later. Its cause
was not looked into in this run.

Not run on t21: ``signoff run --release`` for the top, and mutant draws
other than the default one.
