# Channel partition targets, included from the top Makefile

FLOW_HOME ?= /opt/orfs/flow
CHANNEL_WORK = $(CURDIR)/build/psr_channel
CHANNEL_RESULTS = $(CHANNEL_WORK)/results/asap7/psr_channel/base
CHANNEL_ABSTRACT = $(CHANNEL_WORK)/abstract
PYTHON_EXE ?= python3

# DFFHQx4 has no scan twin, and the platform sets DONT_USE_CELLS itself, so it is given here.
CHANNEL_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
CHANNEL_ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/psr_channel/config.mk \
  WORK_HOME=$(CHANNEL_WORK) NUM_CORES=6 \
  DONT_USE_CELLS='$(CHANNEL_DONT_USE)'

.PHONY: channel-abstract-gp channel-synth channel-floorplan channel-place channel-count channel-timing channel-abstract channel-image

channel-synth:
	$(CHANNEL_ORFS) synth

channel-floorplan:
	$(CHANNEL_ORFS) floorplan

channel-place:
	$(CHANNEL_ORFS) place

channel-count: channel-place
	$(CHANNEL_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/psr_channel_count.tcl RUN_LOG_NAME_STEM=count_3_place PSR_STAGE=3_place

# one session per corner, on the placed database with ideal clocks
channel-timing: channel-place
	$(CHANNEL_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/psr_channel_timing.tcl RUN_LOG_NAME_STEM=timing_ss CORNERS=ss PSR_STAGE=3_place
	$(CHANNEL_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/psr_channel_timing.tcl RUN_LOG_NAME_STEM=timing_ff CORNERS=ff PSR_STAGE=3_place

# LEF once, Liberty one corner a session
channel-abstract: channel-place
	mkdir -p $(CHANNEL_ABSTRACT)
	$(CHANNEL_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/psr_channel_abstract.tcl RUN_LOG_NAME_STEM=abstract_ss CORNERS=ss PSR_STAGE=3_place PSR_ABSTRACT_DIR=$(CHANNEL_ABSTRACT) PSR_ABSTRACT_LEF=1
	$(CHANNEL_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/psr_channel_abstract.tcl RUN_LOG_NAME_STEM=abstract_ff CORNERS=ff PSR_STAGE=3_place PSR_ABSTRACT_DIR=$(CHANNEL_ABSTRACT)
	$(CHANNEL_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/psr_channel_abstract.tcl RUN_LOG_NAME_STEM=abstract_tt CORNERS=tt PSR_STAGE=3_place PSR_ABSTRACT_DIR=$(CHANNEL_ABSTRACT)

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
