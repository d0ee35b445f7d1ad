`verilator_config
// The testbench models of the ECP5 DDR registers share one file.
lint_off -rule DECLFILENAME -file "*tb/host/ecp5_ddr_models.sv"
// The out-of-context stand-ins for the DDR registers share one file too.
lint_off -rule DECLFILENAME -file "*tb/host/ooc_ddr_cells.sv"
// Outputs that nothing uses are left open by name on purpose.
lint_off -rule PINCONNECTEMPTY -file "*rtl/proto/awg_host_port.sv"
lint_off -rule PINCONNECTEMPTY -file "*tb/host/ooc_host.sv"
// The out-of-context top has ports for both of its builds, and each build
// leaves the other's inputs unused.
lint_off -rule UNUSEDSIGNAL -file "*tb/host/ooc_host.sv"
