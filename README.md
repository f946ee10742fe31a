# Dugong-PSR

Dugong-PSR is the cycle-by-cycle power statistics reducer of a four-channel power oscilloscope. Each channel takes a voltage/current probe pair at four samples per clock, finds the switching edges of the converter under test, and reduces every switching cycle to a raw record (energy, sums of squares, peaks, duty count) and a summary (mean power, Vrms, Irms, duty). The top merges the four summary streams in timestamp order, keeps per-channel histograms with percentiles and a min/max trend ring, and gives a host access over AXI4-Lite. It is built in ASAP7 at 1.0 GHz as a top level `psr_top` with four placements of one hardened partition `psr_channel`, 14 SRAMs in all.

![Routed top level](doc/img/psr_top_routed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), and the review table is [doc/design_review.rst](doc/design_review.rst).

## Status

RTL frozen (see the specification's floorplan section for the outline it gives). Not signed off. Both levels are routed to GDS and have had a whole `signoff` run; the figures below come from runs c5 (partition, after its ECO) and t7 (top) on the flow of commits 2362df4 (top placement, tree and routes) and 80a0f09 (partition ECO and the top's final hook), and from `make measure` on those layouts. The function figures are from commit dd4842e.

Closed:
- The RTL of every unit at full size (`LANES` = 4), the Python reference model and the self-checking bench: 12 runs pass under `signoff run --only bench` at both levels, with 99.7% line and 99.6% branch coverage on the top and 100%/100% on the partition; mutants 30 of 30 and 20 of 20 at both levels. Coverage and mutants are judged in CI.
- Throughput: 4 samples per clock per channel, sustained, with no summary lost (workload run).
- The partition, routed at 117 um and repaired by a scripted ECO on the routed database, passes every sign-off check but one clock pin's TT slew (60.77 ps against 60 ps). A sign-off run of the same partition after its first ECO gave SIGNOFF PASS; that ECO had hung one register 100 ps early, which our own skew report caught, and the corrected ECO moved one clock pin over the slew limit by 0.77 ps.
- The top is routed to GDS with 0 router violations, the partitions' GDS merged. Its tap spread (2.9 ps), insertion delay (556 ps at SS), register skew (98.5 ps), hold-buffer area (9.8%), SLVT share (5.2%) and channel widths (10.01 um) meet their targets by our own scripts.
- Scan: four chains in each partition and four of the top's own, 20 at the top's pins; the scan shift simulation passes on the partition's final netlist.
- The four-state simulation (Icarus) leaves no control output unknown after reset, from an unknown start, on the RTL and with the four partitions as their final netlist.

Open (each in [signoff/pending](signoff/pending) with its figure):
- Top DRC: 384 markers of one rule (M6 wider than 640 nm), at crossings of the grid's M5 and M8 straps, most likely the M5-to-M8 via stacks' landing pads.
- Top IR drop: 4.31% (VDD) and 4.94% (VSS) against 2% in the whole run, with one feed point per bump; with five feed points across each bump's 16 um pad (now in the configuration) a later `signoff run --only ir` read 3.38% and 3.88%, still worst over the east partitions.
- Top timing at sign-off: hold misses on 234 endpoints at SS and 919 at FF (worst -116 ps at SS, -97 ps at FF), mostly on scan inputs, and the 20 worst paths in flat timing start at `axi_clk` registers (below); SS setup -129 ps on the far partition's scan inputs in functional mode; 63 pins over the slew limit at SS, and one scan output without a port buffer. The constraint and flow fixes for the scan ports, the slew repair and the port buffer are committed but the top has not been rebuilt with them.
- Two reset crossings and two constant AXI response bits now have their entries in the configuration, written after the top's run.
- Flat timing over both levels misses hold in the functional mode at SS and FF, and in the shift and capture modes at FF (see runs/top_second_pass.rst); register skew over both levels is 126.6 ps against 100 ps, since the partitions' registers (up to 584 ps) run later than the top's (458 to 556 ps).
- The top's scan shift simulation (Icarus, about 190,000 cells with the partitions) did not finish within its 40-minute limit, so the top's chains are traced but not flushed.
- The worst top hold paths all start at `axi_clk` registers, whose tree runs about 100 ps ahead of the `clk` registers; the flow's two-corner sessions leave `axi_clk` hold to sign-off, so nothing repaired them.
- The top's own logic is about 47,000 cells before the tree and repair, about three times the estimate of 16,000; it stays inside the specification's synthesis bound (1.5 x 32,000).

