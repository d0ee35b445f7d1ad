`verilator_config
// the primitive models are shared with the top-level testbench
lint_off -file "*tb/primitives/*"

// The bench updates its own state in order within one event, and its
// variables start from declared values.
lint_off -rule BLKSEQ -file "*tb/xstate/*"
lint_off -rule PROCASSINIT -file "*tb/xstate/*"
