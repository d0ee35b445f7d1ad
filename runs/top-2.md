# Top level with the host port and the trace store

The prototype top now carries the real host port (`awg_host` inside `awg_host_port`) and the trace
store (`awg_trace` and `awg_sdram_pins`) in place of the idle placeholders. `awg_host_port` splits
the loader's register bus: global offsets 0x80 and up are its own registers (doc/interface.rst,
"Host port registers") and everything else goes to the bus crossing. The runs below are on commit
13a0262 with these changes applied, Verilator 5.046, yosys with read_slang and nextpnr-ecp5 in
pack-only mode.

## Results

| Run | Before | After |
|---|---|---|
| `make test-top` | 28 passed, 3 failed | 30 passed, 3 failed |
| `trace_capture` (seed 81, new) | | pass, 4,063 records equal to the model, 10 of 37 packets read during capture |
| `trace_capture` on seeds 82, 83 and 84, run by hand | | pass |
| `host_registers` (seed 91, new) | | pass, 27 checks |
| `make synth-pack` | pass | pass |
| `make lint-host` | | pass |
| `make test-host` | | 29 passed, 0 failed |
| `make test-trace` | | 18 passed, 0 failed |

The three failing top-level tests fail on the same checks with and without these changes, so
they are not caused by the integration. `resets` and `write_reset` wait at most 400 host cycles for a bus
response, and after an engine reset the engine now clears its descriptors for 512 engine cycles
(1,707 host cycles) with `bus_ready` low, so the responses come too late:

```
FAIL response to read 00001 at 300282913 ps
FAIL engine reset: gain back to its reset value at 303530838 ps
FAIL response to read 30000 at 141351294 ps
```

`reference_loss` sends zero on channel 0 for the first samples after the last relock
(`MISMATCH port A time 150: channels 0, 1 are 0000 0498, expected 01eb 0498`). Neither was
looked into here.

## Utilization

From `build/full/pack.log` of `make synth-pack`:

| Cell | Before | After | Change |
|---|---|---|---|
| TRELLIS_COMB | 28,526 | 34,171 | +5,645 |
| TRELLIS_FF | 12,272 | 15,571 | +3,299 |
| DP16KD | 162 | 167 | +5 |
| TRELLIS_IO | 100 | 100 | 0 |
| MULT18X18D | 48 | 48 | 0 |

The out-of-context runs gave 4,644 LUTs and 4 EBR for the host port and 1,033 LUTs and one EBR for
the trace store. The trace FIFO's two EBR were in the top already, so the 5 new blocks and about
5,680 LUTs are what we expected.

## Fixes on the way

**SDRAM model on a drifting clock.** The first trace runs read back `0xDEADBEEF` in place of some
words, with the SDRAM model reporting no error. The model drives DQ only at four fixed offsets
after each clock edge and checks each word against edges it predicts from the last period, with
1 ps of slack. The host clock of the top comes from the PLL model on a drifting oscillator, so its
periods are 7.999 to 8.001 ns. At the default round trip of 5.5 ns one offset is 8.0 ns, which can
land past the next edge, and the model then skips that edge and never drives the next word. The
word windows themselves are right. The test entry gives the model `+round_trip=5.2 +tHZ=5.5`,
which puts its offsets at 2.6, 2.7, 6.2 and 7.7 ns, and then all 4,394 records come back whole.
The round trip is inside the 4.5 to 6.0 ns that doc/trace.rst assumes, and a tHZ above its 5.4 ns
only makes the contention check stricter. The model itself is unchanged.

**Host reset pulse.** The host-port reset drives the asynchronous reset of the host domain. Its
counter and flip-flop are on the reference-monitor reset, since under the host reset they would
clear themselves at once and leave a runt pulse, and the pulse leaves from a register.

**Trace FIFO reset.** The write side now also takes the host reset through a synchronizer, so a
host reset clears both pointers. In the top its engine-side reset is the engine's power-on reset
rather than the engine reset, because an engine reset alone would clear the write pointer under
entries the host side still counts.

## Checks seen to fail

A copy of the model's `.trace` with one tag bit flipped (record 1,999) fails `trace_capture` with
`MISMATCH trace record 1999: tag 0 codes c4fb227f2739c1da, expected tag 2 codes c4fb227f2739c1da`.
The file-list check of `mk/proto.mk` fails with `rtl/proto/files.f lacks
rtl/trace/awg_sdram_pins.sv` when that line is removed from the top's list.

## Not checked

No frame reaches the loader in the top-level bench. Trace capture and readback are driven by force
at the host port's boundary, and the host-port registers on the loader's side of the split, so
the loader, the capture command and the register path through UDP are covered only by
`make test-host`. The PHY reset was seen to restart after its delay but not to end, since it lasts
10 ms. No placement was run, so the new logic is not yet timed in the full design, and the
four-state Icarus run was not tried with the host port and trace store.
