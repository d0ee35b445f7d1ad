# Weald AWG prototype

This repository holds the four-channel segment waveform engine of the Weald
waveform generator ASIC and its prototype on an LFE5U-85F-8 in the 756-ball
package. The engine (`rtl/engine/`) is ASIC source in SystemVerilog. Its
memories, clock gates and divider are generic cells (`rtl/cells/generic/`),
which the prototype maps to block RAM, flip-flop clock enables and PLL outputs
through its own wrapper set (`rtl/cells/ecp5/`). The prototype (`rtl/proto/`)
adds the LVDS DAC ports, clocking with reference-loss handling and trigger
capture, and carries the host port (`rtl/host/`) and the SDRAM trace store
(`rtl/trace/`).

Each channel walks linked descriptors with nested loops, triggered and
conditional jumps and trigger waits, fetches four 16-bit samples per 37.5 MHz
cycle from SECDED-protected banks, crossfades segment boundaries, mixes with a
phase-continuous NCO and scales, giving 150 MS/s per channel. Every sample
carries a time, so both DAC ports emit it in a fixed port cycle after its
trigger, whatever the clock crossings took.

## Documents

| Document | Contents |
|---|---|
| `doc/engine.rst` | engine behaviour: descriptors, sequencing, crossfade, SECDED, NCO, rows, bridge |
| `doc/interface.rst` | engine and bridge ports, register maps, where requests meet |
| `doc/clocking.rst` | clock tree, port synchronization, resets, reference loss, latency, DAC port format |
| `doc/host_protocol.rst` | UDP command protocol, sessions, status broadcast, trace readback |
| `doc/trace.rst` | trace record packing, SDRAM organization, bandwidth and I/O budget |
| `doc/model.rst` | reference model and the test-case format |
| `doc/pinplan.rst` | pin and bank plan |
| `doc/floorplan.rst` | floorplan as built |
| `doc/design_review.rst` | review findings, fixes and the tests that cover them |

## Build and test

The test command, which CI runs through `.ci/run`, is

    make ci

It needs yosys (with `read_slang`), nextpnr-ecp5, ecppack, Verilator, Icarus
Verilog, g++ and Python 3, and takes about 20 minutes on 15 cores. Other
targets:

| Target | What it does |
|---|---|
| `make ci` | documents, constraints and pin plan checks, lint, model and protocol tests, engine against model, unit benches, top-level bench, planted faults, synthesis and packing of the whole design |
| `make model` | Murphi model of the host command protocol (Debian's rumur, outside CI) |
| `make rate-run` | full-length engine run against the model, 1.4 million entries on four channels |
| `make full-seeds` | synthesis, place and route on seeds 1 to 4 side by side, reports and bitstreams |
| `make nco-metrics` | phase error across hops and spur level, quoted from the model |
| `make coverage`, `make gatesim` | line coverage of the RTL, smoke test of the synthesized netlist |

## Status

The figures below come from the runs named in the last column, made on the
commits of 2026-12-20 up to 1f2db44, where each run record says which tree it
ran on. The last full-size run is `runs/full-2026-12-20-3.md`. The make
targets named instead of a run record pass in CI on the landed commit.

### Met

| Target | Figure | Run |
|---|---|---|
| Bit-exact model agrees with the RTL on one-word segments, nested loops, back-to-back triggered jumps and hops | 51 cases, every row, trace record and port sample compared | `make test-engine` |
| No lane or bridge underflow at 150 MS/s on four channels, full memories | 1,596,674 engine cycles, 0 underflows, 0 entry misses | `runs/rate-1.md` |
| Phase error across hops, quoted from the model | pi/8192 rad (0.022 degree) against pi/4096 | `runs/model-nco-metrics.md` |
| Worst NCO spur | -74.35 dBc against -70 dBc | `runs/model-nco-metrics.md` |
| Trigger-to-first-sample latency fixed over resets and relocks | 134 reference cycles over 11 resets and relocks, both ports in the same cycle | `runs/top-1.md` |
| Mid-scale within 1 µs of reference loss, host port running | 357 to 456 ns after the last reference edge | `runs/top-1.md` |
| Trace readback matches the model sample for sample | 4,063 records at full rate with readback during capture | `runs/top-2.md` |
| Trace bandwidth inside 70% of the SDRAM's 4.0 Gb/s | 2.550 Gb/s capture (63.75% of the bus) with readback running | `doc/trace.rst`, `make test-trace` |
| Unchanged ASIC source elaborates with both wrapper sets | `awg_engine` and `awg_core` with the generic and ECP5 cells | `make lint-engine`, `make synth-pack` |
| Command protocol model-checked | 195,008 states, no double execution, misorder or deadlock | `runs/model-host-protocol.md` |
| No unknown control output after reset, four-state | 22,962 host-clock samples under Icarus | `make test-xstate` |
| Line coverage of the RTL by the testbenches, 90% | 96.2% of 2,533 lines | `runs/coverage-2.md` |
| Smoke test on the synthesized netlist | netlist locks, answers over RGMII, loads a case, 272 samples match | `runs/gatesim-2.md` |
| Planted faults caught | 3 of 3 rows (one in the constraints) | `runs/mutants-1.md` |

### Open

Everything in the known-issues list below is open. The largest items are
timing closure of the host clock on the full device, the static placer's
convergence at this block RAM use, and the readout-state branch, which is not
built.


## Known issues

Each item is open, with its cause or reason. Figures name their run.

1. **Host clock on the full device.** The 125 MHz host clock reaches 107.87 MHz
   on seed 2 (`runs/full-2026-12-20-3.md`). Two causes were fixed on the way
   (the trace FIFO's half-cycle read and the host-port register decode, from 91
   to 98 MHz), and the worst path now lies inside the loader's handshake and
   state logic, about 13 LUT levels deep. The port clock (163.45 MHz) and the
   engine clock (55.66 MHz) close on the same run, with no hold violation and
   every crossing inside its capture period. No bitstream was packed from this
   run, because the flow stops on the failing clock. Run 2, before the host port
   and trace store were wired in, met every clock on seed 4 and packed.
2. **Static placer convergence.** At this block RAM use (154 to 167 of 208
   blocks) nextpnr's static placer never converges on some seeds (seeds 1, 3 and
   4 in `runs/full-2026-12-20-3.md`, seed 1 of the engine alone in
   `runs/ooc-engine-2.md`). The committed seed is 2. The release condition of
   the committed seed plus one of three others is not met. HeAP with router2
   placed seed 1 of an earlier netlist but left the host clock at 88 MHz after
   placement, so it is not used.
