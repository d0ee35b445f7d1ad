# Release 3.1 run

`make -k -j8 full` from a clean checkout of commit b3261a7 with an empty
build folder and an empty HOME, on 2026-12-22, with yosys 0.69, nextpnr-0.11.1
(static placer), Verilator 5.046 and Icarus 13, and `FULL_TIME_LIMIT=7200`.
A clean-clone CI run shared the machine for its first 19 minutes. The target
synthesized the design once, placed, routed and packed seeds 2, 1, 3 and 4
side by side, and ran the rate run, the long group of the top-level bench,
the NCO metrics, line coverage, the netlist smoke test, the full-depth trace
run and the four-state run. It ended after 35 min 22 s with exit status 0.

Release 3.1 mends the engine and prototype defects found in release 3.0
(643e6ba). In the engine, an arm in the response cycle of a stop of an idle
channel is executed, the NCO start frequency and the start register are taken
at the start fetch of an arm or re-arming hold, a gated channel keeps its
crossfade window, the trigger bits of a cycle without an entry act on nothing,
`channel_state` follows the status view, a stop that meets a hold keeps the
words count, the re-arming fetch waits for a descriptor write in flight, the
bridge parks its invalidation through a hold, and rows and trace records carry
their data without reset. In the prototype, SDRAM CKE is driven in the
netlist, the bus crossing takes a request in two steps, PLL_LOC's lock is
synchronized, and the trigger stream passes entries through an output
register, so a reference loss that stops the engine clock counts no missing
entry. `make synth-checks` now checks the netlist for undefined inputs,
reset-torn words and unsynchronized crossings.

## Full-size seeds

Every seed was routed and packed, none has a hold violation, and all four
meet every clock.

| Seed | host_clk (125) | port_clk (150.01) | engine_clk (37.5) | rgmii_rxc (125) | Hold | Longest synchronizer | Result |
|---|---|---|---|---|---|---|---|
| 2 | 137.17 | 198.49 | 52.22 | 178.51 | none | 1.60 ns, `trace_fifo.read_sync` | pass, packed |
| 1 | 143.68 | 159.69 | 50.98 | 180.67 | none | 1.46 ns, `frame_fifo.write_meta` | pass, packed |
| 3 | 141.92 | 199.20 | 50.54 | 179.82 | none | 1.61 ns, `trace_fifo.read_sync` | pass, packed |
| 4 | 135.21 | 170.50 | 51.05 | 191.09 | none | 1.53 ns, `count_synchronizer` | pass, packed |

Seed 3, which missed the host clock at 120.19 MHz in release 3.0, meets it
at 141.92 MHz. Nothing was changed for it, so this is the placer's spread and
not a fix. The smallest margin is seed 1's port clock, whose worst path runs
from the port reset synchronizer to a reset of port B's bridge, placed 53
columns away from port B:

```
Info:   clk-to-q  0.40  0.40 Source port_timing.reset_sync.rst_n_TRELLIS_FF_Q.Q
Info:    routing  2.76  3.15 Net port_rst_n (45,15) -> (95,23)
Info:    routing  2.64  5.97 Net port_b.bridge.port_rst_n_LUT4_D_Z (95,23) -> (42,20)
Info:      setup  0.29  6.26 Source port_b.bridge.started_TRELLIS_FF_Q.LSR
Info: 0.86 ns logic, 5.40 ns routing
```

The flow now recognizes a synchronizer by the `async_reg` attribute of its
first stage or by its module, so the host core's receive-side synchronizers
are bounded for the first time (`drop_meta`, `toggle_meta`, `read_meta` and
`write_meta`, 0.92 to 1.45 ns on seed 2 against 8 ns). PLL_LOC's lock is
reported as synchronized from a primitive, and every flip-flop that reads
another clock without a synchronizer is a listed held-stable word:

```
Read by another clock without a synchronizer          Launch -> capture                   Held stable
awg_bus_crossing.sv:request_count/..., bus_crossing.request_wdata, ...    host_clk -> engine.clk   listed
awg_bus_crossing.sv:acknowledge_sequence/response_status/response_rdata   engine.clk -> host_clk   listed
epoch, port_local                                    host_clk -> port_clk                 listed
trigger_stream.storage                               port_clk -> engine.clk               listed
```

