# Holds, relocks and count timing in the engine cases

The engine cases had no way to raise `hold` in mid-run, so three disagreements
between the RTL and the model went untested: the words count after a hold, a
waiting channel's stream flag at an arm, and the cycle in which each count
lands. The case format now has `relock`, `miss`, `arm_at`, `read_at` and
`read_global_at` ("Reference model and test cases"), the harness raises `hold`
in place of an entry, plays out the rows already written, resets the ports
and restarts the time base in the next epoch, and every timed read is
compared with the model in the exact cycle it is accepted.

## Cause and fix

The RTL cleared the words count only on an arm, while the engine document and
the model clear it on a hold that re-arms the channel. The RTL now keeps the
count of every channel that is not idle at zero while hold is high, which also
drops the words still in the issue pipeline when hold rises.

The RTL clears a waiting channel's stream flag at an arm, and the model did
not. The engine document already dated the wait from the arm, so the model
now clears the flag in its re-arm, and the document gives the reason and an
example.

The RTL's counts landed a few cycles after the model's, because each kind of
event comes from its own pipeline stage (decision record, full record a cycle
later, waveform words after the fetch and a shared error pulse, the issue
stage for words, the missing-entry register). Moving them forward would put
the counters on the boundary path or need speculative counts, so we kept the
RTL and wrote the cycle from which a read sees each kind of event into the
engine document ("Counts and status"). The model now lands every count in
that cycle, serializes primary and continuation waveform errors as the RTL's
event merge does, shows the status register two cycles late, and drops a word
of an old run that lands in the same cycle as an arm. A read of the model
therefore gives what the RTL gives in every cycle.

## Runs

Commands on the working tree of this record: `make test-model`,
`make test-engine`, `make lint-engine`, `make doc-check`,
`make test-host-protocol`, all passing. The harness on all cases:

```
PASS hold_words (seed 12572672794590234383, phase 27, delay 4, epoch 6, 1142 cycles, 0.0 s)
PASS stream_flag_arm (seed 803177798111051682, phase 25, delay 2, epoch 1, 948 cycles, 0.1 s)
PASS ecc_start_relock (seed 2143230973219494649, phase 19, delay 2, epoch 5, 1261 cycles, 0.1 s)
PASS hold_mid_run (seed 11255156208359529331, phase 2, delay 2, epoch 5, 2225 cycles, 0.2 s)
PASS relock_four_channels (seed 4787024316665477213, phase 11, delay 4, epoch 5, 1238 cycles, 0.1 s)
PASS arm_after_stop_words (seed 8374624101120457902, phase 2, delay 2, epoch 5, 814 cycles, 0.0 s)
61 passed, 0 failed
report relock_four_channels: underflows at missing entries A 1 B 1, timed reads 15
report relock_four_channels: tick_misses 1 while running, 1 after the stream ended
```

The model tool of c764801 and the new one give byte-identical `.load`,
`.expect` and `.trace` files for every earlier case in `tests/cases/` (top,
trace, smoke, bench, engine and model), so the top-level bench sees the same
inputs. Only the six new cases differ, which the old tool refuses.

## Each new case on a bad input

Each plant was built into its own build folder and run on the six new cases
(`arm_after_stop_words` only on the last plant). The first failing line of
each failing case:

| Bad input | Cases that fail | First failing line |
|---|---|---|
| RTL words count cleared on arm only (c764801) | 4 of 5 | `hold_words: timed read of 0x4000a: data expected 0x0000000000000000 got 0x0000000000000002` |
| model keeps the stream flag at an arm | `stream_flag_arm` | `timed read of 0x00001: data expected 0x0000000000000033 got 0x0000000000000001` |
| model keeps every stream flag at a hold (a hold counts a miss) | 5 of 5 | `relock_four_channels: timed read of 0x30005: data expected 0x0000000000000001 got 0x0000000000000000` |
| model start record counted at 4 cycles, not 3 | `ecc_start_relock` | `timed read of 0x00009: data expected 0x0000000000000002 got 0x0000000000000004` |
| model decision record at 4 cycles, not 3 | `ecc_start_relock` | `timed read of 0x40008: data expected 0x0000000000000000 got 0x0000000000000001` |
| model full record at 3 cycles, not 4 | `ecc_start_relock` | `timed read of 0x40008: data expected 0x0000000000000002 got 0x0000000000000001` |
| model words count at 5 cycles, not 4 | `hold_words` | `timed read of 0x0000a: data expected 0x000000000000002c got 0x000000000000002d` |
| model missing entry counted at 4 cycles, not 3 | `stream_flag_arm`, `relock_four_channels` | `timed read of 0x30005: data expected 0x0000000000000000 got 0x0000000000000001` |
| model status one cycle late, not two | `ecc_start_relock` | `timed read of 0x00001: data expected 0x0000000000000023 got 0x0000000000000001` |
| model re-arm keeps the loop stack | `hold_mid_run`, `relock_four_channels` | `hold_mid_run: row at time 264 (port cycle 592): channel 0 lane 0 expected 0x0078 got 0x0000` |
| model re-arm keeps the hopped frequency | `hold_mid_run` | `row at time 128 (port cycle 129): channel 3 lane 1 expected 0x2ee0 got 0x2edc` |
| model counts a word that lands with an arm | `arm_after_stop_words` | `timed read of 0x0000a: data expected 0x0000000000000002 got 0x0000000000000001` |

The frequency plant also changes the arm, so it fails at the first run rather
than after the relock, and no plant was made for the hold alone. The spec
checker in `tests/model` was run in its old form, with host halves, on the
flip cases, and it missed `ecc_descriptor_three_bits` and
`ecc_descriptor_four_bits` (`line 53: check 1 128 152, calculated 132`). In the
decision and full record layout it agrees with all 40 model cases, and
`make test-model` now runs it.

## Not run or not covered

`make test-top`, `make coverage`, `make gatesim` and `make rate-run` were not
run. A hold with the time base running on, as on the local clock, is not in
the format, because the bridges would underflow on every row the held engine
does not write. The model tool's own answers to timed reads are not checked,
because it takes no gap after a relock. Status is compared only in the cycles
the cases read it, and an arm or a register write refused as busy within two
cycles of a channel's own state change was not placed by any case. Each case
ran on one harness seed, except `jump_every4_phase1`, which still runs on
three.
