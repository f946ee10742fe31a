=====================================================
Partition run c8: budgets from flat timing, ECO twice
=====================================================

Flat timing of the top's run t13 with partition run c7 broke three of the
partition's port budgets (run record ``top_t13``, the budget table). Run c8
writes the budgets again from the shares that the top used and closes the
partition against them, from synthesis, in a second checkout with a build
folder of its own (commit 7902b84, then the two ECO changes below).

The budgets
-----------

The margin table of ``make measure-budgets`` on t13 with c7 (worst of the four
placements, flat margin = budget less the top's share, ps):

.. list-table::
   :header-rows: 1
   :widths: 22 10 14 16 38

   * - Group
     - Side
     - Budget (c7)
     - Top's share (t13)
     - New budget
   * - link inputs
     - max
     - 600
     - 619.9 (one pin, ``u_ch1/cfg_addr[10]``), 507.5 to 562.1 elsewhere;
       ``scan_in`` 611.5
     - 640 (64% of the period)
   * - link inputs
     - min
     - -60
     - +18.2 (FF, shift)
     - -10
   * - samples
     - max
     - 500
     - 580.3 (``u_ch1/smp_data[89]``)
     - 620
   * - samples
     - min
     - -45
     - +7.5 (SS)
     - -10
   * - link outputs
     - max / min
     - 600 / -60
     - 335.8 / -72.3
     - unchanged: the min share comes from paths that t13's hold repair did
       not see (its fast view followed the latest path); a top built on the
       corrected view is measured first

The old min budgets took the top's own flop and wire as zero, so the
partition padded every link input with about ten BUFx2 (about 300 ps of its
400 ps at SS, for instance ``mark_in[15]`` on c7, 9.3 ps of setup slack). With
-10 ps most of that padding goes, which pays for the larger max budgets.
``constraints/psr_channel_common.tcl`` writes each figure with its reason, and
``signoff/psr_channel.toml`` declares the same budgets (sign-off's ``sdc``
check compares the two: run c8's first whole sign-off failed that check alone,
with the old declaration).

The run
-------

From synthesis at 6 threads, beside the top's run t14. Before its ECO the
routed partition read SS setup +73.3 ps and FF hold +5.3 ps on the ECO's
extraction (c7: about +9 ps of setup).

The ECO first buffers the clock pins of registers far from their leaf (19 on
c8) and then repairs hold. Its new clock nets have no parasitics while it
repairs (``EST-0027``), so it read +10.9 ps of FF hold after repair, and the
routed partition then read -2.1 ps in sign-off on one scan path whose capture
register hangs on one of those buffers::

    fail hold/func/FF: -0.002123 ns (at least 0), u_normalize/g_divider[0].remainder[10]$_DFFE_PP_/QN to u_normalize/g_divider[0].remainder[3]$_DFFE_PP_/SI; 1 of 9533 endpoints miss, by 0.002123 ns in all

(the clock reaches ``remainder[3]`` through ``clock_near_15`` 31.5 ps after
the leaf, ``6_finish.rpt``). Two changes followed:

* The ECO's hold margin went from 6 to 12 ps (commit 08c93c9); the ECO then
  read -2.9 ps after its route, so the margin alone did not cure it.
* The ECO runs a second round on the first one's extraction (commit
  4e1f9db; a clean route is left as it is): it repaired 63 endpoints and left
  SS setup +73.7 ps and FF hold +11.0 ps on its extraction.

The second round ran on the first round's database by hand, and the ECO
stamp was then adopted, so the stage's result is the one that ``make`` gives
from the committed rules.

Sign-off
--------

The whole sign-off run in that checkout (``make signoff-channel`` at commit
af99a22, sign-off 1.6d, the flow's inputs those of 4e1f9db)::

    SIGNOFF PASS psr_channel: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure (sign-off)
     - c7
     - c8
   * - SS setup slack
     - +9.3 ps
     - +72.0 ps
   * - FF hold slack
     - +3.1 ps
     - +9.4 ps
   * - worst clock-pin slew (sign-off's figure)
     - 28.3 ps
     - 26.2 ps
   * - IR drop VDD / VSS
     - 0.27% / 0.28%
     - 0.27% / 0.29%
   * - cell area
     - 4,356.7 um2
     - 4,349.6 um2
   * - DRC markers, router violations
     - 0, 0
     - 0, 0

The project's own scripts on c8 (``make measure-clocks-psr_channel
measure-hold-area-psr_channel measure-vt-share-psr_channel``,
``check_floorplan.tcl``, ``make scan-shift SCAN_LEVEL=psr_channel``, in the
same checkout):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - c7
     - c8
   * - register skew, SS (at most 100 ps)
     - 73.9 ps
     - **101.6 ps (miss)**
   * - insertion, SS (at most 600 ps)
     - 305.9 ps
     - 337.8 ps
   * - hold buffers (at most 10% of cell area)
     - 8.5%
     - 8.4%
   * - SLVT share (at most 25%)
     - 22.0%
     - 22.0%
   * - utilization (52 to 56%)
     - 54.8%
     - 54.8%
   * - scan shift, 4 chains
     - pass
     - pass (2,380 shift cycles, Icarus, 347 s)

The skew miss: the latest register is ``u_ring/hold[221]`` (337.8 ps), behind
``u_ring``'s clock gate, whose gated branch is slow at SS (sign-off's
extraction, no derate: the gate's output at 157.3 ps, its leaf at 303.9 ps,
the last leaf buffer 59.1 ps); the earliest is ``u_accum/step_next[1]``
(236.1 ps). Not fixed in this run; the partition stays c7 in the top's run
t14, and the next partition run has to balance that branch.

What the new budgets change at the top
--------------------------------------

The partition's views (``make channel-abstract``) change with the new layout,
so the top is built again on them. Until then the top's run of record (t14)
stands on c7, whose constraints are the old budgets.
