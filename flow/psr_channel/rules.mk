# Channel partition targets, included from the top Makefile

FLOW_HOME ?= /opt/orfs/flow
CHANNEL_WORK = $(CURDIR)/build/psr_channel
CHANNEL_RESULTS = $(CHANNEL_WORK)/results/asap7/psr_channel/base
CHANNEL_ABSTRACT = $(CHANNEL_WORK)/abstract
PYTHON_EXE ?= python3

# DFFHQx4 has no scan twin, and the platform sets DONT_USE_CELLS itself, so it is given here.
CHANNEL_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
CHANNEL_ORFS = $(MAKE) -j1 -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/psr_channel/config.mk \
  WORK_HOME=$(CHANNEL_WORK) NUM_CORES=6 \
  DONT_USE_CELLS='$(CHANNEL_DONT_USE)'

.PHONY: channel-abstract-gp channel-synth channel-floorplan channel-place channel-cts channel-grt channel-route \
  channel-final channel-count channel-timing channel-abstract channel-image channel-image-routed

# Stages from synthesis to the abstract, each rerun when the content of its inputs changes
# (scripts/stamp.sh) or the stage before it was rerun; file dates do not count, so a fresh
# checkout beside an old build folder reruns nothing that it does not change. The ORFS do-
# targets run one stage without ORFS's own date checks.
STAMPS = $(CURDIR)/build/stamps
CHANNEL_RTL := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/psr_channel.json)
CHANNEL_SYNTH_IN = designs/psr_channel.json $(CHANNEL_RTL) flow/common/synth.tcl flow/psr_channel/config.mk \
  flow/psr_channel/rules.mk $(wildcard constraints/psr_channel_*)
CHANNEL_FLOORPLAN_IN = flow/psr_channel/netlist.tcl flow/psr_channel/pins.tcl flow/psr_channel/macros.tcl \
  flow/psr_channel/pdn.tcl flow/common/dft.tcl
CHANNEL_PLACE_IN = flow/psr_channel/scan.tcl flow/common/dft.tcl
CHANNEL_CTS_IN = flow/psr_channel/config.mk flow/psr_channel/pre_cts.tcl flow/psr_channel/post_cts.tcl flow/psr_channel/wire_rc.tcl \
  flow/common/tree.tcl flow/common/dft.tcl
CHANNEL_GRT_IN = flow/psr_channel/config.mk
CHANNEL_ROUTE_IN = flow/psr_channel/config.mk
CHANNEL_ECO_IN = flow/psr_channel/config.mk flow/psr_channel/eco.tcl flow/common/eco.tcl flow/common/dft.tcl flow/common/tree.tcl
CHANNEL_FINAL_IN = flow/psr_channel/final.tcl flow/psr_channel/vt_share.tcl
CHANNEL_ABSTRACT_IN = scripts/psr_channel_abstract.tcl scripts/psr_channel_load.tcl scripts/psr_channel_model.tcl \
  scripts/psr_channel_model_common.tcl constraints/psr_channel_common.tcl

$(STAMPS)/channel_%.inputs: FORCE
	@scripts/stamp.sh $@ $(CHANNEL_$(shell echo $* | tr a-z A-Z)_IN)

.PHONY: FORCE
FORCE:

$(STAMPS)/channel_synth.done: $(STAMPS)/channel_synth.inputs
	$(CHANNEL_ORFS) clean_synth
	$(CHANNEL_ORFS) synth
	touch $@

$(STAMPS)/channel_floorplan.done: $(STAMPS)/channel_floorplan.inputs $(STAMPS)/channel_synth.done
	$(CHANNEL_ORFS) do-floorplan
	touch $@

$(STAMPS)/channel_place.done: $(STAMPS)/channel_place.inputs $(STAMPS)/channel_floorplan.done
	$(CHANNEL_ORFS) do-place
	touch $@

$(STAMPS)/channel_cts.done: $(STAMPS)/channel_cts.inputs $(STAMPS)/channel_place.done
	$(CHANNEL_ORFS) do-cts
	touch $@

$(STAMPS)/channel_grt.done: $(STAMPS)/channel_grt.inputs $(STAMPS)/channel_cts.done
	$(CHANNEL_ORFS) do-5_1_grt
	touch $@

