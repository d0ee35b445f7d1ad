# Epoch wrap, stale bridge rows and the phase check, top-level bench

Runs of `tb/top` under Verilator 5.046 on the tree before the fix (7d428ed with the new tests and
models copied in) and after it (this branch). Model outputs from `build/model/awg_model` on
`tests/cases/top/long_tone.case`.

## Epoch wrap

Before the fix the epoch advanced on every return to PLL_LOC and on every synchronization towards
PLL_REF, and the bridges checked rows on PLL_LOC. The `epoch_wrap` test loses the reference with
four channels playing, then gives the divider the wrong-edge fault (`+clkdivf_wrong=divider`), so
eight relocks are given up in a row. The epoch came back to the running one on the seventh stay,
and the stay's time base passed the rows left from the loss:

```
epoch wrap: reference lost at time base 6456 in epoch 2
epoch wrap: 8 relocks given up in 1065.0 us, time base up to 21387 on PLL_LOC, 131 of 1058 samples there in epoch 2
FAIL epoch wrap: zero at both ports throughout (last other sample 979722 and 979722 ns after the loss)
FAIL epoch wrap: no underflow counted (1, 1)
```

The epoch now advances only on a synchronization that releases the engine, and `port_local` (the
edge-clock select, which changes only in port reset) holds the bridges' checking off on PLL_LOC.
Rows are also invalidated while the engine writes none (below). With only the invalidation and no
held-off check, the test as first written still passed, because the engine clock runs while the
returned reference settles. The test therefore keeps the reference away until the time base on
PLL_LOC has passed the loss, and a copy without the held-off check then stops on the bridge
assertion:

```
%Error: awg_bridge.sv:161: ... tb_top.dut.port_a.bridge: row 122 taken on the local clock
```

## Stale bridge rows

`stale_rows` holds the engine in reset for 68,097 port cycles with the tone playing before. Before
the fix the rows left in the bridge matched their tags again one lap of the time base later:

```
stale rows: engine reset from time base 9935 for 68098 port cycles
FAIL stale rows: zero at both ports after the reset (last other sample 437 and 437 us after it)
FAIL stale rows: one underflow at most where the rows stopped (2, 2)
```

The write side now writes an invalid row in every engine cycle without a row, at the address after
the last one written. A copy that keeps the scrub address but writes only real rows stops on the
bridge assertion:

```
%Error: awg_bridge.sv:166: ... tb_top.dut.port_a.bridge: row 451 taken 65587 port cycles after its write
```

## Phase check

The check took 16 samples and slipped on any sample at the wrong level. It now takes 64, slips
only when all are at the wrong level and refuses a mix. The `phase_sweep` test moves the port
clock's insertion (`ecp5_sim::port_insertion`) with 50 ps of uniform jitter on the port clock's
edges. With a single sample, which cannot see a mix, 10 relocks at 2,233 ps (the sample point on
the reference's falling edge) picked both phases:

```
insertion 2233 ps: phase 0 2, phase 1 6, refused 2, no outcome 0
FAIL insertion 2233 ps: every relock picks the same phase or refuses
```

The new check refused all 10 relocks at 2,233 ps. The old 16-sample check passes the CI subset as
well as the new one (2,000 ps phase 0, 2,200 ps refused, 2,400 ps phase 1, 4 relocks each),
because on this grid no step is close enough to an edge for both phases to pass with 16 samples.
The sweep does not tell the two checks apart, and drift of the sample point between relocks is not
modelled.

## Results

| Test | Before | After |
|---|---|---|
| `epoch_wrap`, seeds 101 to 103 | fail, old samples 980 µs after the loss, 1 underflow per port | pass, zero throughout, epoch unchanged by 8 failed relocks |
| `stale_rows`, seed 111 | fail, old samples 437 µs after the reset, 2 underflows per port | pass |
| `phase_sweep_short`, seed 121 | pass | pass |
| `phase_sweep`, seed 122, 200 to 6,800 ps | | pass, one phase on 32 steps, 10 of 10 refused at 2,200 and 5,600 ps, 3.11 ms in 114 s |
| `make test-top` | | 35 passed, 0 failed, 204 s wall on 6 jobs |
| `make test-top-long` | | 54 passed, 0 failed, 418 s wall on 6 jobs |

The first long run stopped `phase_sweep` at its first step, 0 ps of insertion, with Verilator's
"Encountered process that should've been resumed at an earlier simulation time", after the jitter
left a delay of a few ps. The sweep now runs from 200 to 6,800 ps, still one reference period with
both steps that fall within the jitter of an edge (2,200 and 5,600 ps), and the divider model stops
with an error when the insertion lies within 10 ps of the jitter. The second run showed that the
model's `out <= #(delay) divided` took the level at the end of the delay in Verilator, so from
3,400 ps on the port clock was inverted and the bench's expected-phase check failed on 160 relocks
while every step still picked one phase. The model now launches each edge in a thread of its own
with the level it carries. Runs with the default 100 ps insertion were not affected.

The routed sample point was not reported or checked here, and no run used a reference jitter
other than the model's uniform one.
