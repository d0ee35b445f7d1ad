# Host clock out of context with the SDRAM start decided a cycle ahead

`make ooc-host-seeds` on commit c764801, the release 1.0 tree, and on the
commits below, with yosys 0.69 and nextpnr-0.11.1 (static placer), every
host-side clock at 166 MHz and `engine_clk` at 50 MHz. The steps between ran the
four seeds side by side through the same make rules. The run on c764801 gave
exactly the figures of `runs/ooc-2026-12-21.md`, and `make ooc-host-seeds` on
6b94e0b, whose last change is in simulation code only, gave exactly those of
3525a55.

## Cause

On seeds 1, 2 and 4 the worst host-clock path ran through the SDRAM
controller's start decision. The write-hold and overflow flags went through
`want_write`, the gap and bank tests and `start_write` (`claim`), then through
the choice between the write and read transfer and the command mux into
`sdram_a`, eight logic steps with 4.1 to 4.4 ns of routing. Seed 3 missed on
the frame FIFO's block RAM output into the loader's `record_data`, which lies
in the host port.

```
seed 2: 6.28 ns hold_writes_reg -> sdram_a[1]_reg, 1.84 ns logic, 4.44 ns routing
seed 4: 6.22 ns write_overflow_reg -> sdram_a[5]_reg, 1.84 ns logic, 4.39 ns routing
seed 1: 5.90 ns write_overflow_reg -> sdram_a[7]_reg, 1.84 ns logic, 4.07 ns routing
seed 3: 6.03 ns frame_fifo.memory.0.1.DOB3 -> record_data[7]_reg, 4.44 ns logic, 1.59 ns routing
```

## Fix

1. **Start decided a cycle ahead** (1956b38). The controller now applies the
   start rules to the values its flags will have in the next cycle and
   registers the outcome in `start_write` and `start_read`, with the chosen
   transfer in `start_transfer`. Each term is a register: the buffer level's
   tests against 7 and 8 words, the cycles since the last activate against 7,
   13 and 15, each transfer's bank against the last one, and whether the
   refresh leaves the bus free in the next cycle. The column command is
   registered the same way. The rules are unchanged, and the registered start
   is exactly the one they give in the cycle itself. The one added delay is a
   read request's: its range test now ends in a register before the read
   counts load, so the first burst of a packet can start two cycles after the
   request instead of one. Simulation assertions stop the run if the
   registered start, its transfer or the column command differs from the rules
   on the cycle's own state.
2. **End of a flush registered** (1956b38). With the start off the path, seed 3
   went worst on the packer's `flushed` decode through the capture state into
   `capture_wait` (6.46 ns, eight steps). The flush end is now taken from a
   register a cycle later. Once it holds, no word or burst can follow.
3. **Capture wait loaded apart** (3525a55). Seed 1 then went worst on the
   wait's decrement and the start test into `capture_wait` (5.91 ns). The wait
   is only read in SETTLE, DRAIN and FULL, each entered with a load, so its
   loads no longer depend on a capture start.

## Results

| Tree | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| c764801, before | **169.38** | 159.29 | 165.70 | 160.67 |
| step 1 alone, not committed | **176.65** | **173.94** | 154.85 | **178.41** |
| 1956b38 | **169.35** | **169.89** | **179.31** | **174.06** |
| 3525a55 | **177.56** | **169.26** | **174.31** | **170.71** |

Figures are `host_clk` in MHz after routing, bold where it met 166 MHz.
`rgmii_rxc` met 166 MHz on every run (174.73 MHz at the lowest) and
`engine_clk` met 50 MHz (147.75 MHz at the lowest).

The worst paths on 3525a55 are outside the SDRAM controller. On seeds 1, 2 and
4 it is the frame FIFO's block RAM, read without its output register, into
`record_data`, and on seed 3 the packer's word logic into its record buffer.

```
Info: Max frequency for clock   'host_clk': 169.26 MHz (PASS at 166.00 MHz)   (seed 2)
Info:   clk-to-q  4.26  4.26 Source host_port.host.core.frame_fifo.memory.0.0.DOB0
Info:      setup  0.00  5.91 Source host_port.host.core.record_data[0]_reg.DI
Info: 4.44 ns logic, 1.47 ns routing
Info:   clk-to-q  0.40  0.40 Source g_store.trace_store.packer.boundary_reg.Q   (seed 3)
Info:      setup  0.00  5.74 Source g_store.trace_store.packer.buffer[3]_reg.DI
Info: 1.48 ns logic, 4.26 ns routing
```

Resources of the whole build from yosys: 4,388 LUT4, 655 CCU2C and 3,861
flip-flops on 3525a55 against 4,386, 647 and 3,828 on c764801.

## Tests

`make trace-full` and `make test-top` ran on 6b94e0b, the others on 13fee02,
which changes only the `fill_memory` bench. `make ooc-trace` was not run on
c764801, so it has no before figure here.

| Command | Result |
|---|---|
| `make test-trace` | 24 passed, 0 failed |
| `make test-trace-full` | `fill_memory` passed |
| `make lint-trace` | passed |
| `make test-trace-fifo` | 15 passed, 0 failed on each cell set |
| `make trace-full` | passed, 65,536 packets read back over UDP, 16,777,216 words compared, 0 wrong, 0 SDRAM errors, 1,761 s wall |
| `TOPTB_JOBS=4 make test-top` | 35 passed, 0 failed, 1,072 s on 4 jobs |
| `make test-xstate` | 29 passed, 0 failed, the planted LED reset caught |
| `make ooc-trace` (seed 1) | 196.23 MHz against 166, worst path the write buffer's block RAM into `sdram_dq_out`, 5.10 ns |

`make test-trace` holds three new runs that hold one lookahead register at a
wrong value (`+break=refresh_quiet`, `start_transfer`, `issue_column`). Each
stopped on its own assertion, as it must. The bandwidth lines of `full_rate`
(63.75 % write data, 18.15 % read data, 1,367 refreshes, 1,204,680 bus cycles)
and of `fill_memory` (63.75 %, 0.02 %, 29,903 refreshes) are the same as those
of c764801's controller in the same bench, and so are the word and command
counts of `smoke`, `stop_cases`, `loader_order`, `start_during_read` and
`host_reset`. The trace document's 18.16 % and 29,902 did not match
c764801 in this bench either, and it now has the figures above.

Two runs failed on the way. On 3525a55 `make test-top` gave 32 passed and 3
failed: the four-state `unknowns` seeds 71 and 73 stopped at 109 ns on the new
start check, because that build draws every flag at random and the check ran
before the first reset. The checks now begin at the first reset (6b94e0b).
`make trace-full` passed on 3525a55 too (1,589 s wall). `make test-trace-full`
failed with "restart after full" on 6b94e0b and equally on c764801, because
the bench tested `capture_running` in the cycle the start was taken, while the
flag leaves the controller through a register. The bench now waits one cycle,
as `host_reset` already did.

## Not run or not checked

The full device was not placed (`make full-seeds`), so the host clock's
figures on the full device are still those of release 1.0, and whether seeds 1
and 4 now meet 125 MHz is not known. Not run either: `make ci`,
`make test-top-long`, `make coverage`, `make gatesim` and `make mutants`.
nextpnr prints one path per clock, so the controller's own worst path after
the change is not known, only that it is below the paths shown.

The decision made a cycle ahead rests on two facts that no proof covers: no
word or read request arrives outside READY, and the write buffer is empty or
being cleared when a capture starts. The assertions check the decision against
the rules in every cycle of the benches run above, and nowhere else.
