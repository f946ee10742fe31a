# Dugong-PSR: RTL checks, flow and sign-off
SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
export TMPDIR ?= /tmp

include flow/psr_channel/rules.mk
include flow/psr_top/rules.mk
include tests/checks.mk
include scripts/measure.mk
include scripts/views.mk

SIGNOFF_OUT = build/signoff

.PHONY: ci ci-flow channel-check bench model-test docs-check formal signoff-fast channel-gp channel-gate signoff-early-channel signoff-early-top

# model and documents
model-test:
	python3 -m pytest -q tests/model

# Mutant 16 of the top's draw at --seed 2 (hist_read without its reset) against the reset rule:
# equal to the design when every reset is 15 edges or longer, and seen with two-edge resets.
formal:
	mkdir -p build/formal
	python3 tests/formal/hist_read_pair.py rtl/psr_access.sv build/formal/psr_access_pair.sv
	sby -f -d build/formal/min15 tests/formal/hist_read_reset.sby min15 > build/formal/min15.log; \
	  grep -q "DONE (PASS" build/formal/min15.log || { tail -5 build/formal/min15.log; echo "formal: min15 did not pass"; exit 1; }
	sby -f -d build/formal/min2 tests/formal/hist_read_reset.sby min2 > build/formal/min2.log; \
	  grep -q "DONE (FAIL" build/formal/min2.log || { tail -5 build/formal/min2.log; echo "formal: min2 did not fail"; exit 1; }
	@echo "formal: hist_read equal under 15-edge resets, differs under 2-edge resets"

docs-check:
	for f in doc/*.rst; do python3 -m docutils --report=2 --halt=2 $$f /dev/null || exit 1; done

# bench on the RTL, all runs, both levels
bench:
	signoff run signoff/psr_top.toml --only lock,design,bench -j 4 --out $(SIGNOFF_OUT)/bench_top

# sign-off groups that need only the sources
signoff-fast:
	signoff run signoff/psr_top.toml --only lock,design,bench,coverage,mutants -j 6 --out $(SIGNOFF_OUT)/fast_top
	signoff run signoff/psr_channel.toml --only lock,design,bench,coverage,mutants -j 6 --out $(SIGNOFF_OUT)/fast_channel

# channel through global placement, then macros legal and supplies connected
CHANNEL_GP = $(CHANNEL_RESULTS)/3_3_place_gp.odb

channel-gp:
	$(CHANNEL_ORFS) floorplan
	$(CHANNEL_ORFS) $(CHANNEL_GP)

channel-gate: channel-gp
	GATE_ODB=$(CHANNEL_GP) openroad -exit -no_init -no_splash scripts/flow_gate.tcl

# floorplan, pin, layer and scan targets of the globally placed partition
channel-check: channel-gp
	PSR_CHECK_STAGE=placement tclsh scripts/check_floorplan.tcl $(CHANNEL_GP) flow/psr_channel/floorplan_targets.tcl

# constraints and taps before routing, on the placed partition and the top's netlist
signoff-early-channel: channel-gp
	signoff run signoff/psr_channel.toml --early $(CHANNEL_GP) --out $(SIGNOFF_OUT)/early_channel

# The top's check reads views of the globally placed partition.
signoff-early-top: top-synth
	signoff run signoff/psr_top.toml --early $(PSR_TOP_RESULTS)/1_2_yosys.v -D channel_views=$(CHANNEL_ABSTRACT_GP) --out $(SIGNOFF_OUT)/early_top

# Whole build and sign-off, outside CI: both levels from the committed files to GDS, the
# partition's views, signoff at each level (recorded in runs/signoff.csv), then the project's own
# measurements and simulations on the final layouts. 'make -k signoff' runs every part even when
# one fails. Each stage reruns only when the content of its inputs changed. Each part is a make
# of its own, so that the top's rules read the partition's views (flow/psr_top/sources.mk) once
# they exist, not the stand-in that an empty build folder would give when the rules are read.
# The partition's sign-off runs beside the top's flow, which took 2 h 21 min from synthesis on run t17.
.PHONY: signoff signoff-channel signoff-top signoff-own floorplan-final
KEEP_GOING = $(findstring k,$(firstword -$(MAKEFLAGS)))
signoff:
	status=0; for part in channel-abstract "-j2 signoff-channel top-final" signoff-top signoff-own floorplan-final "-j2 views"; do \
	  $(MAKE) $$part || { status=1; [ -n "$(KEEP_GOING)" ] || exit 1; }; \
	done; exit $$status

signoff-channel: channel-abstract
	signoff run signoff/psr_channel.toml -j 3 --record --out $(SIGNOFF_OUT)/psr_channel

signoff-top: top-final channel-abstract
	signoff run signoff/psr_top.toml -j 14 --record --out $(SIGNOFF_OUT)/psr_top

signoff-own:
	$(MAKE) -j2 measure measure-budgets
	$(MAKE) scan-shift SCAN_LEVEL=psr_channel
	$(MAKE) scan-shift SCAN_LEVEL=psr_top
	$(MAKE) fourstate FOURSTATE_CHANNEL_NETLIST=build/psr_channel/results/asap7/psr_channel/base/6_final.v

# floorplan checks on both final databases; the second runs when the first fails
floorplan-final:
	status=0; \
	PSR_CHECK_STAGE=final tclsh scripts/check_floorplan.tcl build/psr_channel/results/asap7/psr_channel/base/6_final.odb \
	  flow/psr_channel/floorplan_targets.tcl || status=1; \
	PSR_CHECK_STAGE=final tclsh scripts/check_floorplan.tcl $(PSR_TOP_RESULTS)/6_final.odb \
	  flow/psr_top/floorplan_targets.tcl || status=1; \
	exit $$status

# the landing check; the flow and the function checks run side by side
ci:
	$(MAKE) model-test docs-check formal
	$(MAKE) -j2 signoff-fast ci-flow

ci-flow:
	$(MAKE) channel-gp
	$(MAKE) channel-gate
	$(MAKE) channel-check
	$(MAKE) signoff-early-channel
	$(MAKE) channel-abstract-gp
	$(MAKE) signoff-early-top
