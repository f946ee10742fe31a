# Dugong-PSR

Dugong-PSR is the cycle-by-cycle power statistics reducer of a four-channel power oscilloscope. Each channel takes a voltage/current probe pair at four samples per clock, finds the switching edges of the converter under test, and reduces every switching cycle to a raw record (energy, sums of squares, peaks, duty count) and a summary (mean power, Vrms, Irms, duty). The top merges the four summary streams in timestamp order, keeps per-channel histograms with percentiles and a min/max trend ring, and gives a host access over AXI4-Lite. It is built in ASAP7 at 1.0 GHz as a top level `psr_top` with four placements of one hardened partition `psr_channel`, 14 SRAMs in all.

![Routed top level, run t13: channel 0's sample pins on the south edge west of the lower left partition, channel 1's in the channel between the lower partitions](doc/img/psr_top_routed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), and the review table is [doc/design_review.rst](doc/design_review.rst).

## Status

RTL frozen, with one change after freeze (the percentile unit registers each bin word before adding it, for the top's SS setup; see the specification's floorplan section). **Not signed off.** The partition `psr_channel` is signed off: its whole `signoff` run on run c7 gives SIGNOFF PASS (recorded in [runs/signoff.csv](runs/signoff.csv), commit fbe0d94's flow). The top `psr_top` is not. Its run of record is now t13 (flow of commit bd34c40, partition layout c7 with the partition's new timing view, signed off at commit 4699a3d with sign-off 1.6d): its whole `signoff` run gives `SIGNOFF OPEN psr_top (not signed off): 27 passed; open: slack, electrical`, with equivalence, RTL equivalence, gate simulation, power, IR, routing, DRC and LVS passing. Run t13 is the first top built against a partition view that carries the partition's own OCV and an input slew budget ([runs/top_t13.rst](runs/top_t13.rst)): `write_timing_model` leaves derates out of its arcs and writes them for a sharp input edge, so every earlier top (t9, t11, t12) was timed against a view that was optimistic at the partition pins (on t11 sign-off and flat timing differed by 79 ps on one sample pin). Run t12 (commit e58e06a, c7's old view) was routed and finished but not signed off for that reason. Figures below name their run: run c7 was built by the flow of commit fbe0d94; run t13 by bd34c40, signed off and measured at 4699a3d; run t9 by a454d99 and bad61b8, signed off at a086b53; run t11 by c5c540c; run t7 by 2362df4 and 80a0f09 as before; the function figures are from commit c2256fb.

Closed:
- RTL of every unit at full size (`LANES` = 4), the Python reference model and the self-checking bench: 12 runs pass under `signoff run --only bench` at both levels, among them the review cases S5 and S6 (in `+test=pct`) and every reset case of the requirements (`+test=reset`, `+test=reset_sweep`); top coverage 100% of lines and 99.8% of branches, mutants 29 of 30 (the survivor forces a bit of `u_ch3`'s `chan_id` to 1, where it is tied to 1 already). Coverage and mutants are judged in CI.
- Throughput: 4 samples per clock per channel, sustained, with no summary lost (workload run).
- The partition (run c7): SIGNOFF PASS with setup +9.3 ps at SS, hold +3.1 ps at FF, worst clock-pin slew 28.3 ps at TT, 0 DRC markers, IR 0.27% (VDD) and 0.28% (VSS), utilization 54.8%. Its own figures: register skew 73.9 ps, insertion 305.9 ps, hold buffers 8.5% of the cell area, SLVT 22.0%.
- The partition's timing view for the top (`scripts/psr_channel_abstract.tcl`, `scripts/psr_channel_model.tcl`): OCV added to each arc from a timed difference (up to 29.8 ps at SS), setup arcs at the 60 ps input slew budget, hold arcs at a sharp edge, the budget as each data input's `max_transition`, clock-to-output arcs from the latest path at SS and TT and, since commit 9057c98, from the earliest at FF; the hand-off views copy it. Read with that fast view, t13's own top timing shows the flat FF hold miss (-15.7 ps against flat timing's -15.2 ps on `u_access.cfg_rdata_pin[121]`), so the next top run's hold repair sees it.
- Top run t13 (sign-off, 27 checks passed): equivalence and RTL equivalence, gate simulation and the workload on the final netlist, routing (0 violations from the router), DRC, LVS with c7's partition, clocks, constraints and exceptions, macros and grid.
- Top clock (run t13 with c7, `make measure`): tap spread 3.8 ps (SS) and 2.7 ps (FF); register skew over both levels 78.4 ps at SS and 79.4 ps at FF; insertion 545.6 ps for `clk` and 484.7 ps for `axi_clk` (SS); the top's own register skew 70.8 ps; boundary flops against the partitions' port flops 10.9 ps (SS) and 15.2 ps (FF); hold buffers 4.0% of the top's cell area; SLVT 4.6%; channels 10.01 um.
- The top's scan shift simulation flushes all 20 chains on run t13's final netlist with the partitions' c7 netlist (Verilator, 5,570 shift cycles, 175 s).
- Top power grid: sign-off's static IR drop on t13 1.48% (VDD) and 1.43% (VSS) against 2%, 1.75% and 1.71% with the partition's against 3% (`ir_budget.py`); no DRC marker in the rules sign-off judges (grid G12 of [runs/top_grid.rst](runs/top_grid.rst)).
- The four-state simulation (Icarus) leaves no control output unknown after reset, on the RTL and with the partitions as run c7's final netlist (1,236 cycles).
- Hand-off views: `make views` built the 46 files of the manifest (assembled GDS with c7's partition, LEF, Liberty at SS/TT/FF (the partition's is the view the top was signed off with), netlists, SPEF, SDC of each mode, the partition's budgets) from runs c7 and t13 at commit 4699a3d. The integration notes are [doc/integration.rst](doc/integration.rst).

