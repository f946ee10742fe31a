# Targets that sign-off does not measure, on the final layouts of both levels (make -k measure runs them all)

MEASURE_WORK ?= build/measure
MEASURE_THREADS ?= 2
MEASURE_CHANNEL_RESULTS ?= build/psr_channel/results/asap7/psr_channel/base
MEASURE_TOP_RESULTS ?= build/psr_top/results/asap7/psr_top/base
MEASURE_CHANNEL_ODB ?= $(MEASURE_CHANNEL_RESULTS)/6_final.odb
MEASURE_TOP_ODB ?= $(MEASURE_TOP_RESULTS)/6_final.odb
MEASURE_CHANNEL_VIEWS ?= build/psr_channel/abstract

# Parasitics are the ones that sign-off extracted from the same databases (SS.spef and FF.spef),
# but for the partition. Its tree buffers carry an escaped slash in their names (clkbuf_0_u_ring\/...),
# which sign-off's SPEF writes bare, so they match nothing in the database and the load check
# stops. The flow's own extraction of the final partition keeps the escape; sign-off reported the
# same wire capacitance at every corner, so the one file serves SS and FF.
MEASURE_CHANNEL_SIGNOFF ?= build/signoff/psr_channel
MEASURE_TOP_SIGNOFF ?= build/signoff/psr_top
MEASURE_TOP_PARASITICS ?= $(MEASURE_TOP_SIGNOFF)/parasitics
MEASURE_CHANNEL_SPEF ?= $(MEASURE_CHANNEL_RESULTS)/6_final.spef

MEASURE_CHANNEL_NETLIST = $(MEASURE_WORK)/psr_channel.v
MEASURE_TOP_NETLIST = $(MEASURE_WORK)/psr_top.v
MEASURE_NETLISTS = $(MEASURE_CHANNEL_NETLIST) $(MEASURE_TOP_NETLIST)

MEASURE_ENV = FLOW_HOME=$(FLOW_HOME) MEASURE_REPORTS=$(MEASURE_WORK) \
  MEASURE_CHANNEL_ODB=$(MEASURE_CHANNEL_ODB) MEASURE_TOP_ODB=$(MEASURE_TOP_ODB) \
  MEASURE_CHANNEL_VIEWS=$(MEASURE_CHANNEL_VIEWS) \
  MEASURE_CHANNEL_SPEF_SS=$(MEASURE_CHANNEL_SPEF) MEASURE_CHANNEL_SPEF_FF=$(MEASURE_CHANNEL_SPEF) \
  MEASURE_TOP_SPEF_SS=$(MEASURE_TOP_PARASITICS)/SS.spef MEASURE_TOP_SPEF_FF=$(MEASURE_TOP_PARASITICS)/FF.spef \
  MEASURE_CHANNEL_NETLIST=$(MEASURE_CHANNEL_NETLIST) MEASURE_TOP_NETLIST=$(MEASURE_TOP_NETLIST)
# A session that hangs counts as failed.
MEASURE_TIMEOUT ?= 3600
MEASURE_OPENROAD = $(MEASURE_ENV) timeout $(MEASURE_TIMEOUT) openroad -no_init -no_splash -threads $(MEASURE_THREADS) -exit
MEASURE_STA = $(MEASURE_ENV) timeout $(MEASURE_TIMEOUT) sta -no_init -no_splash -threads $(MEASURE_THREADS) -exit
MEASURE_LOG = 2>&1 | tee $(MEASURE_WORK)/$@.log

.PHONY: measure measure-taps measure-clocks measure-arrival-gap measure-hold-area measure-vt-share \
  measure-channels measure-flat measure-ir

measure: measure-taps measure-clocks measure-arrival-gap measure-hold-area measure-vt-share \
  measure-channels measure-flat measure-ir

$(MEASURE_WORK):
	mkdir -p $@

# netlists for flat timing, the partition's once for all four instances
$(MEASURE_CHANNEL_NETLIST): $(MEASURE_CHANNEL_ODB) | $(MEASURE_WORK)
	MEASURE_ODB=$< MEASURE_NETLIST=$@ $(MEASURE_OPENROAD) scripts/measure_netlist.tcl

