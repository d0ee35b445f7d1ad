# Full-size run 1, 2026-12-20

`make full-seeds` on the whole design (engine, ECP5 wrapper set and the
prototype top), Yosys 0.69 with `read_slang` and `synth_ecp5 -nowidelut`, then
nextpnr-0.11.1 with the static placer on seeds 1 to 4 side by side, and
`ecppack`. This run used the earlier `constraints/timing.lpf`, which held only
the pin clocks, so every internal clock target was derived by nextpnr from the
PLL and divider settings. The targets were the same (37.5, 125 and 150 MHz).

## Synthesis

The first synthesis lost 96 of the engine's EBR. `read_slang` took the DP16KD
declaration cut from the installed models for an empty module and dropped every
instance, which showed as 6,912 `is used but has no driver` warnings and only
16 DP16KD (the NCO tables, inferred). Naming DP16KD with `--blackboxed-module`
fixed it.

| Synthesis | DP16KD | PDPW16KD | LUT4 | TRELLIS_FF |
|---|---|---|---|---|
| before the fix | 16 | 50 | 16,244 | 9,952 |
| after the fix | 112 | 50 | 21,531 | 12,267 |

## Utilization, seed 1

| Resource | Used | Available |
|---|---|---|
| LUT (TRELLIS_COMB) | 28,156 | 83,640 |
| FF | 12,498 | 83,640 |
| EBR | 162 | 208 |
| MULT18 | 48 | 156 |
| PLL | 3 | 4 |
| IO | 100 | 365 |

## Clocks

| Clock | Target | Seed 1 | Seed 2 | Seed 4 |
|---|---|---|---|---|
| engine_clk | 37.50 MHz | 55.43 | 45.13 | 49.23 |
| port_clk | 150.01 MHz | 118.40 fail | 136.91 fail | 128.11 fail |
| host_clk | 125.00 MHz | 53.33 fail | 66.85 fail | 59.46 fail |
| ref_clk_p | 150.01 MHz | 736.92 | 882.61 | 882.61 |

Seed 3 had not finished routing when this record was written. No hold
violation was reported on seed 1, and every crossing's routed delay was below
the capture period (largest 6.99 ns, port clock into the engine clock, against
26.66 ns).

The engine closes with 8.6 ns to spare on seed 1. Its critical path is the
boundary decision of channel 0, from the decision copy through SECDED and the
successor select into the issue register:

```
Info:   clk-to-q  4.26  4.26 Source engine.g_channel[0].u_sequencer.g_copy[0].u_decision.g_wide.g_slice[1].u_block.DOB1
Info:      logic  0.18  5.60 Source engine.g_channel[0].u_path.u_fetch.u_corrected.owed_...
Info:      setup  0.00 18.04 Source engine.g_channel[0].u_sequencer.issue_now_..._TRELLIS_FF_DI.DI
Info: 6.96 ns logic, 11.08 ns routing
```

Both failing clocks fail on half-cycle paths into EBR. The ECP5 wrapper of the
dual-clock SRAM now runs its read port with `CLKRMUX = "INV"` and `REGMODE =
"OUTREG"`, so the read address is taken on the falling edge. On the host clock
the trace FIFO drove the read enable from its empty compare, 9.38 ns against a
4 ns half period. On the port clock Yosys merged the two bridges' identical read
address registers (both ports share one time base), and one register reached
the port B bridge across the die:

```
Info:   clk-to-q  0.40  0.40 Source port_b.bridge.read_address_TRELLIS_FF_Q_1.Q
Info:    routing  3.65  4.05 Net port_a.bridge.read_address[2] (38,9) -> (98,22)
Info:      setup  0.17  4.22 Source port_b.bridge.u_buffer.g_wide.g_slice[0].u_block.ADB7
```

The trace FIFO now registers its empty flag, so its enable path is one LUT. The
port clock needs either a rising-edge read port in the wrapper (the bridge
already registers the read word before its check) or one address register per
bridge that synthesis does not merge. Neither is in this run.

## Placement

![Placement of seed 1](full-2026-12-20-1.png)

The picture is drawn by `flow/placement_png.py` from the routed netlist, one
dot per tile in the colour of the last cell placed there: channels 0 to 3 red,
orange, blue and cyan, shared engine grey, port A magenta, port B green, trigger
stream brown, bus crossing black, clocking unit yellow, trace FIFO purple. Row 0
is the top edge. No region constraints were used. The placer mixed the channels
over the upper two thirds of the die, with channels 0 and 2 to the left and
1 and 3 to the right, rather than one pair per port side.

## Not done or not checked

- Seed 3 result, and all four seeds with the current `timing.lpf` and the
  trace FIFO fix.
- The ODDRX2F handover from the port clock to the edge clock, which nextpnr does
  not time.
- Hardware behaviour of the bridge select, STOP, CLKDIVF reset and ALIGNWD.
