# Weald AWG prototype

This repository holds the four-channel segment waveform engine of the Weald
waveform generator ASIC and its prototype on an LFE5U-85F-8 in the 756-ball
package. The engine (`rtl/engine/`) is ASIC source in SystemVerilog. Its
memories and divider are generic cells (`rtl/cells/generic/`), which the
prototype maps to block RAM and PLL outputs through its own wrapper set
(`rtl/cells/ecp5/`). The engine gates its channels with flip-flop enables and
does not instantiate the clock gate cell, which is listed under known issues. The prototype (`rtl/proto/`)
adds the LVDS DAC ports, clocking with reference-loss handling and trigger
capture, and carries the host port (`rtl/host/`) and the SDRAM trace store
(`rtl/trace/`).

Each channel walks linked descriptors with nested loops, triggered and
conditional jumps, trigger waits and branches on a readout unit's two-bit
state. It fetches four 16-bit samples per 37.5 MHz cycle from SECDED-protected
banks, crossfades segment boundaries, mixes with a phase-continuous NCO and
scales, giving 150 MS/s per channel. Every sample carries a time, so both DAC
ports emit it in a fixed port cycle after its trigger, whatever the clock
crossings took.

## Documents

| Document | Contents |
|---|---|
| `doc/engine.rst` | engine behaviour: descriptors, sequencing, readout-state branch, crossfade, SECDED, NCO, I/Q channel pairs, rows, bridge, when counts become visible |
| `doc/interface.rst` | pins, engine and bridge ports, register maps, counters, where requests meet |
| `doc/clocking.rst` | clock tree, port synchronization, phase check, readout capture, crossings, resets, reference loss, latency, DAC port format, gearbox window |
| `doc/io_timing.rst` | timing budgets of the DAC ports, reference, trigger, readout input and RGMII, and the routed SDRAM figures |
| `doc/host_protocol.rst` | UDP command protocol, sessions, status broadcast, trace readback |
| `doc/trace.rst` | trace record packing, SDRAM organization, bandwidth and the SDRAM budget |
| `doc/model.rst` | reference model and the test-case format |
| `doc/pinplan.rst` | pin and bank plan |
| `doc/floorplan.rst` | floorplan as built |
| `doc/design_review.rst` | review findings, fixes and the tests that cover them |

## Build and test

The test command, which CI runs through `.ci/run`, is

    make ci

It needs yosys (with `read_slang`), nextpnr-ecp5, ecppack, Verilator, Icarus
Verilog, g++ and Python 3. A clean-clone `.ci/run` with an empty HOME on commit
741eb8c took 7 min 49 s on 15 cores with the machine otherwise idle, and passed
all 27 checks (`runs/release-3.1.md`). On 4f5ad20, which shares code between
the flow's netlist checks and report, it passed all 27 in 8 min 40 s. `flow/ci.sh` runs the checks side by side within the machine's
cores. The full-size runs are
one target, `make full`, outside CI. Other targets:

| Target | What it does |
|---|---|
| `make ci` | documents, constraints, flow report and pin plan checks, lint, model and protocol tests, engine against model, unit benches, top-level bench over RGMII, four-state run, planted faults, synthesis and packing of the whole design |
| `make full` | every full-size run below, as made for a release |
| `make full-seeds` | synthesis, then place, route and pack on seeds 2, 1, 3 and 4 side by side, each bounded in time and reported pass or fail with its reason |
| `make rate-run` | full-length engine run against the model, 1.7 million entries on four channels, with readout branches at every word in 0.3 million of them, once unpaired and once with both I/Q pairs |
| `make test-top-long` | the long group of the top-level bench |
| `make trace-full` | the whole 64 MB of SDRAM captured and read back over UDP against the model |
| `make nco-metrics` | phase error across hops and spur level, quoted from the model |
| `make coverage`, `make gatesim` | line coverage of the RTL, smoke test of the synthesized netlist |
| `make size-sequencer` | the sequencer of four channels now and at release 1.0, within a tenth and with no EBR added (also in CI) |
| `make size-engine` | the engine of four channels now and at release 2.0, failing on added EBR or more than 16 added MULT18 |
| `make test-top-readout` | the readout group of the top-level bench |
| `make ooc-engine`, `make ooc-port`, `make ooc-host-seeds` | out-of-context timing of the engine, the port logic and the host clock's logic |
| `make model` | Murphi model of the host command protocol (Debian's rumur, outside CI) |

## Status

Release 3.1 is commit b3261a7. It mends the engine and prototype defects
found in release 3.0 (643e6ba): requests that meet at a stop, a hold or a
gated channel, the NCO start frequency, `channel_state`, the words count, a
descriptor write that meets the hold's start fetch on the prototype's block
RAM, SDRAM CKE in the netlist, words torn by an asynchronous reset, PLL_LOC's
lock without a synchronizer, and the hold order when a reference loss stops
the engine clock. The figures below come from the run named in the last
column. `runs/release-3.1.md` is the full-size run of that commit from a clean
checkout with an empty build folder. Rows that name a make target pass in
CI on the commit that this README states in "Build and test".

### Met

| Target | Figure | Run |
|---|---|---|
| Every clock, hold included, on the committed seed and one other, all four seeds reported, no allow-fail option | all four seeds meet every clock with no hold violation: host clock 135.21 to 143.68 MHz against 125, port clock 159.69 to 199.20 against 150, engine clock 50.54 to 52.22 against 37.5, RGMII receive 178.51 to 191.09 against 125 | `runs/release-3.1.md` |
| Bitstream packs | on all four seeds | `runs/release-3.1.md` |
| Every clock crossing listed, synchronized and bounded in the routed delays | synchronizers found by their `async_reg` attribute or module, longest 1.46 to 1.61 ns against its bound of 6.67 or 8 ns on the four seeds; every other flip-flop that reads another clock is a listed held-stable word, or the run fails | `runs/release-3.1.md`, `make synth-checks` |
| Phase check's sample point keeps its margin | 4.722 to 4.865 ns after the reference edge, 1.389 to 1.532 ns from the nearer edge against 0.80 ns | `runs/release-3.1.md` |
| Routed clock insertion at the trigger, readout, RGMII receive and SDRAM registers in their budgets | reported on every seed, a missing line fails the run; port clock 0.104 ns, `rgmii_rxc` 0.250 ns, host clocks -0.296 ns, all seeds alike | `runs/release-3.1.md`, `doc/io_timing.rst` |
| No cell input undefined in the synthesized netlist | every cell input and top-level output driven and defined, SDRAM CKE included; a register written only by its reset is caught | `make synth-checks` |
| No asynchronous reset assertion leaves a request, row or trace record partly written where it is used | bus request taken in two steps, rows and trace records carry their data without reset; 20 structural hits, each waived with its reason, and host resets 0 to 12 cycles after a write in the bus crossing bench (17,540 checks) | `make synth-checks`, `make test-bus-crossing` |
| Every port has its pin and I/O standard | 103 ports of `awg_top`, the readout pairs in bank 6 at 2.5 V, plan checked against the device database and every port against the constraints | `make pinplan`, `make synth-pack`, `doc/pinplan.rst` |
| Bit-exact model agrees with the RTL on one-word segments, nested loops, back-to-back triggered jumps, hops, holds, readout branches, stops, drains and I/Q pairs | 131 cases on the generic and on the prototype cells, every row, trace record, register and port sample compared, counts and timed answers in the cycle the documents give, `channel_state` in every cycle a read could be accepted | `make test-engine` |
| Requests that meet at a stop, a hold, a gate or a missing entry as the interface document gives them | an arm in the response cycle of a stop, a frequency write after a short run, a crossfade across a gated cycle, trigger bits without an entry, `channel_state` at a late fault, a stop with a hold, start and frequency writes after a hold's rise, and a descriptor write at a hold on the prototype cells; each case fails on release 3.0 | `make test-engine`, `runs/engine-defects-1.md` |
| Model and RTL agree at a stop after a failed record check and at a missing entry | `stop_after_bad_record` and `stop_at_missing_entry` pass, the first seen failing on release 2.0 and before the fix | `make test-engine`, `runs/stop-drain-1.md` |
| No host word meets a draining word at bank port B | waveform writes and reads and `gain`, `offset` and `mix` writes at every cycle from a stop, `last`, a fault and a missing entry, at anchor phases 0 to 3, refused with busy until the last word has left the gain stage | `make test-engine`, `runs/stop-drain-1.md`, `runs/drain-cases-2.md` |
| I/Q pairs: Q1 to Q5 of the design review, each with a passing named test | every row's test passes (`doc/design_review.rst`) | `make test-engine`, `make test-top` |
| Pair trigger latency unchanged, both outputs of a pair and both pairs in one port cycle | 133 reference cycles on both ports, over a relock and a reference loss, idle level back after each re-arm | `make test-top` (`pair_latency`), `runs/pairs-top-1.md` |
| Pair image sideband 70 dB below the wanted one at every spur-test frequency | -371.21 dB at worst over 64 words, the FFT's own rounding | `runs/release-3.1.md` |
| Image with the partner one degree from quadrature, -41.2 dB within 0.5 dB | -41.476 to -41.185 dB | `runs/release-3.1.md` |
| Phase error across hops, quoted from the model, on one channel and on both outputs of a pair | pi/8192 rad (0.500 of pi/4096) on each, 0.541 of pi/4096 for `lead + j partner` | `runs/release-3.1.md` |
| Worst NCO spur | -74.35 dBc against -70 dBc | `runs/release-3.1.md` |
| Pairs add no EBR and 16 MULT18 | engine of four channels against release 2.0: LUT4 +13.5%, flip-flops +25.0%, EBR 144 unchanged, MULT18 48 to 64; 159 EBR on the device | `make size-engine`, `runs/release-3.1.md` |
| Readout branch within a tenth of the sequencer, no EBR added | LUT4 +8.0% against release 1.0, EBR unchanged, for four channels | `make size-sequencer` |
| No lane or bridge underflow at 150 MS/s on four channels, full memories, with branches at every word | 1,897,183 engine cycles unpaired and 1,885,170 with both pairs, 0 underflows, 0 missing entries, 313,226 to 357,258 branch jumps per channel | `runs/release-3.1.md` |
| Trigger-to-first-sample latency fixed over resets and relocks, both ports in the same cycle | 133 reference cycles from the edge that launches the trigger, over engine resets and relocks | `make test-top` |
| Feedback latency fixed over resets and relocks, both ports in the same cycle | strobe to the branch target's first sample 139 port cycles with no wait for a word boundary and 142 with three, over engine resets, reference losses and relocks | `make test-top`, `runs/readout-top-1.md` |
| Mid-scale within 1 µs of reference loss, host port running | 357 to 456 ns after the last reference edge | `runs/top-1.md`, `make test-top` |
| Trace readback matches the model sample for sample | the whole 64 MB with a partner traced, 16,777,216 words in 65,536 packets over UDP, with refresh and every bank and row, and the RTL's trace of the same case against the model | `runs/release-3.1.md` |
| Trace bandwidth inside 70% of the SDRAM's 4.0 Gb/s | 2.550 Gb/s capture (63.75% of the bus) with readback running | `doc/trace.rst`, `make test-trace` |
| Unchanged ASIC source elaborates with both wrapper sets | `awg_engine` and `awg_core` with the generic and ECP5 cells, the folded ROM cell in both | `make lint-engine`, `make synth-pack` |
| Top-level bench through the real host port and readout pins, with short frames, errors, resets and drifting clocks | every CI case over UDP frames on the RGMII pins, lost, duplicated, reordered and stale commands, with no build switch | `make test-top`, `runs/top-3.md` |
| Each domain's reset alone, in mid-traffic, with an access in the first cycle after it | host (pin and command), engine, port, RGMII receive, reference monitor and clock select, and a frame in the first receive cycle after each host reset on 24 seeds | `make test-top`, `runs/first-frame-1.md` |
| A hold counts no miss and faults no channel, and the bus crossing answers every request at a hold | `tick_misses` 0 and every channel as documented over two relocks, over six stops of PLL_REF placed along the hold's crossing, and over 48 reference losses on the PLL model's own coast; 780 accesses with hold at every offset | `make test-top` (`hold_clock_stop`), `make test-bus-crossing`, `runs/hold-1.md`, `runs/hold-2.md` |
| Command protocol model-checked | 195,008 states, no double execution, misorder or deadlock | `runs/model-host-protocol.md` |
| No unknown control output after reset, four-state | every control output watched from each reset's release and the PHY reset's, every Icarus warning counted and none after the first release, and copies without the LED reset, with a wrong PHY count or with a warning after the release are caught | `make test-xstate`, `runs/xstate-warnings-1.md` |
| Line coverage of the RTL by the testbenches, 90% | 97.7% of 3,074 lines, every run passing | `runs/release-3.1.md` |
| Smoke test on the synthesized netlist | locks, answers over RGMII, loads a case, every sample matches | `runs/release-3.1.md` |
| Lint ends with no warning outside the waivers, each with its reason | 0 warnings in `lint-top`, `lint-engine`, `lint-host`, `lint-trace`, `lint-samplepath` | `make ci` |
| Planted faults caught, one in the constraints or flow | 4 of 4 rows, one in the constraints and one in the run report's crossing rule | `make mutants` |
| Engine out of context, 50 MHz or better | 54.81 MHz | `runs/release-3.1.md` |
| Port logic out of context, 200 MHz | 245.16 MHz | `runs/release-3.1.md` |
| Host clock's logic out of context, 166 MHz | 180.83, 170.85, 166.47 and 168.24 MHz on seeds 1 to 4 | `runs/release-3.1.md` |
| Timing budget for each external interface, assumed figures marked | DAC ports, reference, trigger, readout, RGMII, SDRAM | `doc/io_timing.rst`, `doc/trace.rst` |

### Open

Everything in the known-issues list below is open. The largest items are the
clock gate cells, which the engine does not instantiate, the gearbox window at
the far DAC port, which no timing data here can show, and the I/O budgets that
rest on assumed figures.

## Known issues

Each item is open, with its cause or reason. Figures name their run.

1. **Far-side gearbox window not shown.** The window of the port clock's lag
   behind the edge clock at the gearboxes is derived from the device data as
   0.05 to 1.45 ns, but nothing here gives the lag itself at bank 7, where the
   die-wide bridge wire adds to it (clocking document, "Gearbox window"). The
   bench fails past 1.55 ns of added lag.
2. **Phase-check margin on assumed figures.** Every part of the 0.80 ns margin
   is assumed, and the delays through PLL_REF, the bridge, the synchronizer,
   the divider and the DCCA are taken as zero, because the timing data holds
   none. The CI sweep has a step 40 ps inside the 50 ps jitter that tells the
   64-sample check from a 16-sample one (`runs/bridge-phase-1.md`), but on one
   fixed seed: a 16-sample check would pass it on about one seed in ten, and
   the 64-sample check would fail it on about one in 80. Drift of the sample
   point between relocks is not modelled.
3. **Two special-function pins used.** DAC data pin 7 of each port (N3 and
   N30) sits on a general-routing clock input, because each side bank has nine
   ordinary true-LVDS pairs for ten (`doc/pinplan.rst`).
4. **I/O budgets that rest on assumptions.** Every full-size seed now
   reports the routed clock insertion at the trigger, readout, RGMII receive
   and SDRAM registers (`runs/release-3.1.md`), but nextpnr counts no delay
   in the DCCA and primary network, so each budget carries that delay as an
   assumed zero. The RGMII receive budget closes with the PHY's receive delay
   strapped on only while that delay stays below 704 ps. The DAC pairs close
   only on assumed DAC figures, with 92 ps of hold margin. The trigger's
   keep-out of 1,252 ps per port cycle is not modelled in the bench, whose
   latency test launches the trigger 11 ps inside the range that the keep-out
   can reach on the device. The readout input's budget rests on assumed
   figures for the readout unit and the board. The SDRAM read closes with
   432 ps of hold on assumed SDRAM, board and clock-skew figures, the DQ
   enable's delay from its fabric register stays assumed, and no budget
   counts the duty-cycle distortion of the two host clocks, on whose falling
   edges the SDRAM clock rises and read data is taken (`doc/io_timing.rst`,
   `doc/trace.rst`).
5. **Hold order rests on register counts.** The engine sees a hold two
   cycles before the first missing entry that the port reset causes, and an
   entry read from a slot that the port side rewrote after a reference loss
   reaches it in the edge at which it sees the hold, with no edge to spare
   (clocking document, "Time base and synchronization", `runs/hold-2.md`).
   Both follow from the number of registers on each path, wherever the engine
   clock stops. No bench makes the two synchronizers resolve a cycle apart,
   and the placed test `hold_clock_stop` forces the PLL model's coast and lock
   and reads the stream's read pointer. After a loss the port side still
   writes over unread slots against the stale read pointer, which is harmless
   only because of that order.
6. **Requests in the first cycle of a hold.** The bus crossing takes hold from
   the engine's synchronizer and finishes a presented access, so no request is
   dropped between engine clock edges (`make test-bus-crossing`,
   `runs/hold-1.md`). The engine can take a request in the first cycle of its
   hold. A descriptor write to a faulted channel's start descriptor accepted
   in the cycle before, of or after the hold's rise is executed, and the
   re-armed channel waits at the new descriptor with either wrapper set,
   because the start fetch waits for the write. A write refused with busy
   leaves the old one, and the host must stop and re-arm. The crossing relies on a hold of about 80 host cycles or more, which
   the sequencer gives. The stuck bus that the old crossing could cause between
   engine clock edges cannot be shown in a zero-delay simulation.
7. **Frames at a host reset's end.** The bench checks a frame in the first
   receive clock cycle after each host reset (answered) and a frame whose
   delimiter is on the pins 161 to 348 ns before an `rst_n` release (dropped
   whole), and every one of 24 seeds passes (`runs/first-frame-1.md`). Frames
   whose delimiter is within a cycle or two of the release are not placed. The
   bench's network drops what it holds when a host reset starts, so queued
   frames no longer arrive during one. The bench's host sees the reset
   directly, which a real host cannot, and learns the new session from its
   first frame's refusal rather than from the broadcast. An answer lost across
   a host reset and an ARP reply dropped by one were each reached on one seed
   only (148 and 145), by the network's random faults. The bench allows an
   ARP reply 100 µs, a limit no document gives. Control bit 2 (PHY reset) is
   never seen to clear in the `resets` run, whose 6 ms end before its 10 ms.
8. **Cases forced rather than driven through frames.** The port domain's reset
   alone, three reads in the exact cycle an engine reset ends, engine resets
   at offsets from a write, and the hold in `hold_overtake` are forced,
   because no frame can place them to a cycle (`runs/top-3.md`). The three
   reads each take an engine reset of their own and are placed by its edge,
   with their placement checked. Before that fix the first two were about
   640 ns late on every seed, and refused only because the engine was still
   clearing (`runs/first-frame-1.md`). The bench's PHY ignores `phy_rst_n`,
   trace packets and broadcasts are never lost by its network, and PLL lock
   times are 2 to 12 µs, far below the device's. The SDRAM model's "no
   refresh" reports during host resets are not checked. A reference monitor
   reset cannot occur alone, because its sources also reset the host and
   engine.
9. **Engine case gaps.** The case format has relocks and missing entries but
    no hold that lets the time base run on, because the bridges would miss
    rows. The model tool's own answers to timed reads around a relock are not
    checked. Status is compared through `channel_state` in every cycle in
    which a read could be accepted, and an arm or busy refusal within two
    cycles of a channel's own state change is untested. The model does not
    make its start fetch wait for a descriptor write in flight, which no case
    can show, because every hold of the harness lasts 32 engine cycles or
    more. It shows an arm's new state two cycles after the arm where the RTL
    takes three, and the harness skips those cycles, in which no read can be
    accepted. Start or frequency writes to a paired channel around a hold are
    not run (`runs/engine-defects-1.md`).
    The drain cases end runs on channel 0 only. No case places a waveform
    read, or a write of `gain`, `mix` or `phase_offset`, in a drain at an
    anchor phase above 0 or after a missing entry, and none has consecutive
    missing entries, a hold while the drain waits for the next entry or a
    record-check fault at a phase above 0. Descriptor requests in a drain
    after a fault or a missing entry, after a stop at phase 1 or 2, or after
    `last` at phase 2 or 3, are checked on the model alone (`runs/drain-cases-2.md`,
    `runs/drain-cases-3.md`). Each case runs on one harness seed.
10. **Bridge rows.** Rows of an earlier release no longer match, because each
    hold parks the bridge's invalidation (clocking document, "When an old
    row can still match", `make test-bridge-release`). That rests on the hold
    reaching the bridge within `L` port cycles of the time base restarting, and
    on the trigger stream resuming at the same fill after an engine reset, and
    no test delays the hold on purpose. The bridge memory is written in every
    engine cycle, which costs power in the ASIC.
11. **Four-state run.** It does not watch the first microsecond before the
    `rst_n` release, internal nets or resets in mid-traffic. It raises
    host-port resets by forcing a register, because Icarus cannot force the
    loader's outputs, and it shortens the PHY reset's 10 ms count to 1,250 host
    cycles by forcing it. The Icarus build of the top-level bench does not
    compile, because Icarus 13 has no unpacked structs, associative arrays,
    queues of structs or queue arguments, and the bench's host model is built
    on them (`runs/icarus-1.md`). The run counts every Icarus warning and fails on
    any after the first reset's release. The two `unique case` warnings of the
    SDRAM controller before it stay, with their reason in
    `runs/xstate-warnings-1.md`, and the compiler's own messages are not
    counted.
12. **Full-depth trace run.** The trace bench's engine is a stand-in that
    replays the model tool's records into the SDRAM store, and the RTL's
    trace of the same case is compared with the model in a step of its own in
    the engine harness, through every port sample but not through the tags,
    which both sides take from the same model code. The bus crossing and clock
    drift are not in the bench (`runs/pairs-full-length-1.md`).
13. **Flow report details.** Synchronizer delays include a fixed 0.40 ns
    clock-to-output, because nextpnr's Python API gives no cell delays. Planted
    flow fault 7 is tied to a line number of `flow/full_report.py`. The
    netlist checks of `make synth-checks` run on `awg_top`, which uses
    `awg_engine` without `awg_core`, so the core's own reset synchronizer is
    checked by lint only.
14. **Two hosts in one session.** A second host that sends the same number and
    command gets the first host's saved response, so a port serves one host
    (`doc/interface.rst`).
15. **SDRAM scheduler's assumptions.** Deciding each transfer a cycle ahead
    relies on no word or read request arriving outside the READY state and on
    an empty write buffer when a capture starts, which only simulation
    assertions check (`runs/ooc-host-3.md`).
16. **Relock and readout gaps.** The case format refuses a relock less than
    `L` into its lap, because the bridge's sweep clears rows the ports have
    not played, and the edge of that window depends on the seed
    (`runs/readout-review-1.md`). The top-level bench does not place the first
    strobe after a relock, which must never set overrun, because a reference
    loss cannot be timed to a port cycle, and four engine readout cases with
    stops or timed reads do not run through the top (`runs/readout-top-1.md`).
17. **Hardware-only points.** The edge-clock bridge mode is written into the
    configuration by the flow and read back from the bitstream, but its effect,
    the ODDRX2F handover and every I/O delay are unchecked without a board.
18. **CI time on a shared machine.** With the machine otherwise idle a
    clean-clone `.ci/run` takes 7 min 49 s (commit 741eb8c,
    `runs/release-3.1.md`), but it took 18 min 54 s on b3261a7 beside the
    release run, 21 min 48 s on 3fb6d71 beside an earlier one and 35 minutes
    at a load of 75 to 100 (`runs/ci-time-1.md`), because the kernel shares
    the cores among sessions and the top-level bench's build and its longest
    run set the length.
19. **I/Q pair gaps.** The drain cycles of the busy rule cannot be placed
    from the host port, and the partner's enable bit, trace capture of a
    partner and an uncorrectable word in the partner's memory are tested in
    the engine cases and the full-depth trace run but not through the top
    (`runs/pairs-top-1.md`). The image and skew figures of `make nco-metrics`
    come from constant envelopes with the lead's `phase_offset` at 0. The pair
    rate run and the full-depth run with a partner each play one seed, change
    no `pairs` while playing, and inject no ECC error, hold, relock or
    reference loss (`runs/pairs-full-length-1.md`).
20. **Capture start against a trace write, unmodelled.** The RTL reads the
    trace register as a row leaves the sample path, and the model takes the
    traced channel's codes and tag at that cycle too. Whether a record is
    captured at all, though, is still decided in the model at the row's
    entry, so a capture enable, or a channel switch made before capture has
    found its run start, within `PATH_DEPTH + 2` cycles of a run-start row
    may start recording a row earlier or later than the RTL. No case covers
    this.
21. **Clock gate cells not instantiated.** The requirements ask for an RTL
    that instantiates its clock gates as generic cells, which the prototype
    maps to clock enables. The engine gates its channels with flip-flop
    enables, and no RTL instantiates `awg_cell_clock_gate`. Its two wrappers,
    a latch gate and a DCCA with CE, are exercised only by `make test-cells`
    (clocking document, "Clock tree"). A gate per channel needs the gated
    registers split from the ones that every channel shares, and on the
    prototype a DCCA output is a clock of its own, which nextpnr does not time
    against the ungated clock. Not attempted yet, so this requirement is not
    met.
22. **Reset assertion checked by structure and reading.** A torn capture at
    an asynchronous reset edge cannot be shown in a zero-delay simulation, so
    the structural check `flow/check_reset_hazard.py` is the evidence for the
    bus crossing, bridge row and trace record. It evaluates no LUT function,
    assumes that a consumer whose own enable depends on the reset does not
    load before the word is reloaded, and takes same-clock reset sources as
    asserting in time. Its 20 hits are waived with a reason each
    (`flow/reset_waivers.txt`), judged by reading the RTL. After a host reset,
    an engine reset can be granted while the engine side finishes a request
    that the host has forgotten. The waivers of the waveform banks and the
    response registers rest on no request being outstanding, which is then
    true by timing only (about 0.6 µs before a new session can ask for the
    reset, against about 0.3 µs for the access to end).