3. **Margins out of context.** The host port closes 125 MHz alone but misses the
   166 MHz margin target at 141 to 155 MHz (`runs/ooc-host-166.md`). The engine
   met 50 MHz (51.08 MHz) before its descriptor copy shrank, and the run after
   it stalled in placement (`runs/ooc-engine-2.md`).
4. **Gate-level and coverage runs on a snapshot.** `make gatesim` passed on a
   netlist synthesized from a copy of the tree taken during this landing, and
   `make coverage` ran while three top-level tests were failing, so their lines
   count as missed. Both need a rerun on the final tree (`runs/gatesim-2.md`,
   `runs/coverage-2.md`).
5. **Model and RTL on three-bit descriptor errors.** The engine keeps a
   descriptor as two SECDED words of its own, so what three or more flipped
   bits do, and what a host read of an uncorrectable descriptor returns, are
   not specified (`doc/engine.rst`, "Error correction").
6. **Readout-state branch.** The later branch on the two-bit readout state is
   not built, so the resource comparison of review row R10 has not been made.
7. **External interface budgets.** The SDRAM interface has a budget with its
   assumed figures marked (`doc/trace.rst`). The LVDS DAC ports, the reference
   and trigger inputs and RGMII have none yet. nextpnr does not time the
   handover from the port clock to the edge clock inside ODDRX2F.
8. **Error counts on a bad start record during hold.** A start descriptor with
   an uncorrectable record, armed while hold is high, faults, is re-armed by the
   hold and faults again, so the RTL counts the error 6 times where the model
   counts 2. No test covers it.
9. **A hold can overtake an executed request.** Such a request is answered
   with an error that means it may have executed once (`doc/clocking.rst`,
   "Resets"). No test exercises that window.
10. **Stale bridge rows.** A row matches its tag again 65,536 port cycles later
    if no row was written at its address since. That needs the engine to stop
    writing rows for 437 µs without a synchronization, which no defined sequence
    does, but nothing checks it.
11. **Bench gaps.** The top-level bench loads the engine by forcing the host
    port's bus signals, so UDP frames reach the loader only in the host port's
    own bench and the gate-level bench. The top bench's SDRAM model needs
    `+round_trip=5.2 +tHZ=5.5` to avoid skipping an edge on the drifting host
    clock. PLL lock times in the bench are 2 to 12 µs, far below the device's.
12. **Icarus four-state run.** It passes, but a copy with the LED registers'
    reset removed was not caught, because the engine clock had already resolved
    them before the watch began.
13. **Hardware-only points.** The edge-clock bridge mode is written into the
    configuration by the flow and read back from the bitstream, but its effect,
    the ODDRX2F handover and every I/O delay are unchecked without a board.
14. **Lint warnings.** `make lint-top` passes with 181 Verilator warnings, mostly
    width and unused-signal warnings in the prototype and models.
