# Hold order when a reference loss stops the engine clock

The runs below are on branch commits 4fa988d (the mend) and 27ae57c (the
test), Verilator 5.046, on a shared machine. "Before" is the same bench
built with the trigger stream of release 3.0 (af9e995), outside the
repository.

## Cause

PLL_REF coasts for a drawn 0.2 to 1 µs once its input stops and then stops
the engine clock and the edge clock. The loss reaches `hold` about 0.33 µs
after the last reference edge, or sooner when LOCK falls first, so the
engine clock can stop before `hold_sync` has taken the hold. The hold and the
port reset then rise while the engine side of the trigger stream is frozen.
About 12 host cycles later the port domain leaves its reset on PLL_LOC with
its write pointer at zero and its copy of the read pointer at zero, takes
the engine side's frozen read pointer R once the synchronizer delivers it,
and writes entries until the FIFO looks full at R + 8. When R is below 8 that
covers every slot, slot R included.

Seed 182 of `pair_latency_seeds`, third loss, probed in a bench build that
was not committed:

| Time (ps) | Engine edge | Order of events |
|---|---|---|
| 1,959,875,918 | E0 | last edge, stream reads slot 4, read pointer 5, `tick_valid` 1 |
| 1,959,906,656 | | hold and port reset rise, engine clock already stopped |
| | | port side runs on PLL_LOC, write pointer 0 to 13, all 8 slots rewritten |
| 1,963,595,947 | E1 | reference back, `hold_sync.meta` takes the hold, engine takes the E0 entry; stream reads slot 5, finds a time that does not follow, stops, `tick_valid` 0 |
| 1,963,615,946 | E2 | 20 ns later (new phase), engine takes `tick_valid` 0 with its hold still 0: missing entry, channels fault with cause 3, `tick_misses` 1; `engine_hold` rises |
| 1,963,642,612 | E3 | engine sees hold and re-arms the channels |
| 1,963,669,277 | | `led[3]` rises |

So the engine needed the hold at E2, one edge before `hold_sync` can give it.
With R of 8 or more the write side stops at R - 8 and leaves the next two
slots alone, which is why about half of the losses with the hold in flight
failed.

## Fix

The stream's read logic now fills `taken_entry`, and an output register,
cleared by the hold and the engine reset like the rest, passes it to the
engine. Whatever the engine takes at an edge was read from the FIFO two
edges earlier. The hold was high before any slot could be rewritten, because
the port side only writes after its reset, so `hold_sync` has taken it by
the edge of that read and the engine sees it at the edge that would take
the read. That holds for a clock that stops anywhere and restarts with any
phase, because only engine edges are counted. The port reset's cleared write
pointer now reaches the engine two cycles after its hold instead of one.

Keeping the pointers from showing an empty FIFO would not have helped,
because the pointers still showed three entries at E1 and it was the slot's
content that the port side had replaced. A faster loss detector only moves
the race against the model's coast, and a set on `hold_sync` that follows
`hold` asynchronously would change the engine's hold input between its edges,
which the clocking document ("Resets") rules out.

The entry path gains one engine cycle, 4 port cycles. The latency budget of
the clocking document ("Latency") goes from 98 to 102 port cycles against
`L` = 128, and the worst path from 94 to 98. Samples leave by their times, so
the trigger latency at the pins stays 133 reference cycles.

## Tests

`reference_stops` in `tb/top/tb_top_tests.svh` plays four channels on
16-word loops (`tests/cases/top/four_loops.case`), removes the reference,
restores it after 8 to 16 µs, re-arms and triggers again, six times a run.
With `+placed` it forces the model's coast to 4 µs, drops LOCK with the
reference and stops PLL_REF's outputs at one of six points of the hold's
crossing, with the read pointer chosen so that the slot read first after
the restart has been rewritten (`+read_half=1` takes the other half). Each
loss must leave `tick_misses` and `led[3]` unchanged and every channel
waiting.

## Results

| Run | Before (release 3.0 stream) | After |
|---|---|---|
| `pair_latency_seeds` seed 182 | fail: `tick_misses` 1, `led[3]` rose once | pass, 243 checks, 133 cycles on all 5 runs |
| `hold_clock_stop` seed 201 (ci) | fail at "before hold rises", "as hold rises" and "just before hold_sync takes hold", one miss and one `led[3]` rise each, pass at the other three | pass, 309 checks, 57 s in the ci run |
| `hold_clock_stop_half` seed 202 | pass | pass |
| `reference_stops` seeds 211 to 218, 48 losses, 11 with the hold in flight | 5 of 8 runs fail, 6 losses count a miss, `tick_misses` 1, 1, 2, 1, 1 at the end | 8 of 8 pass, `tick_misses` 0 after every loss |

On 27ae57c `make test-top` (ci group) passed 46 of 46 in 519 s on 4 jobs,
and these rows of the long group passed 28 of 28 through the runner:
`latency_seeds`, `reference_loss_seeds`, `hold_relock_seeds`,
`hold_clock_stop_half`, `reference_stops`, `epoch_wrap_seeds`, `stale_rows`,
`readout_latency_seeds`, `readout_overrun_seeds`, `pair_latency_seeds` and
`pair_latency_unpaired`. `make lint-top` gives no warning outside the waivers
and `make test-xstate` passes 33 checks.

Lines from the runs:

```
FAIL loss 1, as hold rises, after: tick_misses reads 2 (status 0), 1 before at 654363062 ps
reference_stops: 302 passed, 7 failed, simulated 1748.9 us

499435222 loss 1, as hold rises: engine clock stopped 22.8 ns after its last edge, state 100, read pointer 2
loss 1, as hold rises, after: tick_misses 0
reference_stops: 309 passed, 0 failed, simulated 1748.9 us
```

## Not run or not shown

No bench lets the two synchronizers resolve a cycle apart, so the two-cycle
margin of the port reset is argued from the register count. The forced
LOCK and coast stand for draws that the model can make (LOCK after four
missing edges, a coast up to 1 µs), but the stop points are forced. The gate
level, coverage, the rest of the long group, `make full` and the placed and
routed timing were not run, so the new register has no routed figure yet.
