=========================
Channel: first routed run
=========================

Run c4 took the 117 um partition of c3 through the clock tree, hold repair,
global and detailed routing, fill and GDS at 6 threads, then through the
whole ``signoff`` run (``build/psr_channel/signoff_first``, 11 minutes).

The tree is built from the ``clk`` pin at the middle of the west edge with
BUFx12 LVT buffers, the clock wire RC of M5 and clusters of 30 sinks within
30 um. The SRAM clock pins are taken off the net before the tree and hung
after it on a tree net chosen by measured arrival, behind a buffer of their
own. The first try searched too few nets and hung one SRAM 70 ps late, which
took 4,993 hold buffers. With the search over every tree buffer the SRAMs
lead the registers by 55 to 64 ps at SS and 34 to 40 ps at FF. Setup on the
link inputs then read -9.5 ps: their port flops sit 45 ps after the mean
arrival and hold repair had padded them with a 10 ps margin. A 5 ps margin
left 3,177 hold buffers after the tree and +8.9 ps of setup.

Global routing had no overflow (M2 to M5 at 22.5%). Detailed routing went
from 7,016 violations after the first pass to 324, 4 and 0. SLVT cells were
24.9% of the routed cells; the final stage swaps SLVT cells with more than
100 ps of setup slack for their LVT twins (871 cells), which left 22.0%.
Two starts of the sign-off run stopped early and the final stage was run
again: Yosys refused a netlist in which a net had the name of its buffer,
and the two SRAM clock buffers, marked dont_touch, missed the supply
connection.

.. list-table::
   :header-rows: 1

   * - Item
     - c4
     - Limit
   * - Setup, SS (sign-off)
     - -3.6 ps, 4 of 9,533 endpoints, TNS -5.1 ps
     - 0
   * - Hold, FF (sign-off)
     - -3.4 ps, 14 scan SI pins, TNS -18.0 ps
     - 0
   * - Overflow at global route
     - 0
     - 0
   * - Router violations, DRC markers
     - 0, 0 (11,316 in rules that stock blocks also break)
     - 0
   * - Utilization (cells, taps, macros over core)
     - 53.8%
     - 52 to 56%
   * - Cells as placed
     - 29,826
     -
   * - Hold buffers
     - 3,564, 259.8 um2, 6.15% of cell area
     - 10%
   * - SLVT share
     - 22.0%
     - 25%
   * - Clock latency, SS (sign-off, with the SDC's driving cell)
     - 283.7 ps
     - 300 ps (tap to register budget)
   * - Skew (sign-off)
     - 101.6 ps
     - 100 ps
   * - Clock-pin slew, TT
     - 127.7 ps on 42 pins
     - 60 ps
   * - Static IR drop, power
     - 0.34%, 19.3 mW
     - 1%

The sign-off run failed on slack, clocks, electrical, structure and record.
The lines from its report::

    setup/func/SS: -0.003613 ns, cfg_wdata[25] to u_config/write_data[25]$_DFF_P_/D; 4 of 9533 endpoints miss
    hold/func/FF: -0.003435 ns, u_normalize/out_ts[39]$_DFFE_PP_/QN to u_link/u_fifo/store[2][20]$_DFFE_PP_/SI; 14 of 9533 endpoints miss
    slew/func/TT: 127.72 ps (at most 60), u_normalize/g_divider[1].remainder[13]$_DFFE_PP_/CLK; 42 of 4631 pins over
    slew/func/SS: 17 pins over; worst u_normalize/g_divider[2].remainder[0]$_DFFE_PP_/SI 0.3552 ns (at most 0.32)
    port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[2], scan_out[3]
    unread_input: cfg_wdata[28], cfg_wdata[29], cfg_wdata[30], cfg_wdata[31]

The unread inputs are the bits above the widest channel register field; the
configuration now lists them with that reason, and ``--only structure``
passes. The rest is open in ``signoff/pending``. The causes we see: the
tree builder puts the 19 clock gates on its macro tree and balances them with
16 delay buffers, which leaves the slow leaves of the normalizer's gated
branch; the last flops of chains 2 and 3 drive their ports directly; and the
5 ps hold margin was too small for the scan SI paths. Every other check of
the run passed: lock, design, size, bench, coverage (100% and 100%),
mutants (96.7%, control 100%), gatesim, equivalence, RTL match, crossings,
placement, macros, grid, routing, power, IR, DRC, LVS, corners, parasitics,
sdc, constrained and exceptions. The next run repairs the listed paths by a
scripted ECO on the routed database.
