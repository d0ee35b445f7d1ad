`verilator_config
// the package serves the whole engine, so a single unit leaves some of it unused
lint_off -rule UNUSEDPARAM -file "*rtl/engine/awg_pkg.sv"
// the generic divider compares its 2-bit count with integer constants
lint_off -rule WIDTHEXPAND -file "*rtl/cells/generic/awg_cell_clock_divider.sv"
