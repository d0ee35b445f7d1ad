# Engine defects of release 3.0 in the engine harness

Seven defects of release 3.0 break rules of the interface and engine
documents at the engine boundary: a stop and an arm in consecutive cycles
hang the bus, a frequency write reaches a run still in the sample path, a
gated channel forgets its crossfade window, the trigger bits of a missing
entry act on a re-enabled channel, `channel_state` shows a state that no
status read shows, a stop as hold rises leaves the words count at a pipeline
word, and on the prototype cells a descriptor write around a hold garbles
the start record. Each now has a case in `tests/cases/engine/` whose expected
codes and statuses are worked out from the documents, and `make test-engine`
runs every case on both cell sets.

## Harness and model

The harness compared rows, samples and bus answers, but never looked at
`channel_state`. It now compares it in every engine cycle in which `bus_ready`
is high with the state that a status read accepted in that cycle would
return (`Engine::status_state`). While an executed arm holds the bus no read
can be accepted, and there the model shows the arm a cycle before the RTL, so
those cycles are left out. Five earlier cases with a record that fails the
record checks fail on release 3.0 through this check alone.

The prototype cells are checked by a second build of the same harness with
`rtl/cells/ecp5` and `tb/primitives/ecp5_memory.sv`. The primitive model
reads a word written at the same edge as unknown, and `--x-assign unique`
makes that a random word, so a collision shows as a garbled record. The
model dates edges by simulation time, so the harness now sets the time of
every clock event. The build takes about 35 s and the run 15 s more.

The model re-armed every channel as soon as hold rose, before the requests
of that cycle, so a stop in that cycle found a re-armed channel with its
count cleared. The re-arm now lands at the end of that cycle and skips a
channel that the stop has left idle. `pair_unit` held the engine for a single
cycle and read the re-armed state at once, so it now holds for two cycles. The
model already latched the frequency at the arm and the hold, kept a gated
crossfade and ignored the bits of a missing entry.

## Results

Release 3.0 is the RTL of this branch (`make test-engine`, 130 cases, seeds
from the case names). The mended RTL is commit 94f8478 of the engine work,
taken with `git archive` and built with `HARNESS_RTL` and `HARNESS_ECP5_RTL`
pointing at it. At its commit 065b4fc, before the descriptor write and the
re-arming fetch were kept apart, `hold_meets_descriptor_write` still failed
on the prototype cells with the same line as on release 3.0.

| Case | Release 3.0, first failing line | Mended RTL (94f8478) |
|---|---|---|
| `stop_then_arm` | timed write to 0x00000: no response within 16 cycles | pass |
| `frequency_latch` | row at time 328 (port cycle 330): channel 2 lane 2 expected 0x3ffb got 0xc006 | pass |
| `enable_gate_crossfade` | row at time 260 (port cycle 260): channel 0 lane 0 expected 0x1964 got 0x4650 | pass |
| `missing_entry_triggers` | channel_state of channel 2 in engine cycle 891: expected 2 got 0 | pass |
| `channel_state_late_fault` | channel_state of channel 0 in engine cycle 700: expected 3 got 1 | pass |
| `hold_with_stop` | timed read of 0x0000a: data expected 0x0000000000000006 got 0x0000000000000001 | pass |
| `hold_meets_descriptor_write`, generic cells | pass | pass |
| `hold_meets_descriptor_write`, prototype cells | channel_state of channel 0 in engine cycle 747: expected 1 got 3 | pass |
| five earlier late-fault cases | channel_state ... expected 3 got 1 or 2 | pass |
| `arm_after_stop_words` (earlier) | pass | timed read of 0x0000a: data expected 0x0000000000000001 got 0x0000000000000000 |

Parts of the cases were also run alone on release 3.0 from temporary copies.
The stop, hold and pair parts of `frequency_latch` fail alone at port cycles
531, 930 and 1230. In `channel_state_late_fault` the start record with a
trigger in the first entry after an arm fails alone (expected 3 got 2), and
the start record armed while hold is high passes, because that record is
checked on the deferred path and not a cycle late. `missing_entry_triggers` fails alone
at phases 0, 1 and 2 and passes at phase 3, where the window takes bits of the
current entry only. The rising-cycle write of `hold_meets_descriptor_write`
fails alone on the prototype cells, and the case fails on all ten seeds tried.
The stops a cycle before and after a hold in `hold_with_stop` pass alone.

`make test-model` passes (112 model, readout and engine cases, 18 pair cases,
the three unit tests and both planted faults). `make test-engine` on this
branch fails, as it must on release 3.0: 11 of 130 cases on the generic
cells and 12 on the prototype cells, the repeat digests agree and the planted
gain is caught.

## Open

