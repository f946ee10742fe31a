# Dugong-PSR

Dugong-PSR is the cycle-by-cycle power statistics reducer of a four-channel power oscilloscope. Each channel takes a voltage/current probe pair at four samples per clock, finds the switching edges of the converter under test, and reduces every switching cycle to a raw record (energy, sums of squares, peaks, duty count) and a summary (mean power, Vrms, Irms, duty). The top merges the four summary streams in timestamp order, keeps per-channel histograms with percentiles and a min/max trend ring, and gives a host access over AXI4-Lite. It is built in ASAP7 at 1.0 GHz as a top level `psr_top` with four placements of one hardened partition `psr_channel`, 14 SRAMs in all.

<img src="doc/img/psr_top_routed.png" width="320" alt="Routed top level, run t21 (the mended RTL, signed off with partition c14): the four partitions in the south-east corner, the keep-out north-east, the top's SRAMs in the north band, the H-tree in red">

*Routed top level, run t21 (the mended RTL, signed off with partition c14): the four partitions in the south-east corner, the keep-out north-east, the top's SRAMs in the north band, the H-tree in red.*

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), and the review table is [doc/design_review.rst](doc/design_review.rst).

## Status

**Both levels of the current RTL are signed off** (SIGNOFF PASS with sign-off 1.6d): the partition as run c14 (c13 rebuilt, the partition's RTL did not change) and the top as run t21, whose RTL mends two faults of release 1.0.1's top (`psr_trend`, `psr_hist_channel`). Flat timing, the clock, budget, hold-area and IR figures, the scan shift and the floorplan check pass on t21 with c14, and the top's IR now rests on a bump map that a chip can build. The top's release run (`signoff run --release`) has not been made on t21; release 1.0.1 (design of commit d83bacc) stays the last release. [signoff/pending](signoff/pending) is empty.

## Since release 1.0.1: the mended RTL, c14 and t21 (not released)

- A `TREND_CFG` write (or an AXI reset that changes the shift) reopened the trend below buckets that had already closed early on later summaries and wrote their words with zeros. A restart now opens bucket max(floor((T - D) / 2<sup>shift</sup>) + 1, ceil(S / 2<sup>shift</sup>)), S being the end of the last closed bucket, in four clocks.
- A `HIST_CLEAR` written after `PCT_CMD` of the same channel ran before the waiting scan, which then reported an empty histogram. Between a scan and a clear of one channel the one commanded first now goes first.
- Each fault has a bench case that fails on the old RTL and passes on the new, `+test=trend_restart` and `+test=clear_order`. Sign-off takes twelve runs at most, so they play after `+test=order` and `+test=pct` in the same runs. Both benches pass 15 of 15, and the model's tests pass (44).
- The specification and the interface state both rules, and eight other places of the two documents were corrected (core accesses around the end of a core reset, what the slave takes while a read is outstanding, `CTRL.freeze`, interrupt latency, binning of a queued summary, `STATUS.clearing`, reads against a waiting clear, the top's scan budget).
- The top's IR sources now come from a bump map that a chip can build: a staggered array of 16 um pads, VDD on a 50 um grid from (25, 25) and VSS on a 50 um grid from (50, 50), 45 and 32 bumps, none touching the keep-out (`scripts/power_sources.tcl`, which refuses overlapping pads). On t21: VDD 1.45% and VSS 1.53% against the top's 2%, and 1.75% and 1.82% with the partition against 3%.
- `hold_area.tcl` counts the partition ECO's hold pads (12 on c14) beside the hold repair's buffers: the partition's share is 8.76%, where 8.74% was reported without them.
- The top's swap stage after the detailed route now also takes the last FF hold misses, by swapping the cell nearest the endpoint to a slower threshold voltage in a session with the fast corner alone (commit e6026ec). t21's first sign-off missed hold by 2.6 ps at one SRAM data input; the stage swapped the launching flop from LVT to RVT and the second sign-off passed.
- The top's flow is pinned at 12 threads (it was 8).

The record is [runs/rtl_mends_c14_t21.rst](runs/rtl_mends_c14_t21.rst). CI (`.ci/run` on a clean clone with an empty HOME) passed at f226921 in about 23 minutes (and at 59d16ce in 28 min 31 s with the machine loaded).

| Level | Run | Whole sign-off (`make signoff` parts, fdc7273 to e6026ec) | `signoff run --release` |
|---|---|---|---|
| `psr_channel` | c14 (c13 again) | SIGNOFF PASS, 27 passed (lock not applicable in the build checkout; `--only lock` passes in the project's) | SIGNOFF PASS, 29 passed (45 min at `-j 3`) |
| `psr_top` (four `psr_channel`) | t21 on c14 | at e6026ec: SIGNOFF PASS, 28 passed (lock not applicable in the build checkout; `--only lock` passes in the project's); the run at af7fbdb before the hold swap failed `slack` only | not run |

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

Figures below name their run and commit. Top figures marked t21 are of the mended RTL, from its sign-off at e6026ec and the own checks on the same databases; those of t20 are of the old RTL. The bench, coverage and mutant figures are from the CI run at 59d16ce and c14's sign-off (the mended RTL), c14 from `make signoff` at fdc7273; the release 1.0.1 runs at 788809d; c13 and t20 from `make signoff` at d83bacc (the own checks in the same `make signoff`); the release runs at d83bacc (partition) and ab60c31 (top); run c12 measured at 35ce214; t17 with c12 signed off at ae1c7d4 and measured at fb71f8d and ae1c7d4; the function figures are from commit c2256fb.

Closed:
- RTL of every unit at full size (`LANES` = 4), the Python reference model and the self-checking bench: 12 runs, two of which play two case files each, pass under `signoff run --only bench` at both levels on the mended RTL and in the gate simulations of c14's and t21's sign-off runs (every run on the synthesized and on the final netlist, each from four initial states), among them the review cases S5 and S6 (in `+test=pct`) and every reset case of the requirements (`+test=reset`, `+test=reset_sweep`); top coverage 100% of lines and 99.81% of branches, partition 100% and 100% (CI at 59d16ce). Coverage and mutants are judged in CI.
- Mutants of the mended RTL (default draw, CI at 59d16ce): the partition 30 of 30 and 20 of 20, the top 28 of 30 and 20 of 20, survivors 23 (equivalent, as before) and 4 (`clear_request` inverted in the load of `clear_behind_scan`, which the test plan argues equivalent since two commands are never one clock apart; no proof run).
- Mutants (release 1.0.1, 788809d): in the default draw and at `--seed 1`, `2` and `3`, the partition leaves no survivor and the top only 23, 95 and 16, which the test plan shows equivalent to the design (16 by `make formal`, an unbounded SymbiYosys proof under the 16-clock reset minimum, which fails as it must with two-clock resets), and 3 (below, Open). Each new check failed on a hand-applied copy of its mutant ([runs/release_1_0_1.rst](runs/release_1_0_1.rst)).
- `make signoff` runs the floorplan check on both final databases (`make floorplan-final`); on c13 and t20 both pass, and the target fails on a wrong or missing database.
- Throughput: 4 samples per clock per channel, sustained, with no summary lost (workload run).
- `make signoff` from an empty build folder (partition 99 min to its views, top 2 h 32 min from synthesis beside the partition's sign-off, the top's sign-off 29 min at `-j 14`), with no stage, session or stamp written by hand; the runs' INFO lines equal those of the runs that `make` built stage by stage before (c12, and t19 up to its stop).
- The partition (run c13, and c14 with the same figures): SIGNOFF PASS with setup +3.8 ps at SS, hold +7.3 ps at FF, 0 DRC markers, IR 0.30% (VDD) and 0.29% (VSS), utilization 55.1%; register skew 72.6 ps and insertion 316.0 ps at SS, hold buffers 8.76% of the cell area with the ECO's 12 pads (c14), SLVT 22.0%; its release run passes (29 checks, `lock` and `record` among them, c13 at d83bacc and c14 at c787b91).
- The partition's timing views for the top: OCV added to each arc from a timed difference, setup arcs at the 60 ps input slew budget, hold arcs at a sharp edge, the budget as each data input's `max_transition`, clock-to-output arcs from the latest path at SS and TT and from the earliest at FF; a budget view at SS for the top's flow, whose setup and clock-to-output arcs take the partition's room above its budgets (commit a40aa43); and min views at SS and FF for the top's hold repair, whose clock-to-output arcs sit at the min budgets (commit 49e5ae6).
- Top sign-off of the mended RTL (t21 with c14, whole run at e6026ec): SIGNOFF PASS, 28 passed, setup +6.3 ps at SS and hold +6.0 ps at FF, IR on the staggered bump map; lock passes in the project's checkout. Release 1.0's top (t20 with c13, whole run): setup +6.6 ps at SS and hold +7.5 ps at FF, every mode at SS, TT and FF; no pin over a slew limit and no register clock pin over 60 ps at TT (worst 34.5 ps); equivalence and RTL equivalence, gate simulation and the workload on the final netlist, routing, DRC, LVS with the partition merged, clocks, constraints and exceptions, macros and grid, IR, levels, lock. The top's release run (`signoff run --release` at ab60c31, on the same databases) passes too (30 checks, `lock` and `record` among them).
- Flat timing over both levels (t21 with c14, `flat_timing.tcl`): met in `func`, `shift` and `capture` at SS and FF (worst: `func` SS setup +6.3 ps, FF setup +255.8 ps, FF hold +6.0 ps at `u_hist` channel 3's SRAM input `wd_in[73]`, SS hold +19.6 ps; `shift` FF hold +11.8 ps). On t20 with c13: met in `func`, `shift` and `capture` at SS and FF (worst: `func` SS setup +6.6 ps, FF setup +244.7 ps, FF hold +7.5 ps at `u_trend`'s SRAM input, SS hold +27.5 ps).
- Register skew over both levels (own clock report, t21 with c14): 87.3 ps at SS and 82.5 ps at FF; insertion 571.8 ps (SS) and 381.5 ps (FF) for `clk`, 511.6 ps for `axi_clk` at SS; the top's own registers 73.8 ps of skew. On t20 with c13: 77.0 ps at SS and 68.4 ps at FF; insertion 541.2 ps (SS) and 357.1 ps (FF) for `clk`, 496.8 ps for `axi_clk` at SS; the top's own registers 58.7 ps of skew.
- Port budgets against flat timing (t21 with c14, every group at each of the four placements, SS and FF, every mode): all met, max and min; closest +19.3 ps (sample inputs, `func` at SS) and, on the min side, +29.4 ps (link inputs, `shift` at FF); link outputs' min side +33.0 ps. On t20 with c13 (every group at each of the four placements, SS and FF, every mode): all met, max and min; closest +20.9 ps (link inputs, `func` at SS) and, on the min side, +32.8 ps (link inputs, `shift` at FF); the link outputs' min side, broken by 6.2 ps on t17, now has +49.5 ps. The table by placement is in [doc/integration.rst](doc/integration.rst).
- Top clock (t21): tap spread 4.91 ps (SS) and 3.73 ps (FF), the boundary flops 11.2 ps (SS) and 16.3 ps (FF) from the partitions' port flops; hold buffers 9.53% of the top's cell area (9,058, every hold buffer that the flow inserts); SLVT 4.50%; channels 10.01 um. t20: spread 1.99 ps and 1.79 ps, gap 10.5 ps and 10.1 ps, hold buffers 9.56%, SLVT 4.38%.
- The floorplan check passes on c14's and t21's final databases (`make floorplan-final`, 20 scan chains traced at the top). On t20's final database it passed too (pins inside the plan's lines, 20 scan chains traced), now inside `make signoff` (run at 788809d on the clean build).
- IR drop per rail (t21 and c14, sign-off and `ir_budget.py`), on the staggered bump map: top 1.45% (VDD) and 1.53% (VSS) against 2%, partition 0.30% and 0.29% against 1%, sum 1.75% and 1.82% against 3%. (t20 on the old, overlapping map: 1.49% and 1.43%.)
- Scan shift on t21: the top's 20 chains with c14's netlists flush (Verilator, 5,582 shift cycles, 165 s); c14's 4 chains flush (195 s) and the four-state simulation passes on the mended RTL and with c14's netlist. Scan shift and four-state (in `make signoff`, t20 with c13): the partition's 4 chains flush (Icarus, 2,380 shift cycles, 193 s) and the top's 20 chains with the partitions' netlists (Verilator, 5,558 shift cycles, 164 s); the four-state simulation (Icarus) leaves no control output unknown after reset, on the RTL and with the partitions as c13's final netlist (1,236 cycles each); the partition's floorplan check passes.
- Hand-off views of the mended RTL: `make views` wrote the 46 files of the manifest from c14 and t21 (manifest commit e6026ec, marked dirty because the sign-off run's `--record` had rewritten `runs/signoff.csv` in that checkout). Release 1.0's: the views part of that `make signoff` built the 46 files of the manifest from c13 and t20 (manifest commit d83bacc, marked dirty because the sign-off runs' `--record` had rewritten `runs/signoff.csv` in that checkout). `make views` on the same databases in the clean clone at ab60c31 (whose build inputs equal d83bacc's) wrote all 46 again, each byte for byte the same (only the session logs differ), under a manifest that names ab60c31 clean. The integration notes are [doc/integration.rst](doc/integration.rst).

Open:
- No release run (`signoff run --release`) and no mutant draw other than the default one has been made on the mended top (t21).
- The mended top's clock is later and wider than t20's: 571.8 ps of SS insertion against the 600 ps limit and the plan's 550 ps target (t20 541.2 ps), 87.3 ps of skew over both levels against 100 ps (t20 77.0 ps), taps 20 ps later. The cause has not been looked into.
- The top's closest hold margins are thin: +6.0 ps at FF after one hold swap (t21), and the closest max-side port budget margin is +19.3 ps (sample inputs, `func` at SS).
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
| Top's own cells | planned 47,000 (first estimate 16,000) | sign-off counts 48,237 synthesized; 62,234 placed | t21 (e6026ec), sign-off and `hold_area.tcl` |
| Partition utilization | 52 to 56% routed | 55.1% | c13 (d83bacc), sign-off and floorplan check |
| Partition outline | 13,689 um2 | 13,689 um2 | c13 (d83bacc), sign-off goals |
| Channels between partitions | at most 12 um | 10.01 um | t21 (e6026ec), `channel_widths.tcl` |
| Setup and hold, partition | met at SS and FF | +3.8 ps, +7.3 ps | c14 (fdc7273), sign-off (PASS) |
| Setup and hold, top | met at SS and FF | setup +6.3 ps (SS), hold +6.0 ps (FF), +19.5 ps (SS) | t21 with c14 (e6026ec), sign-off (PASS) |
| Flat timing over both levels | met at SS and FF | `func`: setup +6.3 ps (SS) and +255.8 ps (FF), hold +19.6 ps (SS) and +6.0 ps (FF); `shift` and `capture` met at SS and FF (worst hold +26.1 ps SS, +6.0 ps FF) | t21 with c14 (e6026ec), `flat_timing.tcl` |
| Clock-pin slew | 60 ps at TT | partition 30.7 ps; top met (sign-off clocks PASS) | c14; t21 (e6026ec): sign-off clocks |
| Slew at the partitions' data inputs and cell pins | 60 ps and 320 ps | met | t21 with c14 (e6026ec), sign-off electrical |
| Insertion delay | 600 ps clk, 700 ps axi_clk | partition 316.0 ps; flat 571.8 ps; axi_clk 511.6 ps (SS) | c14; t21 with c14 (e6026ec), `clock_report.tcl` |
| Register skew | 100 ps over both levels | 87.3 ps (SS), 82.5 ps (FF); partition alone 72.6 ps; top alone 73.8 ps | t21 with c14 (e6026ec), `clock_report.tcl` |
| Tap spread | 25 ps at SS and FF | 4.91 ps (SS), 3.73 ps (FF) | t21 with c14 (e6026ec), `tap_spread.tcl` |
| Top boundary flops against partition port flops | 30 ps | 11.2 ps (SS), 16.3 ps (FF) | t21 with c14 (e6026ec), `arrival_gap.tcl` |
| Port budgets against flat timing | every group met at each placement | all met: max side closest +19.3 ps (sample inputs), min side closest +29.4 ps (link inputs); link outputs min +33.0 ps | t21 with c14 (e6026ec), `budget_margins.tcl` |
| Hold buffers | at most 10% of cell area | partition 8.76% (12 ECO pads counted); top 9.53% (every hold buffer; the top has no ECO pads) | c14 (c787b91); t21 (e6026ec), `hold_area.tcl` |
| SLVT cells | at most 25% | partition 22.0%; top 4.50% | c14; t21 (e6026ec), `vt_share.tcl` |
| Static IR drop | 1% partition, 2% top, 3% sum per rail | partition 0.30% / 0.29%; top 1.45% / 1.53% and sum 1.75% / 1.82% on the staggered bump map | c14; t21 with c14 (e6026ec), sign-off and `ir_budget.py` |
| DRC and LVS | clean | partition clean; top clean (DRC on the windows that sign-off drew: 245 of 1,225) | c14; t21 with c14 (e6026ec), sign-off |
| Scan shift, all chains | flushed | partition 4 chains, top 20 chains pass | c14; t21 netlist with c14 (e6026ec) |
| Coverage | 90% lines and branches | 100% / 99.81% (top); 100% / 100% (partition) | mended RTL: CI at 59d16ce and c14's sign-off runs |
| Mutants | 26 of 30, 14 of 20 | mended RTL, default draw: top 28 of 30 and 20 of 20, partition 30 of 30 and 20 of 20; release 1.0.1: top at least 29 of 30 and 19 of 20 at `--seed 1` to `3` | CI at 59d16ce and c14's sign-off runs; 788809d, runs/release_1_0_1.rst |

![Routed partition, run c13 (c12 rebuilt by make signoff): the two SRAMs east, logic west](doc/img/psr_channel_routed.png)

![IR drop of run t21's top on the staggered bump map, VSS, 0 to 12 mV from blue to red, each partition drawn with its own worst node (scripts/ir_map.py from t21's sign-off voltage file; worst 10.71 mV, 1.53%)](doc/img/psr_top_ir_t21_vss.png)

![IR drop of run t7's top with the grid before trial G12, VSS, 0 to 35 mV from blue to red](doc/img/psr_top_ir_t7_vss.png)

## Running it

Tools: the `signoff` command (the project's sign-off; it must be on PATH, and only its SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys with read_slang, Verilator 5.046 or later (the top's scan simulation builds with `-fno-dfg-scoped`, which 5.032 does not know), Icarus Verilog, SymbiYosys with ABC (`make formal`), KLayout's Python module (`$PYTHON_EXE`), Python 3.11 with pytest and docutils (`.ci/run` installs the Python packages).

The test command, which CI runs through `.ci/run`:

    make ci

It takes about 20 minutes on this machine (28 minutes with the machine loaded), in an empty build folder of its own under `/var/cache` for every run (`.ci/run` makes it). It runs the model's tests, checks the documents, runs `make formal`, runs `signoff run --only lock,design,bench,coverage,mutants` at both levels (coverage and mutants are judged there against the specification's bars), takes the channel partition through global placement with a gate on macros and supplies, and runs `signoff run --early` on the placed partition and on the top's synthesized netlist.

The whole build and sign-off runs outside CI:

    make -k signoff

It builds both levels from the committed files to GDS (the partition, its ECO stage (two rounds, the second on the first one's extraction) and its views first, each view in two sessions a corner, then the top, whose tree stage is followed by repair sessions of one corner each, and its global routes by a hold repair with both corners in the hold view and then sessions of one corner each, the test modes' among them; the top's ECO stage runs only with `PSR_TOP_ECO=1`, and a stage of threshold-voltage swaps, which changes no placement or route, follows the detailed route: to SLVT for setup, and to a slower twin for the last FF hold misses in a session with the fast corner alone), runs `signoff run --record` at each level (the partition's beside the top's flow), then the project's own measurements (`make measure`), the scan shift simulations at both levels (Icarus for the partition, Verilator for the top with the four partitions' netlists), the four-state simulation with the partition's final netlist, the floorplan check on both final databases (`make floorplan-final`), and the hand-off views (`make views`, into `build/handoff/`, described in [doc/integration.rst](doc/integration.rst)). Each stage reruns only when the content of its inputs changes (`scripts/stamp.sh` keeps a hash of them under `build/stamps/`), so a fresh checkout beside an old build folder reruns nothing that it did not change. On this machine the partition takes about two to three hours to its views and the top about three and a half hours (t21 at 12 threads: 1 h 28 min to its detailed route, 2 h 0 min of detailed route), most of it in the partition's ECO rounds and the top's detailed routing. Stages can be run alone: `make channel-cts`, `channel-route`, `channel-eco`, `channel-final`, `channel-abstract`, `top-place`, `top-cts`, `top-grt`, `top-route`, `top-eco`, `top-swap`, `top-final`, and the checks `make bench`, `formal`, `fourstate`, `scan-shift`, `measure`, `top-check`, `floorplan-final`. `build/` should be a link to a folder outside the checkout (for example `/var/cache/psr-build`).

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
