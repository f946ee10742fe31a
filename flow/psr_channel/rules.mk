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

.PHONY: channel-abstract-gp channel-synth channel-floorplan channel-place channel-cts channel-grt channel-route channel-final \
  channel-count channel-timing channel-abstract channel-image channel-image-routed

channel-synth:
	$(CHANNEL_ORFS) synth

channel-floorplan:
	$(CHANNEL_ORFS) floorplan

channel-place:
	$(CHANNEL_ORFS) place

# Each stage from the tree on starts from the saved result of the one before, so a change reruns
# only the stage that it touches and those after it.
channel-cts:
	$(CHANNEL_ORFS) do-cts

channel-grt:
	$(CHANNEL_ORFS) do-5_1_grt

channel-route:
	$(CHANNEL_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

channel-final:
	$(CHANNEL_ORFS) do-finish do-gds

CHANNEL_COUNT_STAGE ?= 6_final

channel-count:
	$(CHANNEL_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/psr_channel_count.tcl RUN_LOG_NAME_STEM=count_$(CHANNEL_COUNT_STAGE) \
	  PSR_STAGE=$(CHANNEL_COUNT_STAGE)

# one session per corner, on the placed database with ideal clocks
channel-timing: channel-place
	$(CHANNEL_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/psr_channel_timing.tcl RUN_LOG_NAME_STEM=timing_ss CORNERS=ss PSR_STAGE=3_place
	$(CHANNEL_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/psr_channel_timing.tcl RUN_LOG_NAME_STEM=timing_ff CORNERS=ff PSR_STAGE=3_place

# LEF once, Liberty one corner a session, from the routed partition unless another stage is named
CHANNEL_ABSTRACT_STAGE ?= 6_final

channel-abstract:
	mkdir -p $(CHANNEL_ABSTRACT)
	for corner in ss ff tt; do \
	  $(CHANNEL_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/psr_channel_abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner CORNERS=$$corner \
	    PSR_STAGE=$(CHANNEL_ABSTRACT_STAGE) PSR_ABSTRACT_DIR=$(CHANNEL_ABSTRACT) $$( [ $$corner = ss ] && echo PSR_ABSTRACT_LEF=1 ) || exit 1; \
	done

# views of the globally placed partition, for the top's constraint check before the partition is finished
CHANNEL_ABSTRACT_GP = $(CHANNEL_WORK)/abstract_gp

channel-abstract-gp:
	mkdir -p $(CHANNEL_ABSTRACT_GP)
	for corner in ss ff tt; do \
	  $(CHANNEL_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/psr_channel_abstract.tcl RUN_LOG_NAME_STEM=abstract_gp_$$corner CORNERS=$$corner \
	    PSR_STAGE=3_3_place_gp PSR_ABSTRACT_DIR=$(CHANNEL_ABSTRACT_GP) $$( [ $$corner = ss ] && echo PSR_ABSTRACT_LEF=1 ) || exit 1; \
	done

channel-image: channel-place
	$(CHANNEL_ORFS) 3_place.odb.def
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PSR_DEF=$(CHANNEL_RESULTS)/3_place.odb.def \
	  PSR_IMAGE=$(CHANNEL_WORK)/psr_channel_placed.png $(PYTHON_EXE) scripts/psr_channel_image.py

channel-image-routed:
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PSR_DEF=$(CHANNEL_RESULTS)/6_final.def PSR_IMAGE_ROUTED=1 \
	  PSR_IMAGE=$(CHANNEL_WORK)/psr_channel_routed.png $(PYTHON_EXE) scripts/psr_channel_image.py
