Top register clock plan (trials P1 to P9, run t8)
=================================================

Run t7 clocked the top's registers from 458 to 556 ps at SS after routing,
with the partitions' registers up to 584 ps, so the skew over both levels was
126.6 ps. Its hold repair added 12,184 buffers (9.8% of the cell area), most of
them on scan inputs between clock-gate groups.

Cause
-----

The stock builder sorts the 154 clock gates out as sinks of a tree of their
own (``Clock net "clk" for macros has 154 sinks``, beside ``"clk_regs" for
registers has 2441 sinks``). On run t7's placement, timed at SS on placement
parasitics right after the tree, the gates' clock pins arrived from 408 to
512 ps, each gated group's registers 60 to 110 ps later, and the ungated
registers alone spread from 544 to 622 ps. The AXI gate's 235 registers came
first (517 to 527 ps), the latest gated groups last (617 to 624 ps).

Trials
------

All trials ran the tree stage of the flow on run t7's placement in a scratch
folder and timed the registers at SS on placement parasitics. Figures are the
registers' earliest and latest arrival and their spread.

.. list-table:: Tree trials on run t7's placement (SS, placement parasitics)
   :header-rows: 1
   :widths: 8 58 34

   * - Trial
     - Tree
     - Registers
   * - A
     - stock builder, as in run t7
     - 517.3 to 624.3 ps (107.0)
   * - B
     - A with ``-balance_levels``
     - 517.3 to 624.3 ps (107.0)
   * - C
     - B with leaves of 20 pins over 20 um
     - 516.2 to 624.3 ps (108.1), 109 ps clock slew
   * - D
     - A with ``-no_insertion_delay``
     - 340.4 to 659.9 ps (319.5)
   * - E
     - A with gate clusters of 10 over 30 um
     - 507.6 to 611.3 ps (103.7)
   * - F
     - A with gate clusters of 4 over 20 um, balanced levels
     - 524.7 to 635.2 ps (110.6)
   * - P1
     - 83 gate clones, then each gate and leaf hung on the tree net that
       an estimate gave for the median
     - 558.4 to 649.7 ps (91.3)
   * - P5
     - P1 for all 406 roots, then feed sizes trimmed three times
     - 563.0 to 625.9 ps (62.9)
   * - P8
     - P5 aimed at the partitions' port registers (506 ps), the feed
       delay fitted by distance after each pass
     - diverged: 427.6 to 602.2 ps
   * - P9
     - no clones; pad buffers ahead of every root earlier than the median
     - 505.0 to 586.1 ps (81.1), H-tree built

Gate clones (P1) made the stock tree 37 ps later at both ends, since the
builder then balances 239 gate sinks instead of 156. Hanging roots on other
tree nets needs the delay from a net to the root, and that changed with every
move: a few dozen feeds on one upper net slowed its slew for all of them, and
the fitted delay came out at 80 ps even at zero distance. Pads leave the
tree above them as it is, so their delay holds from one round to the next.

The plan in the flow
--------------------

``flow/psr_top/clock_plan.tcl`` does the following in the tree stage:

* Before the tree, every clock gate is placed at the centroid of its
  registers (``plan_gates``). The clone step stays in the script but is
  off (``PSR_GATE_SPREAD`` beyond the die), for the reason above.
* After the tree and the H-tree, every clock gate and every leaf buffer of the
  ungated tree that drives registers only is a root. The target is the later
  of the partitions' port registers (taps plus the partition's insertion) and
  the 60th percentile of the top's register arrivals, since no root can be
  made earlier. Each root more than 8 ps early gets a chain of BUFx2 pads
  (14 ps each at SS) beside it, in two rounds, the second taking one pad off
  where the first went past the target.
* The branch balance that follows sets the H-tree's delay so that the top's
  boundary flops meet the partitions' port registers.
* The scan chains are stitched again by clock leaf
  (``restitch_top_chains_by_leaf`` in ``scripts/psr_top_scan.tcl``), so that
  only one step of a chain in about ten crosses leaves.

Run t8's tree stage on its own placement
----------------------------------------

From the stage's log (SS, placement parasitics)::

    [INFO FLW-0884] register clock plan target 509.9 ps at SS
    [INFO FLW-0881] 326 roots, means 478.6 to 555.3 ps, 10954 registers 478.3 to 556.1 ps, target 525.5 ps
    [INFO FLW-0882] round 0: 296 pads added, 0 removed, means 508.2 to 555.3 ps, registers 508.0 to 557.3 ps
    [INFO FLW-0882] round 1: 20 pads added, 88 removed, means 501.7 to 555.3 ps, registers 501.6 to 556.1 ps
    [INFO FLW-0863] taps 267.7 ps, partition insertion 242.2 ps, 502 boundary flops 528.3 ps, gap -18.4 ps
    [INFO FLW-0863] taps 285.4 ps, partition insertion 242.2 ps, 502 boundary flops 527.6 ps, gap -0.0 ps

The register spread fell from 77.8 ps to 54.5 ps before routing.

Run t9's tree stage
-------------------

Run t9 placed the top again with the sample buffers at their pins and the
grid of trial G12. Its tree left one gated group at 602.6 ps, 50 ps after the
next latest, and pads can only make roots later::

    [INFO FLW-0881] 325 roots, means 468.9 to 602.6 ps, 10954 registers 465.5 to 603.3 ps, target 520.7 ps
    [INFO FLW-0882] round 1: 13 pads added, 81 removed, means 502.8 to 602.6 ps, registers 502.2 to 603.3 ps

So the plan narrows the spread only as far as the latest root allows (101 ps
here, against 54.5 ps in run t8). A late root needs an earlier feed, which
the trials P1 to P8 could not estimate well enough; moving such a gate
nearer the tree's upper nets, or a clone for its far registers, is still to
try.
