# Hand-off views of both levels from their final databases (make -j2 views)

VIEWS_DIR ?= build/handoff
VIEWS_LOGS = $(VIEWS_DIR)/logs
VIEWS_THREADS ?= 1
VIEWS_TIMEOUT ?= 3600
VIEWS_CHANNEL_RESULTS ?= build/psr_channel/results/asap7/psr_channel/base
VIEWS_TOP_RESULTS ?= build/psr_top/results/asap7/psr_top/base
VIEWS_CHANNEL_ABSTRACT ?= build/psr_channel/abstract
VIEWS_SIGNOFF ?= build/signoff
VIEWS_LEVELS = psr_channel psr_top
VIEWS_CORNERS = ss tt ff
VIEWS_MODES = func shift capture

VIEWS_CHANNEL_ODB = $(VIEWS_CHANNEL_RESULTS)/6_final.odb
VIEWS_CHANNEL_GDS = $(VIEWS_CHANNEL_RESULTS)/6_final.gds
VIEWS_CHANNEL_FLOW_SPEF = $(VIEWS_CHANNEL_RESULTS)/6_final.spef
VIEWS_TOP_ODB = $(VIEWS_TOP_RESULTS)/6_final.odb
VIEWS_TOP_GDS = $(VIEWS_TOP_RESULTS)/6_final.gds
VIEWS_SIGNOFF_SPEF = $(foreach level,$(VIEWS_LEVELS),$(foreach corner,SS TT FF,$(VIEWS_SIGNOFF)/$(level)/parasitics/$(corner).spef))
VIEWS_INPUTS = $(VIEWS_CHANNEL_ODB) $(VIEWS_CHANNEL_GDS) $(VIEWS_CHANNEL_FLOW_SPEF) $(VIEWS_CHANNEL_ABSTRACT)/psr_channel.lef \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_CHANNEL_ABSTRACT)/psr_channel_$(corner).lib) \
  $(VIEWS_TOP_ODB) $(VIEWS_TOP_GDS) $(VIEWS_SIGNOFF_SPEF)

# The SPEF handed off is the one that sign-off extracted and read, and the top's sessions read it
# too. The partition's sessions read the flow's extraction of the same database, because sign-off's
# file writes the tree buffers' escaped names (clkbuf_0_u_ring\/...) bare, which match the netlist
# but no instance of the database. On the final partition of run c5 the two files differed in
# nothing else.
VIEWS_ENV = FLOW_HOME=$(FLOW_HOME) VIEWS_DIR=$(VIEWS_DIR) \
  MEASURE_CHANNEL_ODB=$(VIEWS_CHANNEL_ODB) MEASURE_TOP_ODB=$(VIEWS_TOP_ODB) MEASURE_CHANNEL_VIEWS=$(VIEWS_DIR) \
  $(foreach corner,SS TT FF,MEASURE_CHANNEL_SPEF_$(corner)=$(VIEWS_CHANNEL_FLOW_SPEF) \
    MEASURE_TOP_SPEF_$(corner)=$(VIEWS_SIGNOFF)/psr_top/parasitics/$(corner).spef)
VIEWS_OPENROAD = $(VIEWS_ENV) timeout $(VIEWS_TIMEOUT) openroad -no_init -no_splash -threads $(VIEWS_THREADS) -exit
VIEWS_STA = $(VIEWS_ENV) timeout $(VIEWS_TIMEOUT) sta -no_init -no_splash -threads $(VIEWS_THREADS) -exit
VIEWS_LOG = 2>&1 | tee $(VIEWS_LOGS)/$(notdir $@).log

VIEWS_FILES = $(VIEWS_DIR)/psr_top.gds \
  $(foreach level,$(VIEWS_LEVELS),$(VIEWS_DIR)/$(level).v \
    $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(level)_$(corner).lib $(VIEWS_DIR)/$(level)_$(corner).spef) \
    $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(level)_$(mode).sdc $(VIEWS_LOGS)/readback_$(level)_$(mode).log)) \
  $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/psr_channel_budgets_$(mode).csv)

.PHONY: views views-start

views: $(VIEWS_DIR)/MANIFEST.txt

# Inputs are checked and the folder emptied before any view is made. Every view depends on
# this step, so each is made again from the current databases and the manifest's commit
# holds for all. Parasitics older than their database were extracted from an earlier layout.
views-start:
	@status=0; \
	for file in $(VIEWS_INPUTS); do \
	  [ -s $$file ] || { echo "views: missing input $$file"; status=1; }; \
	done; \
	for spef in $(filter $(VIEWS_SIGNOFF)/psr_channel/%,$(VIEWS_SIGNOFF_SPEF)); do \
	  [ ! -e $$spef ] || [ ! $$spef -ot $(VIEWS_CHANNEL_ODB) ] || { echo "views: $$spef is older than $(VIEWS_CHANNEL_ODB)"; status=1; }; \
	done; \
	for spef in $(filter $(VIEWS_SIGNOFF)/psr_top/%,$(VIEWS_SIGNOFF_SPEF)); do \
	  [ ! -e $$spef ] || [ ! $$spef -ot $(VIEWS_TOP_ODB) ] || { echo "views: $$spef is older than $(VIEWS_TOP_ODB)"; status=1; }; \
	done; \
	[ $$status -eq 0 ] || echo "views: the final databases and the partition's abstract come from make" \
	  "channel-abstract and top-final, the parasitics from make signoff-channel and signoff-top"; \
	exit $$status
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_LOGS)

