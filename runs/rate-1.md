# Full-length rate run of the engine against the reference model

The figures come from `make rate-run` with `RATE_SEED=1`, on the engine RTL and
reference model of the working tree before the first commit, under Verilator
5.046. The target writes the case with `tb/engine_harness/cases/gen_cases.py`,
checks with `rate_coverage.py` that its chains play every word and every
descriptor, and runs it through the engine harness (`awg_engine` and both
`awg_bridge` with the generic cells), which compares every row, every trace
record and every port sample with the model.

## The case

All four channels are armed and enabled. Each has its full waveform memory of
6,144 words (3,072 random, 3,072 sine) and 512 descriptors whose segments cover
every word once, 210 to 219 of them one word long. Between 60 and 66 loop
ends per channel nest up to three deep with repeat counts of 2 to 4. A quarter of the
descriptors jump on trigger, a tenth jump at their end, 15% hop, 30% crossfade
with a window of 1, 2 or 4 words, and 2% wait. Channels 1 and 3 mix, and
channels 2 and 3 scale and offset. Trace capture follows channel 2. The
297,557 triggers come in stretches of bursts (every 1, 4 or 7 port cycles),
ordinary spacing (2 to 60) and quiet (150 to 700).

The seed gave a port clock offset of 25 of 32 time units against the engine
clock, a trigger FIFO delay of 4 engine cycles and epoch 5.

## Results

```
channel 0: words played 6144 of 6144 (6144 identifiable), descriptors played 512 of 512
channel 1: words played 6144 of 6144 (6144 identifiable), descriptors played 512 of 512
channel 2: words played 6144 of 6144 (6144 identifiable), descriptors played 512 of 512
channel 3: words played 6144 of 6144 (6144 identifiable), descriptors played 512 of 512
report rate_full: engine cycles 1596674, rows 1400003, port cycles 5600140, trace records 1400002, wall 51.4 s
report rate_full: bridge underflows A 0 B 0 (1 and 1 after the stream ended)
report rate_full: tick_misses 0 while running, 1 after the stream ended
report rate_full: channel 0 status 0x033 words 1200018 corrected 0 uncorrected 0
report rate_full: channel 1 status 0x033 words 1054599 corrected 0 uncorrected 0
report rate_full: channel 2 status 0x033 words 1146780 corrected 0 uncorrected 0
report rate_full: channel 3 status 0x033 words 1113781 corrected 0 uncorrected 0
PASS rate_full (seed 2664916388125246852, phase 25, delay 4, epoch 5, 1596674 cycles, 51.4 s)
```

| Figure | Value |
|---|---|
| Engine cycles simulated | 1,596,674 |
| Entries, one per cycle on all four channels | 1,400,003 |
| Set-up cycles (28,687 bus writes) | 196,671 |
| Rows compared, four channels each | 1,400,003 |
| Port cycles compared on both ports | 5,600,140 |
| Bridge underflows while rows were due, port A and B | 0, 0 |
| `tick_misses` while the stream ran | 0 |
| Words issued, channels 0 to 3 | 1,200,018, 1,054,599, 1,146,780, 1,113,781 |
| Harness wall time (model tool included) | 51.4 s |
| `make rate-run` wall time, harness already built | 1 min 23 s |

No row was late, so neither bridge underflowed and no lane went short while the
stream ran. The status 0x033 (faulted, cause 3) and the one tick miss and one
underflow per port afterwards are the harness ending the stream on purpose. It
does so to freeze the counters before reading them. The words of each channel
fall short of the entries by its waits.

## Cause and fix of the first attempts

The first full-length run, with 1,000,003 entries, jump targets drawn anywhere
in the ring and triggers at random spacing, passed the comparison but did not
use the chains it claimed to. Matching channel 0's output against its words
showed 74 of 512 descriptors played. With a trigger every few words the taken
jumps are nearly fixed, and the backward ones close cycles that the walk never
leaves. We made jump targets go forward round the ring (1 to 48 descriptors
ahead) and spaced the triggers in stretches. That left a few descriptors in the
shadow of jumps that are taken on every lap, so the trigger stream now opens
with one quiet stretch (a trigger every 2,000 port cycles, only to end the
waits), which the generator sizes so that every channel laps the whole ring.
`rate_coverage.py` now fails the target if any word or descriptor is not
played. It replays the same chains and triggers through the model with random
waveforms, no crossfade and an identity datapath, none of which take part in
sequencing.

The waits also left every channel below a million words at 1,000,003 entries
(744,698 to 854,268), so the run was lengthened to 1,400,000 entries.

| Version | Descriptors played, channels 0 to 3 | Words played, channels 0 to 3 |
|---|---|---|
| Targets anywhere, random spacing | 74 on channel 0 (others not measured) | 764 on channel 0 |
| Forward targets, stretches | 489, 481, 492, 499 | 5,842, 5,797, 5,666, 5,977 |
| Forward targets, stretches, opening lap | 512, 512, 512, 512 | 6,144 on every channel |

## Not covered

The run uses one seed. It injects no ECC errors, disables no channel and
leaves every descriptor written, so the directed cases that fail today
(`disabled_channel`, `stops_enable_trace`, `unwritten_descriptor`) are not
exercised here. Hold, resets and reference loss are outside this engine-level
run. The engine has no underflow register, so the bridge underflows are the
harness's count of the `underflow` pulses.
