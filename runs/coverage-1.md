# Line coverage of the RTL, first run

Run with `make coverage` on the working tree of this landing, Verilator 5.046 with `--coverage-line`.
The target builds the top-level bench (both its builds), the engine harness, the host port bench and
the trace bench with coverage, runs the CI lists of each through their own runners, merges the data
with `verilator_coverage` and hands it to `flow/coverage_report.py`. The report takes the instance and
parameter set out of every point, so a line counts as covered when it ran at least once in any
instance under any bench. It then annotates each `rtl/` directory with `--annotate-min 1` and counts
the annotated lines. A line marked `~` (it ran, but a branch on it was never taken) counts as covered,
and the 31 such lines are listed in `build/coverage/report/partial.txt`. The generated NCO tables are
listed but not counted, because their 2,048-line initial block is one statement.

The total is 94.3% without the engine harness, whose data is missing, so the target fails.

## Results

| Directory | Lines | Covered | Share |
|---|---|---|---|
| rtl/cells/generic | 7 | 7 | 100.0% |
| rtl/engine | 729 | 660 | 90.5% |
| rtl/host | 1,068 | 1,041 | 97.5% |
| rtl/proto | 411 | 376 | 91.5% |
| rtl/trace | 290 | 279 | 96.2% |
| total | 2,505 | 2,363 | 94.3% |

`rtl/cells/ecp5` has no line of its own besides the generated table, because its wrappers only
instantiate primitives. The least-covered files:

```
  rtl/proto/awg_host_port.sv                      26 of    49   53.1%
  rtl/engine/awg_event_merge.sv                    7 of    10   70.0%
  rtl/engine/awg_sequencer.sv                    294 of   344   85.5%
  rtl/engine/awg_engine.sv                       163 of   179   91.1%
  rtl/proto/awg_bus_crossing.sv                   89 of    97   91.8%
  rtl/proto/awg_trigger_stream.sv                 55 of    59   93.2%
  rtl/host/awg_udp.sv                            285 of   303   94.1%
```

## What is not covered

- **Host-port registers.** `awg_host_port.sv` serves global registers 0x80 and up, and the reset
  and PHY-reset requests. The top-level bench forces the bus behind the loader and the host bench
  has no `awg_host_port`, so none of it runs. Most of the 23 lines are reachable by a test.
- **Engine error paths.** In `awg_sequencer.sv`, the late start after a missed window, the faults
  on an uncorrectable record and on a missing entry, stop during a fetch, and the host read of a
  descriptor (50 lines). In `awg_engine.sv`, reads of the status, corrected, words, enable and
  tick-miss registers, and the bad-address and busy responses (16 lines). These are the cases the
  engine harness runs, which is why its data matters.
- **Backlog in `awg_event_merge.sv`.** Two events in one cycle never met in the top-level cases.
- **Crossing refusals.** The busy answer of `awg_bus_crossing.sv` while held or while the engine is
  not alive. The `resets` and `write_reset` tests would reach it, but they fail (below).
- **Unreachable defaults.** `default:` arms of complete state machines in `awg_bus_crossing.sv`,
  `awg_trigger_stream.sv`, `awg_mac.sv`, `awg_udp.sv`, `awg_loader.sv` and `awg_sdram.sv`.
- **Header constants.** The constant tables of `awg_udp.sv` (lines 89 to 110) for positions that the
  host cases never transmit.
- **Trace capture ends.** The full-memory and settle states of `awg_sdram.sv`, which only the
  full-memory run (`make test-trace-full`) reaches.

Continuous assignments carry no line points in Verilator, so a file of instances and `assign`
statements (`awg_core.sv`, `awg_clocking.sv`, `awg_clock_tree.sv`, `awg_host.sv`, `awg_trace.sv`)
shows no lines at all. `awg_core.sv` is not simulated by any bench.

## Failed or unchecked

The engine harness has no way to write its coverage. It builds and destroys a model per case and
never writes the counters, which live in the model, so the harness needs a `--coverage DIR` option
that writes them from the bench's destructor (a ten-line change to
`tb/engine_harness/harness.cpp`). Until then the report fails on `engine: 0 coverage files`. With
the change in a scratch copy, every harness case failed at its first set-up write on this working tree
(`setup write to 0x20000 was never accepted`), so the harness's real share is still unknown.

Three CI tests of the top-level bench failed in these runs (`reference_loss`, `resets`,
`write_reset`), and a run that ends in `$fatal` writes no data. Their lines count as missed here,
together with the deliberately failing `bad_expectation` run. The unit benches `tb/cells` and
`tb/samplepath` run under Icarus and are not counted.

The report was seen to fail on a threshold above the figure: `make coverage-report
COVERAGE_THRESHOLD=99` gave `FAIL total line coverage 94.3% against 99%` and exited non-zero.
