# psr_top targets, included from the top Makefile

PSR_ROOT := $(CURDIR)
include flow/psr_top/sources.mk

PSR_TOP_WORK := $(CURDIR)/build/psr_top
PSR_TOP_CONFIG := $(CURDIR)/flow/psr_top/config.mk
PSR_TOP_RESULTS := $(PSR_TOP_WORK)/results/asap7/psr_top/base

# The platform's own list is replaced here, so it is repeated in full. Flops
# without a scan twin (DFFHQx4 and the rest) stay out of the netlist.
PSR_TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQ* DFFASRHQN*

PSR_TOP_ORFS = $(MAKE) -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(PSR_TOP_CONFIG) \
  WORK_HOME=$(PSR_TOP_WORK) NUM_CORES=12 DONT_USE_CELLS="$(PSR_TOP_DONT_USE)"

# stand-in partition views until the hardened abstract exists
$(PSR_ROOT)/build/psr_top/standin/%: scripts/psr_top_channel_standin.tcl
	tclsh scripts/psr_top_channel_standin.tcl $(dir $@) 112

# Stages, each rerun when the content of its inputs changes or the stage before it was rerun
# (see the partition's rules). Synthesis reads only the partition's pins; placement and the
# tree read its timing views and the port-register insertion written beside them.
PSR_CHANNEL_INSERTION = $(basename $(PSR_CHANNEL_SLOW_LIB)).insertion
TOP_SYNTH_IN = $(PSR_TOP_RTL) flow/psr_top/synth.tcl flow/psr_top/config.mk flow/psr_top/sources.mk \
  flow/psr_top/rules.mk $(wildcard constraints/psr_top_*.sdc) $(PSR_CHANNEL_LEF)
TOP_FLOORPLAN_IN = flow/psr_top/die.tcl flow/psr_top/geometry.tcl flow/psr_top/floorplan.tcl \
  flow/psr_top/macro_place.tcl flow/psr_top/clock_sites.tcl flow/psr_top/netlist.tcl scripts/psr_top_scan.tcl \
  flow/common/dft.tcl flow/psr_top/pdn.tcl
TOP_PLACE_IN = flow/psr_top/place_repair.tcl flow/psr_top/scan.tcl scripts/psr_top_scan.tcl \
  $(PSR_CHANNEL_SLOW_LIB) $(PSR_CHANNEL_FAST_LIB)
TOP_CTS_IN = flow/psr_top/pre_cts.tcl flow/psr_top/post_cts.tcl scripts/psr_top_htree.tcl \
  flow/psr_top/clock_plan.tcl flow/psr_top/hold.tcl scripts/psr_top_scan.tcl flow/psr_top/config.mk \
  $(PSR_CHANNEL_SLOW_LIB) $(PSR_CHANNEL_FAST_LIB) $(PSR_CHANNEL_INSERTION) \
  $(PSR_CHANNEL_MIN_SLOW_LIB) $(PSR_CHANNEL_MIN_FAST_LIB)
TOP_GRT_IN = flow/psr_top/route_layers.tcl flow/psr_top/route_timing.tcl flow/psr_top/hold.tcl \
  flow/psr_top/hold_test.sdc $(PSR_CHANNEL_MIN_SLOW_LIB) $(PSR_CHANNEL_MIN_FAST_LIB)
TOP_ROUTE_IN = flow/psr_top/config.mk
TOP_ECO_IN = flow/psr_top/eco.tcl flow/common/eco.tcl flow/psr_top/route_layers.tcl flow/psr_top/config.mk
TOP_SWAP_IN = flow/psr_top/eco_swap.tcl flow/common/eco.tcl
TOP_FINAL_IN = flow/psr_top/final.tcl flow/psr_top/set_rc.tcl

$(STAMPS)/top_%.inputs: FORCE
	@scripts/stamp.sh $@ $(TOP_$(shell echo $* | tr a-z A-Z)_IN)

# the stand-in views are made on demand
$(STAMPS)/top_synth.inputs $(STAMPS)/top_place.inputs: $(PSR_CHANNEL_LEF) $(PSR_CHANNEL_SLOW_LIB) $(PSR_CHANNEL_FAST_LIB)

$(STAMPS)/top_synth.done: $(STAMPS)/top_synth.inputs
	$(PSR_TOP_ORFS) clean_synth
	$(PSR_TOP_ORFS) synth
	touch $@