Every synchronizer is within the shorter of its two clock periods. The phase
check's sample point lay 4.722 to 4.865 ns after the reference's rising edge,
1.389 to 1.532 ns from the nearer edge against the 0.80 ns required. The data
delay and the sample point add to 6.770 ns on every seed, as in release 3.0,
so the trigger register's sample point `s'` stays 3,387 ps after the
reference edge and the keep-out of `doc/io_timing.rst` holds. The routed clock
insertion at the interface registers is the same on all four seeds and the
same as in release 3.0 (trigger and readout 0.104 ns, `rgmii_rxc` 0.250 ns,
SDRAM -0.296 ns).

| Resource | Used | Available | Release 3.0 |
|---|---|---|---|
| LUT | 39,387 | 83,640 | 39,208 |
| FF | 19,975 | 83,640 | 19,304 |
| EBR | 159 | 208 | 159 |
| MULT18 | 64 | 156 | 64 |
| PLL | 3 | 4 | 3 |
| IO | 103 | 365 | 103 |

The 671 added flip-flops follow from the RTL changes above (the row
registers without reset, the two-step take, the trace retiming at the top, the
latched start frequencies and the stream's output register). They were not
counted one by one.

![Placement of seed 2](release-3.1.png)

## Size

`make size-engine` on 32933e5, whose RTL is the release's, synthesizes the
engine of four channels from release 2.0's source and from the tree. The
flip-flops grow by 208 over release 3.0 (14,509 against 14,301), the latched
start frequencies and the row and record registers without reset among them.

| Cell | Release 2.0 | Release 3.1 | Growth |
|---|---|---|---|
| LUT4 | 21,803 | 24,743 | 13.5% |
| LUT4 with carry (CCU2C as two) | 27,147 | 30,815 | 13.5% |
| TRELLIS_FF | 11,604 | 14,509 | 25.0% |
| EBR | 144 | 144 | 0 |
| MULT18 | 48 | 64 | 33.3% (16) |

## Out of context

Run on 32933e5, whose RTL is the release's, while the release run and CI
shared the machine.

| Unit | Clock and margin | MHz | Target |
|---|---|---|---|
| engine (`make ooc-engine`) | engine clock | 54.81 | 50 |
| port logic (`make ooc-port`) | port_clk | 245.16 | 200 |
| host port with trace store (`make ooc-host-seeds`) | host_clk | 180.83, 170.85, 166.47, 168.24 (seeds 1 to 4) | 166 |

## Simulation and checks

| Target | Result |
|---|---|
| `make rate-run`, `rate_full` | 1,897,183 engine cycles, 1,700,003 rows, 0 bridge underflows and 0 missing entries while running on four channels, 352,259, 357,258, 354,195 and 313,226 branch jumps on channels 0 to 3 |
| `make rate-run`, `rate_pairs` | both pairs: 1,885,170 engine cycles, 1,700,003 rows, 0 underflows, 0 missing entries, 356,997 and 356,850 branch jumps on the leads |
| `make nco-metrics` | phase error across hops 0.500 of pi/4096 on one channel and on both outputs of a pair, `lead + j partner` 0.541 of pi/4096; worst spur -74.35 dBc; pair image in quadrature -371.21 dB at worst over 64 words; one degree from quadrature -41.476 to -41.185 dB; all met, and the three planted faults missed as they must |
| `make coverage` | 97.7% of 3,074 RTL lines, 46 top-level, 134 engine, 29 host and 24 trace runs passed and none failed |
| `make gatesim` | the synthesized netlist locks, answers over RGMII, loads the case and matches every sample, 18 checks passed |
| `make test-top-long` | 144 passed, 0 failed, 1,319 s on 15 jobs. `pair_latency_seeds` seed 182, the listed failure of release 3.0, passes |
| `make trace-full` | channels 0 and 1 paired, channel 1 traced: 65,536 packets, 16,777,216 words compared, 0 wrong, 0 FIFO drops, 32,768 of 32,768 rows written and read; the RTL's trace of the same case against the model, 7,903,216 records, pass |
| `make test-xstate` | 33 checks passed, 2 Icarus warnings before the `rst_n` release and 0 after it, and the planted copies fail |

## Checks of the defects

Each mend has a test that fails on release 3.0's RTL, listed in the run
records of its area: `runs/engine-defects-1.md` (engine cases on both cell
sets), `runs/hold-2.md` (`hold_clock_stop` and 48 reference losses on the PLL
model's own coast). The netlist checks of `make synth-checks` fail on release
3.0 (the undefined CKE inputs, unwaived reset hits on the bus crossing, the
bridge rows and the trace FIFO, and PLL_LOC's lock without a synchronizer) and pass on this release with 20 reset hits waived, each with
its reason in `flow/reset_waivers.txt`. The bus crossing bench fails 16 of 39
host-reset cases on release 3.0's crossing and passes 17,540 checks on this
one. The bridge bench fails on the bridge before its invalidation was parked,
after holds of 484 to 499 engine cycles.

## CI

A clean-clone `.ci/run` with an empty HOME passed 27 of 27 checks in 7 min
49 s on 741eb8c, whose RTL is the release's, with the machine otherwise idle.
The same run on b3261a7 beside the release run took 18 min 54 s and failed
one check, `mutants`, because planted flow fault 7 pointed at a line of
`flow/full_report.py` that the crossing check had moved. The row was pointed
at the moved line in 32933e5, and `make mutants` then caught 4 of 4.

## Not run

`make model` (the protocol model) was not repeated, because the host command
protocol is unchanged. No test shows a torn capture at an asynchronous reset
edge, which a zero-delay simulation cannot make, and the clock gate
requirement is not met (README, known issues).
