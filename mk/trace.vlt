`verilator_config
// the primitive models are shared with the top-level testbench
lint_off -file "*tb/primitives/ecp5_clocking.sv"

// Testbench and SDRAM model code updates its own state in order within one
// clock edge, and its variables start from declared values.
lint_off -rule BLKSEQ -file "*tb/trace*"
lint_off -rule PROCASSINIT -file "*tb/trace*"

// delays that plusargs set at run time
lint_off -rule ZERODLY -file "*tb/trace*"

// outputs of the design that a bench does not watch
lint_off -rule PINCONNECTEMPTY -file "*tb/trace*"

// The trace bench's checks sample the host reset, which the design takes as
// an asynchronous reset.
lint_off -rule SYNCASYNCNET -file "*tb/trace/tb_trace.sv"
