# Dugong-PSR

Dugong-PSR is the cycle-by-cycle power statistics reducer of a four-channel power oscilloscope. Each channel takes a voltage/current probe pair at four samples per clock, finds the switching edges of the converter under test, and reduces every switching cycle to a raw record (energy, sums of squares, peaks, duty count) and a summary (mean power, Vrms, Irms, duty). The top merges the four summary streams in timestamp order, keeps per-channel histograms with percentiles and a min/max trend ring, and gives a host access over AXI4-Lite. It is built in ASAP7 at 1.0 GHz as a top level `psr_top` with four placements of one hardened partition `psr_channel`, 14 SRAMs in all.

![Placed top level](doc/img/psr_top_placed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), and the review table is [doc/design_review.rst](doc/design_review.rst).

## Status

Not signed off. Both levels are synthesized and placed on the planned floorplans; routing, the clock trees and the whole sign-off runs are the next work. The figures below come from commit 559b27e and the runs it records in [runs/](runs/README.rst), unless a row says otherwise.

Closed:
- The RTL of every unit at full size (`LANES` = 4), the Python reference model and the self-checking bench: 12 runs pass under `signoff run --only bench` at both levels, with 99.7% line and 99.6% branch coverage and 30 of 30 and 20 of 20 mutants caught on the top.
- Throughput: 4 samples per clock per channel, sustained, with no summary lost (workload run).
- The channel partition placed at 117 um with SS setup met with ideal clocks; the top placed with its keep-out, grid and pins; `signoff run --early` passes at both levels.
- The review cases of the plan and of the second review are in [doc/design_review.rst](doc/design_review.rst), each with the run that covers it.

Open (each in [signoff/pending](signoff/pending) with its figure):
- Clock trees (the top's H-tree), hold repair, routing, GDS and every layout, timing and deck check of `signoff`; flat timing, tap spread, insertion delay, skew, IR, hold-buffer area and SLVT share.
- The top's own logic is 46,971 cells as placed, about three times the estimate of 16,000; it stays inside the specification's synthesis bound (1.5 x 32,000).
- One channel mutant survives (the detector's hysteresis), with no better test yet.

## Targets and results

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sample rate per channel | lanes x 1 GS/s (4 GS/s) | 4.000 GS/s | bench `+test=workload`, `FIGURE gsps_per_channel` |
| Summaries lost at full rate | 0 | 0 | bench `+test=workload` |
| Lanes | 3 to 6, nearest 26,000 cells as placed | 4 (25,789 cells) | run c3 |
| Top cells | about 16,000 | 46,971 as placed | run t2 (open) |
| Partition utilization | 54% routed (52 to 56%) | 51.1% at placement, before the tree | run c3 (routed figure open) |
| Channels between partitions | at most 12 um | 10.008 um | top floorplan, commit 559b27e flow |
| Setup at placement, SS, ideal clocks | WNS no worse than -50 ps | channel +136.8 ps, top -2.1 ps | runs c3, t2 |
| Setup and hold, flat, both levels, extracted | met at SS and FF | not run | open |
| Port budgets (samples 400 ps, sync 550 ps, AXI 1.0 ns) | as written | in the SDC; `signoff --early` sdc passes | CI |
| Insertion delay | 600 ps clk, 700 ps axi_clk | not run | open |
| Skew | 100 ps | not run | open |
| Tap spread | 25 ps at SS and FF | not run | open |
| Hold buffers | at most 10% of cell area | not run | open |
| SLVT cells | at most 25% | not run | open |
| Static IR drop | 3% per rail (2% top, 1% partition) | not run | open |
| Coverage | 90% lines and branches | 99.7% / 99.6% | `signoff --only coverage`, top |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | `signoff --only mutants`, top |

## Running it

Tools: the `signoff` command (the project's sign-off; it must be on PATH), OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys with read_slang, Verilator 5, Icarus Verilog, Python 3.11 with pytest and docutils (`.ci/run` installs the Python packages).

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's tests, checks the documents, runs `signoff run --only lock,design,bench,mutants` at both levels, takes the channel partition through global placement with a gate on macros and supplies, and runs `signoff run --early` on the placed partition and on the top's synthesized netlist.

Other targets: `make bench` (bench only, both levels), `make channel-place`, `make channel-abstract`, `make top-place`, `make top-check`. `build/` should be a link to a folder outside the checkout (for example `/var/cache/psr-build`).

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
