# Host port out of context at 166 MHz: receive clock met, host clock not

Run with `make ooc-host` (seed 1) and the same netlist on seeds 2 to 4, both clocks of
`awg_host_core` constrained to 166 MHz, a third above the 125 MHz host and RGMII receive clocks.
The core stops at the RGMII pin registers, because IDDRX1F and ODDRX1F cannot be placed out of
context, so the pin layer (`awg_rgmii`) is not in these figures.

The first build failed both clocks. Every long path was a compare or an adder whose result
steered a wide register group in the same cycle: the frame FIFO's room and empty flag through a
gray-to-binary chain, the receive filter's 11-bit position compares, the loader's range and
sequence compares, and the block RAM outputs straight into the payload mux. We moved each compare
a cycle ahead of its use (FIFO room, write address and read flag registered, the UDP lengths
derived at byte 40, a one-hot byte position in the receive filter with the header compare a cycle
late, header, range and trace checks in their own loader states, burst counters that count down,
both RAMs read through an output register, millisecond and broadcast ticks registered). The frame
tests passed after each step.

| Step (seed 1, after routing) | receive_clk | host_clk |
|---|---|---|
| first build | 117.4 MHz | 115.2 MHz |
| FIFO room and read address registered | 160.2 MHz | 119.2 MHz |
| transmit index and FIFO write address registered | 157.9 MHz | 124.0 MHz |
| loader length and range checks split into states | 159.1 MHz | 133.9 MHz |
| one-hot receive position, header compare a cycle late | 205.3 MHz | 133.6 MHz |
| RAM output registers | 205.9 MHz | 150.9 MHz |
| ticks registered (final) | 193.8 MHz | 141.0 MHz |

The final netlist on four seeds:

| Seed | receive_clk | host_clk |
|---|---|---|
| 1 | 193.8 MHz | 141.0 MHz |
| 2 | 193.5 MHz | 146.9 MHz |
| 3 | 207.7 MHz | 146.2 MHz |
| 4 | 198.4 MHz | 154.6 MHz |

```
ERROR: Max frequency for clock    'host_clk': 141.02 MHz (FAIL at 166.00 MHz)
Info: 	          TRELLIS_FF:    2736/  83640     3%
Info: 	        TRELLIS_COMB:    4644/  83640     5%
Info: 	              DP16KD:       4/    208     1%
```

The host clock still misses 166 MHz by 11 to 25 MHz, and nextpnr exits with an error, so
`make ooc-host` fails. The worst path now runs from the loader's job state through the transmit
job selection (broadcast, response, trace end, trace data) into the 48-bit MAC, IP, port and
header registers. It has five logic levels, and most of its 7.1 ns is routing of 1.3 to 1.7 ns a
net, because the selection fans out to about 150 registers. The next step is to register the
chosen job a cycle before the descriptor is loaded, with the choice dropped when a burst is
cancelled or a job has just finished. That was not done in this run. The core meets the 125 MHz
host clock on all four seeds with at least 12% margin.

Resource use is 4,644 LUTs (including carry halves) against the 4,500 of the unit's estimate, with
2,736 flip-flops and 4 EBR (two for the 4 KB frame FIFO, one each for the saved response and the
two-packet trace buffer). Cross-clock paths between `host_clk` and `receive_clk` are reported
without a requirement and were not bounded here.
