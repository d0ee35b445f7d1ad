# Line coverage of the RTL, second run

The first run had no data from the engine harness, because the harness builds and destroys one
model per case and never wrote its counters. The harness now takes `--coverage DIR` and, in a
coverage build, writes `DIR/<case>_<seed>.dat` from the bench's destructor, while the model that
owns the counters still exists. A harness built without `--coverage-line` refuses the option, and a
folder that cannot be written stops the harness with `%Error: Can't write '...'` and exit status 1,
so missing data is never silent. The rest of the target is unchanged.

`make coverage` ran on the working tree of this landing with Verilator 5.046 and took 560 s. The
target passed:

```
engine runs: 54 passed, 0 failed
PASS engine: 54 coverage files in build/coverage/data/engine
PASS top: 24 coverage files in build/coverage/data/top, 4 runs ended without writing data
PASS total line coverage 96.2% against 90%
13 passed, 0 failed
```

## Results

| Directory | Lines | Covered | Share | Without the harness |
|---|---|---|---|---|
| rtl/cells/generic | 16 | 16 | 100.0% | 7 of 7 |
| rtl/engine | 740 | 694 | 93.8% | 89.5% |
| rtl/host | 1,068 | 1,041 | 97.5% | 97.5% |
| rtl/proto | 419 | 407 | 97.1% | 97.1% |
| rtl/trace | 290 | 279 | 96.2% | 96.2% |
| total | 2,533 | 2,437 | 96.2% | 94.9% |

The last column is `flow/coverage_report.py` run again on the same data without the engine
folder. The harness adds 32 engine lines (the engine's register reads, the bad-address and busy
answers, and most of the sequencer's fault and descriptor read paths) and the generic SRAM cells
that only it compiles.

| | First run | This run |
|---|---|---|
| Engine harness data | none, target failed | 54 files, 54 cases passed |
| rtl/engine | 90.5% of 729 | 93.8% of 740 |
| rtl/proto | 91.5% of 411 | 97.1% of 419 |
| total | 94.3% of 2,505 | 96.2% of 2,533 |

The line counts moved because the sequencer and the prototype units changed between the runs.
The rise in `rtl/proto` comes from the new `host_registers` top-level test, which now reaches the
global registers of `awg_host_port.sv`.

## What is still not covered

The least-covered files are `awg_event_merge.sv` (7 of 10, two events in one cycle never met),
`awg_sequencer.sv` (318 of 355) and `awg_bus_crossing.sv` (89 of 97). In the sequencer the
missed lines are the fault on an uncorrectable full record, the late start after a missed window
and the host read of a descriptor. In the crossing they are the busy answers while held or while
the engine is not alive, which the `resets` and `write_reset` tests would reach. The other gaps
are those listed in the first run: unreachable `default:` arms, header constants of `awg_udp.sv`
and the full-memory states of `awg_sdram.sv`. No test was added for this run.

## Failed or unchecked

Three CI tests of the top-level bench failed, as in the first run: `reference_loss` (port A sends
zero on channel 0 from time 150, `MISMATCH port A time 150: channels 0, 1 are 0000 0498, expected
01eb 0498`), `resets` (no responses to reads after the engine reset) and `write_reset` (no
responses around the engine reset). All three are in the crossing and reset paths of
`rtl/proto/`, which were being changed during the run, and they were left to that work. A
`make test-top` on the working tree about an hour later passed all 33 CI runs, these three
included, but coverage was not run again, so the figures above leave their lines out. Their
runs end in `$fatal` and write no data, as does the deliberately failing `bad_expectation` run,
so their lines count as missed. The unit benches under Icarus (`tb/cells`, `tb/samplepath`) are
still not counted.
