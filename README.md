# Dugong-PSR

Dugong-PSR is the cycle-by-cycle power statistics reducer of a four-channel power oscilloscope. Each channel takes a voltage/current probe pair at four samples per clock, finds the switching edges of the converter under test, and reduces every switching cycle to a raw record (energy, sums of squares, peaks, duty count) and a summary (mean power, Vrms, Irms, duty). The top merges the four summary streams in timestamp order, keeps per-channel histograms with percentiles and a min/max trend ring, and gives a host access over AXI4-Lite. It is built in ASAP7 at 1.0 GHz as a top level `psr_top` with four placements of one hardened partition `psr_channel`, 14 SRAMs in all.

![Routed top level, run t15 with partition c8: channel 0's sample pins on the south edge west of the lower left partition, channel 1's in the channel between the lower partitions](doc/img/psr_top_routed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), and the review table is [doc/design_review.rst](doc/design_review.rst).

## Status

RTL frozen, with one change after freeze (the percentile unit registers each bin word before adding it, for the top's SS setup; see the specification's floorplan section). **Not signed off.**

- The partition `psr_channel` is signed off. Its run of record is now **c9** (flow of commit 57e7382, sign-off configuration of af99a22; [runs/channel_c9.rst](runs/channel_c9.rst)): its whole `signoff` run gives SIGNOFF PASS (recorded in [runs/signoff.csv](runs/signoff.csv)), and its own clock report reads 62.1 ps of register skew. Run c9 is run c8 from the tree stage on, with a clock entry in the channel between the SRAMs for each gate and for `clk`. Run c8 (flow of commit 4e1f9db, [runs/channel_c8.rst](runs/channel_c8.rst)) closed the partition against port budgets written again from the flat timing of the top's run t13 (link inputs 640 ps and -10 ps, samples 620 ps and -10 ps, in place of 600/-60 and 500/-45), with a second ECO round on the first one's extraction, and passed sign-off, but its register skew was 101.6 ps against 100 ps.
- The top `psr_top` is not signed off. Its run of record is now **t15** (flow of commit 39a6ec0, partition c8 (no top is built on c9 yet), signed off at 39a6ec0 with sign-off 1.6d; [runs/top_t15.rst](runs/top_t15.rst)): its whole `signoff` run meets setup (+5.3 ps at SS) and hold (+8.7 ps at FF) in every mode and leaves one check open, a single cell pin over the slew limit. The run said `SIGNOFF FAIL psr_top: 27 passed; failed: slack; open: electrical`, where slack failed only because its pending row had nothing left to cover; with the row removed, `signoff run --only slack` on the same layout passes. Flat timing over both levels is met at SS and FF in every mode.

Figures below name their run: run t15 was built by the flow of commit 39a6ec0, signed off and measured at 39a6ec0 (the records after it), with partition c8; run c9 was built by the flow of commit 57e7382 and signed off there; run c8 was built by the flow of commit 4e1f9db and signed off at af99a22; run c7 by fbe0d94; run t14 by 9286dbd and 2f76272; run t9 by a454d99 and bad61b8; run t7 by 2362df4 and 80a0f09; the function figures are from commit c2256fb.

