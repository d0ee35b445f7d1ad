# Host clock out of context with the register split and trace store, 166 MHz

The host clock failed on the full device at 107.87 MHz (`runs/full-2026-12-20-3.md`),
with its worst path inside the loader. The earlier out-of-context build held only
`awg_host_core`, so it could not show paths through the host port's register split,
the trace FIFO's read side or the trace store, all of which close on the same clock in
the top. `make ooc-host` now places `tb/host/ooc_host.sv`, which holds all of them, and
`make ooc-host-seeds` runs seeds 1 to 4, three at a time. Both synthesize with
`synth_ecp5 -nowidelut` as the full flow does, and place and route with nextpnr-0.11.1
`--out-of-context`, `host_clk`, `host_clk_90` and `rgmii_rxc` at 166 MHz and
`engine_clk` at 50 MHz, a third above each clock.

| Inside | Outside |
|---|---|
| `awg_host_port`: register split, host-port registers, reset pulses | `awg_bus_crossing` and the rest of `awg_top` on the host clock (clock sequencer, status synchronizers) |
| `awg_host`: pin layer, MAC, UDP, frame FIFO, loader | the RGMII DDR registers, replaced by single-edge stand-ins (`tb/host/ooc_ddr_cells.sv`), because they place only on I/O sites |
| `awg_trace_fifo`, both sides | `awg_sdram_pins` and every path to a pad |
| `awg_trace`: packer, SDRAM controller, write buffer | |

`HOST_OOC_STORE=0` leaves `awg_trace` out and puts its side of the host port and the
FIFO's read side on ports, so the host port's own paths show when the SDRAM controller
is worst. Flip-flops are renamed after their registers before LUT mapping, because
`abc9` otherwise drops those names and nextpnr's paths cannot be read.

## Cause and fix

The baseline is the old RTL in the new build (commit 802c0ea). nextpnr prints one
critical path per clock, so between runs we also listed LUT depth by endpoint from the
synthesized netlist with a short script that is not in the repository, and fixed the
causes it showed at seven or more levels in the host port's files. That list only
ranks paths, and every figure below comes from nextpnr.

Three causes showed on the baseline seeds. On seed 2 the transmit job choice
(`send_left` through `end_pending` and the priority chain) ran straight into the clock
enables of about 150 descriptor registers, 7.94 ns with 6.10 ns of routing. On seeds 1
and 4 the UDP header byte was looked up from an 11-bit index through a 40-way case
into `mac_data`, eight levels. On seed 3 the loader's length checks ran through a carry
chain and the frame FIFO's take into `read_count`.

```
Info:   clk-to-q  0.40  0.40 Source host_port.host.core.loader.send_left[9]_reg.Q
Info:                          Sink host_port.host.core.loader.header_command[1]_reg.CE
Info:      setup  0.00  7.94 Source host_port.host.core.loader.header_command[1]_reg.CE
Info: 1.84 ns logic, 6.10 ns routing
```

The fixes, in order:

1. **Loader decisions** (fbbb38b). The processor state is recoded one-hot, which needed
   P_READ to pick its successor by a case, and every length, command, count and capture
   check is registered a state ahead of the state that acts on it. The transmit job is
   chosen a cycle before its descriptor is loaded, and a trace data choice is not made on
   the cycle of a cancel, so a capture start still stops a burst after the packet in
   progress. The trace fetch condition is registered with only `readback_ready` left
   live. The saved-response write and the payload word are registered, and the loader's
   RAMs carry `no_rw_check`, because yosys had put an address compare for a collision
   that never happens in front of the trace buffer's output register. The UDP header byte
   is looked up a cycle ahead from a one-hot position, for this position and the next,
   and the MAC's handshake only chooses between them.
2. **Transmit words and the trace FIFO** (366b4a1). The body word, the finish words
   and the payload word start get registers of their own, the capture running flag is
   registered before it is tested, and the record length test is a zero test. The trace
   FIFO decodes the synchronized write pointer into a register before its empty compare,
   and the packer's read only selects between counts the FIFO has already formed.
3. **Packer tests and record routing** (26714c5). The packer's `held >= 8` and
   `held <= 23` were mapped to carry chains in front of the FIFO's read. They are now
   tests of the top bits of `held` and a registered empty flag, with each sum of the next
   count formed ahead of the selection. The loader keeps zero and one flags beside its
   byte count and routes a record in a state after the one that reads its prefix.
4. **Header word, CRC and empty flag** (2d59745). The first four payload words are
   chosen a cycle ahead like the body, the CRC update is written as parities of constant
   masks derived from the serial form at elaboration (the serial form mapped to a chain
   of seven LUTs), and the packer's empty flag is formed from its inputs.
