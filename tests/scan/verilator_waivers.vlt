`verilator_config
// open Y outputs, as on the clock tree's load cells
lint_off -rule PINMISSING -file "*" -match "Instance has missing pin: 'Y'"