# assembled layout
$(VIEWS_DIR)/psr_top.gds: views-start
	set -o pipefail; $(PYTHON_EXE) scripts/views_gds.py $(VIEWS_TOP_GDS) $(VIEWS_CHANNEL_GDS) $@ $(VIEWS_LOG)

# netlists and LEF, one session a level
# The partition's LEF must be the abstract that the top's flow and sign-off read.
$(VIEWS_DIR)/psr_channel.v: views-start
	set -o pipefail; VIEWS_LEVEL=psr_channel $(VIEWS_OPENROAD) scripts/views_netlist.tcl $(VIEWS_LOG)
	@cmp -s $(VIEWS_DIR)/psr_channel.lef $(VIEWS_CHANNEL_ABSTRACT)/psr_channel.lef || { rm -f $@; \
	  echo "views: psr_channel.lef differs from $(VIEWS_CHANNEL_ABSTRACT)/psr_channel.lef, which the top reads"; exit 1; }

$(VIEWS_DIR)/psr_top.v: views-start
	set -o pipefail; VIEWS_LEVEL=psr_top $(VIEWS_OPENROAD) scripts/views_netlist.tcl $(VIEWS_LOG)

# SDC of each mode, the partition's first, since the top's sessions time the partition by its model
$(VIEWS_DIR)/psr_channel_%.sdc: views-start
	set -o pipefail; VIEWS_LEVEL=psr_channel VIEWS_MODE=$* VIEWS_OUTPUT=$@ $(VIEWS_OPENROAD) scripts/views_sdc.tcl $(VIEWS_LOG)

$(VIEWS_DIR)/psr_top_%.sdc: $(VIEWS_DIR)/psr_channel_ss.lib views-start
	set -o pipefail; VIEWS_LEVEL=psr_top VIEWS_MODE=$* VIEWS_OUTPUT=$@ $(VIEWS_OPENROAD) scripts/views_sdc.tcl $(VIEWS_LOG)

# The partition's Liberty is the view that the top was built and signed off with, one corner a
# session (scripts/psr_channel_abstract.tcl and psr_channel_model.tcl): write_timing_model alone
# leaves out the partition's OCV and writes its check arcs for a sharp input edge. The top's model
# is written from the functional SDC, one corner a session, and leaves out the top's own OCV.
$(VIEWS_DIR)/psr_channel_%.lib: $(VIEWS_CHANNEL_ABSTRACT)/psr_channel_%.lib views-start
	cp $< $@

$(VIEWS_DIR)/psr_top_%.lib: $(VIEWS_DIR)/psr_top_func.sdc $(VIEWS_DIR)/psr_channel_%.lib views-start
	set -o pipefail; VIEWS_LEVEL=psr_top VIEWS_CORNER=$* VIEWS_SDC=$< VIEWS_OUTPUT=$@ \
	  $(VIEWS_OPENROAD) scripts/views_liberty.tcl $(VIEWS_LOG)

# parasitics as sign-off extracted them
$(VIEWS_DIR)/psr_channel_%.spef: views-start
	cp $(VIEWS_SIGNOFF)/psr_channel/parasitics/$(shell echo $* | tr a-z A-Z).spef $@

$(VIEWS_DIR)/psr_top_%.spef: views-start
	cp $(VIEWS_SIGNOFF)/psr_top/parasitics/$(shell echo $* | tr a-z A-Z).spef $@

# partition port budgets of each mode
$(VIEWS_DIR)/psr_channel_budgets_%.csv: $(VIEWS_DIR)/psr_channel_%.sdc $(VIEWS_DIR)/psr_channel.v
	python3 scripts/views_budgets.py signoff/psr_channel.toml signoff/psr_channel.limits.toml $* $< \
	  $(VIEWS_DIR)/psr_channel.lef $@

# each level's netlist, SS parasitics, models and SDC read back together in sta
$(VIEWS_LOGS)/readback_psr_channel_%.log: $(VIEWS_DIR)/psr_channel.v $(VIEWS_DIR)/psr_channel_ss.spef \
  $(VIEWS_DIR)/psr_channel_%.sdc $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/psr_channel_$(corner).lib)
	set -o pipefail; VIEWS_LEVEL=psr_channel VIEWS_MODE=$* $(VIEWS_STA) scripts/views_readback.tcl 2>&1 \
	  | tee $@.part && mv $@.part $@

$(VIEWS_LOGS)/readback_psr_top_%.log: $(VIEWS_DIR)/psr_top.v $(VIEWS_DIR)/psr_top_ss.spef \
  $(VIEWS_DIR)/psr_top_%.sdc $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/psr_top_$(corner).lib)
	set -o pipefail; VIEWS_LEVEL=psr_top VIEWS_MODE=$* $(VIEWS_STA) scripts/views_readback.tcl 2>&1 \
	  | tee $@.part && mv $@.part $@

$(VIEWS_DIR)/MANIFEST.txt: $(VIEWS_FILES)
	python3 scripts/views_manifest.py $(VIEWS_DIR) $(VIEWS_INPUTS)
