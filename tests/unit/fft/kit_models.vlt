`verilator_config
// The kit's SRAM models are not ours to lint
lint_off -file "*/libs.ref/*"
