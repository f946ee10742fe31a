# Load a stage of the channel partition with the project's own SDC, one mode, the corners given
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(PSR_STAGE).odb
set mode [expr {[info exists ::env(PSR_MODE)] ? $::env(PSR_MODE) : "func"}]
# read as sign-off reads it, with the mode's case analysis
unset -nocomplain ::env(PSR_SCAN_EN_FREE)
read_sdc $::env(PSR_ROOT)/constraints/psr_channel_$mode.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
