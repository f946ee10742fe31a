====
Runs
====

One row a run of the flow. Slack is at the SS corner for setup and at FF for
hold, in ps, with ideal clocks before the tree is built and sign-off's
figures after routing. Area is standard
cells as placed, taps, fill and decap aside. A record of each run that decided
something is linked in the last column.

.. list-table::
   :header-rows: 1
   :widths: 8 10 12 10 8 8 10 8 8 18

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells
     - Record
   * - c1
     - channel
     - placement, P = 112
     - +140
     - 0
     - -65 (no repair yet)
     - not run
     - not run
     - 25,682
     - `channel_outline`_
   * - c2
     - channel
     - placement, P = 118
     - +140.6
     - 0
     - -60 (no repair yet)
     - not run
     - not run
     - 25,791
     - `channel_outline`_
   * - c3
     - channel
     - placement, P = 117
     - +136.8
     - 0
     - -62.7 (no repair yet)
     - not run
     - not run
     - 25,789
     - `channel_outline`_
   * - c4
     - channel
     - routed, GDS, whole sign-off run
     - -3.6
     - -5.1
     - -3.4
     - 0
     - 0
     - 29,826
     - `channel_first_route`_
   * - c5
     - channel
     - routed, ECO, GDS, whole sign-off run: SIGNOFF PASS
     - +8.1
     - 0
     - +5.7
     - 0
     - 0
     - 31,251
     - `channel_closure`_
   * - c6
     - channel
     - tree of 20-pin leaves, routed, ECO, whole sign-off run: OPEN (one clock pin at 83.1 ps TT slew)
     - +9.1
     - 0
     - +2.2
     - 0
     - 0
     - 31,423
     - `channel_tree`_
   * - c7
     - channel
     - c6's route, ECO with buffers at far clock pins, whole sign-off run: SIGNOFF PASS
     - +9.3
     - 0
     - +3.1
     - 0
     - 0
     - 31,441
     - `channel_tree`_
   * - t1
     - top
     - detailed placement failed
     - -
     - -
     - -
     - not run
     - not run
     - -
     - `top_placement`_
   * - t2
     - top
     - placement, stand-in partition views
     - -2.1
     - -2.1
     - -16.2 (SRAM inputs, no repair yet)
     - not run
     - not run
     - 46,971
     - `top_placement`_
   * - t3
     - top
     - global route; detailed route stopped
     - -122.2
     - -16,500
     - -129.1
     - 0
     - 11,104 (unfinished)
     - not counted
     - `top_first_pass`_
   * - t4
     - top
     - tree, c4's views
     - -36.5 (after tree)
     - -
     - -93.0 (hold cap 10%)
     - not run
     - not run
     - -
     - `top_second_pass`_
   * - t5, t6
     - top
     - tree; SRAM clock buffers
     - -36.2 (after tree)
     - -
     - -21.5
     - stopped
     - not run
     - -
     - `top_second_pass`_
   * - t7
     - top
     - routed, GDS, whole sign-off run
     - -128.7
     - -899
     - -97.0
     - 0
     - 384 (M6.W.2); router 0
     - 61,957
     - `top_second_pass`_
   * - t8
     - top
     - global route; not routed in detail (sample pins of u_ch0 and u_ch1)
     - -213.0 (global route, both corners)
     - -1,267
     - +10.8 (SS alone); FF not settled
     - 0
     - not run
     - -
     - `top_t8`_
   * - t9
     - top
     - routed, GDS, whole sign-off run (no ECO); sample buffers at the pins, grid G12, repair on the stage's global routes
     - -50.1
     - -422
     - -10.7
     - 0
     - 0 judged (router 0)
     - 53,046
     - `top_t8`_
   * - t11
     - top
     - routed, GDS, whole sign-off run: FAIL (netlist wrong from the scan restitch, wires' patches lost in the swap stage); sample pins of channels 0 and 1 where rows are
     - +13.4
     - 0
     - -0.6 (-21.0 at SS in the test modes)
     - 0
     - 36,421 and more (swap stage)
     - 53,535
     - `top_t11`_
   * - t12
     - top
     - routed, GDS; t11 with the restitch, swap-stage and test-session fixes; not signed off (its partition view was found optimistic); preview of OpenROAD's extraction
     - +6.8 (preview)
     - 0
     - +1.4 (preview)
     - 0
     - not run (router 0)
     - -
     - `top_t13`_
   * - t13
     - top
     - routed, GDS, whole sign-off run: OPEN (slack, electrical); t12 with the partition view carrying OCV and a 60 ps input slew budget
     - -4.4
     - -9.6
     - -1.1 (-7.1 at SS in the test modes)
     - 0
     - 0
     - 54,389
     - `top_t13`_
   * - c8
     - channel
     - budgets from t13's flat timing, from synthesis, ECO in two rounds, whole sign-off run: SIGNOFF PASS
     - +72.0
     - 0
     - +9.4
     - 0
     - 0
     - 31,269
     - `channel_c8`_
   * - c9
     - channel
     - c8 from the tree stage, clock entries in the SRAM channel, ECO in two rounds, whole sign-off run: SIGNOFF PASS
     - +29.4
     - 0
     - +11.0
     - 0
     - 0
     - 31,373
     - `channel_c9`_
   * - c10
     - channel
     - budgets from t15's flat timing (720, 650, 650 ps), from synthesis, ECO in two rounds, whole sign-off run: SIGNOFF PASS; own register skew 114.3 ps
     - +12.7
     - 0
     - +1.4
     - 0
     - 0
     - 32,181
     - `channel_c10`_
   * - c11
     - channel
     - c10 from the tree stage, each gate's registers split by side of the SRAMs, whole sign-off run: FAIL (FF hold -1.6 ps on one scan input); own register skew 73.0 ps
     - +17.3
     - 0
     - -1.6
     - 0
     - 0
     - 31,579
     - `channel_c10`_
   * - c12
     - channel
     - c11 from the detailed route, the ECO with hold pads where the repair refuses; whole sign-off run: SIGNOFF PASS; own register skew 72.6 ps
     - +3.8
     - 0
     - +7.3
     - 0
     - 0
     - 31,594
     - `channel_c12`_
   * - t14
     - top
     - t13's floorplan, c7 with the corrected fast view, held sample repeaters, whole sign-off run: OPEN (slack, electrical)
     - -38.6
     - -170.3
     - +3.4
     - 0
     - 0
     - 59,491
     - `top_t14`_
   * - t15
     - top
     - from synthesis on c8's views, slew repair in the last global route session, registers off branch nets, whole sign-off run: setup and hold met, open electrical (1 pin)
     - +5.3
     - 0
     - +8.7
     - 0
     - 0
     - 60,324
     - `top_t15`_
   * - t16
     - top
     - from synthesis on c9's views, slew passes after the last global route session, whole sign-off run: setup met, hold missed at FF (SRAM input) and in the test modes at SS (AXI input), open electrical (1 pin, a net in a partition's open edge strip)
     - +9.2
     - 0
     - -13.3 (FF), -37.5 (SS, test modes)
     - 0
     - 0
     - 60,492
     - `top_t16`_
   * - t17
     - top
     - from synthesis on c10's views, the partition's budget view in the flow, open edge strips obstructed, the plan's pin lines, t16's fixes; whole sign-off run: FAIL on levels only (no partition run in the build folder); levels passes alone with c10's run
     - +7.4
     - 0
     - +7.0
     - 0
     - 0
     - 61,023
     - `top_t17`_
   * - t17/c12
     - top
     - t17's layout with partition c12, GDS merged again; whole sign-off run: SIGNOFF PASS
     - +7.4
     - 0
     - +3.1
     - 0
     - 0
     - 61,023
     - `top_t17`_
   * - t18
     - top
     - from placement on c12's views by make alone; whole sign-off run: FAIL on clocks only (one register clock pin 63.8 ps at TT, 98 um from its leaf)
     - +12.8
     - 0
     - +7.2
     - 0
     - 0
     - 61,071
     - `top_t18`_
   * - t19
     - top
     - from synthesis on c12's views by make, far clock pins buffered and the min views read; stopped in the last global-route session (a flow script edited while it ran); logs to there equal t20's
     - 
     - 
     - 
     - 0
     - 
     - 
     - `make_signoff`_
   * - c13
     - channel
     - make signoff from an empty build folder: c12 again, byte for byte; whole sign-off run: SIGNOFF PASS; release run: SIGNOFF PASS; release 1.0; release run with the bench of release 1.0.1 (at 788809d): SIGNOFF PASS
     - +3.8
     - 0
     - +7.3
     - 0
     - 0
     - 31,594
     - `make_signoff`_
   * - t20
     - top
     - make signoff from an empty build folder, on c13: far clock pins buffered, min views in the hold repair; whole sign-off run: SIGNOFF PASS; own checks and budgets met; release run (at ab60c31): SIGNOFF PASS; release 1.0; release run with the bench of release 1.0.1 (at 788809d): SIGNOFF PASS
     - +6.6
     - 0
     - +7.5
     - 0
     - 0
     - 61,239
     - `make_signoff`_
   * - c14
     - channel
     - make from an empty build folder on a new machine: c13 again (same ECO lines and sign-off figures); whole sign-off run: SIGNOFF PASS; release run: SIGNOFF PASS
     - +3.8
     - 0
     - +7.3
     - 0
     - 0
     - 31,594
     - `rtl_mends_c14_t21`_
   * - t21
     - top
     - from synthesis on c14 with the trend and clear-order mends, 12 threads; first detailed route stopped (session end), second 2 h 0 min; first sign-off FAIL (FF hold -2.6 at an SRAM input), mended by the swap stage's hold session (one flop LVT to RVT); sign-off PASS (28); IR 1.45% / 1.53% on the staggered bump map
     - +6.3
     - 0
     - +6.0
     - 0
     - 0
     - 62,234
     - `rtl_mends_c14_t21`_

