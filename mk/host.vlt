`verilator_config
// The testbench models of the ECP5 DDR registers share one file.
lint_off -rule DECLFILENAME -file "*tb/host/ecp5_ddr_models.sv"
