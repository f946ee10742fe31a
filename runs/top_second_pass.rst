=====================================
Top: clock tree and repair (t4 to t7)
=====================================

Runs t4 to t7 took the top from placement to global routing again at 8
threads, on the routed partition's views, to fix the clock tree before the
detailed route. Each run changed what the one before it showed.

H-tree and branch balance
-------------------------

In t3 the run from the root to the first trunk repeater was about 150 um of
unbuffered wire (171 ps at SS on the estimates), and each tap drove the placed
view's 475 fF ``clk`` pin. With two more repeaters on that run and the routed
view's 8 fF pin, the taps came to 267.5 ps at SS in t4, with the four taps
within 0.3 ps of each other.

The branch balance compared the taps with the view's ``min_clock_tree_path``,
which on the routed view comes from the early SRAM clocks. The partition's
abstract step now measures the mean insertion to its 325 port registers at
each corner and writes it beside the view (266.7 ps at SS for c4, 238.7 ps for
c5 after its ECO). Run t7 balanced against c5's figure and put two delay
buffers ahead of the H, so the taps sit at 302.2 ps and the gap to the top's
502 boundary flops (535.6 ps) is +5.9 ps on the estimates.

SRAM clocks
-----------

t4 joined each top SRAM's clock pin straight to a register-tree net, up to
126 um away. t5 gave each pin a BUFx4f by the feeding tree buffer, chosen by an
estimate of 22 ps plus 0.25 ps/um, which came out about 100 ps late at every
SRAM, and the histogram SRAMs' ``wd_in`` then missed hold by up to 130 ps on
global routes. From t6 on the buffer is a BUFx12f, the first choice is measured
and its error corrects the estimates of the others, and the six pins land
between 18 ps early and 21 ps late against their targets.

The spread of the top's own registers did not come from the SRAM pins. With
the clock wire RC that the tree was built with (M6), the 10,526 registers on
``clk`` arrive from 481 to 587 ps at SS; the stock builder puts the 154 clock
gates on a tree of their own, balances it against the ungated registers with
delay chains, and the gated groups' means spread from 484 to 584 ps. Most of
the hold misses are scan inputs between neighbours in different gate groups.

Timing repair
-------------

The flow's SDC leaves ``scan_en`` free, so it timed the scan inputs at 1 GHz
to the far partitions' ``scan_in`` pins (-180 ps at SS on ``u_ch3``). Those
paths only shift, at 10 ns in the shift mode, so the flow session now gives
them ten cycles; sign-off never reads that branch. The scan outputs of
``u_ch3`` cross the die to the west pins and missed the functional mode's
half-period budget by 80 ps; the tester does not sample them in that mode, and
their budget there is now a fifth of the period.

.. list-table::
   :header-rows: 1

   * - Item
     - t4
     - t6
     - t7
   * - Taps, SS
     - 267.5 ps
     - 267.7 ps
     - 302.2 ps
   * - Partition insertion used
     - 266.7 ps (c4)
     - 266.7 ps (c4)
     - 239.2 ps (c5)
   * - Hold buffers after the tree
     - 5,869 (cap 10%)
     - 7,857
     - 8,804 (cap 15%)
   * - After the tree's repair, SS setup / hold
     - -36.5 / -68.4 ps
     - -36.2 / -18.0 ps
     - -79.9 / -66.9 ps
   * - After the tree's repair, FF hold
     - -93.0 ps
     - -21.5 ps
     - -49.1 ps
   * - Global route, before repair
     - not run
     - stopped
     - SS -98.0 ps, FF hold -76.2 ps (TNS -30.7 ns)
   * - Global route, after repair
     - not run
     - stopped
     - SS -27.8 ps (TNS -105 ps), FF hold -40.1 ps (TNS -3.3 ns)
   * - Overflow
     - not run
     - stopped
     - 0

Run t7's repair on global routes added 86 buffers, resized 475 cells and
added 3,380 hold buffers before it reached its 5% cap. Its remaining setup
misses were the percentile unit's cumulative adders (``u_hist.u_percentile``)
and its hold misses scan inputs. The top's placement predates the flow-only
multicycle on the scan inputs, and its tree and routes predate the scan
budgets and fixes listed below.

Routing and sign-off (t7)
-------------------------

The detailed route took 73 minutes at 8 threads and ended with 0 violations
(15,757 after the first iteration, 1,569 after the second). Finishing and the
GDS merge with the partitions' GDS took 6 minutes. The first sign-off start
stopped at once: the balance step had named a delay buffer and its net alike
(``clock_tree_delay_0``), which Yosys refuses, and 26 supply pins of the
dont_touch tree buffers were on no net. A final hook now joins those pins and
renames such nets, and the tree scripts connect the supplies when they create
a buffer.