Open (each in [signoff/pending](signoff/pending) with its figure):
- Top timing at sign-off (run t13): SS setup -4.4 ps on 5 endpoints (four `u_merge.slot_entry[3]` bits and `u_ch1/cfg_addr[10]`); FF hold -1.1 ps on 2 endpoints (`u_trend.accumulator[154]`, `[163]`, every mode), where the global route stage's FF session had left +14.1 ps; SS hold -7.1 ps in shift and capture on `s_axi_araddr[5]` (4 endpoints): sign-off's port budget refers to a register chosen with three corners loaded (clock 436.8 ps early at SS), the flow's test sessions read +27.3 ps with one corner each. The sample inputs, which t9 missed by 50.1 ps, meet setup against the stricter view.
- Top slew (run t13): four partition pins over the 60 ps input slew budget (`u_ch0/smp_data[67]` 188.3 ps at SS, `u_ch1/smp_data[32]` 152.6 ps, `u_ch0/smp_data[60]`, `[65]`), each driven by its port's BUFx12f at the south edge over about 140 um with no repeater; the repair on global routes judged them within the budget on its estimate.
- Flat timing over both levels (run t13 with c7): func SS setup -4.4 ps (the four `u_merge.slot_entry[3]` bits that sign-off names; t11 -26.3 ps, t9 -122.9 ps, both on the sample inputs); FF hold -15.2 ps on 35 endpoints in every mode, from the partitions' `cfg_rdata` outputs into `u_access`: the view's clock-to-output arcs are one table for max and min, from the latest path, and OCV now makes that table later still, so the top's hold repair saw the outputs about 15 ps late at FF (t11: -0.6 ps). SS hold is met in every mode. The budget table against flat timing is in [runs/top_t13.rst](runs/top_t13.rst).
- Not yet run, for the next top run: the top built on the fast view whose clock-to-output arcs follow the earliest path (in the flow since commit 9057c98; run t13's fast view followed the latest), repeaters held at the partition pins of the south-edge sample nets, test-mode hold sessions that refer the AXI ports to the register that sign-off chooses, and the partition's sample budget written again from the top's real share (broken by 80.3 ps against flat timing) with the partition closed against it.
- Whole `make signoff` from an empty build folder: not run end to end; the partition (c7) and the top (t13) were built stage by stage through the same targets, and the partition's stages were adopted by hand after an edit of its rules that only its views read ([runs/top_t13.rst](runs/top_t13.rst)).

## Targets and results

| Target | Limit | Measured | Run, source |
|---|---|---|---|
| Sample rate per channel | lanes x 1 GS/s (4 GS/s) | 4.000 GS/s | bench `+test=workload` |
| Summaries lost at full rate | 0 | 0 | bench `+test=workload` |
| Lanes | 3 to 6 | 4 | specification |
| Top's own cells | planned 47,000 (first estimate 16,000) | 47,058 synthesized (sign-off counts 47,048); 54,389 placed | t13, synthesis report and sign-off |
| Partition utilization | 52 to 56% routed | 54.8% | c7, `check_floorplan.tcl` |
| Partition outline | 13,689 um2 | 13,689 um2 | c7, sign-off goals |
| Channels between partitions | at most 12 um | 10.01 um | t13, `channel_widths.tcl` |
| Setup and hold, partition | met at SS and FF | +9.3 ps, +3.1 ps | c7, sign-off (PASS) |
| Setup and hold, top | met at SS and FF | SS setup -4.4 ps (5 endpoints); hold -1.1 ps (FF, 2 endpoints), -7.1 ps (SS, test modes, 4 endpoints) | t13, sign-off (open) |
| Flat timing over both levels | met at SS and FF | func SS setup -4.4 ps (4 endpoints); FF hold -15.2 ps in every mode (35 endpoints); SS hold met in every mode | t13 with c7, `flat_timing.tcl` (open) |
| Clock-pin slew, partition | 60 ps at TT | 28.3 ps | c7, sign-off |
| Slew at the partitions' data inputs | 60 ps (the partition's view) | 4 pins over, worst 188.3 ps (SS) | t13, sign-off (open) |
| Insertion delay | 600 ps clk, 700 ps axi_clk | partition 305.9 ps; flat 545.6 ps; axi_clk 484.7 ps (SS) | c7; t13 with c7, `clock_report.tcl` |
| Register skew | 100 ps over both levels | partition 73.9 ps; both levels 78.4 ps (SS), 79.4 ps (FF); top alone 70.8 ps (SS) | c7; t13 with c7, `clock_report.tcl` |
| Tap spread | 25 ps at SS and FF | 3.8 ps (SS), 2.7 ps (FF) | t13, `tap_spread.tcl` |
| Top boundary flops against partition port flops | 30 ps | 10.9 ps (SS), 15.2 ps (FF) | t13 with c7, `arrival_gap.tcl` |
| Hold buffers | at most 10% of cell area | partition 8.5%; top 4.0% | c7; t13, `hold_area.tcl` |
| SLVT cells | at most 25% | partition 22.0%; top 4.6% | c7; t13, `vt_share.tcl` |
| Static IR drop | 1% partition, 2% top, 3% sum per rail | partition 0.27% / 0.28%; top 1.48% / 1.43%; sum 1.75% / 1.71% | c7; t13, sign-off and `ir_budget.py` |
| DRC and LVS | clean | partition clean; top clean (DRC on the windows that sign-off drew) | c7; t13, sign-off |
| Scan shift, all chains | flushed | partition 4 chains, top 20 chains pass | c7; t13 netlist with c7 |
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

