# Top-level testbench, first runs on the prototype top

Run with `make test-top` (CI group) and `make test-top-long` (every entry of `tb/top/tests.list`),
Verilator 5.046 with `--binary --timing`, on 15 parallel jobs. The bench drives `awg_top` through its
pins, with the behavioural clock and output primitives of `tb/primitives/ecp5_clocking.sv`, the EBR
models of `tb/primitives/ecp5_memory.sv`, and two DAC receivers that decode the pins bit time by bit
time. Expectations come from `build/model/awg_model`.

The design passes every case, the 1,200-trigger chains, the repeat on three seeds, the latency test
and the reference-loss tests. Two tests fail on the design as it stands, and we keep them failing.

## Results

| Test | Seeds | Simulated | Result |
|---|---|---|---|
| primitive models and receiver | 1, 2, 3 | 19 to 29 µs | pass |
| corrupted expectation (one code flipped) | 1 | 197 µs | caught, `MISMATCH port A time 264` |
| 12 cases (one-word segments, loops, waits, hops, crossfades, ECC, tones) | 1 to 12 | 150 to 250 µs each | pass |
| one-word jump_trigger chains, 1,200 triggers every 4 port cycles, four anchor phases | 21 to 24 | 2.04 ms each | pass |
| one case on three seeds | 31, 32, 33 | 2.04 ms each | pass, digests `ed16d95847822c3f 7146a6cdc1a2904d` on all three |
| latency over 6 engine resets and 5 relocks | 41 to 45 | 1.13 to 1.16 ms | pass, 134 reference cycles every time, both ports 1,100 ps after the edge |
| latency with the edge-clock synchronizer one edge late | 46 | 1.16 ms | pass, 134 reference cycles |
| reference loss before, during and after a synchronization, host reset around it | 51 to 54 | 1.09 ms | pass |
| divider that always starts on the wrong edge | 55 | 148 µs | pass, given up after 2 slips, counted as loss |
| each domain's reset alone | 61, 62, 63 | 0.60 ms | fail, first access after a host reset is refused |
| engine reset at offsets -8 to 48 host cycles around a write | 64, 65, 66 | 0.21 ms | fail, offsets 15 to 33 |
| start values drawn at random (stands in for the four-state run) | 71, 72, 73 | 194 µs | pass, identical outputs |

Figures of the loss tests, time from the last reference edge (seed 51):

```
loss while running: last sample other than zero 317 ns, framed zeros from 433 and 433 ns after the last reference edge
loss during a synchronization: last sample other than zero 0 ns, framed zeros from 220 and 220 ns after the last reference edge
loss after a synchronization: last sample other than zero 341 ns, framed zeros from 456 and 456 ns after the last reference edge
host reset just before a loss: last sample other than zero 317 ns, framed zeros from 439 and 439 ns after the last reference edge
```

Across seeds 51 to 54 the pins sent framed zeros 357 to 456 ns after the last reference edge, inside
the 539 ns worst case of the clocking document. A loss just before the settling time ended left the
ports on PLL_LOC with their frames never stopping. PLL_REF's LOCK falls a drawn 4 to 300 missing
edges after the reference stops, so both the lock and the activity paths of the monitor were taken.

## Failures

**Engine reset around a write.** A write that the engine has already executed is answered busy when
an engine reset request arrives before its acknowledge has crossed back. With the reset 15 to 33 host
cycles after the request, memory holds the new word and the response says busy. Smallest
reproduction: `build/toptb/verilator/tb_top +test=write_reset +seed=3 +first_offset=22 +last_offset=22`.

```
FAIL offset 22: memory 5a5a000000000016 matches the response 1 at 144782148 ps
```

The host side of `awg_bus_crossing` answers busy on `blocking` ahead of the echo, and the engine side
has no way to tell it that the request was executed. This departs from the engine row of the Resets
table ("pending host requests are answered with an error and never executed later") as the host sees
it, because a busy response means the request was refused. The rule holds in its literal sense, since
the write executed before the error and not later, so the document needs the case spelled out.

**First access after a host reset.** A read presented in the first host cycle after `host_rst_n`
rises is answered busy, although the engine was neither reset nor held. `engine_alive` is synchronized
under `host_rst_n` and reads 0 for two cycles. The Resets section says the host side answers with an
error while the engine is in reset or held. The same read after an engine reset ends is also busy for
about two engine and two host cycles, which we accept, because the crossing cannot see the release
any sooner.

## Four-state run

Icarus 13 does not take the engine source. `inside` in `rtl/engine/awg_engine.sv` lines 166, 184 and
193 is refused with `sorry: "inside" expressions not supported yet`, and with those rewritten in a
scratch copy the whole unpacked-array assignments of `rtl/engine/awg_sequencer.sv` lines 318 to 320
fail elaboration (`the type of the variable 'stack_end' doesn't match the context type`). We stopped
there. The `unknowns` entry therefore runs under Verilator built with `--x-initial unique`, with every
register and memory drawn from `+verilator+seed+71`, `72` and `73`. The LEDs, PHY reset, SDRAM
command pins, RGMII transmit pins and DAC clock, frame and data pins, sampled every host cycle from
2 µs after the host reset to just before the first synchronization on PLL_REF, are the same on all
three draws, and the case matches the model. `make test-top-icarus` keeps the Icarus run and fails.

## Not checked

The RGMII receive path and the loader are placeholders, so a frame in flight dropped by an RGMII
receive reset, the new loader session after a host reset and the status broadcast are not checked.
Only the clock stop was applied, with the DAC ports and host clock checked. A reset of the reference
monitor domain alone needs PLL_HOST to lose lock and was not run. Trace readback is not built. Cases
with a `stop` line are refused by the bench, because a stop must reach the engine before one entry.
The left-right restart skew of the design review cannot occur in this top, which has one ECLKSYNCB and
one CLKDIVF for both ports. The ODDRX2F model's latency of one port cycle is our assumption, and the
bench's output delay of 4 port cycles rests on it.

`make test-top` closed with `29 passed, 2 failed` in 55 s of simulation, and
`make test-top-long` closed with `39 passed, 6 failed` (the six runs of the two failing tests) in 81 s
of simulation on 15 jobs, 2 min 21 s with the build.

## After the fix

The crossing now holds a host-requested engine reset until the request in flight has its response,
and the synchronizer of the engine's alive flag is reset by the reference-monitor reset instead of
the host reset. Both failing tests pass with the same checks.

| Test | Before | After |
|---|---|---|
| `write_reset` (seed 64) | fail, offsets 15 to 33 answered busy with the new word in memory | pass |
| `resets` (seed 61) | fail, first read after a host reset answered busy | pass |
| `make test-top` | 29 passed, 2 failed | 31 passed, 0 failed (64 s wall on 15 jobs) |

A hold (synchronization or reference loss) can still overtake a request the engine has executed,
and that request is answered with an error, as doc/clocking.rst "Resets" now says. No test covers
that window yet.
