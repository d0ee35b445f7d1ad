`verilator_config
// the package serves the whole engine, so a single unit leaves some of it unused
lint_off -rule UNUSEDPARAM -file "*rtl/engine/awg_pkg.sv"
// primitive models stand in for the device and are not held to the RTL rules
lint_off -file "*tb/primitives/ecp5_memory.sv"
lint_off -file "*tb/cells/ecp5_clock_models.sv"
