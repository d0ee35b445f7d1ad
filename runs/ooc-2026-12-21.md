# Out-of-context timing on 22b126c

`make ooc-engine`, `make ooc-port` and `make ooc-host-seeds` on commit 22b126c,
the tree of the full-size runs of release 1.0, with yosys 0.69 and
nextpnr-0.11.1 (static placer). Each unit is timed a third or more above its
clock, because the full device takes that back.

## Results

| Unit | Clock, target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| engine (`awg_engine`, block RAM bound by the floorplan) | clk, 50 MHz | 56.76 | | | |
| port logic (`flow/ooc_port.sv`) | port_clk, 200 MHz | 241.90 | | | |
| host port with trace store (`tb/host/ooc_host.sv`) | host_clk, 166 MHz | 169.38 | 159.29 | 165.70 | 160.67 |
| same | rgmii_rxc, 166 MHz | 182.85 | 202.72 | 205.55 | 196.08 |

The engine and the port logic meet their margins. The port logic went from
203.25 MHz (`runs/ooc-port-2026-12-20-2.md`) to 241.90 MHz once the bridge's
start compare stopped going through the time base's +1 adder. The host clock's
logic with the trace store went from 151.17, 166.67, 155.52 and 142.61 MHz
(`runs/ooc-host-2.md`, 86f5cfd) to the figures above, after the refresh
registers left the command mux and the running flag was registered. It meets
166 MHz on seed 1 only.

## Cause of the host-clock misses

On seeds 2 and 4 the worst path runs inside the SDRAM controller, from the
write-hold and overflow flags through the transfer start decision and the
command and address mux into the SDRAM address pin registers, eight logic
steps in 6.2 to 6.3 ns. The same scheduler holds the worst host-clock path of
the full-device seeds that miss (`runs/full-2026-12-20-5.md`). The fix is to
decide the next transfer a cycle ahead, from registered flags, which was not
done in this release.

```
seed 2: 6.28 ns g_store.trace_store.controller.hold_writes_reg -> g_store.trace_store.controller.sdram_a[1]_reg, 8 logic steps
seed 4: 6.22 ns g_store.trace_store.controller.write_overflow_reg -> g_store.trace_store.controller.sdram_a[5]_reg, 8 logic steps
```

## Not run or not checked

The engine and the port logic ran on seed 1 only. The host build leaves out
the bus crossing's host side, the clock sequencer and the status synchronizers,
and uses single-edge stand-ins for the RGMII DDR registers (`runs/ooc-host-2.md`).