The mended RTL no longer counts the word of a stopped run when an arm follows
the stop by exactly two cycles, which the engine document ("Counts and
status") and `arm_after_stop_words` expect, and which the register table of
the interface document ("words issued since the last arm or hold") rules out.
The model follows the engine document until one of the two is changed.

The mended RTL also takes the start and frequency registers in its start
fetch, so a write of either accepted in the cycle after hold rises (which the
busy rule lets through, because the status still shows the fault) reaches
the re-armed channel. The model takes writes up to the cycle the hold rises
in. No document gives the outcome of that meeting, and no case makes it.

Not checked here: a frequency or start write accepted in the cycle a hold
rises, the order-free outcome of a descriptor write around a hold when a
trigger follows (the cases end waiting, so old and new descriptors give the
same rows), `led[2]` and `led[3]` at the top level, and the status timing of
an arm, which no bus read can observe.

## Model brought in line with the mended RTL

The engine document's "Counts and status" is being changed to drop the
exception that an arm exactly two cycles after a stop counts one word of the
stopped run, so the register table of the interface document ("words issued
since the last arm or hold") is the rule. The model now drops every pending
word of a channel at an arm, as it already did at a re-arming hold, and
`arm_after_stop_words` expects 0 for channel 0 where it expected 1. Every
other case of main (130 model, readout, engine and pair cases) gave the
same `.load`, `.expect` and `.trace` files with the changed model, both
changes included, compared file by file before any case was edited.

The mended sequencer reads `start`, and the engine keeps the NCO start
frequency, in the start-fetch cycle of a re-arming hold. The engine registers
`hold`, so the fetch comes two cycles after hold rises, and a write accepted
in the cycle after the rise lands before it. For a faulted channel the
status still lets that write through, so the re-armed channel takes it. The
model re-armed with the registers as they stood at the end of the rising
cycle, and now takes both again a cycle later while the channel is still
waiting for its first entry. The new case `hold_start_frequency_write`
writes `start` of a faulted channel in the cycle after one hold rises and
`frequency` of another after a second hold, and its codes are worked out
from the mixer values of `frequency_latch`.

A descriptor write around a hold already gave the new descriptor in the
model, which reads the start record at the first entry after the hold, so
`hold_meets_descriptor_write` now has a trigger after each hold and expects
the new four words on the channel written. The channels still at the old
descriptor play three words and fault with cause 2, which replaces the
missing entries that faulted them again.

The fetch after a hold that meets a descriptor write can wait up to two
cycles longer in the mended RTL and ignores the entries of those cycles. The
model does not wait. The harness cannot see the difference, because every
hold of a relock lasts at least `L / 4` = 32 engine cycles and the fetch is
done within six cycles of the rise, before any entry is presented again.

A temporary case that read the words count of a faulted channel in the
cycle after a re-arming hold rose failed on main (expected 0 got 3). The RTL
clears the count at the end of that cycle, in which the sequencer sees the
registered hold, and the model cleared it a cycle early. The model now clears
it with the start fetch, and `hold_words` reads the count in the cycle of the
rise, the cycle after and the next (47, 48 and 0 on main). With the previous
model linked into main's harness it fails with "timed read of 0x0000a: data
expected 0x0000000000000000 got 0x0000000000000030".

Verilator's own make does not track the model library given in its link
flags, so a change to the model alone left the old harness binary in place.
We found that when a rebuild after the change above printed "Built from
0.000 MB sources" and the case still failed. `mk/harness.mk` now removes the
binary before each build so that it is linked again.

| Case | Release 3.0 (643e6ba), first failing line | ab86b6c, generic cells | Main (7540c7a) |
|---|---|---|---|
| `arm_after_stop_words` | timed read of 0x0000a: data expected 0x0000000000000000 got 0x0000000000000001 | pass | pass |
| `hold_start_frequency_write` | channel_state of channel 0 in engine cycle 725: expected 0 got 2 | same line | pass |
| its frequency part alone | pass | row at time 208 (port cycle 937): channel 1 lane 1 expected 0xc006 got 0x3ffb | pass |
| `hold_meets_descriptor_write`, generic cells | channel_state of channel 0 in engine cycle 770: expected 2 got 3 | pass | pass |
| `hold_meets_descriptor_write`, prototype cells | channel_state of channel 0 in engine cycle 747: expected 1 got 3 | not run | pass |
| `hold_words` with the reads after the hold | pass | pass | pass |

Release 3.0 was run from a scratch worktree at 643e6ba on both cell sets, and
ab86b6c (the parent of 94f8478) from `git archive` on the generic cells only,
each with `HARNESS_RTL` pointing at it and this branch's model. The frequency
part alone was a temporary copy of the case without channel 0's write. It
passes on release 3.0 because that NCO read the live register when the run's
first word reached it, and fails on ab86b6c, which kept the frequency from
the hold's own cycle. The start part fails on both, where the channel plays
its old start descriptor.

The table was run again with the final model linked into all three harness
builds and gave the same lines. `hold_words` passes on release 3.0 as well,
because its RTL also cleared the count at the end of the cycle after the
rise, so the model had been a cycle early since then.

`make test-model` passes: 113 model, readout and engine cases and 18 pair
cases, readout_unit 65 checks, pair_unit 138, drain_unit 2,592, and both
planted faults caught (the F4 case misses "channel 0 at 142: expected 3f0,
model gives 3f4", the planted pair_unit fails 9 of 138). `make test-engine`
passes 131 of 131 cases on the generic cells and 131 of 131 on the
prototype cells, the three seeds of `jump_every4_phase1` give one digest
(8de580ff18b3f9d6), and the model told a wrong gain fails at "row at time
136 (port cycle 137): channel 0 lane 1 expected 0x4910 got 0x616b".

A stop accepted in the cycle after hold rises leaves the channel idle with
its count cleared, in the RTL and in the model. A temporary case with such a
stop and reads of the count and status after it passes on both cell sets of
main. It was not kept, because the model before these changes passes it
too.

Not checked: a start or frequency write of a faulted pair's lead or partner
around a hold, and a descriptor write around a hold shorter than the fetch,
which the harness cannot make.