5. **Sequence compare** (808d211). The sequence-repeat test, worst on seed 2 after
   step 4 (6.09 ns, six levels), compares in halves joined in P_DECIDE.
6. **Host-port register decode** (7641758). Without the trace store, the host port's
   local register read was worst on seed 4 (`bus_address` into `local_status`, 5.69 ns,
   six levels). The address is now decoded one-hot when the request is taken. No bench
   read these registers through the split, because the top-level bench forces the host
   port's engine-side bus, so `tb/host/tb_host_port.sv` was added to `make test-host`. It
   reads and writes every global register with the loader's side forced, passed on the
   old decode and the new one, and reported the one wrong value that `+corrupt` plants.
7. **Status word** (0a173f5). The body word choice with the status block index inside
   it was worst on seed 3 with the store (6.20 ns). The status word is registered apart.
8. **Record skid register** (a4b8571), from the full-device run below. The loader's state
   ran through `record_ready` into the frame FIFO's take, placed by its block RAM, and
   back into the loader, with 2.78 and 2.60 ns routes. Records now reach the loader
   through a register with a skid entry, and the FIFO sees only the registered skid flag.
9. **UDP length test** (c2f922b). The receive filter added 20 to the UDP length and
   compared it with the IP total length in one cycle, which missed 166 MHz on `rgmii_rxc`
   (159.29 MHz, 0a173f5, seed 1 without the store). The IP side is now reduced by 20 at
   byte 30. No case sent a UDP length that disagreed with the IP length, so the bad-frame
   test now sends one, and it failed with the length test taken out of the RTL.
10. **Icarus** (86f5cfd). `make test-xstate` had failed to build since fbbb38b, because
    Icarus refuses a conditional expression of enum values without a cast. The choice of
    `after_read` is now an if chain. It is the same logic, but yosys maps
    `awg_host_core` to 3,292 LUT4 where c2f922b gave 3,213, so the builds were rerun.

Each step added latency only inside the chip. A record takes one cycle more through the
skid register and one more to route, a capture command one more to check, a transmit
job one more to load, a trace fetch request can come one cycle later, and capture
counts as busy for one host cycle after `capture_running` falls. On c2f922b
`make test-host` (29 frame-level cases and the 11 register accesses),
`make test-host-protocol` (20), `make test-trace` (18), `make test-trace-fifo` (15),
`make test-top` (33) and `make lint-host` passed. On 86f5cfd `make test-xstate`
(13 checks), `make test-host`, `make lint-host`, `make lint-trace`, `make test-ebr` and
`make lint-top` (161 warnings, the same count as before the fix) passed. The host and
trace benches passed after every step, `make test-top` (33) passed on 26714c5, c2f922b
and 86f5cfd and was not run on the other commits, and `make test-xstate` was not run
from fbbb38b to c2f922b.

## Results

| Commit | Build | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| 802c0ea (baseline) | with store | 138.43 | 126.01 | 140.04 | 141.00 |
| fbbb38b | with store | 152.14 | 163.21 | 157.70 | not run |
| 366b4a1 | with store | **168.80** | 161.58 | 164.99 | not run |
| 26714c5 | with store | **171.97** | 146.05 | 147.32 | not run |
| 2d59745 | with store | **166.11** | 164.15 | 152.70 | not run |
| 2d59745 | without store | **169.55** | **179.86** | **184.77** | not run |
| 808d211 | with store | 165.81 | 153.89 | 152.65 | 164.99 |
| 808d211 | without store | **175.16** | **180.73** | **182.32** | **175.87** |
| 7641758 | with store | **172.35** | 155.06 | 161.21 | 149.21 |
| 7641758 | without store | **177.90** | **175.53** | **178.57** | **180.73** |
| 0a173f5 | with store | 155.45 | 153.63 | 160.57 | 157.63 |
| 0a173f5 | without store | 174.03 | **187.55** | **180.51** | **174.09** |
| c2f922b | with store | 155.28 | 156.94 | 150.29 | 164.66 |
| c2f922b | without store | **171.12** | **171.17** | **176.52** | **166.83** |
| 86f5cfd | with store | 151.17 | **166.67** | 155.52 | 142.61 |
| 86f5cfd | without store | **176.99** | **177.94** | **166.83** | 164.50 |

Figures are `host_clk` in MHz after routing, bold where the build met every clock.
`rgmii_rxc` met 166 MHz on every run but one (0a173f5 without the store, seed 1, 159.29
MHz, fixed in step 9), and `engine_clk` met 50 MHz on every run (134.68 MHz at the
lowest).

