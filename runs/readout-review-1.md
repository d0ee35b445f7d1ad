# Readout review 1: faults of the readout-state branch

A review of the readout-state branch found six faults, and the commit before
this run added three failing cases for them. `make test-engine` then gave
`78 passed, 3 failed` (fault_phase_record_checks, readout_count_lag,
stop_at_end_with_strobe). Each fix is below with its case.

## S after a fault found by the record checks

The RTL catches a record that fails the record checks a cycle late
(`full_fault`), and by then S and the pending state had been updated with the
phase after the decision. We now register, at every decision, the S and pending
state that the fault's phase gives (3 when loading, the run's phase otherwise)
and load them in the `full_fault` cycle. The case was split into
fault_phase_record_checks (channel 0, running) and
fault_phase_record_checks_waiting (channel 1, waiting) so that both parts run.
On the old sequencer both fail (`expected 0x23 got 0x3023`, `expected 0x3023
got 0x23`), and both pass now.

## Readout count lag

The readout register (global 0x06) is seen from `e + 2` in the RTL. The model
now lands its strobe and overrun counts `lag_readout = 2` cycles after the
entry, and "Counts and status" in the engine document has the row. The case
now also reads one and two cycles after the entry (0, then 0x0001_0002). The
model's readout unit test reads the counts after that lag.

## Stop at the end of a sequence

In the model a stop accepted in the cycle of an end, a fault or a missing entry
now clears that entry's done, fault cause and share of the miss count, as the
RTL's stop priority does. stop_at_end_with_strobe passes. No case yet covers a
stop in the cycle of a missing entry, or in the cycle after a decision whose
record fails the record checks (the RTL faults a cycle after the model there).

## Trigger stream reset

tick_strobe, tick_state and tick_overrun are now cleared by the engine reset.
Before the fix, `read_slang` with `proc` on awg_trigger_stream gave three
`asynchronous load value missing` warnings and three `$dffe`. After it, none.

## Strobe row for the first entry after an arm

The interface document's row now gives the `p` of that entry's decision, which
is the new run's phase when a trigger input bit of the same entry starts it.

## Relock early in a lap

Stepping `relock` with `trigger 20` showed rows lost for relocks at 40 to 60
and an underflow at 68 on one seed, while 64 and 72 to 200 passed. The model
tool now refuses a relock less than L into its lap (for example `relock 40`:
`relock at 40 is less than L after its lap starts at 0`). Expecting zero after
every hold would have emptied the existing relock cases, which check rows
played out after the hold. relock_one_lap_after_start has the earliest allowed
relock and passes. doc/model.rst gives the rule.

## Results

| Check | Before | After |
|---|---|---|
| `make test-engine` | 78 passed, 3 failed | 83 passed, 0 failed, seeds agree, bad gain caught |
| `make test-model` | not run | 61 cases passed, readout_unit 65 checks, 0 failed |
| `make lint-engine lint-top` | not run | pass, no warning outside the waivers |
| `make size-sequencer` | not run | LUT4 10,712 (6.7% over release 1.0), EBR 32 |
| `make ooc-engine` | 54.56 MHz | 53.68 MHz (pass at 50 MHz, seed 1) |
| `make test-bridge-release` | not run | pass, planted bridge caught |

Not run: the top-level bench, the full-device build and `make full`.