Trials that decided the grid and the register clock plan of run t8 ran on run
t7's databases and are recorded in `top_grid`_ and `top_clock_plan`_. Run t9e
(t9 with the ECO stage) and trial t10 (t9 with the lower partitions mirrored,
stopped at global route on 464 overflows on M6 and M7) are recorded in
`top_t8`_.

Function runs (bench, coverage, mutants) are recorded in `mutants`_. The gate
that CI runs on the placed partition is recorded in `ci_gate`_.

.. _channel_outline: channel_outline.rst
.. _channel_first_route: channel_first_route.rst
.. _channel_closure: channel_closure.rst
.. _top_second_pass: top_second_pass.rst
.. _channel_tree: channel_tree.rst
.. _top_t8: top_t8.rst
.. _top_t11: top_t11.rst
.. _top_t13: top_t13.rst
.. _top_t14: top_t14.rst
.. _top_t15: top_t15.rst
.. _channel_c8: channel_c8.rst
.. _channel_c9: channel_c9.rst
.. _top_t16: top_t16.rst
.. _channel_c10: channel_c10.rst
.. _channel_c12: channel_c12.rst
.. _top_t17: top_t17.rst
.. _top_t18: top_t18.rst
.. _make_signoff: make_signoff.rst
.. _top_grid: top_grid.rst
.. _top_clock_plan: top_clock_plan.rst
.. _top_placement: top_placement.rst
.. _top_first_pass: top_first_pass.rst
.. _mutants: mutants.rst
.. _ci_gate: ci_gate.rst
.. _rtl_mends_c14_t21: rtl_mends_c14_t21.rst