$(STAMPS)/channel_route.done: $(STAMPS)/channel_route.inputs $(STAMPS)/channel_grt.done
	$(CHANNEL_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# ECO on the routed partition: the last slew, setup and hold misses, repaired and routed
# incrementally; it rewrites 5_route.odb, and keeps the untouched route in 5_route_pre_eco.odb.
# A second round runs on the first one's extraction (and leaves a clean route as it is): the
# first round's new clock buffers have no parasitics while it repairs: in run c8 it left +10.9 ps
# of FF hold by its own reading, and routed and extracted the partition read -2.9 ps on a scan
# path whose capture register hangs on one of them (u_normalize/g_divider[0].remainder[3]).
$(STAMPS)/channel_eco.done: $(STAMPS)/channel_eco.inputs $(STAMPS)/channel_route.done
	cp $(CHANNEL_RESULTS)/5_route.odb $(CHANNEL_RESULTS)/5_route_pre_eco.odb
	$(CHANNEL_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/psr_channel/eco.tcl RUN_LOG_NAME_STEM=5_4_eco CORNERS="ss ff"
	$(CHANNEL_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/psr_channel/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_2 CORNERS="ss ff"
	touch $@

$(STAMPS)/channel_final.done: $(STAMPS)/channel_final.inputs $(STAMPS)/channel_eco.done
	$(CHANNEL_ORFS) do-finish do-gds
	touch $@

$(STAMPS)/channel_abstract.done: $(STAMPS)/channel_abstract.inputs $(STAMPS)/channel_final.done
	mkdir -p $(CHANNEL_ABSTRACT)
	for corner in ss ff tt; do \
	  $(CHANNEL_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/psr_channel_abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner CORNERS=$$corner \
	    PSR_STAGE=6_final PSR_ABSTRACT_DIR=$(CHANNEL_ABSTRACT) $$( [ $$corner = ss ] && echo PSR_ABSTRACT_LEF=1 ) || exit 1; \
	  $(CHANNEL_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/psr_channel_model.tcl RUN_LOG_NAME_STEM=model_$$corner CORNERS=$$corner \
	    PSR_STAGE=6_final PSR_ABSTRACT_DIR=$(CHANNEL_ABSTRACT) || exit 1; \
	done
	touch $@

channel-synth: $(STAMPS)/channel_synth.done
channel-floorplan: $(STAMPS)/channel_floorplan.done
channel-place: $(STAMPS)/channel_place.done
channel-cts: $(STAMPS)/channel_cts.done
channel-grt: $(STAMPS)/channel_grt.done
channel-route: $(STAMPS)/channel_route.done
channel-eco: $(STAMPS)/channel_eco.done
channel-final: $(STAMPS)/channel_final.done
channel-abstract: $(STAMPS)/channel_abstract.done

CHANNEL_COUNT_STAGE ?= 6_final

channel-count:
	$(CHANNEL_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/psr_channel_count.tcl RUN_LOG_NAME_STEM=count_$(CHANNEL_COUNT_STAGE) \
	  PSR_STAGE=$(CHANNEL_COUNT_STAGE)

# one session per corner, on the placed database with ideal clocks
channel-timing: channel-place
	$(CHANNEL_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/psr_channel_timing.tcl RUN_LOG_NAME_STEM=timing_ss CORNERS=ss PSR_STAGE=3_place
	$(CHANNEL_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/psr_channel_timing.tcl RUN_LOG_NAME_STEM=timing_ff CORNERS=ff PSR_STAGE=3_place

# views of the globally placed partition, for the top's constraint check before the partition is finished
CHANNEL_ABSTRACT_GP = $(CHANNEL_WORK)/abstract_gp

channel-abstract-gp:
	mkdir -p $(CHANNEL_ABSTRACT_GP)
	for corner in ss ff tt; do \
	  $(CHANNEL_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/psr_channel_abstract.tcl RUN_LOG_NAME_STEM=abstract_gp_$$corner CORNERS=$$corner \
	    PSR_STAGE=3_3_place_gp PSR_ABSTRACT_DIR=$(CHANNEL_ABSTRACT_GP) $$( [ $$corner = ss ] && echo PSR_ABSTRACT_LEF=1 ) || exit 1; \
	  $(CHANNEL_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/psr_channel_model.tcl RUN_LOG_NAME_STEM=model_gp_$$corner CORNERS=$$corner \
	    PSR_STAGE=3_3_place_gp PSR_ABSTRACT_DIR=$(CHANNEL_ABSTRACT_GP) || exit 1; \
	done

channel-image: channel-place
	$(CHANNEL_ORFS) 3_place.odb.def
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PSR_DEF=$(CHANNEL_RESULTS)/3_place.odb.def \
	  PSR_IMAGE=$(CHANNEL_WORK)/psr_channel_placed.png $(PYTHON_EXE) scripts/psr_channel_image.py

channel-image-routed:
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PSR_DEF=$(CHANNEL_RESULTS)/6_final.def PSR_IMAGE_ROUTED=1 \
	  PSR_IMAGE=$(CHANNEL_WORK)/psr_channel_routed.png $(PYTHON_EXE) scripts/psr_channel_image.py
