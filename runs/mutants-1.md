# Planted faults, first runs

`make mutants` runs `flow/mutants.py`, which copies the tracked tree once for each row of
`tests/mutants/table.tsv` and once for each check, plants the row's fault in its copy and runs the
row's check there, all side by side. A check counts only if it first passes on the unplanted copy,
and an engine fault counts only if its copy still passes the engine lint, so a fault that breaks the
build is never taken as caught.

The first run in a clean clone (commit c58a59c) found row 1 (`BRIDGE_ROWS` from 512 to 513 in
`rtl/engine/awg_pkg.sv`) does not build: the bridge's read address is then one bit wider than the
value assigned to it, and the engine lint stops on the width warning. It left the table as the rules
allow, and rows 4 to 6 were drawn from the engine source with new seeds. Rows 4 (a wider lane array
in `awg_nco.sv`) and 5 (check bit 8 of a 7-bit vector in `awg_pkg.sv`) do not build either, for the
same kind of reason, and left the table too.

| Row | Fault | Check | Result |
|---|---|---|---|
| 1 | `BRIDGE_ROWS` 512 to 513 | test-engine | does not build, removed |
| 2 | `first && second` to `first \|\| second` in the event merge | test-engine | caught |
| 3 | host_clk_90 constrained to 12.5 MHz | check-constraints | caught |
| 4 | lane multiples `[3:0]` to `[4:0]` in the NCO | test-engine | does not build, removed |
| 5 | `check[7]` to `check[8]` in the SECDED encoder | test-engine | does not build, removed |
| 6 | `b_used_r && corrected` to `\|\|` in the fetch | test-engine | caught |

Row 6 is caught by the corrected-error counters the harness reads at the end of each case
(`crossfades: corrected of 0x00008: data expected 0x0 got 0xd`), row 2 by the error counters of the
ECC cases. The table now holds rows 2, 3 and 6, one of them in the constraints.
