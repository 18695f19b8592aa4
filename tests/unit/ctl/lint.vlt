`verilator_config
// The package holds constants for every module, so most are unused in any one of them
lint_off -rule UNUSEDPARAM -file "*irl_pkg.sv"
