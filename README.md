# Dugong-PSR

Dugong-PSR is the cycle-by-cycle power statistics reducer of a four-channel power oscilloscope. Each channel takes a voltage/current probe pair at four samples per clock, finds the switching edges of the converter under test, and reduces every switching cycle to a raw record (energy, sums of squares, peaks, duty count) and a summary (mean power, Vrms, Irms, duty). The top merges the four summary streams in timestamp order, keeps per-channel histograms with percentiles and a min/max trend ring, and gives a host access over AXI4-Lite. It is built in ASAP7 at 1.0 GHz as a top level `psr_top` with four placements of one hardened partition `psr_channel`, 14 SRAMs in all.

<img src="doc/img/psr_top_routed.png" width="320" alt="Routed top level, run t20 (built by make signoff from an empty build folder, signed off with partition c13): the four partitions in the south-east corner, the keep-out north-east, the top's SRAMs in the north band, the H-tree in red">

*Routed top level, run t20 (built by make signoff from an empty build folder, signed off with partition c13): the four partitions in the south-east corner, the keep-out north-east, the top's SRAMs in the north band, the H-tree in red.*

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), and the review table is [doc/design_review.rst](doc/design_review.rst).

## Status

**The top of the current RTL is not signed off.** Release 1.0.1 (design of commit d83bacc) is signed off at both levels. The commits after it mend two faults in the top's RTL (`psr_trend`, `psr_hist_channel`), so that release's top no longer matches the RTL. The partition's RTL did not change: its rebuild from an empty build folder, run c14, gives c13's figures and passes its whole sign-off run and its release run (sign-off 1.6d). The top of the mended RTL, run t21, reached its detailed route and was stopped there, so it has no sign-off, flat timing, measurement or IR figure yet. The top's figures below are release 1.0's (run t20, old RTL), and its IR figures rest on the old bump map, whose VDD and VSS pads overlapped. [signoff/pending](signoff/pending) is empty because no sign-off run of the mended top exists.

## Since release 1.0.1 (not released)

