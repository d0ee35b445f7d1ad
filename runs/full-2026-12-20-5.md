# Full-size run 5, 2026-12-20: host clock after the loader pipeline

Three passes of `make full-seeds` on the tree with the floorplan of run 4, the
pipelined loader and host port, the epoch and phase-check changes and the
reworked SDRAM controller, each on all four seeds side by side under the
bounds of `flow/full_pnr.sh`. Yosys 0.69 and nextpnr-0.11.1 with the static
placer. Every seed of every pass left the placer (about 520 iterations), was
routed and packed.

## Cause and fix

The first pass, on the merged branches before 4ea1c8b (seeds 2 and 3 only),
met the host clock on seed 2 (132.96 MHz) and missed it on seed 3
(115.98 MHz). The worst path ran from the SDRAM controller's transfer start
decision through the command mux into the clock enables of the refresh
counters, eight LUT levels. A refresh never coincides with a start or a column
command, so the refresh registers now take the refresh decision alone, with a
simulation assertion that it equals the command decode. The run report also
flagged the phase check's pass and refusal as synchronizer inputs fed through
logic, and both are now registered before they cross.

The second pass, on 153ac08, met every clock on seeds 2 and 1. Seed 3 missed
the port clock on the bridge's start compare, which sat behind the time base's
+1 adder, 3.0 ns of route from the time base at the left edge to port B's
bridge. The compare now takes `time_base == LATENCY - 1`, which is the same
test. Seed 4 missed the host clock on the trace store's running flag, whose
decode was placed by the loader at the top and routed 3.2 ns back to the
controller's refusal logic. The flag now leaves the controller through a
register, and the controller's own logic uses the decode. Both changes are in
3b293d3.

The third pass, on 3b293d3, met every clock on seeds 2 and 3 and missed the
host clock by 0.5 to 0.6 MHz on seeds 1 and 4. Both worst paths stay inside the
SDRAM controller's scheduler, from the transfer start decision into the column
and address registers.

```
seed 4:  ERROR: Max frequency for clock '$glbnet$host_clk': 124.39 MHz (FAIL at 125.00 MHz)
         Source trace_store.controller.start_transfer_LUT4_Z_2_B_TRELLIS_FF_Q.Q
seed 2:  port_timing.reference_sync.meta_TRELLIS_FF_Q at X2/Y45/SLICEA.FF0: data 1.905 ns,
         clock insertion 0.104 ns, sample 4.865 ns after the rising edge, margin 1.532 ns  pass
```

## Clocks

Achieved MHz after routing. The edge clock and the 90 degree host clock drive
only I/O primitives, which nextpnr does not time, so they have no line.

| Pass, seed | host_clk (125) | port_clk (150.01) | engine_clk (37.5) | rgmii_rxc (125) | Result |
|---|---|---|---|---|---|
| 153ac08, 2 | 128.16 | 167.98 | 55.62 | 192.98 | pass |
| 153ac08, 1 | 128.29 | 173.07 | 55.38 | 197.47 | pass |
| 153ac08, 3 | 134.79 | 148.17 | 56.44 | 187.93 | fail, port clock |
| 153ac08, 4 | 124.16 | 171.82 | 56.62 | 183.08 | fail, host clock |
| 3b293d3, 2 | 133.10 | 194.89 | 56.00 | 196.85 | pass |
| 3b293d3, 1 | 124.50 | 193.65 | 55.73 | 216.08 | fail, host clock |
| 3b293d3, 3 | 129.52 | 186.99 | 57.41 | 189.25 | pass |
| 3b293d3, 4 | 124.39 | 198.14 | 55.47 | 194.36 | fail, host clock |

No hold violation was reported on any seed. Every synchronizer met its bound
(the shorter of its two clock periods), the longest being `hold_sync` at
2.16 ns against 8 ns. The phase check's sample point lay 4.72 to 4.87 ns after
the reference's rising edge, with 1.39 to 1.53 ns of margin against the
0.80 ns required. Run 4 had left the host clock at 96.93 to 109.43 MHz on the
same floorplan.

![Placement of 3b293d3, seed 2](full-2026-12-20-5.png)

## Not run or not checked

The first pass ran two seeds only, and its build folder was reused, so only
its log lines above remain. Only the worst path of each clock was read. The
trace store's scheduler was not changed after the third pass, so its paths
stay as the known cause of the misses on seeds 1 and 4.