It builds both levels from the committed files to GDS (the partition, its ECO stage and its views first, each view in two sessions a corner, then the top, whose tree stage is followed by repair sessions of one corner each, and its global routes by a hold repair with both corners in the hold view and then sessions of one corner each, the test modes' among them; the top's ECO stage runs only with `PSR_TOP_ECO=1`, and a stage of threshold-voltage swaps, which changes no placement or route, follows the detailed route), runs `signoff run --record` at each level, then the project's own measurements (`make measure`), the scan shift simulations at both levels (Icarus for the partition, Verilator for the top with the four partitions' netlists), the four-state simulation with the partition's final netlist, the floorplan check on the routed partition, and the hand-off views (`make views`, into `build/handoff/`, described in [doc/integration.rst](doc/integration.rst)). Each stage reruns only when the content of its inputs changes (`scripts/stamp.sh` keeps a hash of them under `build/stamps/`), so a fresh checkout beside an old build folder reruns nothing that it did not change. On this machine the partition takes about an hour and a half to its views and the top about two and a half hours, most of it in the top's clock tree stage and detailed routing. Stages can be run alone: `make channel-cts`, `channel-route`, `channel-eco`, `channel-final`, `channel-abstract`, `top-place`, `top-cts`, `top-grt`, `top-route`, `top-eco`, `top-swap`, `top-final`, and the checks `make bench`, `fourstate`, `scan-shift`, `measure`, `top-check`. `build/` should be a link to a folder outside the checkout (for example `/var/cache/psr-build`).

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
