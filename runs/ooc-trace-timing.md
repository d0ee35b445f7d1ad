# Trace store out of context at 166 MHz: met on four seeds

Run with `make ooc-trace` (seed 1) and `make ooc-trace TRACE_SEED=2` to `4`, the host clock of
`awg_trace` (packer and SDRAM controller with its write buffer) constrained to 166 MHz, a third
above 125 MHz. The pin layer (`awg_sdram_pins`) is not in these figures, because nextpnr places
I/O registers only on constrained pins, and neither is the trace FIFO.

The first build reached 150.7 MHz. Its worst path ran from the registers of the scheduler
through the decision to start a write (buffer level, bank timer of the chosen bank, gap since the
last activate, refresh state) into the adder of the write buffer level, 6.64 ns with 4.35 ns of
routing. We registered every term of a start (enough words, gap reached, refresh due, refresh
done) and worked out both outcomes of the level before the start chose one. The path then moved
into the packer, whose word flag went through the pad logic into that same adder, so the packer
got an output register. The bank timers went next: transfers start at least 8 cycles apart, so
only the bank of the last transfer can still be busy, and one compare against it with a gap flag
replaced four timers and their multiplexer. Two packer paths followed. The record shift is the
low bits of the held count whenever a record arrives, so it no longer waits for the word logic,
and the packet boundary became a registered flag instead of an 8-bit compare. `make test-trace`
passed after each step.

| Step | Seed 1 | Seeds 2, 3, 4 |
|---|---|---|
| first build | 150.7 MHz | not run |
| start terms registered, level outcomes early | 135.2 MHz | not run |
| packer output register | 172.2 MHz | 163.0 (fail), 170.6, 179.7 |
| last-bank compare in place of the bank timers | 181.6 MHz | 174.9, 165.1 (fail), 171.3 |
| record shift from the held count | 179.7 MHz | 195.7, 156.0 (fail), 179.4 |
| packet boundary flag (final) | 182.5 MHz | 181.4, 191.2, 182.7 |

```
Info: Max frequency for clock 'clk': 182.45 MHz (PASS at 166.00 MHz)
Info:     Total LUT4s:      1033/83640     1%
Info:      Total DFFs:       451/83640     0%
Info: 	              DP16KD:       1/    208     0%
```

The final worst path (seed 1, 5.48 ns, 1.48 ns logic and 4.01 ns routing) runs from a readback
register through the command choice into the clock enable of the command registers. The worst
of the four seeds is 181.4 MHz, 9 % above the target.

Resources of `awg_trace` from yosys: 799 LUT4, 117 CCU2C, 451 flip-flops and one PDPW16KD (the
512-word write buffer). The pin layer adds 57 ODDRX1F, 32 IDDRX1F, 32 bidirectional buffers and one
flip-flop, and the trace FIFO two EBR.

Not checked here: the paths from the controller to the I/O registers and the DQ enables to the
pads, which only the full placement with the pin constraints times, and the I/O budget of
`doc/trace.rst`, which rests on assumed figures.
