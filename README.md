# Dugong-PSR

Dugong-PSR is the cycle-by-cycle power statistics reducer of a four-channel power oscilloscope. Each channel takes a voltage/current probe pair at four samples per clock, finds the switching edges of the converter under test, and reduces every switching cycle to a raw record (energy, sums of squares, peaks, duty count) and a summary (mean power, Vrms, Irms, duty). The top merges the four summary streams in timestamp order, keeps per-channel histograms with percentiles and a min/max trend ring, and gives a host access over AXI4-Lite. It is built in ASAP7 at 1.0 GHz as a top level `psr_top` with four placements of one hardened partition `psr_channel`, 14 SRAMs in all.

![Placed top level](doc/img/psr_top_placed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), and the review table is [doc/design_review.rst](doc/design_review.rst).

## Status

STATUS_TEXT

## Targets and results

TARGETS_TABLE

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