```
ERROR: Max frequency for clock   'host_clk': 142.61 MHz (FAIL at 166.00 MHz)   (86f5cfd, with store, seed 4)
Info: Max frequency for clock   'host_clk': 177.94 MHz (PASS at 166.00 MHz)    (86f5cfd, without store, seed 2)
```

On c2f922b the host port and trace FIFO meet 166 MHz on all four seeds, with 0.5 % to
6 % to spare, and on 86f5cfd on three. Seed 4 of 86f5cfd misses at 164.50 MHz, from the
loader's state into `read_count` (6.08 ns, five levels, mostly routing). The other
worst paths without the store are the frame FIFO's block RAM, which is read without its
output register (4.26 ns clock to output), through the skid choice into `record_data`,
5.62 to 5.99 ns. With the trace store in, every seed of c2f922b and 86f5cfd misses but
seed 2 of 86f5cfd, and every worst path lies in the SDRAM controller: from its write,
refresh and phase state (`write_overflow`, `words_ready`, `wait_count`, `phase`)
through the command choice into the enables of `refresh_hold` and `refresh_timer`,
6.07 to 7.01 ns with seven or eight levels, or from `pack_flush` through the packer's
combinational `flushed` output and the capture state into `capture_wait` (6.00 to
6.55 ns, eight levels, also on 808d211 and 0a173f5). On 0a173f5 the loader's trace
range test (`trace_end` against `capture_packets` into `trace_uncovered`, 6.23 and
6.43 ns) was worst on seeds 1 and 3. None of these was changed here. `awg_sdram` and
the packer's flush belong to the capture side, and the range test was left because it
was not worst again.

Resources, from yosys on the whole build: 4,264 LUT4, 647 CCU2C and 3,760 flip-flops
on 7641758 against 4,051, 649 and 3,614 on the baseline, with 4 DP16KD and 3 PDPW16KD
on both.

## Full device

Full-size runs used the committed flow (`make BUILD=build build/full/seed<N>/awg_top.bit`,
static placer, every clock at its own target). On 808d211, seed 1, the host clock rose
from 107.87 MHz (seed 2 of run 3) to 120.44 MHz. Its worst path was the loader-to-FIFO
round trip that step 8 removes, 8.30 ns with 1.29 ns of logic and 7.01 ns of routing:

```
Info:    routing  2.78  4.03 Net host_port.host.core.frame_fifo.take_LUT4_Z_D[1] (71,74) -> (63,33)
Info:    routing  2.60  6.81 Net host_port.host.core.frame_fifo.take (63,33) -> (71,73)
Info: 1.29 ns logic, 7.01 ns routing
```

On c2f922b, seed 2, every clock met its target, no hold violation was reported, every
crossing stayed below its capture period and the bitstream was packed. The host
clock's worst path is now inside the SDRAM controller, 7.97 ns with 2.02 ns of logic
and 5.95 ns of routing, and the closest crossing is 6.19 ns from the host clock into
the port clock against 6.67 ns.

| Clock | Target MHz | 808d211, seed 1 | c2f922b, seed 2 |
|---|---|---|---|
| host_clk | 125.00 | 120.44 (fail) | 125.49 |
| rgmii_rxc | 125.00 | 158.81 | 186.08 |
| port_clk | 150.01 | 175.90 | 162.15 |
| engine_clk | 37.50 | 53.38 | 56.00 |

```
$glbnet$host_clk                              125.00        125.49  pass
Hold: no violation reported
```

The margin is 0.4 %, so it rests on this seed. The static placer did not converge on
the other seeds tried, which gave no result: seed 2 on 26714c5 (stopped after 3,477
iterations with a block RAM overlap of 22.6 %), seeds 2 and 3 on 808d211 (about 2,970
iterations at 17.6 %), seeds 1 and 4 on a4b8571 (about 1,750 iterations at 20.1 % and
15.1 %) and seed 4 on c2f922b (1,179 iterations at 17.6 %). Seed 1 on c2f922b placed,
but its router still had about 36,500 overused wires after 269,000 iterations and was
stopped, so it gave no result either.

## Not run or not checked

Only the worst path of each clock is printed by nextpnr, so paths below it were ranked
by LUT depth alone. Seed 4 was not run on the first four commits. The full-device
figures are for c2f922b, not for 86f5cfd, whose one change maps to a different LUT
count, and no full-device run was made on it. The bus crossing's host side, the clock sequencer and the status
synchronizers on the host clock are not in the out-of-context build, and the DDR
stand-ins stand for the RGMII I/O registers, so the paths from the pins into the fabric
are only approximated. Cross-clock paths are reported without a requirement out of
context and were not bounded there.
