=========================================================================
Trend restart and clear order mended: partition c14, top t21 (unfinished)
=========================================================================

These commits mend two faults in the top's RTL that lost or falsified data
that the host asked for, move the top's IR sources to a bump map that a chip
can build, count every hold buffer, and lay both levels out again from an
empty build folder. The partition's RTL did not change. The partition (c14)
is signed off; the top (t21) was in its detailed route when the session
that ran it ended, so the mended top is not yet signed off.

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

Top t21 (unfinished)
--------------------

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

Its detailed route started at 05:45. It was 80% through its first pass
(9,679 violations, 29.4 GB) after 33 minutes, and 30% through its second
(12,917 violations, 31.7 GB) after 1 h 18 min, when it was stopped at 07:03
because the session had to land its work. Not run on the mended top: the detailed
route and the stages after it, its sign-off, flat timing, the clock, budget
and hold-area measurements, its scan shift, the IR check on the new bump map
and ``ir_budget.py``, and the hand-off views. The figures of t20 (release
1.0) stand for the old RTL only.
