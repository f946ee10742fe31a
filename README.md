# Dugong-PSR

Dugong-PSR is the cycle-by-cycle power statistics reducer of a four-channel power oscilloscope. Each channel takes a voltage/current probe pair at four samples per clock, finds the switching edges of the converter under test, and reduces every switching cycle to a raw record (energy, sums of squares, peaks, duty count) and a summary (mean power, Vrms, Irms, duty). The top merges the four summary streams in timestamp order, keeps per-channel histograms with percentiles and a min/max trend ring, and gives a host access over AXI4-Lite. It is built in ASAP7 at 1.0 GHz as a top level `psr_top` with four placements of one hardened partition `psr_channel`, 14 SRAMs in all.

![Routed top level, run t11 (not of record): channel 0's sample pins on the south edge west of the lower left partition, channel 1's in the channel between the lower partitions](doc/img/psr_top_routed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), and the review table is [doc/design_review.rst](doc/design_review.rst).

## Status

RTL frozen, with one change after freeze (the percentile unit registers each bin word before adding it, for the top's SS setup; see the specification's floorplan section). **Not signed off.** The partition `psr_channel` is signed off: its whole `signoff` run on run c7 gives SIGNOFF PASS (recorded in [runs/signoff.csv](runs/signoff.csv), commit fbe0d94's flow). The top `psr_top` is not. Its run of record is still t9, whose whole sign-off run gives `SIGNOFF OPEN psr_top (not signed off): 27 passed; open: slack, electrical` (second run on the same layout, at commit a9b0f18). Run t11, built by the flow of commit c5c540c with the sample pins of channels 0 and 1 moved to where rows are, met setup at every corner in sign-off and brought flat SS setup from -122.9 ps to -26.3 ps, but its sign-off run failed: its netlist was wrong in five merge-unit registers (the scan restitch after the tree moved a repeater shared by a scan port and functional loads) and its routed database lost the wires' patches in the new swap stage, so it is not a run of record ([runs/top_t11.rst](runs/top_t11.rst)). Both causes are fixed in the flow at the commit of this README (the restitch fix took two steps, [runs/top_t11.rst](runs/top_t11.rst)), and the top has not been run through with the fixes yet. Figures below name their run: run c7 was built by the flow of commit fbe0d94; run t9 by a454d99 to the global route stage, then by bad61b8, and its sign-off run and the project's measurements ran on it at commit a086b53 with sign-off 1.6d; run t11 by c5c540c, signed off and measured at that commit with sign-off 1.6d; run t7 by 2362df4 and 80a0f09 as before; the function figures are from commit c2256fb.

Closed:
- RTL of every unit at full size (`LANES` = 4), the Python reference model and the self-checking bench: 12 runs pass under `signoff run --only bench` at both levels, among them the review cases S5 and S6 (in `+test=pct`) and every reset case of the requirements (`+test=reset`, `+test=reset_sweep`); top coverage 100% of lines and 99.8% of branches, mutants 29 of 30 (the survivor forces a bit of `u_ch3`'s `chan_id` to 1, where it is tied to 1 already). Coverage and mutants are judged in CI.
- Throughput: 4 samples per clock per channel, sustained, with no summary lost (workload run).
- The partition (run c7): SIGNOFF PASS with setup +9.3 ps at SS, hold +3.1 ps at FF, worst clock-pin slew 28.3 ps at TT, 0 DRC markers, IR 0.27% (VDD) and 0.28% (VSS), utilization 54.8%. Its own figures: register skew 73.9 ps, insertion 305.9 ps, hold buffers 8.5% of the cell area, SLVT 22.0%.
- Top power grid (run t9, grid G12 of [runs/top_grid.rst](runs/top_grid.rst)): sign-off's static IR drop 1.48% (VDD) and 1.43% (VSS) against 2%, from run t7's 4.31% and 4.94%; no DRC marker in the rules sign-off judges (run t7: 384 markers of M6.W.2 at the old grid's via stacks); LVS clean with the partition of run c7.
- Top clock (run t9 with c7, `make measure`): tap spread 7.0 ps (SS) and 4.9 ps (FF); register skew over both levels 97.5 ps at SS (run t7: 126.6 ps); insertion 566.4 ps for `clk` and 483.9 ps for `axi_clk`; boundary flops against the partitions' port flops 11.9 ps (SS) and 16.0 ps (FF); hold buffers 3.4% of the top's cell area (run t7: 9.8%); SLVT 4.5%. On run t11's layout (not of record) the same scripts read tap spread 2.0 and 1.5 ps, skew over both levels 76.5 ps at SS and 59.7 ps at FF (now measured at FF too), arrival gap 3.1 to 9.8 ps and hold buffers 4.1%.
- The top's scan shift simulation flushes all 20 chains on run t9's final netlist with the partitions' c7 netlist (Verilator, 5,562 shift cycles), and on run t11's (5,556 shift cycles, 167 s).
- The four-state simulation (Icarus) leaves no control output unknown after reset, on the RTL and with the partitions as run c7's final netlist (1,236 cycles).
- Hand-off views: `make views` built all 49 files (assembled GDS with c7's partition, LEF, Liberty at SS/TT/FF, netlists, SPEF, SDC of each mode, the partition's budgets and the manifest) from runs c7 and t9 at commit 6e0d1ba with the README edits of the next commit uncommitted. The integration notes are [doc/integration.rst](doc/integration.rst); their pin tables were written again by `scripts/integration_pins.tcl` from the final databases of runs c7 and t11, whose pin plan is the flow's current one, while the views themselves are still those of t9.

Open (each in [signoff/pending](signoff/pending) with its figure):
- Top run with the fixes of run t11's failures (the scan restitch and the rename of the net that a scan port leaves, the swap stage's two sessions, test-mode hold sessions of one corner each, FF hold margin 14 ps): not yet run through. Run t12 was started with them at commit e58e06a; its tree-stage database passes `signoff run --only equiv` (on a copy with nets renamed as the final hook does), and it reached the end of the global route stage with no overflow, SS setup +0.6 ps and hold +19.1 ps (SS) and +14.2 ps (FF) in the sign-off view, +22.0 and +15.1 ps in the test modes; it is not yet routed in detail. Until then the top's sign-off items below are read on t9 and t11.
- Top timing at sign-off: run t9 missed SS setup by 50.1 ps (sample inputs) and hold by 10.7 ps (FF) and 10.3 ps (SS, test modes). Run t11 met setup everywhere and missed hold on `s_axi_araddr[5]` by 0.6 ps at FF (func) and 21.0 ps at SS (shift and capture; the test-mode hold session held both corners at once, now one corner each).
- Top slew: one pin over the SS limit in t9 (336 ps) and in t11 (`wire12422/A`, 323.3 ps, a net from `u_ch1`'s `sum_valid` 127 um along the south edge from a BUFx3, after the swap stage gave that BUFx3 its SLVT twin).
- Top equivalence, gate simulation, power and IR (the workload fails on the final netlist), RTL equivalence: pass on t9, fail on t11 from the scan restitch (fixed, not rerun).
- Top routing and LVS: pass on t9, fail on t11 (25,229 Min_Area markers on M2 and more, 11 short M2 wires missing from the GDS) from the swap stage writing the database after extraction (fixed, not rerun).
- Flat timing over both levels: run t9 with c7 func SS setup -122.9 ps; run t11 with c7 func SS setup -26.3 ps (10 endpoints at `u_ch1`'s sample input registers), FF hold -0.6 ps (func, `s_axi_araddr[5]`), every other mode and corner met. The rest of the SS miss is the partition's sample hold padding: about ten BUFx2 a pin for a hold need of about 100 ps at FF, since the ingress registers are clocked 43 ps after the budget's reference register. A trial that took that padding out and let the ECO pad again came back with HB4xp67 delay cells and less SS setup ([runs/top_t11.rst](runs/top_t11.rst)); clocking the ingress registers with the reference, or a hold budget that counts the top's own sample buffers, needs the partition closed again.
- Clock skew over both levels: passes (t9 97.5 ps at SS; t11 76.5 ps at SS and 59.7 ps at FF), but not on a run of record at both corners.

## Targets and results

| Target | Limit | Measured | Run, source |
|---|---|---|---|
| Sample rate per channel | lanes x 1 GS/s (4 GS/s) | 4.000 GS/s | bench `+test=workload` |
| Summaries lost at full rate | 0 | 0 | bench `+test=workload` |
| Lanes | 3 to 6 | 4 | specification |
| Top's own cells | planned 47,000 (first estimate 16,000) | 47,058 synthesized (sign-off counts 47,048) | t9, synthesis report |
| Partition utilization | 52 to 56% routed | 54.8% | c7, `check_floorplan.tcl` |
| Partition outline | 13,689 um2 | 13,689 um2 | c7, sign-off goals |
| Channels between partitions | at most 12 um | 10.01 um | t9, `channel_widths.tcl` |
| Setup and hold, partition | met at SS and FF | +9.3 ps, +3.1 ps | c7, sign-off (PASS) |
| Setup and hold, top | met at SS and FF | SS setup -50.1 ps (22 endpoints); hold -10.7 ps (FF, 4 endpoints), -10.3 ps (SS, test modes). t11: setup met; hold -0.6 ps (FF), -21.0 ps (SS, test modes) | t9, sign-off (open); t11, sign-off (failed, not of record) |
| Flat timing over both levels | met at SS and FF | func SS setup -122.9 ps, FF hold -10.7 ps; shift FF hold -5.9 ps; capture FF hold -10.7 ps; SS hold met in every mode. t11: func SS setup -26.3 ps, FF hold -0.6 ps, the rest met | t9 with c7; t11 with c7 (not of record), `flat_timing.tcl` (open) |
| Clock-pin slew, partition | 60 ps at TT | 28.3 ps | c7, sign-off |
| Insertion delay | 600 ps clk, 700 ps axi_clk | partition 305.9 ps; flat 566.4 ps; axi_clk 483.9 ps (SS) | c7; t9 with c7, `clock_report.tcl` |
| Register skew | 100 ps over both levels | partition 73.9 ps; both levels 97.5 ps at SS (FF not measured); t11: 76.5 ps (SS), 59.7 ps (FF) | c7; t9 with c7; t11 with c7 (not of record), `clock_report.tcl` |
| Tap spread | 25 ps at SS and FF | 7.0 ps (SS), 4.9 ps (FF); t11: 2.0 ps, 1.5 ps | t9; t11 (not of record), `tap_spread.tcl` |
| Top boundary flops against partition port flops | 30 ps | 11.9 ps (SS), 16.0 ps (FF) | t9 with c7, `arrival_gap.tcl` |
| Hold buffers | at most 10% of cell area | partition 8.5%; top 3.4% | c7; t9, `hold_area.tcl` |
| SLVT cells | at most 25% | partition 22.0%; top 4.5% | c7; t9, `vt_share.tcl` |
| Static IR drop | 1% partition, 2% top, 3% sum per rail | partition 0.27% / 0.28%; top 1.48% / 1.43%; sum 1.75% / 1.71% | c7; t9, sign-off and `ir_budget.py` |
| DRC and LVS | clean | partition clean; top clean (DRC on the 245 windows that sign-off drew) | c7; t9, sign-off |
| Scan shift, all chains | flushed | partition 4 chains, top 20 chains pass | c7; t9 netlist with c7 |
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

It builds both levels from the committed files to GDS (the partition, its ECO stage and its views first, then the top, whose tree stage is followed by repair sessions of one corner each, and its global routes by a hold repair with both corners in the hold view and then sessions of one corner each, the test modes' among them; the top's ECO stage runs only with `PSR_TOP_ECO=1`, and a stage of threshold-voltage swaps, which changes no placement or route, follows the detailed route), runs `signoff run --record` at each level, then the project's own measurements (`make measure`), the scan shift simulations at both levels (Icarus for the partition, Verilator for the top with the four partitions' netlists), the four-state simulation with the partition's final netlist, the floorplan check on the routed partition, and the hand-off views (`make views`, into `build/handoff/`, described in [doc/integration.rst](doc/integration.rst)). Each stage reruns only when the content of its inputs changes (`scripts/stamp.sh` keeps a hash of them under `build/stamps/`), so a fresh checkout beside an old build folder reruns nothing that it did not change. On this machine the partition takes about an hour and a half to its views and the top about two and a half hours, most of it in the top's clock tree stage and detailed routing. Stages can be run alone: `make channel-cts`, `channel-route`, `channel-eco`, `channel-final`, `channel-abstract`, `top-place`, `top-cts`, `top-grt`, `top-route`, `top-eco`, `top-swap`, `top-final`, and the checks `make bench`, `fourstate`, `scan-shift`, `measure`, `top-check`. `build/` should be a link to a folder outside the checkout (for example `/var/cache/psr-build`).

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
