# Hold ordering and the bus crossing at hold

The runs below are on branch commits 8b7934c (tests added, RTL of c764801), 8ed88a5 (the fix) and
dc145b1 (the crossing's run level retimed as before), Verilator 5.046, on a machine shared with
other jobs.

## Cause

Both faults had one root. `awg_top` made `engine_run_n` with a reset synchronizer whose input
was `hold`, so it fell in the host cycle in which hold rose, and it reset the engine sides of
the trigger stream and the bus crossing asynchronously. The engine itself takes hold through
`hold_sync`, two engine flip-flops later.

The trigger stream therefore dropped `tick_valid` up to two engine cycles before the engine
ignored it. Every running channel, and every waiting channel that had taken an entry, saw a
missing entry, faulted with cause 3 for a cycle and counted one in `tick_misses`, and then the
hold re-armed it and cleared the cause. The interface and engine documents say a hold counts no
miss and faults no channel.

The bus crossing's engine side cleared a presented request (`engine_valid`, address and data)
at the same moment, between engine clock edges. The engine's bus inputs are synchronous to its
clock, so a hold landing just before an edge could leave some of the engine's flops with the
request and others without it, for example the bus sequencer waiting for an arm that the
sequencer never took, with `bus_ready` low for ever. A zero-delay simulation cannot split flops
that way, so the new bench checks the rule itself: a request may only move at an engine clock
edge and stays until the engine takes it. Every request was still answered and the bus was
free after each hold on the old RTL.

## Fix

`engine_run_n` and its synchronizer are gone. The engine, the trigger stream and the crossing's
engine side all take `engine_hold` from `hold_sync`, and the latter two are reset by
`engine_rst_n` alone. The crossing's power-on domain takes its run level from a register that
samples `engine_rst_n` and the hold, as it used to sample `engine_run_n`, so `engine_rst_n` now
carries the lint waiver that `engine_run_n` had. The stream clears its engine side from the
cycle after the engine sees hold and leaves the clear in the same cycle as the engine. The port
reset rises with hold and clears the FIFO's write pointer, but that passes a synchronizer of the
same depth and the stream's output register, so the first missing entry reaches the engine at
least a cycle after its hold. The crossing starts no request once `engine_hold` is high and
finishes a presented one through the engine's response, which the engine always gives, held or
not. The host side still answers busy as soon as hold rises.

One guarantee is weaker. Before, the engine took its last request at least two cycles before
its hold. Now it can take one in the first cycle of its hold, which the engine boundary allows
(order free), and the interface document's row on a descriptor write to a faulted channel says
so. The bench shows more busy answers that executed than before (79 of 93 arms against 48),
all of them in that window.

## Tests

`hold_relock` (top level, seed 56 in the ci group, 57 and 58 in the long group) loads
`tests/cases/top/hold_relock.case` over UDP, plays tones on channels 0 and 1 against the model,
leaves channels 2 and 3 waiting on a start descriptor with no trigger source, then removes and
restores the reference twice. Before and after each relock it reads `tick_misses` and every
channel's status (state, fault cause, done) over the host port, and it counts rises of
`led[3]`.

`make test-bus-crossing` runs `tb/bus_crossing/tb_bus_crossing.sv`: the crossing with the
engine behind it and the top's reset and hold wiring. Hold rises at host-cycle offsets -3 to 48
from the request, at three host phases against the engine clock, for an arm, a waveform write
and read and a register write and read (780 accesses). Each request must get exactly one
answer, ok or busy as the interface document's table says, busy if hold came first, execute at
most once and never after the engine saw the hold, and a read-back after the hold must be
served and match the answer. Every engine cycle of each access must have met a hold rise.

## Results

| Run | Before (c764801 RTL) | After (dc145b1) |
|---|---|---|
| `hold_relock` seeds 56, 57, 58 | fail: `tick_misses` 1 after the first relock and 2 after the second, `led[3]` rose once per hold | pass, `tick_misses` 0, every status as expected, `led[3]` never rose |
| `make test-bus-crossing` | 16,585 passed, 96 failed (48 requests dropped between engine edges) | 16,585 passed, 0 failed |
| planted copy, host side drops the request without an answer | | 409 failed, first `FAIL ARM offset 1 phase 0: answered` |
| planted copy, engine side starts requests under hold | | 8 failed, `not taken after the engine saw the hold` |
| `make lint-top` | | no warning outside the waivers |
| `make test-xstate` (its watch now takes the engine's hold level) | | 29 passed, 0 failed |
| `make synth-pack` | | packs, 34,823 TRELLIS_COMB and 16,328 TRELLIS_FF |
| `TOPTB_JOBS=4 make test-top` | | 36 passed, 0 failed, 847 s for the runs, 1,348 s with both Verilator builds |

Lines from the runs before the fix:

```
relock 0, after: tick_misses 1
FAIL relock 0, after: tick_misses reads 0 (status 0, 1) at 764223340 ps
FAIL relock 0, after: led[3] never rose (1 rises) at 774903340 ps
relock 1, after: tick_misses 2
hold_relock: 96 passed, 6 failed, simulated 1511.7 us

FAIL ARM offset 9 phase 0: engine request 00000 withdrawn before the engine took it at 34468000 ps
FAIL ARM offset 9 phase 0: engine request 00000 moved 3808 ps after an engine clock edge at 34468000 ps
48 early moves, 48 withdrawals
16585 passed, 96 failed
```

and after it:

```
relock 1, after: tick_misses 0
relock 1, after: channel 0 status 001 (state 1, fault cause 0, done 0)
hold_relock: 102 passed, 0 failed, simulated 1511.7 us

ARM: 63 ok, 93 busy, 79 of them executed
0 early moves, 0 withdrawals
16585 passed, 0 failed
```

## Not run or not shown

The planted copies were made by hand from dc145b1 outside the repository and are not part of
CI. `hold_relock` adds about 120 s of one job to the ci group and the crossing bench about a
minute of build and 2 s of run, which adds to the CI time that the README lists as too long. The
one-cycle margin between the engine's hold and the first missing entry is argued from the
synchronizer depths and seen only as a count of zero on three seeds. No bench makes the two
synchronizers resolve a cycle apart, and none stops the engine clock at a chosen point of the
hold. A hold shorter than the engine side's synchronizer would be missed by the crossing's
engine side, which is safe only because the sequencer holds for about 80 host cycles or more.
`make full`, `make coverage` and `make gatesim` were not run, and neither was the long group of
the top-level bench apart from `hold_relock_seeds`. So no placed and routed timing exists for
the new paths from `hold_sync` into the stream's clear and the crossing.