$(STAMPS)/top_floorplan.done: $(STAMPS)/top_floorplan.inputs $(STAMPS)/top_synth.done
	$(PSR_TOP_ORFS) do-floorplan
	touch $@

$(STAMPS)/top_place.done: $(STAMPS)/top_place.inputs $(STAMPS)/top_floorplan.done
	$(PSR_TOP_ORFS) do-place
	touch $@

# Timing is repaired after the tree and on the global routes in sessions of one
# corner each (flow/psr_top/hold.tcl). After the tree: setup and hold at SS, hold
# at FF, then SS again for what the fast session's buffers took from setup. On the
# global routes: hold at both corners at once in the hold view ("view"), then
# setup and hold at SS, hold at FF, hold in the test modes at FF and at SS
# ("test_fast", "test_slow"), and SS again (run t9: -66.7 ps after the fast
# session's 108 buffers, -30.8 ps after the last), then FF and SS once more. On run
# t16 the FF session's 1,994 buffers took SS setup to -101.9 ps, the SS session
# after it repaired that and nothing read FF again: sign-off found -13.3 ps of FF
# hold at u_hist.g_channel[1]'s SRAM input wd_in[122], which a one-corner reading of
# the stage's database shows too (-11.4 ps). The last session on the global
# routes repairs slew and capacitance first (PSR_HOLD_LAST).
PSR_TOP_HOLD = step=0; for session in $(2); do step=$$((step + 1)); \
	  corners=$$(case $$session in (view) echo "slow fast";; (test_*) echo $${session\#test_};; (*) echo $$session;; esac); \
	  mode=$$(case $$session in (test_*) echo test;; (*) echo $$session;; esac); \
	  $(PSR_TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/psr_top/hold.tcl RUN_LOG_NAME_STEM=$(1)_repair_$${step}_$$session \
	    CORNERS="$$corners" PSR_HOLD_STAGE=$(1) PSR_HOLD_MODE=$$mode \
	    PSR_CHANNEL_MIN_SLOW_LIB=$(PSR_CHANNEL_MIN_SLOW_LIB) PSR_CHANNEL_MIN_FAST_LIB=$(PSR_CHANNEL_MIN_FAST_LIB) \
	    $$(test $$step = $(words $(2)) && echo PSR_HOLD_LAST=1) || exit 1; \
	done

$(STAMPS)/top_cts.done: $(STAMPS)/top_cts.inputs $(STAMPS)/top_place.done
	$(PSR_TOP_ORFS) do-cts
	$(call PSR_TOP_HOLD,cts,slow fast slow)
	touch $@

$(STAMPS)/top_grt.done: $(STAMPS)/top_grt.inputs $(STAMPS)/top_cts.done
	$(PSR_TOP_ORFS) do-5_1_grt
	$(call PSR_TOP_HOLD,grt,view slow fast test_fast test_slow slow fast slow)
	touch $@

$(STAMPS)/top_route.done: $(STAMPS)/top_route.inputs $(STAMPS)/top_grt.done
	$(PSR_TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(PSR_TOP_RESULTS)/5_route.odb $(PSR_TOP_RESULTS)/5_route_pre_eco.odb
	touch $@

# ECO on the routed top (flow/psr_top/eco.tcl): setup at SS alone, hold at both
# corners in the hold view, then every signal net routed again in detail. It starts
# from the detailed route's own database each time and rewrites 5_route.odb. On run
# t9 it met functional hold, but its second detailed route took SS setup from
# -50.1 ps to -113.0 ps and slew from 1 pin over the limit to 12 (runs/top_t8.rst),
# so the final stage follows the detailed route unless PSR_TOP_ECO=1 is given.
$(STAMPS)/top_eco.done: $(STAMPS)/top_eco.inputs $(STAMPS)/top_route.done
	cp $(PSR_TOP_RESULTS)/5_route_pre_eco.odb $(PSR_TOP_RESULTS)/5_route.odb
	$(PSR_TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/psr_top/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_setup \
	  CORNERS=slow PSR_ECO_SESSION=setup
	$(PSR_TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/psr_top/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_hold \
	  CORNERS="slow fast" PSR_ECO_SESSION=hold
	$(PSR_TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/psr_top/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_route \
	  PSR_ECO_SESSION=route
	cp $(PSR_TOP_RESULTS)/5_route.odb $(PSR_TOP_RESULTS)/5_route_eco.odb
	touch $@

PSR_TOP_ECO ?= 0
TOP_SWAP_FROM = $(if $(filter 1,$(PSR_TOP_ECO)),eco,route)

# Threshold-voltage swaps on the routed top (flow/psr_top/eco_swap.tcl), from the
# detailed route's database or the ECO's, with no placement or routing change
$(STAMPS)/top_swap.done: $(STAMPS)/top_swap.inputs $(STAMPS)/top_$(TOP_SWAP_FROM).done
	cp $(PSR_TOP_RESULTS)/5_route_$(if $(filter eco,$(TOP_SWAP_FROM)),eco,pre_eco).odb $(PSR_TOP_RESULTS)/5_route.odb
	$(PSR_TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/psr_top/eco_swap.tcl RUN_LOG_NAME_STEM=5_5_swap_plan CORNERS=slow \
	  PSR_SWAP_SESSION=plan
	$(PSR_TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/psr_top/eco_swap.tcl RUN_LOG_NAME_STEM=5_5_swap_apply CORNERS=slow \
	  PSR_SWAP_SESSION=apply
	touch $@

# The partition's GDS is merged into the top's.
$(STAMPS)/top_final.done: $(STAMPS)/top_final.inputs $(STAMPS)/top_swap.done $(STAMPS)/channel_final.done
	$(PSR_TOP_ORFS) do-finish do-gds
	touch $@

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-eco top-swap top-final top-check top-timing top-image top-clean
top-synth: $(STAMPS)/top_synth.done
top-floorplan: $(STAMPS)/top_floorplan.done
top-place: $(STAMPS)/top_place.done
top-cts: $(STAMPS)/top_cts.done
top-grt: $(STAMPS)/top_grt.done
top-route: $(STAMPS)/top_route.done
top-eco: $(STAMPS)/top_eco.done
top-swap: $(STAMPS)/top_swap.done
top-final: $(STAMPS)/top_final.done

top-check: top-place
	tclsh scripts/check_floorplan.tcl $(PSR_TOP_RESULTS)/3_place.odb flow/psr_top/floorplan_targets.tcl

top-timing: top-place
	PSR_TOP_ODB=$(PSR_TOP_RESULTS)/3_place.odb PSR_CHANNEL_SLOW_LIB=$(PSR_CHANNEL_SLOW_LIB) PSR_CHANNEL_FAST_LIB=$(PSR_CHANNEL_FAST_LIB) \
	  openroad -no_init -no_splash -threads 6 -exit scripts/psr_top_place_timing.tcl \
	  | tee $(PSR_TOP_WORK)/place_timing.log

# small picture of the placement for the README
top-image: top-place
	echo "read_db $(PSR_TOP_RESULTS)/3_place.odb; write_def $(PSR_TOP_WORK)/3_place.def" > $(PSR_TOP_WORK)/write_def.tcl
	openroad -no_init -no_splash -threads 1 -exit $(PSR_TOP_WORK)/write_def.tcl
	$(PYTHON_EXE) scripts/psr_top_layout_image.py $(PSR_TOP_WORK)/3_place.def $(PSR_TOP_WORK)/psr_top_placed.png \
	  $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
	  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef \
	  $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef $(PSR_CHANNEL_LEF)

top-clean:
	$(PSR_TOP_ORFS) clean_all

# clock figures on the routed top, one corner a session
.PHONY: top-clock-report top-routed-image
top-clock-report: top-final
	for corner in slow fast; do \
	  PSR_TOP_ODB=$(PSR_TOP_RESULTS)/6_final.odb PSR_TOP_SPEF=$(PSR_TOP_RESULTS)/6_final.spef PSR_CORNER=$$corner \
	  PSR_CHANNEL_LIB=$$([ $$corner = slow ] && echo $(PSR_CHANNEL_SLOW_LIB) || echo $(PSR_CHANNEL_FAST_LIB)) \
	  openroad -no_init -no_splash -threads 6 -exit scripts/psr_top_clock_report.tcl \
	  | tee $(PSR_TOP_WORK)/clock_report_$$corner.log; \
	  test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	done

top-routed-image: top-final
	$(PYTHON_EXE) scripts/psr_top_layout_image.py $(PSR_TOP_RESULTS)/6_final.def $(PSR_TOP_WORK)/psr_top_routed.png \
	  $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
	  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef \
	  $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef $(PSR_CHANNEL_LEF)
