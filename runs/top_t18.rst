===========================================================
Run t18: the top on c12, built by make in one build folder
===========================================================

Run t18 is the top built on partition run c12's views (`channel_c12`_), by
``make top-final`` in the build folder that held c12, at commit 35ce214.
Unlike t17 it ran every stage from the committed recipe, with no session or
stamp written by hand.

How it was run
--------------

The stamps of synthesis and floorplan were t17's, copied with t17's
databases into the build folder: c12's abstract LEF is byte for byte c10's,
and no input of those stages had changed, so make kept them. The placement,
tree and hold sessions read c12's budget view, FF view and port-register
insertion (260.2 ps, against c10's 263.7 ps), so make ran placement, the tree
stage, the global route stage (the committed sessions ``view slow fast
test_fast test_slow slow fast slow``, the last with the dont-use list), the
detailed route, the swap stage and the final stage: 42 min from placement
to the end of the global route stage, 1 h 15 min of detailed route (peak
32.3 GB), 2 h 03 min in all, beside c12's sign-off and own checks.

The plan of the register tree::

    [INFO FLW-0884] register clock plan target 528.6 ps at SS
    [INFO FLW-0882] round 1: 12 pads added, 211 removed, means 511.7 to 550.4 ps, registers 507.2 to 552.0 ps
    [INFO FLW-0863] taps 268.4 ps, partition insertion 260.2 ps, 502 boundary flops 529.9 ps, gap -1.3 ps

The sessions on the global routes (worst slack; hold at the session's corner):

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Session
     - Before
     - After
   * - 1 view
     - SS hold -25.4, FF hold -43.8 ps
     - FF hold +2.9 ps (318 buffers)
   * - 2 slow
     - setup -126.1 ps
     - setup -0.3, hold +16.4 ps
   * - 3 fast
     - hold +13.6 ps
     - +19.4 ps (2,262 buffers)
   * - 4, 5 test
     - +19.4 / +41.4 ps
     - +20.0 / +41.4 ps
   * - 6 slow
     - setup -134.2 ps
     - setup +0.1 ps
   * - 7 fast
     - hold +17.4 ps
     - +20.0 ps (1 buffer)
   * - 8 slow, last, dont-use list
     - setup +0.1 ps
     - slew repair: 328 pins, 521 buffers, setup -106.5 ps; after the
       setup repair and a second slew pass (+41.3% of the limit): setup
       +0.3 ps, hold +24.3 ps

Unlike t17's, the last session converged in one recipe: with the dont-use
list it found 328 slew pins left by the sessions before it (whose repairs
load the database without the list) and cleared them in two passes.
Global route: no overflow on any layer, 659,814 um.

The detailed route ended with 0 violations. The swap stage::

    [INFO FLW-9031] before the swaps, slow: setup WNS 4.4 ps TNS 0.0 ps, hold WNS 33.6 ps TNS 0.0 ps
    [INFO FLW-9050] 4.4 ps to u_ch3/scan_in[3]: place10905 BUFx3_ASAP7_75t_L to SLVT
    [INFO FLW-9031] after the swaps, slow: setup WNS 6.8 ps TNS 0.0 ps, hold WNS 33.6 ps TNS 0.0 ps

Sign-off
--------

``signoff run signoff/psr_top.toml -j 14 --record`` (the command of ``make
signoff-top`` with more jobs; sign-off 1.6d), at commit ae1c7d4, with c12's
sign-off run in the build folder::

    SIGNOFF FAIL psr_top (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record
    fail slew/func/TT: 63.799 ps (at most 60), u_trend.accumulator[181]$_SDFFE_PP0P_/CLK; 1 of 10954 pins over

the same in ``shift`` and ``capture``. Every other check passed: setup
+12.8 ps (SS, ``u_merge.slot_entry[3][31]``), hold +7.2 ps (FF), +33.6 ps in
the test modes at SS, no data pin over a slew limit, IR 1.49% (VDD) and
1.43% (VSS), DRC, LVS, routing, equivalence, gate simulation, levels.

The cause, read in the final database: the register sits at (185.1,
317.8) um in the north band, and the tree builder hung it on a leaf buffer
at (215.5, 249.5) um whose other loads (four ``u_relay.mark_in`` registers
and a dummy load) sit beside it, 98 um of Manhattan distance away. A session
on sign-off's TT extraction reads 16.2 ps at the leaf buffer's output and
18 ps at its near loads, and 63.8 ps at the far one, so the slew is the
wire's. The leaf buffer at SLVT (same footprint, no route change) reads
63.7 ps: no cure. The partition has the same rule in its ECO
(``buffer_far_clock_pins``, a buffer beside each register more than 20 um
from its leaf); the top's flow has none. On t18's final database 18 register
clock pins lie more than 40 um from their leaf buffer, 3 more than 60 um and
1 more than 80 um (t17: 17, 2 and 0), so t17 had the same exposure and did
not cross the limit. A buffer beside the far registers after the tree stage
(before routing) is the fix for the next top run; it was not made on t18,
since the top's only route-changing repair after the detailed route (its
ECO stage) routes every signal net again, and t17's layout, whose clock pins
meet the limit, was signed off with c12 instead (`top_t17`_).

Own scripts
-----------

On t18's final database with c12 and the extraction of t18's sign-off:
the floorplan check, ``make -k -j2 measure-hold-area-psr_top
measure-vt-share-psr_top measure-channels``, ``make scan-shift
SCAN_LEVEL=psr_top``, then ``make -k -j2 measure-clocks-flat measure-taps
measure-arrival-gap measure-clocks-psr_top``. Flat timing and the budget
table were not run on t18.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Item
     - t18 with c12
     - t17 with c12
   * - register skew over both levels, SS / FF
     - 75.0 / 59.4 ps
     - 76.6 / 61.0 ps
   * - insertion over both levels, SS / FF
     - 542.0 / 350.5 ps
     - 540.4 / 348.8 ps
   * - the top's own registers: insertion, skew (SS)
     - 542.0 ps, 59.3 ps
     - 540.1 ps, 55.4 ps
   * - ``axi_clk`` insertion, SS
     - 496.3 ps
     - 515.6 ps
   * - tap spread, SS / FF (late)
     - 2.46 / 1.94 ps
     - 3.94 / 3.48 ps
   * - boundary-flop gap, SS / FF (late)
     - 2.65 / 3.43 ps
     - 15.7 / 13.1 ps
   * - hold buffers, SLVT
     - 9.39%, 4.36%
     - 9.36%, 4.1%
   * - channels
     - 10.01 um
     - 10.01 um
   * - floorplan check
     - pass (pins inside the plan's lines, 20 chains traced)
     - pass
   * - scan shift, 20 chains (Verilator)
     - pass, 5,558 shift cycles, 170 s
     - pass, 5,548 shift cycles, 202 s

The far-pin buffer is not in the top's flow yet, and no top run has it.

.. _channel_c12: channel_c12.rst
.. _top_t17: top_t17.rst
