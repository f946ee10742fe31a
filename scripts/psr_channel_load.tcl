# Load a stage of the channel partition with the project's own SDC, one mode, the corners given
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(PSR_STAGE).odb
set mode [expr {[info exists ::env(PSR_MODE)] ? $::env(PSR_MODE) : "func"}]

# parasitics: extracted for the final stage, estimated before it
source $::env(PLATFORM_DIR)/setRC.tcl
set spef $::env(RESULTS_DIR)/$::env(PSR_STAGE).spef
if { [file exists $spef] } {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# Stages from the tree on are timed on it, and their port budgets follow its mean arrival.
if { [regexp {^[456]_} $::env(PSR_STAGE)] } {
  set ::clock_tree_built 1
}

# read as sign-off reads it, with the mode's case analysis
unset -nocomplain ::env(PSR_SCAN_EN_FREE)
read_sdc $::env(PSR_ROOT)/constraints/psr_channel_$mode.sdc
