`verilator_config
// the primitive models are shared with the top-level testbench
lint_off -file "*tb/primitives/ecp5_clocking.sv"
