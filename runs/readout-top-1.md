# Readout-state branch through the top-level pins

The top-level bench now has a readout unit on `readout_state_p[1:0]` and
`readout_strobe_p`. It turns the `O` lines of a case's load file back into
strobes, puts each strobe on the pins two port cycles before its stream
cycle, and holds the state from its strobe until the next one. Each pin has
its own arrival in whole port cycles and a skew of up to 1,700 ps within the
cycle (the readout input's budget in "I/O timing"). A monitor takes the pins
back by the rule of "Clocks, resets and reference loss", "Readout capture"
(strobe at `s + 2`, state sampled at `s + 2`, overrun under 4 cycles since the
last strobe after a port reset) and checks that the entries are the case's.
A case whose strobes cannot be driven with their own states (two strobes in
different entries 2 or fewer stream cycles apart with different states) is
refused. Every readout test except `readout_driver` stops with an error
before any check when `awg_top` has no readout ports, so a row that expects a
failed check cannot pass on such a top. `mk/toptb.mk` defines `TOP_READOUT`
when `rtl/proto/awg_top.sv` has `readout_strobe_p`.

The readout RTL is not in this branch. We ran the readout tests on scratch
merges of this branch with the readout-state RTL, outside this branch's
history. The whole readout group ran on merge 749de86 (bench 3cc2d2c, RTL
1659ac0), and the rows that bench 3d7f572 changed ran again on merge 014bcd9
(bench 3d7f572, the same RTL). By then main had the readout-state RTL, so
the last runs are on a merge of bench 3d7f572 with main 20bf4f3, whose
conflicts in `mk/toptb.mk` and the test selection of `tb/top/tb_top.sv` were
resolved by keeping both sides, again outside this branch.

## Tests

| Row | Test | What it checks | Group now | Group with the RTL |
|---|---|---|---|---|
| `readout_driver` | `readout_driver` | the monitor takes the case's entries back from the pins at 10 pin steps, no DUT readout needed | ci, long | ci, long |
| `readout_driver_swapped`, `readout_driver_state_late` | `readout_driver` | must fail with the state pins swapped, and with state pin 0 three cycles late | ci, long | ci, long |
| `readout_latency` | `readout_latency` | trigger and feedback latency at the pins over 2 engine resets, 2 reference losses and 2 forced relocks, both ports in one cycle, feedback latency = trigger latency + 2 + 4 + w, samples against the model | readout | ci, long |
| `readout_latency_w3` | `readout_latency` | as above with w = 3, which a strobe taken one cycle early would move a word | readout | ci, long |
| `readout_latency_seeds` | `readout_latency` | seeds 142 and 143 | readout | long |
| `readout_latency_wrong_w` | `readout_latency` | must fail when the row gives w = 1 for a case with w = 0 | readout | long |
| `readout_steps` | `readout_steps` | F3: strobe early and late, each state pin early and late, both at +2, and -1 against +2 each way, same samples every step | readout | ci, long |
| `readout_steps_seeds` | `readout_steps` | seeds 152 and 153 | readout | long |
| `readout_steps_swapped`, `readout_steps_state_late` | `readout_steps` | must fail with the state pins swapped, and with state pin 0 three cycles late | readout | long |
| `readout_overrun` | `readout_overrun` | F5: two strobes in one entry before and after a reference loss, global 0x06 and every channel's status with `S` over the host port | readout | ci, long |
| `readout_overrun_seeds` | `readout_overrun` | seeds 162 and 163 | readout | long |
| `readout_overrun_swapped` | `readout_overrun` | must fail with the state pins swapped, which leaves every sample alone and moves only `S` | readout | long |
| `handlers_rejoin_three_deep` | `readout_case` | F2: the engine case through the top, four handlers rejoining in a three-deep loop, each state twice | readout | ci, long |
| `feedback_example`, `branch_back_to_back`, `trigger_jump_after_state_change`, `branch_strobe_spacing` | `readout_case` | engine readout cases through the top | readout | long |

Once the RTL is merged, these rows join the ci group: `readout_latency`,
`readout_latency_w3`, `readout_steps`, `readout_overrun` and
`handlers_rejoin_three_deep`. The three `readout_driver` rows are in ci now.
The other engine readout cases have reads, stops or an `R` line in their load
files, which the bench cannot place, and were not run through the top
(`branch_target_uncorrectable`, `branch_three_bit_flip`,
`branch_unaligned_refused`, `strobes_at_arm_and_stop`).

The new cases are in `tests/cases/top/`. Each has hand-derived `check` lines
that the model meets (`readout_latency` 14, `readout_latency_w3` 14,
`readout_pin_steps` 15, `readout_overrun` 14, with the four channel status
values and the count). One of our own hand checks was wrong at first
(`check 0 464 2004` in `readout_pin_steps`, where handler 9 still plays its
second word) and the model tool caught it.

## Feedback latency

The strobe at the pins reaches the first sample of its branch target at the
DAC pins after 139 port cycles with w = 0 and 142 with w = 3, on both ports in
the same cycle, in every iteration of seeds 141, 142, 143 and 145. The trigger's own
latency, counted the same way in the same runs, is 133.

| Figure | Engine document | Measured |
|---|---|---|
| trigger to first sample at the pins | 134 | 133 |
| strobe to branch target, w = 0 | 140 | 139 |
| strobe to branch target, w = 3 | 143 | 142 |
| strobe less trigger | 2 + 4 + w | 6 and 9 |

The first runs checked the feedback latency against 140 and failed every
iteration with 139. The samples matched the model, so the branch landed where
the document says. The trigger latency test dates its trigger with
`edge_count = reference_cycles` right after `@(posedge ref_clk_p)`, and the
bench's `always @(ref_clk_p)` increments that count in the same time step. A
standalone Verilator model of the two processes reads the count before the
increment, so the 134 of `runs/top-3.md` counts from the reference edge
before the one that launches the trigger. Our bench dates each trigger and
strobe sample by the last reference edge more than 1.5 ns before the port
edge that takes it, which is the edge that the trigger test launches from.
The test now measures both latencies in one run and checks the difference,
so it holds the document's derivation without the offset. The figure of 134
in the engine document and the range 140 to 143 built on it are one high, and
the trigger latency test's count should be fixed. Neither was changed here.

## Failing once

| Bad input | Check that failed |
|---|---|
| state pins swapped, driver only (seed 132) | `FAIL step 0:0:0: the pins carry the case's readout entries (4 of 8 differ)` |
| state pin 0 three cycles late, driver only (seed 133) | `FAIL step 0:3:0: the pins carry the case's readout entries (5 of 8 differ)` |
| state pins swapped, through the RTL (seed 154) | `MISMATCH port A time 236: channels 0, 1 are 07fc 0be4, expected 07f4 0bdc` |
| state pin 0 three cycles late, through the RTL (seed 155) | `MISMATCH port A time 236: channels 0, 1 are 07f0 0bd8, expected 07f4 0bdc` |
| w = 1 given for a w = 0 case (seed 144) | `FAIL iteration 0: feedback latency 139 is the trigger's 133 + 2 + 4 + w 1`, and the model's first branch sample is not at 233 |
| state pins swapped in the overrun test (seed 164) | `FAIL before the relock: channel 1 status 1001 with S = 1, 2001 expected`, samples unchanged |
| expected count 0x10004 for 0x10003 (seed 165, a copy of the case outside the repository) | `FAIL before the relock: 3 strobes and 1 overruns counted, 4 and 1 expected` |
| expected feedback latency 140 from the document (first runs, seed 141) | `FAIL iteration 0: feedback latency 139 and 139 port cycles on ports A and B, 140 expected` |
| readout test on a top without the pins (main, seed 141) | `ERROR awg_top has no readout pins (readout_state_p[1:0], readout_strobe_p), test readout_latency cannot run` |

## Runs

| Run | Bench | RTL | Rows | Result |
|---|---|---|---|---|
| readout rows without the pins | d8804c0 | main 889c711 | `readout_driver` and its two failing rows, `readout_latency`, `readout_overrun`, with `one_word_back_to_back`, `bad_expectation` and `latency` | driver rows as expected, readout tests stop unable to run, the three older rows pass |
| first run through the RTL | d8804c0 | scratch merge 83b6a21 with RTL d31333d | `readout_latency`, `readout_steps`, `readout_overrun`, `handlers_rejoin_three_deep` | latency failed (139 against 140), the rest pass |
| readout group | 8b6d33d | scratch merge 7d9d897 with RTL d31333d | all 21 | 17 pass, `readout_latency` on its three seeds and `readout_latency_w3` fail (139 and 142 against 140 and 143) |
| readout group | 3cc2d2c | scratch merge 749de86 with RTL 1659ac0 | all 21 | 21 pass |
| latency and overrun rows | 3d7f572 | scratch merge 014bcd9 with RTL 1659ac0 | the five latency rows, `readout_overrun_swapped`, the wrong count | 7 pass (the failing rows fail as they must) |
| `make test-top` | 3d7f572 merged with main | main 20bf4f3 | ci group, with the three `readout_driver` rows | 38 passed, 0 failed, 505 s on 4 jobs |
| `make test-top-readout` | 3d7f572 merged with main | main 20bf4f3 | the 19 runs of the readout group | 19 passed, 0 failed, 139 and 142 with trigger 133 again |

On 749de86, with 4 jobs on a loaded machine, the five rows meant for ci took
136, 136, 158, 71 and 12 s, about 510 s of simulation in all, and the longest
of them is shorter than the ci group's present long poles.

Not run: the long group as a whole, the Icarus build (which does not compile
`tb_top` on main either, because of the host link's unpacked structs), the
gate-level bench and any case with stops or reads through the top. The strobe
spacing rule is only exercised by the engine cases, and the first strobe
after a relock, which must never set the overrun bit, is not placed by any
top-level test because a reference loss cannot be timed to a port cycle.
