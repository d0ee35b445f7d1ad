# Clock-tree proof: DCCA domains, cross-clock paths and hold

Run with `make proof-clocktree`, designs `proofs/clocktree/clock_relations.v` and `hold_skew.v`.

A DCCA output is a clock domain of its own. nextpnr copies the constraint (`Derived frequency constraint
of 37.5 MHz for net channel_clock`) but does not time paths between the engine clock and its gated copy
as one domain. They are listed as cross-domain paths with a delay and no requirement, so the engine's
clock gates must map to flip-flop clock enables on the engine clock, not to DCCA, if those paths are to
be checked.

Every path between two clock nets is reported the same way, related or not. Two CLKDIVF outputs of one
PLL_REF output (`X0/Y46/CLKDIV0` and `X0/Y46/CLKDIV1`, through ECLKSYNC0_BK7 and ECLKSYNC1_BK7) and
the unrelated PLL_REF 37.5 MHz and PLL_HOST 125 MHz clocks both appear only as `Max delay` lines. We
built each crossing longer than the capture period, and nextpnr still reports PASS and exits 0, so
cross-clock paths are unconstrained and `--ignore-rel-clk` changes nothing in the report. A bound on a
crossing needs its own check on the `Max delay` lines or on the `critical_paths` of `--report`.

| Crossing | Capture period | Reported |
|---|---|---|
| port_a to port_b (related, 150 MHz) | 6.67 ns | `Max delay posedge $glbnet$port_a -> posedge $glbnet$port_b : 15.40 ns`, no failure |
| engine to host (unrelated) | 8.00 ns | `Max delay posedge $glbnet$ref_engine -> posedge $glbnet$host_clock: 13.84 ns`, no failure |
| engine to gated engine | 26.7 ns | `Max delay posedge $glbnet$ref_engine -> posedge channel_clock : 6.67 ns` |
| gated engine to engine | 26.7 ns | `Max delay posedge channel_clock -> posedge $glbnet$ref_engine: 6.51 ns` |

nextpnr checks hold but prints it only when a path fails. On the global network it models no clock
skew and none of our designs showed a hold line. With `--no-promote-globals` and seed 1, `hold_skew`
fails with an error and exit status 1:

```
Info: 1 Hold/min time violations (showing 10 worst paths):
ERROR: Hold/min time violation for clock 'posedge osc_25m$TRELLIS_IO_IN':
Info:   clk-skew -0.52 -0.52 Net osc_25m$TRELLIS_IO_IN (21,5) -> (20,5)
Info:   clk-to-q  0.33 -0.19 Source a_TRELLIS_FF_Q_9.Q
Info:    routing  0.39  0.20 Net a[8] (21,5) -> (20,5)
Info:       hold -0.23 -0.03 Source b_TRELLIS_FF_Q_7.M
```

The same design on the global network (`hold_skew_global`) passes with no hold or skew line. The
failing case depends on placement. Renaming the registers moved the flip-flops and seeds 2 to 12 of
that version showed no failure, so `hold_skew` keeps its short register names. A clean release log
has no hold line at all, so a release check must look for its absence, not for a pass line.

Not checked: hold on IOLOGIC gearbox inputs (the ECLK to SCLK handover is not in nextpnr's model).
