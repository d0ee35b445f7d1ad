# Full-size run 2, 2026-12-20

`make full-seeds` on the whole design with the same tools and flow as run 1
(Yosys 0.69 with `read_slang` and `synth_ecp5 -nowidelut`, nextpnr-0.11.1 with
the static placer on seeds 1 to 4 side by side, `ecppack`), this time with the
current `constraints/timing.lpf` and the registered empty flag of the trace
FIFO.

## Cause and fix

The routed log of run 1, seed 1, shows the port clock failing on a
posedge-to-negedge path of 4.22 ns from one read address register to an EBR
address pin across the die. Two things made that path. The prototype wrapper
of the dual-clock SRAM read on the falling edge, which left half a port cycle
for the address. And both ports share one time base, so Yosys merged the two
bridges' identical address registers, and one register drove the EBR of both
sides.

We fixed both. The dual-clock SRAM cell has a `READ_LATENCY` parameter (1 by
default, which the trace FIFO keeps). At 2 the prototype wrapper reads on the
rising edge with the block's output register, and the bridge uses that
register as its row register, so its read side keeps the fixed delay of two
port cycles and `doc/interface.rst` is unchanged. The full synthesis now reads
the bridge on its own and sets `keep_hierarchy` on it, as it does for the host
port, so each bridge keeps its own address register. In the synthesized
netlist `awg_top` holds two `awg_bridge` cells (`port_a.bridge`,
`port_b.bridge`), and in `awg_bridge` the nine `read_address` flip-flops drive
the address pins of its own four PDPW16KD only. Those blocks have `CLKRMUX =
CLKR` and `REGMODE = OUTREG`, and the two trace FIFO blocks keep `INV`.

The NCO table is now the ROM cell `awg_cell_rom_nco`. Synthesis maps it to 16
DP16KD, 4 for each channel, as before.

| Synthesis | DP16KD | PDPW16KD | LUT4 | TRELLIS_FF |
|---|---|---|---|---|
| run 1 | 112 | 50 | 21,531 | 12,267 |
| run 2 | 112 | 50 | 21,464 | 12,254 |

The 162 blocks are 96 for the waveforms, 40 for the descriptors, 16 for the
NCO tables, 8 for the bridges and 2 for the trace FIFO.

## Clocks

Run 1 figures for seeds 2 and 4 are the estimates nextpnr prints after
placement, because those seeds were stopped while routing. Run 1 did not
finish seed 3.

| Clock | Target | Run 1 seed 1 | Run 1 seed 2 (placed) | Run 1 seed 4 (placed) | Run 2 seed 2 | Run 2 seed 4 |
|---|---|---|---|---|---|---|
| engine_clk | 37.50 MHz | 55.43 | 45.13 | 49.23 | 55.24 | 54.56 |
| port_clk | 150.01 MHz | 118.40 fail | 136.91 fail | 128.11 fail | 174.00 | 188.89 |
| host_clk | 125.00 MHz | 53.33 fail | 66.85 fail | 59.46 fail | 121.39 fail | 126.26 |
| ref_clk_p | 150.01 MHz | 736.92 | 882.61 | 882.61 | 768.64 | 615.38 |

Seeds 1 and 3 did not finish placement. The static placer held both at a
RAM overlap of 19.8% for over 15,000 iterations (seeds 2 and 4 converged in
about 560) and we stopped them after an hour. The log gives the reason:

```
Info: ⌁   group RAM pre-spacer utilisation 77.88% (target 70.00%)
```

The 162 EBR are 78% of the device, above the 70% density that the static
placer spreads each group to, so whether it converges depends on the seed.
Run 1 seed 3 had stalled the same way at 17.3%. As a check we placed seed 1
with HeAP (`--placer heap`, outside the make target). It placed in 600 s with
an estimated port clock of 122.64 MHz, and its router still had 58,448
overused wires after 2,239 s, when we stopped it. Seeds 2 and 4 routed in
about 10 minutes.

Seed 4 meets every clock and packs to a bitstream. Seed 2 meets the port clock
but misses the host clock at 121.39 MHz, so the flow stopped before packing. No
hold violation was reported on either, and every crossing was below its capture
period (largest 7.32 ns, port clock into the engine clock, against 26.67 ns).

## Port clock

Every port clock path is now rising edge to rising edge. On seed 2 the worst is
the tag check of port B's bridge, from the output register of its EBR:

```
Info: Critical path report for clock '$glbnet$port_clk' (posedge -> posedge):
Info:   clk-to-q  0.74  0.74 Source port_b.bridge.u_buffer.g_wide.g_slice[3].u_block.DOA2
Info:    routing  1.61  2.35 Net port_b.bridge.read_entry[128] (62,22) -> (75,12)
Info:      setup  0.00  5.75 Source port_b.bridge.sample_TRELLIS_FF_Q_28.DI
Info: 1.46 ns logic, 4.29 ns routing
```

On seed 4 the bridge is no longer the worst path. That is the trigger stream's
entry-taken enable, 5.29 ns with five LUTs into the clock enables of its
storage.

## Host clock

The host clock still fails on seed 2 on a half-cycle path, the trace FIFO's
read enable into its EBR, which reads on the falling edge and sits about 50
columns away:

```
Info: Critical path report for clock '$glbnet$host_clk' (posedge -> negedge):
Info:   clk-to-q  0.40  0.40 Source trace_fifo.empty_TRELLIS_FF_Q.Q
Info:    routing  2.91  3.86 Net trace_fifo.read_enable (72,4) -> (22,22)
Info:      setup  0.26  4.12 Source trace_fifo.storage.g_wide.g_slice[1].u_block.CEB
```

The same path passes on seed 4 with 0.04 ns to spare. Setting `READ_LATENCY`
to 2 in the trace FIFO would remove the half cycle in the same way as in the
bridge. That needs one more cycle of read latency in the FIFO, which was not
tried here.

## Utilization, seed 4

| Resource | Used | Available |
|---|---|---|
| LUT (TRELLIS_COMB) | 28,154 | 83,640 |
| FF | 12,254 | 83,640 |
| EBR | 162 | 208 |
| MULT18 | 48 | 156 |
| PLL | 3 | 4 |
| IO | 100 | 365 |

## Placement

![Placement of seed 4](full-2026-12-20-2.png)

`make full-picture` draws seed 1, which did not place, so the picture was
drawn from seed 4 with `flow/placement_png.py` directly, with the colours of
run 1. Both ports' logic sits at the top middle, between the trigger stream
and the trace FIFO, and not near its own side.

## Not done or not checked

- Seeds 1 and 3 have no result, and the committed seed 1 has no bitstream.
- The HeAP run of seed 1 was stopped before its route finished.
- The ODDRX2F handover from the port clock to the edge clock, which nextpnr
  does not time.
- The trace FIFO on a read latency of 2.
- Changes to the host port, the bus crossing and the trace FIFO resets that
  landed in the tree after this run's synthesis are not in it.
