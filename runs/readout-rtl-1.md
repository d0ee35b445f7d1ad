# Readout-state branch in the RTL, first build

We built the readout-state branch as the engine document specifies it
("Readout-state branch") and ran the lint, size, out-of-context, engine,
four-state, top-level and packing targets on it. The reference model and the
readout cases do not exist yet, so nothing here compares a readout run with
the model.

## What was built

Each sequencer keeps `S`, the pending state, the delayed strobes of the last
entry it took and a strobe window beside the trigger window. Source bits 9 to
11 sit in decision record bits 58:56. The landed index of a jump is a register
loaded with every read of the jump copy, so the record on the copy's output
and the index a jump lands on cannot part. The jump copy has its own read
enable and is read again when `S` moves under a branch descriptor. The engine
takes `tick_strobe`, `tick_state` and `tick_overrun`, shows `S` in status bits
13:12 and keeps the strobe and overrun counts in global register 0x06.

On port A the two state pins and the strobe go through IDDRX1F like the
trigger. The strobe gets two more registers, the overrun bit is set from the
spacing to the last strobe, and the FIFO entry grows to 30 bits, with the
readout fields written beside the trigger fields in the same cycle, so the
crossing is unchanged. `awg_top` has the three pins, and the top-level,
gate-level and four-state benches tie them idle (state 0, strobe low).

## Boundary loop

The update of `S` uses the anchor phase in force after the decision, which
depends on the wait, trigger and strobe bits of the record chosen at that
boundary, and the jump copy must be addressed with the new `S` in the same
cycle. Those record bits come out of the SECDED correction last, so the low
two address bits of the jump copy carry a few LUT levels after the decoder
rather than one. The second build works the low bits out ahead for each of
the eight values of those three record bits, so only a mux on them and the
branch bit follows the decoder. Both builds stay above 50 MHz. No adder is on
the loop, because a branch target replaces the low bits of its jump.

`make ooc-engine`, seed 1, `clk` at 50 MHz:

| Netlist | LUT4 | Flip-flops | Fmax routed |
|---|---|---|---|
| release 1.0 (`runs/ooc-2026-12-21.md`) | 20,693 | 11,415 | 56.76 MHz |
| readout branch, 4c7069b | 21,535 | 11,590 | 53.58 MHz |
| low bits worked out ahead, d31333d | 21,768 | 11,590 | 54.56 MHz |

```
Info: Max frequency for clock 'clk': 54.56 MHz (PASS at 50.00 MHz)
Info:   clk-to-q  4.26  4.26 Source g_channel[1].u_sequencer.g_copy[0].u_decision.g_wide.g_slice[1].u_block.DOB12
Info:      setup  0.17 18.33 Source g_channel[1].u_sequencer.g_copy[1].u_decision.g_wide.g_slice[1].u_block.ADB6
Info: 7.14 ns logic, 11.19 ns routing
```

The worst path of both builds runs from a decision copy through the decoder
and the candidate select into bit 1 of the jump copy's read address, 16 LUT
levels in 18.67 ns in the first and 15 in 18.33 ns in the second. At release
1.0 it ended at the sequencer's entry of the new descriptor. The 54.56 MHz
run was made with `make BUILD=build/exp ooc-engine` on d31333d's source.

## Size

`make size-sequencer`, four channels against release 1.0:

```
Cell             Release 1.0     Now   Growth  (four channels)
LUT4                   10044   10748    7.0%
CCU2C                    512     492   -3.9%
LUT4 with carry        11068   11732    6.0%
TRELLIS_FF              3708    3820    3.0%
EBR                       32      32    0.0%
```

The first build had 10,556 LUT4 (5.1%). Working out the low bits ahead costs
48 LUT4 per channel.

## Lint and tests

`make lint-engine lint-top lint-samplepath` gave no warning. `make
synth-pack` passed on d31333d with 103 of 365 I/O, the three readout pins
among them at their bank 6 sites (X0/Y53, X0/Y59 and X0/Y62).
`make test-xstate` gave 29 passed, 0 failed.

```
Info:           TRELLIS_IO:     103/    365    28%
Info:               DP16KD:     159/    208    76%
Info:           TRELLIS_FF:   16566/  83640    19%
Info:         TRELLIS_COMB:   35436/  83640    42%
```

`make test-engine` fails as committed: 21 of 55 cases pass. The harness
leaves the three new engine ports open, and Verilator's random initial values
then give the channels strobes and states that no case asked for. With a copy
of the harness that ties them to zero (built in the build folder, not
committed), 54 of 55 cases pass, the three seeds of `jump_every4_phase1`
give the same port samples, and the wrong-gain run is caught. The case that fails is `refused_descriptor_fields`, which writes
source 3 and expects the refusal of release 1.0. Source bit 9 is now the
strobe source, so the write is accepted, and the case and the model must
change with the branch.

A scratch bench of the engine (not committed) drove strobes by hand and
checked the words issued: the example of "Feedback latency" with and without
a strobe 4 port cycles later, a trigger-input jump at and one entry after the
entry that changes `S`, a waiting start descriptor started by a delayed
strobe, a jump into a waiting descriptor that starts late in the same entry,
`jump_always` before a loop end and `last`, status bits 13:12 and register
0x06. All 15 checks pass, and the write check refuses a branch jump of 9 and
source bit 12 with bad data. With `S` loaded from every strobe whatever the
phase, the second-strobe case lands on descriptor 9 instead of 10 and fails.

`TOPTB_JOBS=4 make test-top` gave 35 passed, 0 failed in 904 s on 4 jobs,
with the readout pins held idle.

## Not run

The model, the readout cases of review rows F1 to F6 and any top-level case
that drives the readout pins do not exist yet. We did not run the gate-level
smoke test, the long top-level group, coverage, the planted faults, the
full-size runs or any out-of-context seed other than 1, so the full image is
not closed again and the readout input has no routed sample point yet.
