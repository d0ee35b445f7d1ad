# Rate run with readout branches at every word

The figures come from `make rate-run` with `RATE_SEED=1` and
`HARNESS_READOUT = 1`, run on 2026-12-21 under Verilator 5.046 and Python
3.11. The engine RTL is that of commit f8f37e9, which adds the readout ports,
merged with the generator and coverage check of commit c66cf8f into a scratch
checkout that only turns the switch on. That merge is not part of this branch.
The harness compares every row, every trace record, every port sample, the
readout count register and every channel's status (`S` included) with the
model.

## The case

The rate case keeps its mix of release 1.0 on descriptors 0 to 450 of every
channel and gains a branch section on descriptors 451 to 511. The generator
adds it with `--branch-entries N`, which also lengthens the run by `N` entries,
and `rate-run` passes `--branch-entries 300000` when `HARNESS_READOUT` is 1.
Without the option the case is byte for byte the one of release 1.0.

| Descriptors | Contents |
|---|---|
| 0 to 450 | a ring drawn as in release 1.0 (loops, jumps, hops, crossfades, waits), with 181 to 192 one-word segments. Ring jumps stop at 451, and ring waits also take the strobe |
| 451 | wait for the trigger input, one word, `jump_always` and `branch` to 452 + `S` |
| 452 to 499 | twelve groups of four one-word `branch` descriptors, each landing in the next group. Four to six groups per channel jump on trigger (strobe, or strobe and trigger input) and fall through without one, the others have `jump_always` |
| 500 to 503 | four handlers of different lengths (for example 6, 1, 2 and 4 words on channel 0), each rejoining 508 through `jump_always` |
| 504 to 507 | one-word `jump_always` `branch` descriptors back to 452 + `S` |
| 508 | rejoin of 2 to 5 words with `jump_trigger` on the strobe and `branch` to 504 + `S`, so a strobe in any of its windows cuts it |
| 509 to 511 | way out to descriptor 0, taken when the strobes pause long enough for 508 to play in full |

A branch section only keeps all four channels at once if they enter it
together. So the opening stretch carries no trigger-input trigger after the
one that starts the runs, and strobes every 2,000 stream cycles end the ring's
waits. No ring jump is taken, every channel walks the whole ring and parks at
descriptor 451 by port cycle 148,005, and the next trigger starts all four
there. Strobes then follow for 300,000 entries, 85% of them 4 stream cycles
after the one before and the rest 5 to 7, each with a random state. The rest of
the run alternates dense strobe stretches, sparse ones (8 to 60 apart) and
quiet ones, beside the usual trigger stretches, so each channel enters the
section once a lap and leaves it at a pause.

## Results

```
channel 0: branch jumps 352259, landed on state 0 to 3 82237 89999 90093 89930, strobe jumps 72220, jump_always rejoins 26071, longest back to back 13
channel 1: branch jumps 357258, landed on state 0 to 3 84374 90743 91026 91115, strobe jumps 73101, jump_always rejoins 26229, longest back to back 13
channel 2: branch jumps 354195, landed on state 0 to 3 81095 90962 90776 91362, strobe jumps 96919, jump_always rejoins 26385, longest back to back 13
channel 3: branch jumps 313226, landed on state 0 to 3 74117 79576 79835 79698, strobe jumps 43340, jump_always rejoins 22961, longest back to back 13
entries with a branch jump on all four channels 139361
strobes 775427, 625169 of them 4 stream cycles after the one before, closest 4
report rate_full: engine cycles 1897183, rows 1700003, port cycles 6800140, trace records 1700002, wall 50.1 s
report rate_full: bridge underflows A 0 B 0 (1 and 1 after the stream ended)
report rate_full: tick_misses 0 while running, 1 after the stream ended
report rate_full: readout strobes 54528 overruns 0
PASS rate_full (seed 2664916388125246852, phase 25, delay 4, epoch 5, 1897183 cycles, 50.1 s)
```

Every channel still plays all 6,144 words and all 512 descriptors. The
readout count is 16 bits wide, so 54,528 is the strobes taken modulo 65,536,
and it equals the model's. The 1 tick miss and 1 underflow per port after the
stream are the harness ending it on purpose, as in release 1.0.

The plain case of release 1.0 (`gen_cases.py --rate --seed 1`), run through
the same harness binary, gives the figures before the change. It passes on the
readout RTL with the words per channel of `runs/rate-1.md`.

| Figure | Plain case | Case with the branch section |
|---|---|---|
| Entries and rows | 1,400,003 | 1,700,003 |
| Engine cycles | 1,597,063 | 1,897,183 |
| Bridge underflows while running, A and B | 0, 0 | 0, 0 |
| `tick_misses` while running | 0 | 0 |
| Words issued, channels 0 to 3 | 1,200,018, 1,054,599, 1,146,780, 1,113,781 | 1,595,810, 1,622,512, 1,640,350, 1,606,412 |
| Of those on descriptors 0 to 450 | (no section) | 1,126,788, 1,142,862, 1,166,068, 1,205,280 |
| Branch jumps, channels 0 to 3 | 0 | 352,259, 357,258, 354,195, 313,226 |
| Strobes, overruns | 0, 0 | 775,427, 0 |
| Harness wall time, one core | 43.1 s | 50.1 s |