Closed:
- RTL of every unit at full size (`LANES` = 4), the Python reference model and the self-checking bench: 12 runs pass under `signoff run --only bench` at both levels, among them the review cases S5 and S6 (in `+test=pct`) and every reset case of the requirements (`+test=reset`, `+test=reset_sweep`); top coverage 100% of lines and 99.8% of branches, mutants 29 of 30 (the survivor forces a bit of `u_ch3`'s `chan_id` to 1, where it is tied to 1 already). Coverage and mutants are judged in CI.
- Throughput: 4 samples per clock per channel, sustained, with no summary lost (workload run).
- The partition (run c9): SIGNOFF PASS with setup +29.4 ps at SS, hold +11.0 ps at FF, 0 DRC markers, IR 0.32% (VDD) and 0.31% (VSS), utilization 54.9%; register skew 62.1 ps and insertion 307.2 ps at SS, hold buffers 8.5% of the cell area, SLVT 22.0%, scan shift of its 4 chains passes.
- The partition's timing view for the top (`scripts/psr_channel_abstract.tcl`, `scripts/psr_channel_model.tcl`): OCV added to each arc from a timed difference, setup arcs at the 60 ps input slew budget, hold arcs at a sharp edge, the budget as each data input's `max_transition`, clock-to-output arcs from the latest path at SS and TT and from the earliest at FF (commit 9057c98). On t14, built on it, the top's FF hold repair saw the partitions' outputs, and flat FF hold is met (t13: -15.2 ps).
- Top run t15 (sign-off): setup and hold in every mode at SS and FF, equivalence and RTL equivalence, gate simulation and the workload on the final netlist, routing (0 violations from the router), DRC, LVS with c8's partition, clocks, constraints and exceptions, macros and grid, IR.
- Flat timing over both levels (run t15 with c8, `flat_timing.tcl`): met in `func`, `shift` and `capture` at SS and FF (worst: `func` SS setup +5.3 ps, FF hold +8.7 ps).
- Top clock (run t15 with c8, `make measure`): the top's own register skew 56.6 ps at SS (t14: 130.7 ps, from one register that the stock tree hung on a branch net); tap spread 4.6 ps (SS) and 3.0 ps (FF); insertion 528.0 ps in the top and 576.4 ps over both levels for `clk`, 481.1 ps for `axi_clk` (SS); boundary flops against the partitions' port flops 10.0 ps (SS) and 12.6 ps (FF); hold buffers 9.4% of the top's cell area; SLVT 4.0%; channels 10.01 um.
- The top's scan shift simulation flushes all 20 chains on run t15's final netlist with the partitions' c8 netlist (Verilator, 5,550 shift cycles, 178 s).
- Top power grid: sign-off's static IR drop on t15 1.48% (VDD) and 1.42% (VSS) against 2%, 1.74% and 1.72% with c8's partition against 3% (`ir_budget.py`); no DRC marker in the rules sign-off judges (grid G12 of [runs/top_grid.rst](runs/top_grid.rst)).
- The four-state simulation (Icarus) leaves no control output unknown after reset, on the RTL and with the partitions as run c8's and as run c9's final netlist (1,236 cycles each).
- Hand-off views: `make -j2 views` built the 46 files of the manifest from runs c8 and t15 (manifest commit fbf23e2; not rebuilt on c9). The integration notes are [doc/integration.rst](doc/integration.rst), with the flat margin of every partition port group at each placement (t15 with c8).

Open (each in [signoff/pending](signoff/pending) with its figure):
- Top slew (run t15): one cell pin over 320 ps, `wire11309/A` 363.0 ps at SS. Its driver, a buffer that the last slew repair on the global routes added, drives 188 um round the upper partitions on M2 and M3, where the incremental route took the net after the repair had judged it on a straight wire. The flow now estimates again on those routes and repairs slew within 10% of the limit, with setup repaired after each pass (commit cfc40db; tried on t15's global route database, setup 0.0 ps after it); run t16 (partition c9, not routed yet) went through the global route stage with it: no pin within 10% of its limit after the stage's own routes, setup -0.0 ps and hold +19.4 ps on the flow's estimate, no overflow. t14's two pins (409.6 and 332.7 ps) are gone.
- Register skew over both levels (own clock report, 100 ps at SS): 107.0 ps on t15 with c8 (65.8 ps at FF), from c8's own spread (101.6 ps alone, u_ring's gated branch late). The top alone is at 56.6 ps, and partition run c9 alone at 62.1 ps; the two have not been measured together.
- Port budgets against flat timing (run t15 with c8, `func` at SS): link inputs -53.7 ps (`u_ch1` `cfg_wdata[0]`), `scan_in` -19.5 ps, `scan_out` -17.7 ps; samples within 0.05 ps of their 620 ps. Sign-off and flat timing are met, since c8 has room inside; the budgets are to be written again from these figures and the partition closed on them, then the top built again on it. c9's views differ from c8's: the port registers are clocked 31 ps later at SS, and the clock-to-output arcs of `mark_out` and `sum_valid` are up to 115 ps longer at SS ([runs/channel_c9.rst](runs/channel_c9.rst)).
- The top's own floorplan check on t15's final database fails two pin rules whose limits were written for the first floorplan (`smp3_*` up to x = 250.64 um against 250.0, west pins up to y = 249.32 um against 245.0; the keep-out now starts at 258 um). The check had not finished on routed databases before commit 8638455; on c9's final partition it passes.
- Whole `make signoff` from an empty build folder: not run end to end; both levels were built stage by stage through the same targets, and stages were adopted by hand after edits that did not concern them ([runs/top_t15.rst](runs/top_t15.rst), [runs/channel_c8.rst](runs/channel_c8.rst)).

## Targets and results

| Target | Limit | Measured | Run, source |
|---|---|---|---|
| Sample rate per channel | lanes x 1 GS/s (4 GS/s) | 4.000 GS/s | bench `+test=workload` |
| Summaries lost at full rate | 0 | 0 | bench `+test=workload` |
| Lanes | 3 to 6 | 4 | specification |
| Top's own cells | planned 47,000 (first estimate 16,000) | 47,058 synthesized (sign-off counts 47,048); 60,324 placed | t15, synthesis report and sign-off |
| Partition utilization | 52 to 56% routed | 54.9% | c9, sign-off |
| Partition outline | 13,689 um2 | 13,689 um2 | c9, sign-off goals |
| Channels between partitions | at most 12 um | 10.01 um | t15, `channel_widths.tcl` |
| Setup and hold, partition | met at SS and FF | +29.4 ps, +11.0 ps | c9, sign-off (PASS) |
| Setup and hold, top | met at SS and FF | setup +5.3 ps (SS), hold +8.7 ps (FF), every mode | t15 with c8, sign-off |
| Flat timing over both levels | met at SS and FF | func SS setup +5.3 ps, FF hold +8.7 ps; every mode met at SS and FF | t15 with c8, `flat_timing.tcl` |
| Clock-pin slew, partition | 60 ps at TT | 27.2 ps (sign-off's figure) | c9, sign-off |
| Slew at the partitions' data inputs | 60 ps (the partition's view) | met; one cell pin over 320 ps elsewhere (`wire11309/A` 363.0 ps) | t15, sign-off (open) |
| Insertion delay | 600 ps clk, 700 ps axi_clk | partition 307.2 ps (c8 337.8 ps); top 528.0 ps; flat 576.4 ps; axi_clk 481.1 ps (SS) | c9; t15 with c8, `clock_report.tcl` |
| Register skew | 100 ps over both levels | partition 62.1 ps (c9); both levels 107.0 ps with c8 (SS, miss), 65.8 ps (FF); top alone 56.6 ps (SS) | c9; t15 with c8, `clock_report.tcl` (open) |
| Tap spread | 25 ps at SS and FF | 4.6 ps (SS), 3.0 ps (FF) | t15, `tap_spread.tcl` |
| Top boundary flops against partition port flops | 30 ps | 10.0 ps (SS), 12.6 ps (FF) | t15 with c8, `arrival_gap.tcl` |
| Hold buffers | at most 10% of cell area | partition 8.5%; top 9.4% | c9; t15, `hold_area.tcl` |
| SLVT cells | at most 25% | partition 22.0%; top 4.0% | c8; t15, `vt_share.tcl` |
| Static IR drop | 1% partition, 2% top, 3% sum per rail | partition 0.32% / 0.31% (c9); top 1.48% / 1.42%; sum with c8 (0.27% / 0.29%) 1.74% / 1.72% | c9; t15, sign-off and `ir_budget.py` |
| DRC and LVS | clean | partition clean; top clean (DRC on the 245 of 1,225 windows that sign-off drew) | c9; t15 with c8, sign-off |
| Scan shift, all chains | flushed | partition 4 chains (c9), top 20 chains pass | c9; t15 netlist with c8 |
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
