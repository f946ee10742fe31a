# Dugong-PSR

Dugong-PSR is the cycle-by-cycle power statistics reducer of a four-channel power oscilloscope. Each channel takes a voltage/current probe pair at four samples per clock, finds the switching edges of the converter under test, and reduces every switching cycle to a raw record (energy, sums of squares, peaks, duty count) and a summary (mean power, Vrms, Irms, duty). The top merges the four summary streams in timestamp order, keeps per-channel histograms with percentiles and a min/max trend ring, and gives a host access over AXI4-Lite. It is built in ASAP7 at 1.0 GHz as a top level `psr_top` with four placements of one hardened partition `psr_channel`, 14 SRAMs in all.

![Routed top level, run t17 with partition c10: the four partitions in the south-east corner, the keep-out north-east, the top's SRAMs in the north band, the H-tree in red](doc/img/psr_top_routed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), and the review table is [doc/design_review.rst](doc/design_review.rst).

## Status

RTL frozen, with one change after freeze (the percentile unit registers each bin word before adding it, for the top's SS setup; see the specification's floorplan section). **The partition gives SIGNOFF PASS (c10); the top's run t17 passes every sign-off check in its whole run but levels, which passes alone once the partition's run is in place, so no whole run has said SIGNOFF PASS for the top yet**: own checks still miss register skew over both levels (118.4 ps at SS against 100 ps, from c10's own 114.3 ps) and one port budget's min side (0.6 ps), and no `make signoff` from an empty build folder has been run.

- The partition `psr_channel`: run of record **c10** (from synthesis at commit da2e8ca, its view sessions with the scripts of a40aa43; [runs/channel_c10.rst](runs/channel_c10.rst)), closed on port budgets written again from the flat timing of the top's run t15 (link and scan inputs 720 ps, samples 650 ps, scan outputs 650 ps in a group of their own; link outputs 600 ps; min budgets -10 and -60 ps). Its whole `signoff` run gives **SIGNOFF PASS** (setup +12.7 ps, hold +1.4 ps; recorded in [runs/signoff.csv](runs/signoff.csv)). Its own clock report misses: 114.3 ps of register skew at SS, because the builder centred `u_ring`'s gated tree over an SRAM. Run c11 (c10 from the tree stage, each gate's registers split by side of the SRAMs, commit 8bfc0fc, which main's flow now builds) reads 73.0 ps but missed FF hold at sign-off by 1.6 ps on one scan input, so it is not of record.
- The top `psr_top`: run of record **t17** (built at commit 7737d76 with the global route stage's sessions completed by hand to what cb54cc8 and c93b297 give, on c10's views; signed off at 3232379 with sign-off 1.6d; [runs/top_t17.rst](runs/top_t17.rst)). Its whole `signoff` run gives **SIGNOFF FAIL on levels only** (`27 passed; failed: levels`: the checkout's build folder held no run of the partition; with c10's run copied in, `signoff run --only levels` passes; a second whole run was stopped by the session's end) (setup +7.4 ps at SS, hold +7.0 ps at FF, +21.8 ps in the test modes at SS). It is the first top built with the partition's budget view, the partitions' open edge strips obstructed, the plan's pin lines, and the fixes of run t16's three misses ([runs/top_t16.rst](runs/top_t16.rst): a slew pin in an open strip, FF hold left by the last SS session, and AXI hold in the test modes).

Figures below name their run: run t17 was built as above and measured at 3232379 with c10; run c10 as above; run t16 at 9473560 (flow cfc40db) with c9, signed off and measured at ed906f0; run c9 by the flow of commit 57e7382; run t15 by 39a6ec0 with c8; the function figures are from commit c2256fb.

Closed:
- RTL of every unit at full size (`LANES` = 4), the Python reference model and the self-checking bench: 12 runs pass under `signoff run --only bench` at both levels, among them the review cases S5 and S6 (in `+test=pct`) and every reset case of the requirements (`+test=reset`, `+test=reset_sweep`); top coverage 100% of lines and 99.8% of branches, mutants 29 of 30 (the survivor forces a bit of `u_ch3`'s `chan_id` to 1, where it is tied to 1 already). Coverage and mutants are judged in CI.
- Throughput: 4 samples per clock per channel, sustained, with no summary lost (workload run).
- The partition (run c10): SIGNOFF PASS with setup +12.7 ps at SS, hold +1.4 ps at FF, 0 DRC markers, IR 0.33% (VSS) and 0.32% (VDD), utilization 55.4%; insertion 354.9 ps at SS, hold buffers 9.45% of the cell area, SLVT 22.0%, scan shift of its 4 chains passes (Icarus).
- The partition's timing views for the top: OCV added to each arc from a timed difference, setup arcs at the 60 ps input slew budget, hold arcs at a sharp edge, the budget as each data input's `max_transition`, clock-to-output arcs from the latest path at SS and TT and from the earliest at FF; and now a budget view at SS for the top's flow, whose setup and clock-to-output arcs take the partition's room above its budgets, so that the top is held to them (commit a40aa43).
- Top run t17 (sign-off, whole run): setup and hold in every mode at SS, TT and FF, no pin over a slew limit (t15 and t16 had one), equivalence and RTL equivalence, gate simulation and the workload on the final netlist, routing (0 violations from the router), DRC, LVS with c10's partition, clocks, constraints and exceptions, macros and grid, IR; levels alone.
- Flat timing over both levels (run t17 with c10, `flat_timing.tcl`): met in `func`, `shift` and `capture` at SS and FF (worst: `func` SS setup +7.4 ps, FF hold +3.6 ps).
- Port budgets against flat timing (run t17 with c10, worst of the four placements): every max side met (link inputs +87.6 ps, samples +34.4 ps, scan inputs +61.7 ps, scan outputs +61.3 ps, link outputs +315.3 ps in `func` at SS) and every min side but one (below).
- Top clock (run t17 with c10, `make measure`): the top's own register skew 55.4 ps at SS; tap spread 3.9 ps (SS) and 3.5 ps (FF); insertion 540.1 ps in the top and 579.8 ps over both levels for `clk`, 515.6 ps for `axi_clk` (SS); boundary flops against the partitions' port flops 13.3 ps (SS) and 9.96 ps (FF); hold buffers 9.36% of the top's cell area; SLVT 4.1%; channels 10.01 um.
- The top's floorplan check on t17's final database passes (pins inside the plan's lines, 20 scan chains traced), and the top's scan shift simulation flushes all 20 chains on it (Verilator, 5,548 shift cycles, 143 s).
- Top power grid: t17's whole run read 1.12% (VDD) and 1.16% (VSS) against 2%, but without the partitions' power (its levels check found no partition run), so these figures leave the partitions out and are not the top's IR; t16's 1.48% and 1.43% are the last with them.
- The four-state simulation (Icarus) leaves no control output unknown after reset, on the RTL and with the partitions as run c8's and as run c9's final netlist (1,236 cycles each); not run with c10's.
- Hand-off views: `make -j2 views` built the 46 files of the manifest from runs c8 and t15 (manifest commit fbf23e2); not rebuilt on c10 and t17. The integration notes are [doc/integration.rst](doc/integration.rst).

Open (each in [signoff/pending](signoff/pending) with its figure):
- Register skew over both levels (own clock report, 100 ps at SS): 118.4 ps on t17 with c10 (89.1 ps at FF), from c10's own 114.3 ps (`u_ring/hold[250]` at 354.9 ps). The top alone is at 55.4 ps. Run c11 fixes the partition's part (73.0 ps alone) but is not signed off (FF hold -1.6 ps on `scan_in[0]` to `u_link/sum_valid`, which its ECO's hold repair would not take).
- Port budgets, min side: `u_ch0`'s `sum_data[90]` needs its output held 60.6 ps after the mean, 0.6 ps past the -60 ps budget (SS, `func` and `capture`); flat hold is met. The flow's budget view holds only the max side.
- Whole `make signoff` from an empty build folder: not run end to end; both levels were built stage by stage through the same targets, in second checkouts, and t17's global route stage and stamps were completed by hand ([runs/top_t17.rst](runs/top_t17.rst)). The flow of main now builds c11's tree, not c10's.
- The sessions of the top's own repair scripts load the database without the stages' dont-use list, so their hold buffers are HB4xp67, which the list names (the last session on the global routes now applies it).

## Targets and results

| Target | Limit | Measured | Run, source |
|---|---|---|---|
| Sample rate per channel | lanes x 1 GS/s (4 GS/s) | 4.000 GS/s | bench `+test=workload` |
| Summaries lost at full rate | 0 | 0 | bench `+test=workload` |
| Lanes | 3 to 6 | 4 | specification |
| Top's own cells | planned 47,000 (first estimate 16,000) | 47,058 synthesized (sign-off counts 47,048); 61,023 placed | t15 synthesis report; t17, sign-off |
| Partition utilization | 52 to 56% routed | 55.4% | c10, sign-off |
| Partition outline | 13,689 um2 | 13,689 um2 | c10, sign-off goals |
| Channels between partitions | at most 12 um | 10.01 um | t17, `channel_widths.tcl` |
| Setup and hold, partition | met at SS and FF | +12.7 ps, +1.4 ps | c10, sign-off (PASS) |
| Setup and hold, top | met at SS and FF | setup +7.4 ps (SS), hold +7.0 ps (FF), +21.8 ps (test modes, SS) | t17 with c10, sign-off |
| Flat timing over both levels | met at SS and FF | func SS setup +7.4 ps, FF hold +3.6 ps; every mode met at SS and FF | t17 with c10, `flat_timing.tcl` |
| Clock-pin slew, partition | 60 ps at TT | met (sign-off electrical) | c10, sign-off |
| Slew at the partitions' data inputs and cell pins | 60 ps and 320 ps | met | t17, sign-off electrical |
| Insertion delay | 600 ps clk, 700 ps axi_clk | partition 354.9 ps; top 540.1 ps; flat 579.8 ps; axi_clk 515.6 ps (SS) | c10; t17 with c10, `clock_report.tcl` |
| Register skew | 100 ps over both levels | both levels **118.4 ps** (SS, miss), 89.1 ps (FF); partition c10 alone 114.3 ps (c11 73.0 ps); top alone 55.4 ps | t17 with c10, `clock_report.tcl` (open) |
| Tap spread | 25 ps at SS and FF | 3.9 ps (SS), 3.5 ps (FF) | t17, `tap_spread.tcl` |
| Top boundary flops against partition port flops | 30 ps | 13.3 ps (SS), 9.96 ps (FF) | t17 with c10, `arrival_gap.tcl` |
| Port budgets against flat timing | every group met at each placement | max side met (worst +34.4 ps, samples); min side -0.6 ps (`u_ch0` `sum_data[90]`) | t17 with c10, `budget_margins.tcl` (open) |
| Hold buffers | at most 10% of cell area | partition 9.45%; top 9.36% | c10; t17, `hold_area.tcl` |
| SLVT cells | at most 25% | partition 22.0%; top 4.1% | c10; t17, `vt_share.tcl` |
| Static IR drop | 1% partition, 2% top, 3% sum per rail | partition 0.32% / 0.33% (c10); top 1.48% / 1.43% and sum 1.80% / 1.74% (t16; t17's run left the partitions' power out) | c10; t17, sign-off and `ir_budget.py` |
| DRC and LVS | clean | partition clean; top clean (DRC on the windows that sign-off drew) | c10; t17 with c10, sign-off |
| Scan shift, all chains | flushed | partition 4 chains (c10), top 20 chains pass | c10; t17 netlist with c10 |
| Coverage | 90% lines and branches | 100% / 99.8% (top) | sign-off coverage run on c2256fb |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 (top) | c2256fb |

![IR drop of run t7's top with the grid before trial G12, VSS, 0 to 35 mV from blue to red](doc/img/psr_top_ir_t7_vss.png)

## Running it

Tools: the `signoff` command (the project's sign-off; it must be on PATH, and only its SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys with read_slang, Verilator 5.046 or later (the top's scan simulation builds with `-fno-dfg-scoped`, which 5.032 does not know), Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`), Python 3.11 with pytest and docutils (`.ci/run` installs the Python packages).

The test command, which CI runs through `.ci/run`:

    make ci

It takes about 15 minutes on this machine, in an empty build folder of its own under `/var/cache` for every run (`.ci/run` makes it). It runs the model's tests, checks the documents, runs `signoff run --only lock,design,bench,coverage,mutants` at both levels (coverage and mutants are judged there against the specification's bars), takes the channel partition through global placement with a gate on macros and supplies, and runs `signoff run --early` on the placed partition and on the top's synthesized netlist.

The whole build and sign-off runs outside CI:

    make -k signoff

It builds both levels from the committed files to GDS (the partition, its ECO stage (two rounds, the second on the first one's extraction) and its views first, each view in two sessions a corner, then the top, whose tree stage is followed by repair sessions of one corner each, and its global routes by a hold repair with both corners in the hold view and then sessions of one corner each, the test modes' among them; the top's ECO stage runs only with `PSR_TOP_ECO=1`, and a stage of threshold-voltage swaps, which changes no placement or route, follows the detailed route), runs `signoff run --record` at each level, then the project's own measurements (`make measure`), the scan shift simulations at both levels (Icarus for the partition, Verilator for the top with the four partitions' netlists), the four-state simulation with the partition's final netlist, the floorplan check on the routed partition, and the hand-off views (`make views`, into `build/handoff/`, described in [doc/integration.rst](doc/integration.rst)). Each stage reruns only when the content of its inputs changes (`scripts/stamp.sh` keeps a hash of them under `build/stamps/`), so a fresh checkout beside an old build folder reruns nothing that it did not change. On this machine the partition takes about an hour and a half to its views and the top about two and a half hours, most of it in the top's clock tree stage and detailed routing. Stages can be run alone: `make channel-cts`, `channel-route`, `channel-eco`, `channel-final`, `channel-abstract`, `top-place`, `top-cts`, `top-grt`, `top-route`, `top-eco`, `top-swap`, `top-final`, and the checks `make bench`, `fourstate`, `scan-shift`, `measure`, `top-check`. `build/` should be a link to a folder outside the checkout (for example `/var/cache/psr-build`).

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
