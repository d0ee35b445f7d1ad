# CI time, first runs

`make ci` ran its checks one after another, with only `synth-pack` beside them, and took
34 minutes in a clean-clone run of 22b126c. Inside `test-top` the two Verilator builds of
the bench ran in turn, and the runs started in list order, so the longest ones started last. The
checks themselves mostly use one core, so a serial run used few of the 15 cores.

`flow/ci.sh` now builds the model tool and library once, because several checks read them and two
makes must not write the same file. Then it runs every check side by side as its own make target,
under a 40-minute limit in its own process group, and prints each one's pass or fail line as it
ends, with the last 25 lines of a failed check's log, then the count. The checks are listed one to
a line, longest first, each with the cores it keeps busy when that is more than one (the top-level
bench takes half the machine, `mutants` 4, the Verilator unit benches 2). A check starts only when
its cores are free, so the running checks never ask for more than `nproc` cores (`CI_CORES`
overrides it). `.ci/run` now also checks that the Python on PATH has docutils, which `doc-check`
needs, and installs it if not.

In `test-top` both bench builds run at once, each with its own log. The runner starts the runs
with the largest `+limit_us` first, and each run's wall-clock limit grows with its `+limit_us`
(600 s for every 3,000 µs), so a 9,000 µs case gets 1,800 s.

## Moved to the long group

| Case | Why CI keeps the coverage |
|---|---|
| `jump_every4_phase1` | The same 1,200-trigger chain of one-word `jump_trigger` segments runs through the top in `repeat_seeds` at anchor phase 2 on seeds 31 to 33. `test-engine` runs the chain at all four anchor phases against the model, and phase 1 on three seeds with identical port samples. |

No other ci row repeats another ci row with only a new seed. The rows with several seeds
(`primitives`, `repeat_seeds`, `unknowns`) compare their seeds with each other, so they stay
whole. `repeat_seeds` is also the only top-level check that the samples stay the same across
drawn lock times and divider phases.

## Runs

The machine had 15 cores and was shared with other runs throughout. The kernel shares
the cores between sessions (autogroup), so a run's own parallel checks also compete with each
other for its session's share, and the same check took up to three times longer from one run to
the next. The two runs on 22b7581 ran at the same time, each in a session of its own, beside the
copies with planted failures for their first 24 minutes.

| Run | Commit | Load (1 min) | Wall time | Result |
|---|---|---|---|---|
| clean clone, serial runner (first) | c764801 | 2 to 48 | stopped at 12.5 min | stopped during `test-top` |
| clean clone, serial runner (second) | c764801 | 29 to 54 | stopped at 50 min | `test-top` failed on 7 time-outs, stopped during `mutants` |
| worktree, parallel, empty build folder | 22b7581 | 25 to 100, mostly 75 to 100 | 35 min 11 s | 23 passed, 1 failed (`mutants`) |
| clean clone, parallel, `env -i PATH=$PATH HOME=` | 22b7581 | as above | 35 min 2 s | 23 passed, 1 failed (`mutants`) |
| clean clone, parallel, `env -i PATH=$PATH HOME=` | 8c49e35 | 34 at the start, then 26 falling to 9 | 9 min 36 s | 24 passed, 0 failed |
| worktree, parallel, empty build folder | 7196d15 | 10 to 27 | 10 min 39 s | 24 passed, 0 failed |

Per check, in seconds:

| Check | c764801, serial, first | c764801, serial, second | 22b7581, worktree | 22b7581, clean clone | 8c49e35, clean clone | 7196d15, worktree |
|---|---|---|---|---|---|---|
| model-build | | | 7 | 7 | 6 | 7 |
| doc-check | 5 | 6 | 15 | 12 | 5 | 6 |
| check-constraints | 0 | 1 | 1 | 1 | 1 | 0 |
| test-flow | 1 | 1 | 4 | 3 | 1 | 2 |
| pinplan | 0 | 1 | 2 | 2 | 1 | 1 |
| lint-engine | 27 | 31 | 299 | 282 | 29 | 32 |
| lint-samplepath | 3 | 4 | 10 | 10 | 3 | 3 |
| lint-host | 23 | 30 | 105 | 92 | 26 | 32 |
| lint-trace | 9 | 9 | 26 | 24 | 10 | 11 |
| lint-top | 17 | 23 | 96 | 85 | 17 | 25 |
| test-model | 9 | 12 | 3 | 3 | 1 | 2 |
| model-smoke | 0 | 0 | 1 | 1 | 0 | 0 |
| test-host-protocol | 0 | 1 | 0 | 1 | 0 | 0 |
| test-engine | 61 | 175 | 372 | 426 | 68 | 54 |
| test-cells | 242 | 234 | 1,986 | 1,990 | 279 | 303 |
| test-samplepath | 42 | 34 | 298 | 294 | 33 | 34 |
| test-host | 95 | 58 | 340 | 389 | 48 | 41 |
| test-trace | 120 | 80 | 368 | 339 | 60 | 55 |
| test-top | stopped | 1,093, failed | 1,515 | 1,546 | 570 | 632 |
| test-xstate | | 726 | 1,955 | 1,952 | 252 | 265 |
| test-trace-fifo | | 29 | 256 | 241 | 20 | 17 |
| test-ebr | | 82 | 345 | 335 | 52 | 54 |
| mutants | | stopped at 368 | 1,537, failed | 1,456, failed | 159 | 202 |
| synth-pack | 307, beside the rest | passed, beside the rest | 2,104 | 2,094 | 414 | 483 |

