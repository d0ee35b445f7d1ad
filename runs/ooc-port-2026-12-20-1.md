# Out-of-context port run, 2026-12-20

`make ooc-port` synthesizes one DAC port (port-domain time base, bridge read
side, gearbox and serializers) under `flow/ooc_port.sv`, with the real clock
tree and pins of port A, and routes it with the port clock tightened from
150 MHz to 200 MHz (`FREQUENCY NET "port_clk" 200 MHZ`). The row and control
inputs come from shift registers fed by a pin, so nothing folds to a constant.
nextpnr-0.11.1, seed 1, static placer.

The first run failed at 138.5 MHz, below even the 150 MHz the port clock needs.
The path ran from the bridge memory straight into the tag check:

```
Info:   clk-to-q  4.10  4.10 Source port.bridge.u_buffer.g_wide.g_slice[2].u_block.DOA9
Info:    routing  1.19  5.29 Net port.bridge.read_entry[99] (64,46) -> (62,47)
...
Info:      setup  0.00  7.22 Source port.bridge.sample_TRELLIS_FF_Q.DI
Info: 4.64 ns logic, 2.58 ns routing
```

The EBR runs without its output register, so its 4.1 ns clock-to-output leaves
only 2.6 ns for the tag compare and the lane select. The bridge now registers
the read word before the check (its read-side delay of two port cycles is
unchanged, because the address is formed a cycle earlier), and the second run
passes. Its worst path is the bridge's look-ahead time and start check, a
carry chain and three LUTs:

```
Info:      logic  0.18  4.47 Source port.bridge.checking_LUT4_Z.F
Info:      setup  0.00  4.59 Source port.bridge.started_TRELLIS_FF_Q.DI
Info: Max frequency for clock   '$glbnet$port_clk': 217.96 MHz (PASS at 200.00 MHz)
```

| Run | Bridge read | Port clock achieved | Target | Result |
|---|---|---|---|---|
| 1 | memory output into the tag check | 138.50 MHz | 200 MHz | fail |
| 2 | memory output registered first | 217.96 MHz | 200 MHz | pass |

Run 2 used 182 LUTs, 392 flip-flops and 4 EBR. Hold showed no violation, and
the crossings into the port clock were 0.92 ns from the engine clock and 2.41 ns
from the host clock.

Not checked: the ODDRX2F handover from the port clock to the edge clock (not in
nextpnr's timing model), other seeds, and the port logic inside the full design,
which `runs/full-2026-12-20-1.md` covers at 150 MHz.