`make rate-run` took 1 min 20 s on one core with the harness already built
(1 min 23 s in `runs/rate-1.md`, on a machine shared with other runs both
times). Building the harness took about 3 minutes more on four cores, and the
coverage pass takes about 30 s of the total. The words on descriptors 0 to 450
were counted from the coverage pass's decoded words by a one-off script that
is not kept.

The readout RTL then gained commit d31333d, which works out the jump copy's low
address bits ahead. Merged on top and run the same way, it passes with the same
figures (1,897,183 engine cycles, 1,700,003 rows, no underflow or tick miss
while running, readout strobes 54,528 and overruns 0, the same words and
status per channel), in 104.3 s of harness wall time.

Without the readout ports (this branch, `HARNESS_READOUT = 0`) the target
prints `not run: the branch section of the rate case, awg_engine has no
readout ports yet` and runs the plain case, which gave 1,597,181 engine cycles
and no underflow, as in release 1.0. With the switch at 0 on the merged RTL it
stops with `awg_engine has the readout ports, so HARNESS_READOUT must be 1`.

## The coverage check

`rate_coverage.py` now decodes the order in which each channel plays its
words, from the model's output for the neutral copy of the case, and counts a
branch jump wherever a `branch` descriptor is followed by the first word of a
descriptor in its target group. It counts the landed state, strobe jumps
(`jump_trigger` on the strobe alone, without `jump_always`), `jump_always`
rejoins, the longest run of one-word branch descriptors back to back and the
entries in which all four channels branch. With `--branches` it fails unless
every channel lands on every state and takes a strobe jump and a rejoin, has
at least eight branch words back to back, some entry branches on all four
channels, and the strobes reach the spacing of 4 and never come closer. A
fall-through from a strobe group's last descriptor into the next group is not
counted, which is why state 0 counts a little lower.

Run with `--branches` on the plain case, it fails with 30 misses and exit
status 1:

```
channel 0: branch jumps 0, landed on state 0 to 3 0 0 0 0, strobe jumps 0, jump_always rejoins 0, longest back to back 0
FAIL channel 0 never lands on state 0
FAIL channel 0 takes no strobe jump
FAIL channel 0 takes no jump_always rejoin
FAIL channel 0 has fewer than 8 branch words back to back
FAIL no entry has a branch jump on all four channels
FAIL no strobes at the fastest legal spacing of 4, or some closer
```

On the branch case with its `strobe` lines removed, `S` stays 0 and it fails
with 21 misses, among them `FAIL channel 3 never lands on state 3` and `FAIL
channel 3 takes no strobe jump`.

## Planted fault

A copy of the merged RTL in which the jump copy is never read again when `S`
moves under a branch descriptor (`reread` tied to 0 in `awg_sequencer.sv`)
fails the run at the first branch of the section, 132 port cycles after the
trigger that starts it:

```
FAIL rate_full (seed 2664916388125246852): row at time 17064 (port cycle 148137): channel 0 lane 1 expected 0x2797 got 0x2633
```

The copy was built and run by hand and is not kept.

## Cause and fix of the first attempt

The first version ended the ring's waits with trigger-input triggers in the
opening stretch, as release 1.0 does, and its later strobe stretches were 2,000
to 20,000 stream cycles long. On the model, channel 2 never played descriptors
17 to 24. Its descriptor 16 is a 113-word loop end with `jump_trigger`, played
four times, so it spans about 1,800 of every 2,000 port cycles between the
opening's triggers, and a trigger in it jumps to 25. The section also took 860,000
of channel 0's 1,488,000 words, leaving the ring only 629,000. We moved the
opening to strobes, which the ring's jumps do not see, so the opening lap is
the walk without triggers and parks every channel at 451. We also cut the later
dense stretches to 200 to 4,000 cycles and made 40% of the stretches quiet.

| Version | Descriptors played, channels 0 to 3 | Words on 0 to 450, channel 0 | Entries branching on all four |
|---|---|---|---|
| Trigger-input opening, long stretches | 512, 512, 504, 512 | 628,510 | 284,467 |
| Trigger-input opening, short stretches | 512, 512, 504, 512 | 820,482 | 157,188 |
| Strobe opening, short stretches | 512 on every channel | 1,126,788 | 139,361 |

## Not run or not checked

The run uses one seed and sends no overrun. The RTL is f8f37e9 and d31333d as
committed, so any later change to the readout RTL has not been through this
run, and the planted fault was run on f8f37e9 only. Only
the model and the RTL's equal rows show the branch counts, because the harness
does not count branches in the RTL itself. Only the one planted RTL fault
above was run. The branch section has no loop of its own, so loops around
branches are left to the directed readout cases.
