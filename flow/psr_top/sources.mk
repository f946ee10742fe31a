# psr_top sources and partition views, shared by config.mk and rules.mk (PSR_ROOT set by both)

# The channel's RTL stays out: psr_channel is a macro here, known by its Liberty view.
PSR_TOP_UNITS = psr_pkg psr_sync psr_fifo psr_clock_gate psr_sram_256x128 psr_sram_256x256 \
  psr_clock_reset psr_axi_slave psr_access psr_merge psr_hist psr_hist_channel psr_percentile \
  psr_trend psr_relay psr_irq psr_timebase psr_top
PSR_TOP_RTL = $(foreach unit,$(PSR_TOP_UNITS),$(PSR_ROOT)/rtl/$(unit).sv)

# partition abstract: the hardened one once it exists, else the stand-in
PSR_CHANNEL_VIEWS := $(PSR_ROOT)/build/psr_channel/abstract
ifeq ($(wildcard $(PSR_CHANNEL_VIEWS)/psr_channel.lef),)
PSR_CHANNEL_VIEWS := $(PSR_ROOT)/build/psr_top/standin
endif
PSR_CHANNEL_LEF = $(PSR_CHANNEL_VIEWS)/psr_channel.lef
PSR_CHANNEL_PLAIN_SLOW_LIB = $(firstword $(wildcard $(PSR_CHANNEL_VIEWS)/*_ss*.lib $(PSR_CHANNEL_VIEWS)/*slow*.lib) \
  $(PSR_CHANNEL_VIEWS)/psr_channel_ss.lib)
# The flow times the partition at SS through its budget view where one exists: its arcs also take
# the room that the partition has above its port budgets, so that the top is held to them
# (scripts/psr_channel_model.tcl). Sign-off, flat timing and the hand-off keep the plain view.
PSR_CHANNEL_SLOW_LIB = $(firstword $(wildcard $(PSR_CHANNEL_VIEWS)/budget/psr_channel_ss.lib) $(PSR_CHANNEL_PLAIN_SLOW_LIB))
PSR_CHANNEL_FAST_LIB = $(firstword $(wildcard $(PSR_CHANNEL_VIEWS)/*_ff*.lib $(PSR_CHANNEL_VIEWS)/*fast*.lib) \
  $(PSR_CHANNEL_VIEWS)/psr_channel_ff.lib)
# The top's repair sessions read the partition's min views for min analysis at each corner
# (flow/psr_top/hold.tcl): clock-to-output at the earliest change that the min budgets allow.
PSR_CHANNEL_MIN_SLOW_LIB = $(PSR_CHANNEL_VIEWS)/min/psr_channel_ss.lib
PSR_CHANNEL_MIN_FAST_LIB = $(PSR_CHANNEL_VIEWS)/min/psr_channel_ff.lib