## Targets and results

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sample rate per channel | lanes x 1 GS/s (4 GS/s) | 4.000 GS/s | bench `+test=workload` |
| Summaries lost at full rate | 0 | 0 | bench `+test=workload` |
| Lanes | 3 to 6, nearest 26,000 cells as placed | 4 (25,789 cells) | run c3 |
| Top cells | about 16,000 | 47,058 synthesized, 61,957 routed | runs t7 (open) |
| Partition utilization | 54% routed (52 to 56%) | 54.6% | run c5, sign-off and `check_floorplan.tcl` |
| Channels between partitions | at most 12 um | 10.01 um | run t7, `channel_widths.tcl` |
| Setup and hold, partition, extracted | met at SS and FF | +7.6 ps setup, +5.8 ps hold | run c5, sign-off |
| Setup and hold, top, extracted | met at SS and FF | SS setup -129 ps, hold -116 ps (SS), -97 ps (FF) | run t7, sign-off (open) |
| Flat timing over both levels | met at SS and FF | func: SS setup -229 ps, hold -116 ps (SS), -97 ps (FF) | run t7, `flat_timing.tcl` (open) |
| Port budgets (samples 400 ps, sync 550 ps, AXI 1.0 ns) | as written | met at both levels | runs c5, t7, sign-off |
| Insertion delay | 600 ps clk, 700 ps axi_clk | partition 337 ps; top registers 556 ps, axi_clk 435 ps; flat 584 ps | runs c5, t7, `clock_report.tcl` |
| Skew | 100 ps over all registers of both levels | partition 98.8 ps and top 98.5 ps alone; 126.6 ps over both levels | runs c5, t7, `clock_report.tcl` (open) |
| Tap spread | 25 ps at SS and FF | 2.9 ps (SS), 2.5 ps (FF) | run t7, `tap_spread.tcl` |
| Top boundary flops against partition port flops | 30 ps | 7.4 ps late, 8.8 ps early (SS) | run t7, `arrival_gap.tcl` |
| Hold buffers | at most 10% of cell area | partition 8.4%; top 9.8% | runs c5, t7, `hold_area.tcl` |
| SLVT cells | at most 25% | partition 22.0%; top 5.2% | runs c5, t7, `vt_share.tcl` |
| Static IR drop | 3% per rail (2% top, 1% partition) | partition 0.28%; top 4.31% (VDD), 4.94% (VSS); sum 4.58% and 5.22% | runs c5, t7, sign-off and `ir_budget.py` (open) |
| DRC and LVS | clean | partition clean; top LVS clean, 384 markers of M6.W.2 at M5/M8 strap crossings | runs c5, t7, sign-off (open) |
| Coverage | 90% lines and branches | 99.7% / 99.6% (top), 100% / 100% (partition) | sign-off, CI |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 at both levels | sign-off, CI |

## Running it

Tools: the `signoff` command (the project's sign-off; it must be on PATH, and only its SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys with read_slang, Verilator 5.046 or later (the top's scan simulation builds with `-fno-dfg-scoped`, which 5.032 does not know), Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`), Python 3.11 with pytest and docutils (`.ci/run` installs the Python packages).

The test command, which CI runs through `.ci/run`:

    make ci

It takes about 15 minutes on this machine, in an empty build folder of its own under `/var/cache` for every run (`.ci/run` makes it). It runs the model's tests, checks the documents, runs `signoff run --only lock,design,bench,coverage,mutants` at both levels (coverage and mutants are judged there against the specification's bars), takes the channel partition through global placement with a gate on macros and supplies, and runs `signoff run --early` on the placed partition and on the top's synthesized netlist.

The whole build and sign-off runs outside CI:

    make -k signoff

It builds both levels from the committed files to GDS (the partition, its ECO stage and its views first, then the top, whose tree stage and global routes are followed by repair sessions of one corner each), runs `signoff run --record` at each level, then the project's own measurements (`make measure`), the scan shift simulations at both levels (Icarus for the partition, Verilator for the top with the four partitions' netlists), the four-state simulation with the partition's final netlist, the floorplan check on the routed partition, and the hand-off views (`make views`, into `build/handoff/`, described in [doc/integration.rst](doc/integration.rst)). Each stage reruns only when the content of its inputs changes (`scripts/stamp.sh` keeps a hash of them under `build/stamps/`), so a fresh checkout beside an old build folder reruns nothing that it did not change. On this machine the partition takes about an hour and a half to its views and the top about two and a half hours, most of it in the top's clock tree stage and detailed routing. Stages can be run alone: `make channel-cts`, `channel-route`, `channel-eco`, `channel-final`, `channel-abstract`, `top-place`, `top-cts`, `top-grt`, `top-route`, `top-final`, and the checks `make bench`, `fourstate`, `scan-shift`, `measure`, `top-check`. `build/` should be a link to a folder outside the checkout (for example `/var/cache/psr-build`).

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level testbench and simulation models of the SRAMs and the clock gate |
| model/ | Python reference model and the generator of tests/cases/ |
| tests/ | generated cases and the model's own tests |
| constraints/ | SDC for each level and mode |
| flow/ | OpenROAD-flow-scripts settings and the project's Tcl hooks |
| scripts/ | own checks and measurements |
| signoff/ | sign-off configurations, locked limits, open items |
| runs/ | table of runs and a record of each run that decided something |
| doc/ | specification, interface, review |
