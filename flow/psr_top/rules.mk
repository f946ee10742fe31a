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
  WORK_HOME=$(PSR_TOP_WORK) NUM_CORES=6 DONT_USE_CELLS="$(PSR_TOP_DONT_USE)"

# stand-in partition views until the hardened abstract exists
$(PSR_ROOT)/build/psr_top/standin/%: scripts/psr_top_channel_standin.tcl
	tclsh scripts/psr_top_channel_standin.tcl $(dir $@) 112

# stages, each rebuilt when its inputs or the top's scripts change
$(PSR_TOP_RESULTS)/1_synth.odb: $(PSR_CHANNEL_LEF) $(PSR_CHANNEL_SLOW_LIB) $(PSR_CHANNEL_FAST_LIB) \
  $(PSR_TOP_RTL) flow/psr_top/synth.tcl flow/psr_top/config.mk flow/psr_top/sources.mk \
  $(wildcard constraints/psr_top_*.sdc)
	$(PSR_TOP_ORFS) clean_synth
	$(PSR_TOP_ORFS) synth

$(PSR_TOP_RESULTS)/2_floorplan.odb: $(PSR_TOP_RESULTS)/1_synth.odb flow/psr_top/die.tcl \
  flow/psr_top/geometry.tcl flow/psr_top/floorplan.tcl flow/psr_top/macro_place.tcl flow/psr_top/clock_sites.tcl \
  flow/psr_top/netlist.tcl scripts/psr_top_scan.tcl flow/psr_top/pdn.tcl
	$(PSR_TOP_ORFS) clean_floorplan
	$(PSR_TOP_ORFS) floorplan

$(PSR_TOP_RESULTS)/3_place.odb: $(PSR_TOP_RESULTS)/2_floorplan.odb flow/psr_top/place_repair.tcl flow/psr_top/scan.tcl
	$(PSR_TOP_ORFS) clean_place
	$(PSR_TOP_ORFS) place

$(PSR_TOP_RESULTS)/4_cts.odb: $(PSR_TOP_RESULTS)/3_place.odb flow/psr_top/pre_cts.tcl flow/psr_top/post_cts.tcl \
  scripts/psr_top_htree.tcl
	$(PSR_TOP_ORFS) clean_cts
	$(PSR_TOP_ORFS) cts

$(PSR_TOP_RESULTS)/5_route.odb: $(PSR_TOP_RESULTS)/4_cts.odb flow/psr_top/route_layers.tcl flow/psr_top/route_timing.tcl
	$(PSR_TOP_ORFS) clean_route
	$(PSR_TOP_ORFS) route

$(PSR_TOP_RESULTS)/6_final.gds: $(PSR_TOP_RESULTS)/5_route.odb flow/psr_top/set_rc.tcl
	$(PSR_TOP_ORFS) clean_finish
	$(PSR_TOP_ORFS) finish

.PHONY: top-synth top-floorplan top-place top-cts top-route top-final top-check top-timing top-image top-clean
top-synth: $(PSR_TOP_RESULTS)/1_synth.odb
top-floorplan: $(PSR_TOP_RESULTS)/2_floorplan.odb
top-place: $(PSR_TOP_RESULTS)/3_place.odb
top-cts: $(PSR_TOP_RESULTS)/4_cts.odb
top-route: $(PSR_TOP_RESULTS)/5_route.odb
top-final: $(PSR_TOP_RESULTS)/6_final.gds

top-check: $(PSR_TOP_RESULTS)/3_place.odb
	tclsh scripts/check_floorplan.tcl $< flow/psr_top/floorplan_targets.tcl

top-timing: $(PSR_TOP_RESULTS)/3_place.odb
	PSR_TOP_ODB=$< PSR_CHANNEL_SLOW_LIB=$(PSR_CHANNEL_SLOW_LIB) PSR_CHANNEL_FAST_LIB=$(PSR_CHANNEL_FAST_LIB) \
	  openroad -no_init -no_splash -threads 6 -exit scripts/psr_top_place_timing.tcl \
	  | tee $(PSR_TOP_WORK)/place_timing.log

# small picture of the placement for the README
top-image: $(PSR_TOP_RESULTS)/3_place.odb
	echo "read_db $<; write_def $(PSR_TOP_WORK)/3_place.def" > $(PSR_TOP_WORK)/write_def.tcl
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
top-clock-report: $(PSR_TOP_RESULTS)/6_final.gds
	for corner in slow fast; do \
	  PSR_TOP_ODB=$(PSR_TOP_RESULTS)/6_final.odb PSR_TOP_SPEF=$(PSR_TOP_RESULTS)/6_final.spef PSR_CORNER=$$corner \
	  PSR_CHANNEL_LIB=$$([ $$corner = slow ] && echo $(PSR_CHANNEL_SLOW_LIB) || echo $(PSR_CHANNEL_FAST_LIB)) \
	  openroad -no_init -no_splash -threads 6 -exit scripts/psr_top_clock_report.tcl \
	  | tee $(PSR_TOP_WORK)/clock_report_$$corner.log; \
	  test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	done

top-routed-image: $(PSR_TOP_RESULTS)/6_final.gds
	$(PYTHON_EXE) scripts/psr_top_layout_image.py $(PSR_TOP_RESULTS)/6_final.def $(PSR_TOP_WORK)/psr_top_routed.png \
	  $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
	  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef \
	  $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef $(PSR_CHANNEL_LEF)