The first serial run was stopped by a kill by process name from this work that matched its
`flow/ci.sh`, so its `test-top` ran on without the runner (661 s of runs on 15 jobs, 3 runs timed
out at 600 s, and with them the digest comparison of `repeat_seeds`). The second was ended by a SIGTERM from outside during `mutants`,
after `synth-pack` had passed.

Both parallel runs had every check but `test-top` at nice 10, to keep the bench's build and long
runs ahead on a loaded machine. That backfired. `test-top` ended after 25 minutes, but
`test-xstate`, `test-cells` and `synth-pack`, each a single thread of several minutes, got almost
no time until then and ended 10 minutes later. At nice 10 the unplanted `test-engine` copy in
`mutants` also ran past the 900 s that `flow/mutants.py` gave it:

```
subprocess.TimeoutExpired: Command '['make', 'test-engine', 'BUILD=.../baseline-test-engine/build']' timed out after 899.9999887379995 seconds
```

Every check now runs at the same priority (commit 8c49e35), and each `mutants` copy gets 2,400 s,
the same as any CI check. The clean-clone run of 8c49e35 started at a load of 34, which fell as
other runs ended, and took 9 min 36 s. Every other check had ended after 7 minutes, and `test-top`
set the length, 314 s of bench build and 255 s of runs. `make ci` in the worktree on 7196d15,
which adds only this record, from an empty build folder then took 10 min 39 s at a load of 10 to
27, with `test-top` last again (350 s of build and 278 s of runs).

## Top-level bench

On the serial runner the long runs of the ci group timed out at the old 600 s limit on this load.
The second run gave:

```
FAIL jump_every4_phase1 seed 22: no end simulated, 600 s
FAIL repeat_seeds seed 31: no end simulated, 600 s
FAIL latency seed 41: no end simulated, 600 s
wall time 679 s on 15 jobs
27 passed, 8 failed
```

In the parallel worktree run on 22b7581 the builds took 546 and 509 s side by side, and every
run passed inside its scaled limit:

```
PASS repeat_seeds seed 33: 4169.3 us simulated, 898 s
PASS repeat_seeds: identical digests on seeds 31, 32, 33
PASS latency seed 41: 3686.1 us simulated, 821 s
wall time 967 s on 8 jobs
34 passed, 0 failed
```

On 8c49e35 at the lower load the same runs took a quarter of that:

```
PASS repeat_seeds seed 33: 4169.3 us simulated, 204 s
PASS latency seed 41: 3686.1 us simulated, 173 s
wall time 255 s on 8 jobs
34 passed, 0 failed
```

## Failures seen

A copy of 22b7581 with two planted checks at the head of the list, `planted-exit` (exit 1) and
`planted-crash` (SIGSEGV), ran `make ci` with `CI_CHECK_SECONDS=240`. Both were named with their
logs, every check still running at 240 s was named as timed out, and `make ci` exited 2:

```
ci: planted-exit FAILED in 1 s, last lines of build/ci/planted-exit.log:
ci: planted-crash FAILED in 1 s, last lines of build/ci/planted-crash.log:
    Segmentation fault
ci: test-top FAILED, timed out after 240 s, last lines of build/ci/test-top.log:
12 passed, 14 failed
make ci exit status 2
```

## Not checked

- No run was made on an idle machine. The two runs under twenty minutes, 9 min 36 s and
  10 min 39 s, shared the machine at a load of 9 to 34.
- The runs on 22b7581 had the nice 10 that 8c49e35 dropped, and their `mutants` failures are the
  time-out described above.
- The planted top-level case in the same copy (`wrong_divider` marked `fails`) was not reached,
  because `test-top` timed out first at 240 s.

## Idle machine, 2026-12-21

A clean clone of 130b2de, `env -i PATH=$PATH HOME= .ci/run`, with nothing else
running (load 0.3 at the start), passed 27 of 27 checks in 11 min 58 s. The
top-level bench was the last to finish, after 712 s, and synthesis with
packing took 249 s beside it. A clean clone of 3fb6d71 beside the release run
took 21 min 48 s.
