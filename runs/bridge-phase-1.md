# Bridge rows across releases, and a phase sweep that tells 64 samples from 16

Runs of the bridge unit bench under Icarus and of `tb/top` under Verilator 5.046, on c764801 (before)
and this branch (after).

## Bridge rows from eight releases ago

The bridge tags each row with the 3-bit epoch and the upper time bits. In every engine cycle without
a row it invalidates the address after the last row, at the pace of the rows, so once rows stop the
invalidation runs ahead of the port. A new run of the time base is the exception: the port starts
reading at the row of time `L`, and where the invalidation stands is wherever the last run left it.
When the engine takes its first entries late, the port reads rows that earlier runs left there, and
one from eight releases ago has the same epoch and time tag.

`tb/samplepath/tb_bridge_release.sv` makes that case. Run 0 in epoch 3 writes rows from time 128 to
1,412. Sixteen more runs follow, each through a hold of 24 engine cycles with nine rows in flight,
each taking its first entry six entries late and stopping near row 130, so rows 32 to 37 of run 0
stay in the memory. On the bridge of c764801 (a copy in `/tmp`, same bench):

```
tb_bridge_release: run 8 epoch 3 time 128 channel 0 sample 5ada, expected 0000
tb_bridge_release: run 8 epoch 3 time 128 channel 1 sample 1ada, expected 0000
ERROR: /tmp/bridge_old/awg_bridge.sv:169: tb_bridge_release.dut: row 32 taken after a port reset that followed its write
ERROR: /tmp/bridge_old/awg_bridge.sv:171: tb_bridge_release.dut: row 32 taken 6276 port cycles after its write
tb_bridge_release: 17 runs, 10502 samples checked, 96 old samples, 17 underflow pulses, 96 errors
FATAL: tb/samplepath/tb_bridge_release.sv:144: tb_bridge_release: FAIL
```

The fix takes the engine's `hold` into the bridge. In the first cycle of a hold and after every row
in flight during it, the invalidation restarts at row `L / 4`, the first the port checks after its
restart. It then leads the port by `L - 2` port cycles less its start delay (about 48), and the
run's own rows take over behind it, so a run never reads a row written before its hold, however
many releases ago that was. We chose this over a wider epoch, which only moves the wrap and widens
the trigger stream and every row label. The bridge alone out of context on seed 1 (a copy with a
10-bit epoch in `/tmp`):

| Bridge | LUT4 | FF | EBR | port_clk Fmax |
|---|---|---|---|---|
| 3-bit epoch, c764801 | 173 | 74 | 4 | 259.61 MHz |
| hold restart | 174 | 75 | 4 | 274.88 MHz |
| 10-bit epoch | 218 | 88 | 4 | 231.80 MHz |

After the fix, `make test-bridge-release` runs the bench on both cell sets and a planted copy whose
`restart` is tied low:

```
tb_bridge_release: 17 runs, 10502 samples checked, 0 old samples, 17 underflow pulses, 0 errors
tb_bridge_release: 17 runs, 10502 samples checked, 0 old samples, 17 underflow pulses, 0 errors
tb_bridge_release: run 8 epoch 3 time 128 channel 0 sample 5ada, expected 0000
test-bridge-release: planted bridge without the restart caught
```

## Phase sweep

The phase check passes a phase only when all its samples agree. At a sample point `d` inside the
jitter `J`, each sample lands past the edge with probability `(J - d) / 2J`, so a check of `N`
samples passes a mixed phase with a probability that falls steeply with `N`. The CI steps so far
(2,000, 2,200 and 2,400 ps, 4 relocks) put one point 33 ps from the falling edge, where both sample
counts refuse nearly always, and the case checked only that a step never picks both phases, which
neither count does at any point. The CI case now has a clean step (233 ps from the edge) and one at
40 ps (insertion 2,193 ps, 50 ps jitter, 20 relocks), where it requires that no relock passes:

| Check | Pass per relock | At least one pass in 20 |
|---|---|---|
| 16 samples | 0.9^16 / 2 + 0.9^32 / 2 = 0.110 | 0.90 |
| 64 samples | 0.9^64 / 2 + 0.9^128 / 2 = 0.00059 | 0.012 |

The 16-sample copy is `rtl/proto/awg_port_timing.sv` with `CHECK_SAMPLES = 16` in
`/tmp/phase16/rtl/`, built with the `tb/top` Verilator command of `mk/toptb.mk` and that file in
place of the real one, then run with the CI case's arguments:

```
/tmp/phase16/obj/tb_top +test=phase_sweep +seed=121 +reference_jitter_ps=50 +sweep_first_ps=2000 \
  +sweep_last_ps=2193 +sweep_step_ps=193 +relocks=20 +mixed_pass_limit=0
insertion 2193 ps: phase 0 1, phase 1 0, refused 19, no outcome 0
FAIL insertion 2193 ps: 1 of 20 relocks pass 40 ps from a reference edge, at most 0 at 2524401372 ps
RESULT FAIL
```

That copy was built before the bench counted each check's minority samples, so its log prints the
step's totals of high and low samples (185 and 183) instead. The same case with the real check, in
`TOPTB_JOBS=4 make test-top`, where 142 of 1,280 samples fell on their check's minority level
(0.111 against the 0.1 assumed):

```
insertion 2193 ps: phase 0 0, phase 1 0, refused 20, no outcome 0
insertion 2193 ps: sample point 40 ps from a reference edge, 142 of 1280 samples at the minority level of their check
PASS phase_sweep_short seed 121: 2670.7 us simulated, 167 s
```

| Run | Simulated | Wall, one job beside others |
|---|---|---|
| `phase_sweep_short` before (3 steps, 4 relocks) | 683 us | 30 s |
| `phase_sweep_short` after, 64 samples | 2,671 us | 160 s |
| `phase_sweep_short` after, 16 samples | 2,524 us | 200 s |

## What was run

`make lint-engine lint-top lint-samplepath doc-check`, `make test-samplepath`, `make
test-bridge-release` and `make test-engine` (55 cases, the three-seed digest and the planted wrong
gain) pass on this branch. `TOPTB_JOBS=4 make test-top` passed all 35 runs of the CI group in 802 s
of wall time (13 min 23 s with the model), beside other runs on the machine.

## Not run or not checked

The seed is fixed, so the CI case shows one draw of the odds above. A 64-sample check fails the
case on about one seed in 80 and a 16-sample check passes it on about one in 10. The long
`phase_sweep` keeps its steps and its check. Drift of the sample point between relocks is still
not modelled. The restart's argument rests on `hold` reaching the bridge before the time base has
run `L` port cycles and on the trigger stream resuming at the same fill after an engine reset. The
top-level bench exercises both with the bridge's assertions on, but no test moves the hold later.
`make full`, `make ci` as a whole, synthesis of the whole design and the long group were not run.
