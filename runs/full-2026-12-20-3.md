# Full-size run 3, 2026-12-20

The whole design with the host port and trace store wired in, the descriptor
full copy halved, the trace FIFO reading through the block's output register
and the host-port bus split registered. Yosys 0.69 (`read_slang`,
`synth_ecp5 -nowidelut`) and nextpnr-0.11.1 with the static placer, seeds 1 to
4 side by side, through `flow/full_pnr.sh` and `flow/full_report.py`. The tree
was commit b7ec52a with the host-port and trace FIFO changes that the next
commit lands.

## Cause and fix

Once the host port and trace store joined the top, the host clock fell to 91
to 98 MHz on seed 4. Two causes showed in turn. First, the trace FIFO read its
block RAM on the falling edge, with the packer's combinational read 50 columns
away, which left half a host cycle. The FIFO now fetches ahead through the
block's output register into a four-entry buffer, so nothing outside the FIFO
reaches the block RAM. Second, the host-port register decode sat between the
loader's bus registers and a clock enable across the die (10.5 ns, 8.5 ns of it
routing). That split is now registered on both sides.

| Run | host_clk | port_clk | engine_clk |
|---|---|---|---|
| seed 4, before both fixes | 98.56 fail | 186.32 | 48.48 |
| seed 4, FIFO fix only | 95.26 fail | 159.85 | 48.21 |
| seed 2, both fixes | 107.87 fail | 163.45 | 55.66 |

The host clock still fails. Its worst path now stays inside the loader, from
its burst and result state through about 13 LUT levels into a counter's carry
chain (2.56 ns logic, 6.72 ns routing), so the loader's handshake and
next-state logic is too deep for 8 ns.

```
Info:   clk-to-q  0.40  0.40 Source host_port.host.core.loader.burst_start_...
Info:    routing  0.64  8.04 Net host_port.take_LUT4_Z_D_TRELLIS_FF_Q_1_CE_..._LUT4_C_Z[2] (63,73) -> (61,73)
Info:      setup  0.00  9.27 Source host_port.host.core.loader.result_length_..._CCU2C_S1...
Info: 2.56 ns logic, 6.72 ns routing
```

## Seeds

Only seed 2 finished. Seeds 1, 3 and 4 stalled in the static placer with a
block RAM overlap of 15.1%, 22.6% and 17.6% for over 9,000 iterations and were
stopped, so they have no result and no report.

```
Info: overlap: COMB=0.9%, FF=0.0%, RAM=17.6%, MUL=0.0%      (seed 4)
```

The committed seed in `mk/proto.mk` is now 2, because seed 1 does not place.

## Utilization, seed 2

| Resource | Used | Available |
|---|---|---|
| LUT | 34,034 | 83,640 |
| FF | 16,064 | 83,640 |
| EBR | 159 | 208 |
| MULT18 | 48 | 156 |
| PLL | 3 | 4 |
| IO | 100 | 365 |

## Clocks, seed 2

| Clock | Target MHz | Achieved MHz | Result |
|---|---|---|---|
| engine_clk | 37.50 | 55.66 | pass |
| port_clk | 150.01 | 163.45 | pass |
| host_clk | 125.00 | 107.87 | fail |
| rgmii_rxc | 125.00 | 143.68 | pass |
| ref_clk_p | 150.01 | 768.64 | pass |

No hold violation was reported. Every crossing's routed delay is below the
period of its capture clock, the closest being 5.68 ns from the host clock
into the port clock against 6.67 ns. The engine's critical path is the
channel 3 full copy through SECDED into the loop stack, 17.97 ns (7.47 ns
logic, 10.50 ns routing). Because the host clock fails, the flow stops before
`ecppack` and no bitstream was written in this run. Run 2's seed 4 was the last
one that packed.

![Placement of seed 2](full-2026-12-20-3.png)

## Not run or not checked

Seeds 1, 3 and 4 gave no result. Only the worst path of each clock was read,
because nextpnr prints one per clock.