$(MEASURE_TOP_NETLIST): $(MEASURE_TOP_ODB) | $(MEASURE_WORK)
	MEASURE_ODB=$< MEASURE_NETLIST=$@ $(MEASURE_OPENROAD) scripts/measure_netlist.tcl

# tap spread, one corner a session
measure-taps: measure-taps-ss measure-taps-ff

measure-taps-%: | $(MEASURE_WORK)
	set -o pipefail; MEASURE_CORNER=$* $(MEASURE_OPENROAD) scripts/tap_spread.tcl $(MEASURE_LOG)

# insertion delay and skew: each level alone at SS, then both flat at SS and FF
measure-clocks: measure-clocks-psr_channel measure-clocks-psr_top measure-clocks-flat

measure-clocks-psr_channel measure-clocks-psr_top: measure-clocks-%: | $(MEASURE_WORK)
	set -o pipefail; MEASURE_CORNER=ss MEASURE_LEVEL=$* $(MEASURE_OPENROAD) scripts/clock_report.tcl $(MEASURE_LOG)

measure-clocks-flat: measure-clocks-flat-ss measure-clocks-flat-ff

measure-clocks-flat-%: $(MEASURE_NETLISTS)
	set -o pipefail; MEASURE_CORNER=$* MEASURE_LEVEL=flat $(MEASURE_STA) scripts/clock_report.tcl $(MEASURE_LOG)

# boundary flops against port flops, flat
measure-arrival-gap: measure-arrival-gap-ss measure-arrival-gap-ff

measure-arrival-gap-%: $(MEASURE_NETLISTS)
	set -o pipefail; MEASURE_CORNER=$* $(MEASURE_STA) scripts/arrival_gap.tcl $(MEASURE_LOG)

# cell counts at each level
measure-hold-area: measure-hold-area-psr_channel measure-hold-area-psr_top

measure-hold-area-%: | $(MEASURE_WORK)
	set -o pipefail; MEASURE_LEVEL=$* $(MEASURE_OPENROAD) scripts/hold_area.tcl $(MEASURE_LOG)

measure-vt-share: measure-vt-share-psr_channel measure-vt-share-psr_top

measure-vt-share-%: | $(MEASURE_WORK)
	set -o pipefail; MEASURE_LEVEL=$* $(MEASURE_OPENROAD) scripts/vt_share.tcl $(MEASURE_LOG)

measure-channels: | $(MEASURE_WORK)
	set -o pipefail; $(MEASURE_OPENROAD) scripts/channel_widths.tcl $(MEASURE_LOG)

# flat timing, one session for each mode and corner, with the worst paths in build/measure
MEASURE_FLAT_RUNS = $(foreach mode,func shift capture,$(foreach corner,ss ff,measure-flat-$(mode)-$(corner)))

measure-flat: $(MEASURE_FLAT_RUNS)

$(MEASURE_FLAT_RUNS): measure-flat-%: $(MEASURE_NETLISTS)
	set -o pipefail; MEASURE_MODE=$(word 1,$(subst -, ,$*)) MEASURE_CORNER=$(word 2,$(subst -, ,$*)) \
	  $(MEASURE_STA) scripts/flat_timing.tcl $(MEASURE_LOG)

measure-ir: | $(MEASURE_WORK)
	set -o pipefail; python3 scripts/ir_budget.py $(MEASURE_TOP_SIGNOFF)/report.json \
	  $(MEASURE_CHANNEL_SIGNOFF)/report.json $(MEASURE_LOG)

# port budgets of the partition against flat timing, one session for each mode and corner, then one table
MEASURE_BUDGET_RUNS = $(foreach mode,func shift capture,$(foreach corner,ss ff,measure-budgets-$(mode)-$(corner)))

.PHONY: measure-budgets $(MEASURE_BUDGET_RUNS)

measure-budgets: $(MEASURE_BUDGET_RUNS)
	set -o pipefail; MEASURE_REPORTS=$(MEASURE_WORK) tclsh scripts/budget_margins.tcl collect $(MEASURE_LOG)

$(MEASURE_BUDGET_RUNS): measure-budgets-%: $(MEASURE_NETLISTS)
	set -o pipefail; MEASURE_MODE=$(word 1,$(subst -, ,$*)) MEASURE_CORNER=$(word 2,$(subst -, ,$*)) \
	  $(MEASURE_STA) scripts/budget_margins.tcl $(MEASURE_LOG)
