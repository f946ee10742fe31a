# Dugong-PSR

Dugong-PSR is the cycle-by-cycle power statistics reducer of a four-channel power oscilloscope. Each channel takes a voltage/current probe pair at four samples per clock, finds the switching edges of the converter under test, and reduces every switching cycle to a raw record (energy, sums of squares, peaks, duty count) and a summary (mean power, Vrms, Irms, duty). The top merges the four summary streams in timestamp order, keeps per-channel histograms with percentiles and a min/max trend ring, and gives a host access over AXI4-Lite. It is built in ASAP7 at 1.0 GHz as a top level `psr_top` with four placements of one hardened partition `psr_channel`, 14 SRAMs in all.

![Placed top level](doc/img/psr_top_placed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), and the review table is [doc/design_review.rst](doc/design_review.rst).

## Status

Not signed off. The figures below come from the runs recorded in [runs/](runs/README.rst) on the flow of commit 2c5baa9 (partition) and of the commit after it (top first pass); the function figures from commit 8add67a.

Closed:
- The RTL of every unit at full size (`LANES` = 4), the Python reference model and the self-checking bench: 12 runs pass under `signoff run --only bench` at both levels, with 99.7% line and 99.6% branch coverage and 30 of 30 and 20 of 20 mutants caught on the top (the partition's own draw: 96.7% and 100%).
- Throughput: 4 samples per clock per channel, sustained, with no summary lost (workload run).
- The partition is routed to GDS at 117 um. Its first whole `signoff` run passes lock, design, size, bench, coverage, mutants, gate simulation, equivalence, RTL match, crossings, placement, macros, grid, routing, power, IR, DRC, LVS, corners, parasitics, sdc, constrained and exceptions.
- `signoff run --early` passes at both levels in CI; the four-state and scan shift simulations pass.

Open (each in [signoff/pending](signoff/pending) with its figure):
- Partition: setup -3.6 ps on 4 endpoints and hold -3.4 ps on 14 scan inputs, skew 101.6 ps, clock-pin slew on one gated branch, two scan-out port buffers. These wait for a scripted ECO on the routed database.
- Top: the first pass reached global routing without overflow, but with SS setup -122.2 ps, FF hold -129.1 ps and an H-tree of 548 ps from the pin to the taps; detailed routing was stopped. No routed top, no top sign-off run, no flat timing, IR sum or RTL freeze yet.
- The top's own logic is 46,971 cells as placed, about three times the estimate of 16,000; it stays inside the specification's synthesis bound (1.5 x 32,000).
- One channel mutant (the detector's hysteresis) survives in the partition's draw, with no better test yet.

## Targets and results

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sample rate per channel | lanes x 1 GS/s (4 GS/s) | 4.000 GS/s | bench `+test=workload` |
| Summaries lost at full rate | 0 | 0 | bench `+test=workload` |
| Lanes | 3 to 6, nearest 26,000 cells as placed | 4 (25,789 cells) | run c3 |
| Top cells | about 16,000 | 46,971 as placed | run t2 (open) |
| Partition utilization | 54% routed (52 to 56%) | 53.8% | run c4 |
| Channels between partitions | at most 12 um | 10.008 um | top floorplan |
| Setup at placement, SS, ideal clocks | WNS no worse than -50 ps | partition +136.8 ps, top -2.1 ps | runs c3, t2 |
| Setup and hold with extracted parasitics | met at SS and FF | partition -3.6 ps setup, -3.4 ps hold; top not routed | runs c4, t3 (open) |
| Flat timing over both levels | met at SS and FF | not run | open |
| Port budgets (samples 400 ps, sync 550 ps, AXI 1.0 ns) | as written | in the SDC; `signoff --early` sdc passes | CI |
| Insertion delay | 600 ps clk, 700 ps axi_clk | partition 284 ps; top pin to taps 548 ps | runs c4, t3 (open) |
| Skew | 100 ps | partition 101.6 ps; top registers about 132 ps | runs c4, t3 (open) |
| Tap spread | 25 ps at SS and FF | 0.4 ps at the tap buffers after CTS, not routed | run t3 (open) |
| Hold buffers | at most 10% of cell area | partition 6.15%; top not measured | run c4 |
| SLVT cells | at most 25% | partition 22.0%; top not measured | run c4 |
| Static IR drop | 3% per rail (2% top, 1% partition) | partition 0.34%; top not run | run c4 (open) |
| Coverage | 90% lines and branches | 99.7% / 99.6% | `signoff --only coverage`, top |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | `signoff --only mutants`, top |

## Running it

Tools: the `signoff` command (the project's sign-off; it must be on PATH, and only its SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys with read_slang, Verilator 5, Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`), Python 3.11 with pytest and docutils (`.ci/run` installs the Python packages).

The test command, which CI runs through `.ci/run`:

    make ci

It takes about 10 minutes on this machine. It runs the model's tests, checks the documents, runs `signoff run --only lock,design,bench,coverage,mutants` at both levels (coverage and mutants are judged there against the specification's bars), takes the channel partition through global placement with a gate on macros and supplies, and runs `signoff run --early` on the placed partition and on the top's synthesized netlist.

The whole build and sign-off runs outside CI:

    make -k signoff

It builds both levels from the committed files to GDS (the partition, its ECO stage and its views first, then the top), runs `signoff run --record` at each level, then the project's own measurements (`make measure`), the scan shift simulations at both levels, the four-state simulation with the partition's final netlist and the floorplan check on the routed partition. Each stage reruns only when the content of its inputs changes (`scripts/stamp.sh` keeps a hash of them under `build/stamps/`), so a fresh checkout beside an old build folder reruns nothing that it did not change. On this machine the partition takes about an hour and a half to its views and the top about two and a half hours, most of it in the top's clock tree stage and detailed routing. Stages can be run alone: `make channel-cts`, `channel-route`, `channel-eco`, `channel-final`, `channel-abstract`, `top-place`, `top-cts`, `top-grt`, `top-route`, `top-final`, and the checks `make bench`, `fourstate`, `scan-shift`, `measure`, `top-check`. `build/` should be a link to a folder outside the checkout (for example `/var/cache/psr-build`).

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
