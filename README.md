# Dugong-PSR

Dugong-PSR is the cycle-by-cycle power statistics reducer of a four-channel power oscilloscope. Each channel takes a voltage/current probe pair at four samples per clock, finds the switching edges of the converter under test, and reduces every switching cycle to a raw record (energy, sums of squares, peaks, duty count) and a summary (mean power, Vrms, Irms, duty). The top merges the four summary streams in timestamp order, keeps per-channel histograms with percentiles and a min/max trend ring, and gives a host access over AXI4-Lite. It is built in ASAP7 at 1.0 GHz as a top level `psr_top` with four placements of one hardened partition `psr_channel`, 14 SRAMs in all.

![Routed top level, run t17 (the layout signed off with partition c12): the four partitions in the south-east corner, the keep-out north-east, the top's SRAMs in the north band, the H-tree in red](doc/img/psr_top_routed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), and the review table is [doc/design_review.rst](doc/design_review.rst).

## Status

RTL frozen, with one change after freeze (the percentile unit registers each bin word before adding it, for the top's SS setup; see the specification's floorplan section). **Both levels give SIGNOFF PASS: the partition on run c12 and the top on run t17 with c12's partition** (whole sign-off runs at 35ce214 and ae1c7d4, sign-off 1.6d). Register skew over both levels now meets its 100 ps (76.6 ps at SS). Open: one port budget's min side (6.2 ps), the top's clock-pin slew on run t18 (the top that `make` built on c12; one pin, 3.8 ps over at TT), and no `make signoff` from an empty build folder has been run.

- The partition `psr_channel`: run of record **c12** ([runs/channel_c12.rst](runs/channel_c12.rst)): run c11's tree (each gate's registers grouped by side of the SRAMs, commit 8bfc0fc, on c10's placement, from synthesis at da2e8ca) and an ECO whose new pads take the hold misses that the hold repair refused (commit 4554cf2). Its whole `signoff` run at 35ce214 gives **SIGNOFF PASS** (setup +3.8 ps at SS, hold +7.3 ps at FF); its own register skew is 72.6 ps (c10: 114.3 ps).
- The top `psr_top`: run of record **t17 with c12** ([runs/top_t17.rst](runs/top_t17.rst)): t17's layout (built at 7737d76 on c10's views, the global route stage's sessions completed by hand to what cb54cc8 and c93b297 give) with c12's partition, its GDS merged again by the final stage. c12's abstract LEF is byte for byte c10's and its port registers sit 3.5 ps earlier. Its whole `signoff` run at ae1c7d4 with c12's run in the build folder gives **SIGNOFF PASS** (setup +7.4 ps at SS, hold +3.1 ps at FF, +21.8 ps in the test modes at SS). With c10 the same layout gave SIGNOFF PASS (third whole run, at fb71f8d).
- Run t18 ([runs/top_t18.rst](runs/top_t18.rst)) is the top that `make top-final` built on c12 in the same build folder with no hand step (at 35ce214): **SIGNOFF FAIL on clocks only** (one register clock pin at 63.8 ps against 60 ps at TT, 98 um from its leaf buffer); setup +12.8 ps, hold +7.2 ps, flat register skew 75.0 ps (SS) and 59.4 ps (FF).

Figures below name their run: run c12 as above, measured at 35ce214; t17 with c12 signed off at ae1c7d4 and measured at fb71f8d (flat timing, skew, budgets, on its sign-off extraction of the same layout) and ae1c7d4 (taps, gap, scan, IR sum); t18 signed off and measured at ae1c7d4; run c10 from synthesis at da2e8ca; run t16 at 9473560 (flow cfc40db) with c9; run t15 by 39a6ec0 with c8; the function figures are from commit c2256fb.

Closed:
- RTL of every unit at full size (`LANES` = 4), the Python reference model and the self-checking bench: 12 runs pass under `signoff run --only bench` at both levels, among them the review cases S5 and S6 (in `+test=pct`) and every reset case of the requirements (`+test=reset`, `+test=reset_sweep`); top coverage 100% of lines and 99.8% of branches, mutants 29 of 30 (the survivor forces a bit of `u_ch3`'s `chan_id` to 1, where it is tied to 1 already). Coverage and mutants are judged in CI.
- Throughput: 4 samples per clock per channel, sustained, with no summary lost (workload run).
- The partition (run c12): SIGNOFF PASS with setup +3.8 ps at SS, hold +7.3 ps at FF, 0 DRC markers, IR 0.30% (VDD) and 0.29% (VSS), utilization 55.1%; register skew 72.6 ps and insertion 316.0 ps at SS, hold buffers 8.74% of the cell area, SLVT 22.0%, scan shift of its 4 chains passes (Icarus), floorplan check passes.
- The partition's timing views for the top: OCV added to each arc from a timed difference, setup arcs at the 60 ps input slew budget, hold arcs at a sharp edge, the budget as each data input's `max_transition`, clock-to-output arcs from the latest path at SS and TT and from the earliest at FF; and a budget view at SS for the top's flow, whose setup and clock-to-output arcs take the partition's room above its budgets, so that the top is held to them on the max side (commit a40aa43).
- Top sign-off (t17 with c12, whole run): setup and hold in every mode at SS, TT and FF, no pin over a slew limit and no clock pin over 60 ps at TT (worst 39.0 ps), equivalence and RTL equivalence, gate simulation and the workload on the final netlist, routing, DRC, LVS with c12's partition merged, clocks, constraints and exceptions, macros and grid, IR, levels.
- Flat timing over both levels (t17 with c12, `flat_timing.tcl`): met in `func`, `shift` and `capture` at SS and FF (worst: `func` SS setup +7.4 ps, FF hold +1.8 ps on a top scan input fed from a partition's scan output, `u_hist.g_channel[2]`'s queue).
- Register skew over both levels (own clock report): 76.6 ps at SS and 61.0 ps at FF on t17 with c12 (75.0 and 59.4 ps on t18); insertion 540.4 ps for `clk` and 515.6 ps for `axi_clk` at SS.
- Port budgets against flat timing (t17 with c12, worst of the four placements): every max side met (worst +33.6 ps, samples of `u_ch1`, `func` at SS) and every min side but one (below); the table by placement is in [doc/integration.rst](doc/integration.rst).
- Top clock: the top's own register skew 55.4 ps at SS (t17), tap spread 3.94 ps (SS) and 3.48 ps (FF) and the boundary flops 15.7 ps (SS) and 13.1 ps (FF) from the partitions' port flops (t17 with c12); hold buffers 9.36% of the top's cell area; SLVT 4.1%; channels 10.01 um.
- The top's floorplan check on t17's final database passes (pins inside the plan's lines, 20 scan chains traced), and the top's scan shift simulation flushes all 20 chains on t17's netlist with c12's (Verilator, 5,548 shift cycles, 202 s).
- IR drop per rail: top 1.49% (VDD) and 1.43% (VSS) against 2%, partition 0.30% and 0.29% against 1%, sum 1.79% and 1.73% against 3% (t17 with c12 and c12, sign-off and `ir_budget.py`).
- The four-state simulation (Icarus) leaves no control output unknown after reset, on the RTL and with the partitions as run c12's final netlist (1,236 cycles each).
- Hand-off views: `make -j2 views` built the 46 files of the manifest from c12 and t17 with c12 (manifest commit ae1c7d4; before that from runs c8 and t15). The integration notes are [doc/integration.rst](doc/integration.rst).

Open (each in [signoff/pending](signoff/pending) with its figure):
- Port budgets, min side: `u_ch0`'s `sum_data[90]` needs its output held 66.2 ps after the mean, 6.2 ps past the -60 ps budget (SS, `func` and `capture`, t17 with c12; 0.6 ps with c10); flat hold is met (the partition holds its outputs at least 71.2 ps). The flow's budget view holds the top only to the max side.
- The top that `make` builds on c12 (run t18) fails sign-off on one register clock pin (63.8 ps at TT against 60 ps): the stock tree builder hung a register 98 um away from its leaf buffer, and the top's flow, unlike the partition's, does not buffer far clock pins.
- Whole `make signoff` from an empty build folder: not run end to end. c12 was built from c11's detailed route by `make channel-abstract`, c11 by the same flow in a second checkout; t17's global route stage and stamps were completed by hand, and its GDS was merged again with c12's by the final stage's command outside make. From placement t18 ran under make alone; by the stage logs, the partition takes about 2 h to its views (c11's stages to the route, c12's from the ECO) and the top 2 h 20 min (t17, t18), and sign-off about 25 min and 45 min.
- The sessions of the top's own repair scripts load the database without the stages' dont-use list, so their hold buffers are HB4xp67, which the list names (the last session on the global routes applies it, and on t18 cleared 328 slew pins that the sessions before it had left).

## Targets and results

| Target | Limit | Measured | Run, source |
|---|---|---|---|
| Sample rate per channel | lanes x 1 GS/s (4 GS/s) | 4.000 GS/s | bench `+test=workload` |
| Summaries lost at full rate | 0 | 0 | bench `+test=workload` |
| Lanes | 3 to 6 | 4 | specification |
| Top's own cells | planned 47,000 (first estimate 16,000) | 47,058 synthesized (sign-off counts 47,048); 61,023 placed | t15 synthesis report; t17, sign-off |
| Partition utilization | 52 to 56% routed | 55.1% | c12, floorplan check |
| Partition outline | 13,689 um2 | 13,689 um2 | c12, sign-off goals |
| Channels between partitions | at most 12 um | 10.01 um | t17 and t18, `channel_widths.tcl` |
| Setup and hold, partition | met at SS and FF | +3.8 ps, +7.3 ps | c12, sign-off (PASS) |
| Setup and hold, top | met at SS and FF | setup +7.4 ps (SS), hold +3.1 ps (FF, `u_ch0/sum_data[90]` to `u_merge`), +21.8 ps (test modes, SS) | t17 with c12, sign-off |
| Flat timing over both levels | met at SS and FF | func SS setup +7.4 ps, FF hold +1.8 ps; every mode met at SS and FF | t17 with c12, `flat_timing.tcl` |
| Clock-pin slew | 60 ps at TT | partition met; top met on t17 (worst 39.0 ps), **63.8 ps on one pin of t18** | c12, t17 with c12, t18: sign-off clocks |
| Slew at the partitions' data inputs and cell pins | 60 ps and 320 ps | met | t17 with c12, sign-off electrical |
| Insertion delay | 600 ps clk, 700 ps axi_clk | partition 316.0 ps; flat 540.4 ps; axi_clk 515.6 ps (SS) | c12; t17 with c12, `clock_report.tcl` |
| Register skew | 100 ps over both levels | 76.6 ps (SS), 61.0 ps (FF); partition alone 72.6 ps; top alone 55.4 ps | t17 with c12, `clock_report.tcl` |
| Tap spread | 25 ps at SS and FF | 3.94 ps (SS), 3.48 ps (FF) | t17 with c12, `tap_spread.tcl` |
| Top boundary flops against partition port flops | 30 ps | 15.7 ps (SS), 13.1 ps (FF) | t17 with c12, `arrival_gap.tcl` |
| Port budgets against flat timing | every group met at each placement | max side met (worst +33.6 ps, samples); min side **-6.2 ps** (`u_ch0` `sum_data[90]`) | t17 with c12, `budget_margins.tcl` (open) |
| Hold buffers | at most 10% of cell area | partition 8.74%; top 9.36% | c12; t17, `hold_area.tcl` |
| SLVT cells | at most 25% | partition 22.0%; top 4.1% | c12; t17, `vt_share.tcl` |
| Static IR drop | 1% partition, 2% top, 3% sum per rail | partition 0.30% / 0.29%; top 1.49% / 1.43%; sum 1.79% / 1.73% | c12; t17 with c12, sign-off and `ir_budget.py` |
| DRC and LVS | clean | partition clean; top clean (DRC on the windows that sign-off drew) | c12; t17 with c12, sign-off |
| Scan shift, all chains | flushed | partition 4 chains, top 20 chains pass | c12; t17 netlist with c12 |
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

It builds both levels from the committed files to GDS (the partition, its ECO stage (two rounds, the second on the first one's extraction) and its views first, each view in two sessions a corner, then the top, whose tree stage is followed by repair sessions of one corner each, and its global routes by a hold repair with both corners in the hold view and then sessions of one corner each, the test modes' among them; the top's ECO stage runs only with `PSR_TOP_ECO=1`, and a stage of threshold-voltage swaps, which changes no placement or route, follows the detailed route), runs `signoff run --record` at each level (the partition's beside the top's flow), then the project's own measurements (`make measure`), the scan shift simulations at both levels (Icarus for the partition, Verilator for the top with the four partitions' netlists), the four-state simulation with the partition's final netlist, the floorplan check on the routed partition, and the hand-off views (`make views`, into `build/handoff/`, described in [doc/integration.rst](doc/integration.rst)). Each stage reruns only when the content of its inputs changes (`scripts/stamp.sh` keeps a hash of them under `build/stamps/`), so a fresh checkout beside an old build folder reruns nothing that it did not change. On this machine the partition takes about two hours to its views and the top about two hours and twenty minutes, most of it in the partition's ECO rounds and the top's detailed routing. Stages can be run alone: `make channel-cts`, `channel-route`, `channel-eco`, `channel-final`, `channel-abstract`, `top-place`, `top-cts`, `top-grt`, `top-route`, `top-eco`, `top-swap`, `top-final`, and the checks `make bench`, `fourstate`, `scan-shift`, `measure`, `top-check`. `build/` should be a link to a folder outside the checkout (for example `/var/cache/psr-build`).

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
