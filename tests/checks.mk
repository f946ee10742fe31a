# Four-state reset and scan shift simulations, included from the top Makefile

# four-state reset simulation of psr_top
# FOURSTATE_RTL points the run at another copy of the RTL. FOURSTATE_CHANNEL_NETLIST adds a
# second run with the channels replaced by a synthesized channel netlist.
FOURSTATE_RTL ?= rtl
FOURSTATE_CHANNEL_NETLIST ?=

# scan shift simulation
# SCAN_NETLIST takes a Verilog netlist or a placed database. The flow's final netlist is used
# once it exists, the placed database before that. The partition runs on Icarus with the kit's
# cell models and the top on Verilator, unless SCAN_SIMULATOR names one.
SCAN_LEVEL ?= psr_channel
SCAN_RESULTS = build/$(SCAN_LEVEL)/results/asap7/$(SCAN_LEVEL)/base
SCAN_NETLIST ?= $(firstword $(wildcard $(SCAN_RESULTS)/6_final.v) $(SCAN_RESULTS)/3_place.odb)
SCAN_SIMULATOR ?=
SCAN_OUT ?= build/checks/scan/$(SCAN_LEVEL)

.PHONY: fourstate scan-shift

fourstate:
	bash tests/fourstate/run_fourstate.sh --rtl $(FOURSTATE_RTL) --out build/checks/fourstate
	$(if $(FOURSTATE_CHANNEL_NETLIST),bash tests/fourstate/run_fourstate.sh --rtl $(FOURSTATE_RTL) \
	  --channel-netlist $(FOURSTATE_CHANNEL_NETLIST) --out build/checks/fourstate_netlist)

scan-shift:
	bash tests/scan/run_scan.sh $(SCAN_LEVEL) $(SCAN_NETLIST) --out $(SCAN_OUT) \
	  $(if $(filter psr_top,$(SCAN_LEVEL)),--with build/psr_channel/results/asap7/psr_channel/base/6_final.v) \
	  $(if $(SCAN_SIMULATOR),--simulator $(SCAN_SIMULATOR))
