# Readout-state branch in the model and the engine cases

The reference model now has the readout input of the engine boundary: four
strobe bits, the state of the last strobe and the overrun bit in every entry.
It keeps `S` and the pending state per channel as the engine document's
"Readout-state branch" gives them, takes source bits 9, 10 and 11, refuses a
branch descriptor whose jump is not a multiple of 4, lands a branch on
`{jump[8:2], S}`, places `jump_always` as rule 3, pops the loop stack by the
landed index, counts strobes and overruns in global register 0x06 and shows
`S` in status bits 13:12. A branch jump carries the jump tag. The case format
gained `strobe CYCLE STATE...`, `check_global` and the descriptor flags
`branch` and `jump_always`, and the model tool writes `O` lines with each
entry's readout fields into the load file only when a case has strobes, so
the load files of the older cases are unchanged.

The engine document changed while this was built: the first text loaded `S`
from every entry after its decision, and the revised one takes each
decision's state through a pending state, so that a strobe above the anchor
phase waits one entry (review row F6). The model and every expected value
follow the revised text. That text does not say which `p` a channel uses at
the entry where its sequence ends or it faults. We chose the phase it decided
with and added one sentence saying so, so a strobe above that phase stays
pending and never reaches `S`.

## Cases

All 17 cases are in `tests/cases/engine/readout/` and carry their expected
words as `check` lines. Six are written by `tests/model/gen_readout_cases.py`,
which works out each landing from the document's closed form (the last
strobe at stream cycle `t + p - 4` or before) and asserts the scenario it
means to show. The other eleven were worked out by hand, with the derivation
in their comments.

| Case | What it checks | Expected values |
|---|---|---|
| `branch_boundary_phase0` to `3` | a strobe at each of the 8 stream cycles of the entry before a branch boundary and the boundary entry, at each anchor phase (F1) | generator |
| `branch_back_to_back` | one-word branch descriptors in eight groups of four, a branch at every word, strobes every 5 stream cycles (F1) | generator |
| `trigger_jump_after_state_change` | trigger-input jumps at the entry whose update changes `S` and one and two entries after it, for a strobe at or below the phase and one above it (F1) | hand |
| `handlers_rejoin_three_deep` | handlers of 1 to 4 words rejoining through `jump_always` in a three-deep loop, each state twice, words count 57 (F2) | generator, loop walk unrolled by hand |
| `branch_three_bit_flip` | data bits 40, 46 and 47 of jump 8, lands on 2 with `S` = 2, two corrected errors, read-back of the miscorrected record (F4) | hand |
| `branch_strobe_spacing` | strobes 4 to 7 stream cycles apart at every phase and bit, each branch by its own state (F6) | generator |
| `branch_pop_by_landed_index` | jump field 8 inside a loop 4 to 9, landing on 8 and 9 keeps the count, on 10 and 11 pops | hand |
| `branch_targets_508_511` | each of 508 to 511, and 511 falling through to 0 | hand |
| `branch_target_uncorrectable` | fault cause 2 at a branch target, two uncorrectable errors, `S` kept in the status | hand |
| `branch_unaligned_refused` | jumps 9, 10 and 511 refused with `branch`, accepted without, source bits read back | hand |
| `strobes_at_arm_and_stop` | a strobe in the first entry after the arm starts the run through its delayed strobe, a strobe in the cycle of a stop is taken and then cleared, an idle channel takes none | hand |
| `strobe_overrun` | two strobes in one entry, and one 2 cycles after a strobe in the entry before, 2 overruns of 4 strobes | hand |
| `feedback_example`, `feedback_next_strobe` | the feedback example of the engine document, and its second strobe 4 cycles later | hand, figures from the document |

`make test-model` now runs these on the model, checks that the generated ones
are what the generator writes, and runs `tests/model/readout_unit.cpp`
(65 checks of the write check, the load, clear and pending rules of `S` and
the two counts).

```
pass branch_strobe_spacing (256 checks)
pass handlers_rejoin_three_deep (66 checks)
pass trigger_jump_after_state_change (31 checks)
57 passed, 0 failed
readout_unit: 65 checks, 0 failed
```

## Planted faults

Each new check was seen failing on a copy of `model/awg_model.cpp` with one
fault. The first row is part of `make test-model`; the others were run by
hand with a throwaway script and are not kept.

| Fault | First miss |
|---|---|
| lands on `jump + S` | `branch_three_bit_flip.case:28`, 0x3f4 for 0x3f0 (planted in every `make test-model`) |
| no branch alignment check | `readout_unit.cpp:93`, `branch_unaligned_refused.case:9` |
| `S` loaded before the decision | `branch_boundary_phase0.case:34` and 9 other cases |
| every strobe loaded at once (no pending state) | `branch_strobe_spacing.case:101`, `feedback_next_strobe.case:26`, `readout_unit.cpp:234` |
| pending decided by the lowest strobe bit | `readout_unit.cpp:245` |
| ended channel takes `p` = 3 | `readout_unit.cpp:264` |
| stop keeps `S` | `readout_unit.cpp:150`, `readout_unit.cpp:252`, `strobes_at_arm_and_stop.case:48` |
| arm keeps `S` | `readout_unit.cpp:165` |
| re-arm keeps the delayed strobe | `readout_unit.cpp:170` |
| idle channel takes the readout | `readout_unit.cpp:132`, `strobes_at_arm_and_stop.case:50` |
| strobe acts in its own entry | `readout_unit.cpp:140`, `feedback_example.case:35` |
| pop by the jump field | `branch_pop_by_landed_index.case:66` |
| one overrun per strobe | `readout_unit.cpp:294`, `strobe_overrun.case:40` |

## Waiting for the RTL

The engine harness drives `tick_strobe`, `tick_state` and `tick_overrun` and
reads global 0x06 at the end of each case only when built with
`HARNESS_READOUT = 1`, which connects the ports through the `READOUT_PORTS`
define. `awg_engine` has no such ports yet, so `make test-engine` passes on
the 55 older cases and prints "not run: 17 readout cases". It fails once
`awg_engine.sv` declares `tick_strobe` while the switch is still 0. A build
with the switch on against a copy of `awg_engine` that only gains the three
ports compiled and failed as it should, on the refused source bits and on the
missing register 0x06. No readout case has been compared with RTL.

Not run: `make ci`, coverage, and the top-level bench. The case format has no
hold or relock statement yet, so strobes at a hold are checked only by the unit
test, and the overrun derivation does not restart at a relock. No case toggles
a channel's enable around a strobe.