The whole sign-off run on the finished top (53 minutes at 8 threads, most of it
in DRC) passed lock, size, placement, design, grid, equivalence, RTL match,
bench, coverage, gate simulation, macros, corners, parasitics, routing, LVS,
power (126.9 mW), clocks and mutants. Its verdict is SIGNOFF FAIL, since the
pending rows that it no longer needed count as failures. What it found open:

.. list-table::
   :header-rows: 1

   * - Check
     - Finding
     - Cause and fix
   * - slack
     - SS setup -128.7 ps (13 endpoints), hold -115.6 ps at SS (234),
       -97.0 ps at FF (919)
     - Setup: the far partition's ``scan_in`` pins, which its view times in
       every mode, against half the period outside. The functional mode now
       gives the scan ports a fifth of the period, since the tester neither
       drives nor samples them there. Hold: the 20 worst paths in flat timing
       at SS and at FF all start at ``axi_clk`` registers and end on scan
       inputs of ``clk`` registers. The flow's two-corner sessions drop hold
       on ``axi_clk`` paths (the generated clock's latency mixes corners
       there), so no repair ever saw them, and the ``axi_clk`` registers sit
       some 100 ps ahead of the ``clk`` registers (434 ps against up to
       556 ps at SS). The fix is to balance the ``axi_clk`` tree to the
       ``clk`` registers and to repair those paths in one-corner sessions.
   * - electrical
     - 63 pins over the 320 ps slew limit at SS, worst 632 ps; ``scan_out[16]``
       without a port buffer
     - The repair on global routes ran no ``repair_design``; it does now. The
       top's own chain ends now get a port buffer after the tree.
   * - crossings
     - the two reset inputs had no ``[[crossing]]`` entry
     - entries written
   * - structure
     - ``s_axi_bresp[0]`` and ``s_axi_rresp[0]`` constant
     - they are, since the slave answers only OKAY or SLVERR; listed under
       ``[[allow]]``
   * - drc
     - 384 markers of M6.W.2 (M6 wider than 640 nm across); the deck ran on
       245 of 1,225 windows
     - By their coordinates the markers sit at crossings of the grid's M5 and
       M8 straps, where the M5-to-M8 via stacks land, so the wide M6 shapes
       are most likely the stacks' landing pads under the 1.6 um M8 straps.
       Not confirmed in the layout and not fixed.
   * - levels
     - the partition's last whole run fails
     - one clock pin's TT slew inside the partition, 0.77 ps over
   * - ir
     - VDD 4.31%, VSS 4.94% against 2%, worst over ``u_ch1`` and ``u_ch3``
     - One feed point per bump on M9, which is thin. With five points across
       each bump's 16 um pad, a later ``signoff run --only ir`` on the same
       layout read VDD 3.38% and VSS 3.88%, worst still over ``u_ch1`` and
       ``u_ch3``; more M8 and M9 straps over the partitions are the next step.

Own measurements on the routed levels (``make measure``):

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Limit
   * - Tap spread, SS / FF
     - 2.86 / 2.45 ps
     - 25 ps
   * - Top registers, SS: insertion, skew
     - 556.3 ps, 98.5 ps
     - 600 ps, 100 ps
   * - ``axi_clk`` insertion, SS
     - 434.5 ps
     - 700 ps
   * - Partition registers, SS: insertion, skew
     - 337.0 ps, 98.8 ps
     - 600 ps, 100 ps
   * - Arrival gap, top boundary against partition port flops, SS
     - 7.4 ps (late), 8.8 ps (early)
     - 30 ps
   * - Hold-buffer area, top / partition
     - 9.81% / 8.40%
     - 10%
   * - SLVT share, top / partition
     - 5.24% / 22.0%
     - 25%
   * - Channels between partitions
     - 10.01 um
     - 12 um

Flat timing, both netlists with their extracted parasitics in one session per
mode and corner:

.. list-table::
   :header-rows: 1

   * - Mode
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - func
     - -228.9 ps (24)
     - -115.6 ps (233)
     - +5.3 ps
     - -97.0 ps (1,050)
   * - shift
     - +454.1 ps
     - +10.5 ps
     - +475.2 ps
     - -24.5 ps (157)
   * - capture
     - +454.1 ps
     - -28.1 ps (9)
     - +475.2 ps
     - -35.4 ps (661)

The flat functional setup miss is the same scan input path as at sign-off,
ending on the first flop of a ``u_ch3`` chain, and was timed with the old
half-period budget. The flat hold misses are the top's scan inputs as at
sign-off. None of the reported paths ends inside a partition; the reports list
the 20 worst paths of each group, so partition endpoints further down the
list were not read.
