`verilator_config
// The kit's cell and SRAM models are linted by their owner, not here
lint_off -file "*/libs.ref/*"