- A `TREND_CFG` write (or an AXI reset that changes the shift) reopened the trend below buckets that had already closed early on later summaries and wrote their words with zeros. A restart now opens bucket max(floor((T - D) / 2<sup>shift</sup>) + 1, ceil(S / 2<sup>shift</sup>)), S being the end of the last closed bucket, in four clocks.
- A `HIST_CLEAR` written after `PCT_CMD` of the same channel ran before the waiting scan, which then reported an empty histogram. Between a scan and a clear of one channel the one commanded first now goes first.
- Each fault has a bench case that fails on the old RTL and passes on the new, `+test=trend_restart` and `+test=clear_order`. Sign-off takes twelve runs at most, so they play after `+test=order` and `+test=pct` in the same runs. Both benches pass 15 of 15, and the model's tests pass (44).
- The specification and the interface state both rules, and eight other places of the two documents were corrected (core accesses around the end of a core reset, what the slave takes while a read is outstanding, `CTRL.freeze`, interrupt latency, binning of a queued summary, `STATUS.clearing`, reads against a waiting clear, the top's scan budget).
- The top's IR sources now come from a bump map that a chip can build: a staggered array of 16 um pads, VDD on a 50 um grid from (25, 25) and VSS on a 50 um grid from (50, 50), 45 and 32 bumps, none touching the keep-out (`scripts/power_sources.tcl`, which refuses overlapping pads). It has not been measured yet (no routed top of this RTL).
- `hold_area.tcl` counts the partition ECO's hold pads (12 on c14) beside the hold repair's buffers: the partition's share is 8.76%, where 8.74% was reported without them.
- The top's flow is pinned at 12 threads (it was 8).

The record is [runs/rtl_mends_c14_t21.rst](runs/rtl_mends_c14_t21.rst). CI (`.ci/run` on a clean clone) passed at 59d16ce in 28 min 31 s with the machine loaded.

| Level | Run | Whole sign-off in `make signoff` (fdc7273 to c787b91) | `signoff run --release` |
|---|---|---|---|
| `psr_channel` | c14 (c13 again) | SIGNOFF PASS, 27 passed (lock not applicable in the build checkout; `--only lock` passes in the project's) | SIGNOFF PASS, 29 passed (45 min at `-j 3`) |
| `psr_top` (four `psr_channel`) | t21 on c14 | not run: stopped in its detailed route | not run |

## Release 1.0.1

Release 1.0.1 keeps the design of release 1.0 (commit d83bacc) and brings the bench that later work is held to. Its new checks catch every mutant that the draws at `--seed 1`, `2` and `3` left alive, except three that the specification's test plan shows equivalent to the design (one of them proved by `make formal`) and one that no bench run can reach; the `SUMMARY` reads of `+test=edges` wait for the summary instead of trusting the read latency; and `make signoff` runs the floorplan check on both final databases. The record is [runs/release_1_0_1.rst](runs/release_1_0_1.rst).

| Level | Run | `signoff run --release` at 788809d | Mutant draws with the final bench (default, `--seed 1`, `2`, `3`) |
|---|---|---|---|
| `psr_channel` | c13 | SIGNOFF PASS, 29 passed (18 min 39 s at `-j 4`) | 30 of 30 and 20 of 20 in each, no survivor |
| `psr_top` (four `psr_channel`) | t20 on c13 | SIGNOFF PASS, 30 passed (35 min 33 s at `-j 10`) | 29 or 30 of 30 and 19 or 20 of 20; survivors 23, 95 and 16 (equivalent) and 3 (`ts_end[36]` of channel 3, first set 2<sup>36</sup> clocks after reset) |

Both runs read the databases of the release 1.0 build in its clean clone, brought to 788809d, where `make channel-abstract top-final` reran no stage.

## Release 1.0

Release 1.0 is the design of commit d83bacc: a fresh clone with an empty build folder ran `make channel-abstract` at eebafb9 and then `make -k signoff` at d83bacc in the same folder (eebafb9 to d83bacc changes comments, the Makefile's sign-off job count and documents; the one partition stage whose input changed, a comment, ran again and wrote the same views byte for byte). Every commit after d83bacc up to the one that records the release changes only documents, pictures, `runs/` and `signoff/pending`, which no stage reads. The runs are recorded in [runs/make_signoff.rst](runs/make_signoff.rst).

| Level | Run | Whole sign-off in `make signoff` (d83bacc) | `signoff run --release` |
|---|---|---|---|
| `psr_channel` | c13 | SIGNOFF PASS, 27 passed (lock not applicable: no specification folder beside the clone then) | at d83bacc: SIGNOFF PASS, 29 passed |
| `psr_top` (four `psr_channel`) | t20 on c13 | SIGNOFF PASS, 29 passed | at ab60c31: SIGNOFF PASS, 30 passed (37 min at `-j 14`) |

The hand-off views of the release are those that `make views` writes into `build/handoff/` from these databases ([doc/integration.rst](doc/integration.rst)).

The partition as built is run c13 (c12 rebuilt from synthesis by make, equal byte for byte in netlist, LEF and every timing view; [runs/channel_c12.rst](runs/channel_c12.rst) describes its tree and ECO). The top as built is run t20, on c13's views, with two changes since t18 (commits eebafb9 and 49e5ae6): each register more than 50 um from its clock driver gets a buffer of its own after the tree (t18 failed the clock-pin slew at 98.7 um), and the repair sessions read the partition's min views, whose clock-to-output arcs sit at the min budgets (t17 broke a min budget by 6.2 ps). Runs t17 and t18 are recorded in [runs/top_t17.rst](runs/top_t17.rst) and [runs/top_t18.rst](runs/top_t18.rst); run t19 (the first top on the two changes) stopped in its last global-route session when one of its scripts was edited while it ran, and its logs up to there equal t20's.

RTL frozen, with one change after freeze (the percentile unit registers each bin word before adding it, for the top's SS setup; see the specification's floorplan section).

Figures below name their run and commit. Those of t20 are of the old RTL and stand for the mended top only until t21 or a later run is signed off. The bench, coverage and mutant figures are from the CI run at 59d16ce and c14's sign-off (the mended RTL), c14 from `make signoff` at fdc7273; the release 1.0.1 runs at 788809d; c13 and t20 from `make signoff` at d83bacc (the own checks in the same `make signoff`); the release runs at d83bacc (partition) and ab60c31 (top); run c12 measured at 35ce214; t17 with c12 signed off at ae1c7d4 and measured at fb71f8d and ae1c7d4; the function figures are from commit c2256fb.

Closed:
- RTL of every unit at full size (`LANES` = 4), the Python reference model and the self-checking bench: 12 runs, two of which play two case files each, pass under `signoff run --only bench` at both levels on the mended RTL and in the gate simulations of c14's sign-off runs (the top's gate simulation of the mended RTL is not run), among them the review cases S5 and S6 (in `+test=pct`) and every reset case of the requirements (`+test=reset`, `+test=reset_sweep`); top coverage 100% of lines and 99.81% of branches, partition 100% and 100% (CI at 59d16ce). Coverage and mutants are judged in CI.
- Mutants of the mended RTL (default draw, CI at 59d16ce): the partition 30 of 30 and 20 of 20, the top 28 of 30 and 20 of 20, survivors 23 (equivalent, as before) and 4 (`clear_request` inverted in the load of `clear_behind_scan`, which the test plan argues equivalent since two commands are never one clock apart; no proof run).
- Mutants (release 1.0.1, 788809d): in the default draw and at `--seed 1`, `2` and `3`, the partition leaves no survivor and the top only 23, 95 and 16, which the test plan shows equivalent to the design (16 by `make formal`, an unbounded SymbiYosys proof under the 16-clock reset minimum, which fails as it must with two-clock resets), and 3 (below, Open). Each new check failed on a hand-applied copy of its mutant ([runs/release_1_0_1.rst](runs/release_1_0_1.rst)).
- `make signoff` runs the floorplan check on both final databases (`make floorplan-final`); on c13 and t20 both pass, and the target fails on a wrong or missing database.
- Throughput: 4 samples per clock per channel, sustained, with no summary lost (workload run).
- `make signoff` from an empty build folder (partition 99 min to its views, top 2 h 32 min from synthesis beside the partition's sign-off, the top's sign-off 29 min at `-j 14`), with no stage, session or stamp written by hand; the runs' INFO lines equal those of the runs that `make` built stage by stage before (c12, and t19 up to its stop).
- The partition (run c13, and c14 with the same figures): SIGNOFF PASS with setup +3.8 ps at SS, hold +7.3 ps at FF, 0 DRC markers, IR 0.30% (VDD) and 0.29% (VSS), utilization 55.1%; register skew 72.6 ps and insertion 316.0 ps at SS, hold buffers 8.76% of the cell area with the ECO's 12 pads (c14), SLVT 22.0%; its release run passes (29 checks, `lock` and `record` among them, c13 at d83bacc and c14 at c787b91).
- The partition's timing views for the top: OCV added to each arc from a timed difference, setup arcs at the 60 ps input slew budget, hold arcs at a sharp edge, the budget as each data input's `max_transition`, clock-to-output arcs from the latest path at SS and TT and from the earliest at FF; a budget view at SS for the top's flow, whose setup and clock-to-output arcs take the partition's room above its budgets (commit a40aa43); and min views at SS and FF for the top's hold repair, whose clock-to-output arcs sit at the min budgets (commit 49e5ae6).
- Top sign-off (t20 with c13, whole run): setup +6.6 ps at SS and hold +7.5 ps at FF, every mode at SS, TT and FF; no pin over a slew limit and no register clock pin over 60 ps at TT (worst 34.5 ps); equivalence and RTL equivalence, gate simulation and the workload on the final netlist, routing, DRC, LVS with the partition merged, clocks, constraints and exceptions, macros and grid, IR, levels, lock. The top's release run (`signoff run --release` at ab60c31, on the same databases) passes too (30 checks, `lock` and `record` among them).
- Flat timing over both levels (t20 with c13, `flat_timing.tcl`): met in `func`, `shift` and `capture` at SS and FF (worst: `func` SS setup +6.6 ps, FF setup +244.7 ps, FF hold +7.5 ps at `u_trend`'s SRAM input, SS hold +27.5 ps).
- Register skew over both levels (own clock report, t20 with c13): 77.0 ps at SS and 68.4 ps at FF; insertion 541.2 ps (SS) and 357.1 ps (FF) for `clk`, 496.8 ps for `axi_clk` at SS; the top's own registers 58.7 ps of skew.
- Port budgets against flat timing (t20 with c13, every group at each of the four placements, SS and FF, every mode): all met, max and min; closest +20.9 ps (link inputs, `func` at SS) and, on the min side, +32.8 ps (link inputs, `shift` at FF); the link outputs' min side, broken by 6.2 ps on t17, now has +49.5 ps. The table by placement is in [doc/integration.rst](doc/integration.rst).
- Top clock: tap spread 1.99 ps (SS) and 1.79 ps (FF), the boundary flops 10.5 ps (SS) and 10.1 ps (FF) from the partitions' port flops; hold buffers 9.56% of the top's cell area; SLVT 4.38%; channels 10.01 um (t20).
- The top's floorplan check on t20's final database passes (pins inside the plan's lines, 20 scan chains traced), now inside `make signoff` (run at 788809d on the clean build).
- IR drop per rail, on the old bump map for the top: top 1.49% (VDD) and 1.43% (VSS) against 2%, partition 0.30% and 0.29% against 1%, sum 1.79% and 1.73% against 3% (t20 and c13, sign-off and `ir_budget.py`).
- Scan shift and four-state (in `make signoff`, t20 with c13): the partition's 4 chains flush (Icarus, 2,380 shift cycles, 193 s) and the top's 20 chains with the partitions' netlists (Verilator, 5,558 shift cycles, 164 s); the four-state simulation (Icarus) leaves no control output unknown after reset, on the RTL and with the partitions as c13's final netlist (1,236 cycles each); the partition's floorplan check passes.
- Hand-off views: the views part of that `make signoff` built the 46 files of the manifest from c13 and t20 (manifest commit d83bacc, marked dirty because the sign-off runs' `--record` had rewritten `runs/signoff.csv` in that checkout). `make views` on the same databases in the clean clone at ab60c31 (whose build inputs equal d83bacc's) wrote all 46 again, each byte for byte the same (only the session logs differ), under a manifest that names ab60c31 clean. The integration notes are [doc/integration.rst](doc/integration.rst).

Open:
- The top of the mended RTL (run t21) is not laid out to the end and not signed off: no sign-off run, flat timing, clock, budget, hold-area or scan measurement, and no IR figure on the new bump map. Its flow reached the detailed route with global-route figures like t20's (setup +0.2 ps, hold +18.1 ps, no overflow).
- The README's top figures and the integration notes' figures and hand-off views are release 1.0's (t20, old RTL, old bump map).
- The new cases' weaknesses: the shift-7 rounds of `trend_restart` and `clear_order` fail (loudly) with 10 and 30 more clocks of read latency; the step-back poll caught the old RTL in 2 of 8 rounds (the word read-back in all 8); the update-in-flight steps of `clear_order` catch the old RTL in 2 of 29 steps.
- The top's default-draw survivor 4 (`clear_behind_scan`) is argued equivalent, not proved.

Open from release 1.0.1 (none of them is a sign-off item; each is a weakness seen and left):
- The sessions of the top's own repair scripts load the database without the stages' dont-use list, so their hold buffers are HB4xp67, which the list names (the last session on the global routes applies it, and on t20 repaired 328 slew pins that the sessions before it had left).
- The top's hold buffers take 9.56% of its cell area against the 10% limit (t20); the min views added about 440.
- The closest max-side port budget margin is +20.9 ps (link inputs, `func` at SS, t20 with c13).
- The SRAMs' timing views are typical only, so paths that touch them are estimates at SS and FF (sign-off notes it).
- The top's ECO stage on the routed database is in the flow but off by default (its one run, t9e, lost setup and slew in its second detailed route).
- Mutant 3 of the top's draw at `--seed 3` survives: bit 36 of channel 3's `sum_data` stuck at 0. That bit is `ts_end[36]`, which first rises 2<sup>36</sup> clocks (about 69 s) after a core reset, beyond any bench run.
- Further draws at `--seed 4`, `5` and `6` (a probe after the release runs) pass their bars but leave survivors: 5, 6 and 5 at the top and 1, 1 and 3 at the partition, listed in [runs/release_1_0_1.rst](runs/release_1_0_1.rst) (Further draws). Each needs a better test or a written reason.
- Mutant 95 of `--seed 1` (the order of channel 1's clear addresses) is shown equivalent by an argument on the address order, not by a proof.
- The edges phase polls `SUMMARY0` every 22 clocks against a summary that stays 33 to 36 clocks on the link; with about 12 more clocks of read latency its check fails (loudly, on the poll period). The other runs still time their reads from the program: `ring` fails with 10 more clocks of read latency, and `pct`, `reset` and `order` with 20.
- Gaps in the new tests: the `+test=gaps` check of mutant 91 rests on one write that lands on its marker's word; `+test=order` tests bit 0 of lane 3's v stuck at 0, not stuck at 1; the peaks check of the split peak rests on five records.
- [signoff/pending](signoff/pending) is empty.

## Targets and results

| Target | Limit | Measured | Run (commit), source |
|---|---|---|---|
| Sample rate per channel | lanes x 1 GS/s (4 GS/s) | 4.000 GS/s | top release runs (ab60c31, 788809d), bench `+test=workload` |
| Summaries lost at full rate | 0 | 0 | top release runs (ab60c31, 788809d), bench `+test=workload` |
| Lanes | 3 to 6 | 4 | specification |
| Top's own cells | planned 47,000 (first estimate 16,000) | 47,058 synthesized (sign-off counts 47,048); 61,239 placed | t20 (d83bacc), synthesis report and sign-off |
| Partition utilization | 52 to 56% routed | 55.1% | c13 (d83bacc), sign-off and floorplan check |
| Partition outline | 13,689 um2 | 13,689 um2 | c13 (d83bacc), sign-off goals |
| Channels between partitions | at most 12 um | 10.01 um | t20 (d83bacc), `channel_widths.tcl` |
| Setup and hold, partition | met at SS and FF | +3.8 ps, +7.3 ps | c13 (d83bacc), sign-off (PASS) |
| Setup and hold, top | met at SS and FF | setup +6.6 ps (SS), hold +7.5 ps (FF), +32.3 ps (test modes, SS) | t20 with c13 (d83bacc), sign-off (PASS) |
| Flat timing over both levels | met at SS and FF | `func`: setup +6.6 ps (SS) and +244.7 ps (FF), hold +27.5 ps (SS) and +7.5 ps (FF); `shift` and `capture` met at SS and FF (worst hold +27.5 ps SS, +7.5 ps FF) | t20 with c13 (d83bacc), `flat_timing.tcl` |
| Clock-pin slew | 60 ps at TT | partition 30.7 ps; top 34.5 ps | c13, t20 (d83bacc): sign-off clocks |
| Slew at the partitions' data inputs and cell pins | 60 ps and 320 ps | met | t20 with c13 (d83bacc), sign-off electrical |
| Insertion delay | 600 ps clk, 700 ps axi_clk | partition 316.0 ps; flat 541.2 ps; axi_clk 496.8 ps (SS) | c13; t20 with c13 (d83bacc), `clock_report.tcl` |
| Register skew | 100 ps over both levels | 77.0 ps (SS), 68.4 ps (FF); partition alone 72.6 ps; top alone 58.7 ps | t20 with c13 (d83bacc), `clock_report.tcl` |
| Tap spread | 25 ps at SS and FF | 1.99 ps (SS), 1.79 ps (FF) | t20 with c13 (d83bacc), `tap_spread.tcl` |
| Top boundary flops against partition port flops | 30 ps | 10.5 ps (SS), 10.1 ps (FF) | t20 with c13 (d83bacc), `arrival_gap.tcl` |
| Port budgets against flat timing | every group met at each placement | all met: max side closest +20.9 ps (link inputs), min side closest +32.8 ps (link inputs); link outputs min +49.5 ps | t20 with c13 (d83bacc), `budget_margins.tcl` |
| Hold buffers | at most 10% of cell area | partition 8.76% (12 ECO pads counted); top 9.56% (hold repair's buffers only, old RTL) | c14 (c787b91); t20 (d83bacc), `hold_area.tcl` |
| SLVT cells | at most 25% | partition 22.0%; top 4.38% | c13; t20 (d83bacc), `vt_share.tcl` |
| Static IR drop | 1% partition, 2% top, 3% sum per rail | partition 0.30% / 0.29%; top 1.49% / 1.43% and sum 1.79% / 1.73% on the old, overlapping bump map (the new map not yet measured) | c13; t20 with c13 (d83bacc), sign-off and `ir_budget.py` |
| DRC and LVS | clean | partition clean; top clean (DRC on the windows that sign-off drew: 245 of 1,225 in the release run) | c13; t20 with c13 (d83bacc, ab60c31), sign-off |
| Scan shift, all chains | flushed | partition 4 chains, top 20 chains pass | c13; t20 netlist with c13 (d83bacc), in `make signoff` |
| Coverage | 90% lines and branches | 100% / 99.81% (top); 100% / 100% (partition) | mended RTL: CI at 59d16ce and c14's sign-off runs |
| Mutants | 26 of 30, 14 of 20 | mended RTL, default draw: top 28 of 30 and 20 of 20, partition 30 of 30 and 20 of 20; release 1.0.1: top at least 29 of 30 and 19 of 20 at `--seed 1` to `3` | CI at 59d16ce and c14's sign-off runs; 788809d, runs/release_1_0_1.rst |

![Routed partition, run c13 (c12 rebuilt by make signoff): the two SRAMs east, logic west](doc/img/psr_channel_routed.png)

![IR drop of run t20's top, VSS, 0 to 12 mV from blue to red, each partition drawn with its own worst node (scripts/ir_map.py from t20's sign-off voltage file; worst 10.03 mV, 1.43%)](doc/img/psr_top_ir_t20_vss.png)

![IR drop of run t7's top with the grid before trial G12, VSS, 0 to 35 mV from blue to red](doc/img/psr_top_ir_t7_vss.png)

## Running it

Tools: the `signoff` command (the project's sign-off; it must be on PATH, and only its SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys with read_slang, Verilator 5.046 or later (the top's scan simulation builds with `-fno-dfg-scoped`, which 5.032 does not know), Icarus Verilog, SymbiYosys with ABC (`make formal`), KLayout's Python module (`$PYTHON_EXE`), Python 3.11 with pytest and docutils (`.ci/run` installs the Python packages).

The test command, which CI runs through `.ci/run`:

    make ci

It takes about 20 minutes on this machine (28 minutes with the machine loaded), in an empty build folder of its own under `/var/cache` for every run (`.ci/run` makes it). It runs the model's tests, checks the documents, runs `make formal`, runs `signoff run --only lock,design,bench,coverage,mutants` at both levels (coverage and mutants are judged there against the specification's bars), takes the channel partition through global placement with a gate on macros and supplies, and runs `signoff run --early` on the placed partition and on the top's synthesized netlist.

The whole build and sign-off runs outside CI:

    make -k signoff

It builds both levels from the committed files to GDS (the partition, its ECO stage (two rounds, the second on the first one's extraction) and its views first, each view in two sessions a corner, then the top, whose tree stage is followed by repair sessions of one corner each, and its global routes by a hold repair with both corners in the hold view and then sessions of one corner each, the test modes' among them; the top's ECO stage runs only with `PSR_TOP_ECO=1`, and a stage of threshold-voltage swaps, which changes no placement or route, follows the detailed route), runs `signoff run --record` at each level (the partition's beside the top's flow), then the project's own measurements (`make measure`), the scan shift simulations at both levels (Icarus for the partition, Verilator for the top with the four partitions' netlists), the four-state simulation with the partition's final netlist, the floorplan check on both final databases (`make floorplan-final`), and the hand-off views (`make views`, into `build/handoff/`, described in [doc/integration.rst](doc/integration.rst)). Each stage reruns only when the content of its inputs changes (`scripts/stamp.sh` keeps a hash of them under `build/stamps/`), so a fresh checkout beside an old build folder reruns nothing that it did not change. On this machine the partition takes about two to three hours to its views and the top about two and a half hours (t20, 8 threads; t21 at 12 threads took 1 h 28 min to its detailed route), most of it in the partition's ECO rounds and the top's detailed routing. Stages can be run alone: `make channel-cts`, `channel-route`, `channel-eco`, `channel-final`, `channel-abstract`, `top-place`, `top-cts`, `top-grt`, `top-route`, `top-eco`, `top-swap`, `top-final`, and the checks `make bench`, `formal`, `fourstate`, `scan-shift`, `measure`, `top-check`, `floorplan-final`. `build/` should be a link to a folder outside the checkout (for example `/var/cache/psr-build`).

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
