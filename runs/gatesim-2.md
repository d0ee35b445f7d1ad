# Gate-level smoke test, second runs

The first runs stopped because no DP16KD model fitted the netlist. The project's EBR model in
`tb/primitives/ecp5_memory.sv` now covers every data width (1, 2, 4, 9, 18 and the 36-bit
pseudo-dual-port use of DP16KD), loads INITVAL in the layout yosys writes (sixteen 18-bit words
to a row, each in a 20-bit field), and has the three write modes, both register modes, CSDECODE,
synchronous and asynchronous output reset, and every pin inversion parameter (`*MUX`), `WID`,
`INIT_DATA` and `GSR`. PDPW16KD is now the 36-bit mode of the same model under its own pin names,
so it takes INITVAL as well and `prepare_netlist.py` is gone. The netlist is read with
`write_verilog -noattr` and used as it is.

## EBR model test

`make test-ebr` runs `tb/gatesim/tb_ebr.sv` under Icarus and Verilator. It drives random traffic
through both ports of one block for each pairing of widths (1/1, 2/2, 4/4, 9/9, 18/18, 36/36,
36/18, 18/9, 9/4, 4/1), for READBEFOREWRITE, WRITETHROUGH and OUTREG, and checks every read
against a bit array. It also checks INITVAL rows 00 and 3F as 18- and 9-bit words, the output
register, both reset modes, CSDECODE, PDPW16KD with an inverted read clock, and the NCO table.
For the table, `awg_cell_rom_nco` is mapped by `synth_ecp5` alone (two 9-bit DP16KD with the
table in INITVAL), and both read ports are compared at all 2,048 addresses with the table that
`rtl/engine/gen_nco_rom.py` writes. A copy of the model that packs INITVAL without the two spare
bits of each field must fail, and does (5 checks fail). `make gatesim` runs this test first.

```
PASS icarus, 21 passed, 0 failed
PASS verilator, 21 passed, 0 failed
PASS planted INITVAL layout caught: 5 checks failed
3 passed, 0 failed
```

## Runs

Other units were changing `rtl/` during this work, so the netlist and the RTL bench were taken
from one copy of the working tree, synthesized with the `make full-synth` script into that
copy's own build folder and never into `build/full`. The netlist holds 25,447 LUT4, 15,825
TRELLIS_FF, 3,402 CCU2C, 116 DP16KD, 43 PDPW16KD and 48 MULT18X18D. Verilator 5.046 throughout,
on a busy machine (load about 20).

| Run | EBR model | Build | Run | Result |
|---|---|---|---|---|
| synthesis | | 308 s | | |
| bench on the RTL | new | 72 s | 8 s, 255 µs simulated | 14 passed, 0 failed |
| netlist | new, first version | about 10 min | 226 s, stopped at 3,000 µs | 4 passed, 2 failed |
| netlist | new, fixed | about 10 min | 17 s, 255 µs simulated | 14 passed, 0 failed |
| netlist, one code flipped in the expectation | new, fixed | | 16 s | 13 passed, 1 failed |

The passing run locks on the reference at 136 µs, answers the ping, reads the identity register
after three busy answers, loads the case in 15 write commands and matches all 272 samples on
both ports:

```
PASS identity read over the host port once the engine runs at 152.6 us
PASS 150 set-up writes in 15 commands, 0 not ok at 249.0 us
PASS every sample compared (272 and 272 of 272) at 255.5 us
PASS samples match the model (0 and 0 mismatches) at 255.5 us
finished at 255.5 us, 14 passed, 0 failed
```

With the expectation changed at time 141 the same netlist fails on that sample alone:
`MISMATCH port A time 141: channels 0, 1 are 001e 047e, expected 001e 047f`.

## Cause of the failed netlist run

With the first version of the model the ping was answered, but the first register read got a
frame that the bench could not parse, and the host port never answered again. yosys maps the
loader's saved-response memory to DP16KD in 36-bit mode with WEA and CEA tied high and the write
enable on the byte enables (ADA3:0). The model counted every cycle on port A as a write, so each
read of word 0 collided with an empty write to word 0 and came out unknown, which Verilator turns
into a fixed value. A write with every byte enable low is now no write and collides with
nothing. The traffic test did not see it, because it turned every such cycle into an idle one on
port B. It now keeps them, and the old model fails it under Icarus
(`ebr 36/36 NORMAL OUTREG: port B reads xxxxxxxxx, expected 0e7380000 at cycle 49`).

## Not checked

The netlist in `build/full` was not simulated. `make gatesim` takes it by default and takes
another with `GATESIM_JSON=`. Only one case was run on the netlist, and Icarus was not tried on
it. The model assumes that the 1-, 2- and 4-bit modes use the low data pins and pack bits 7:0 of
each byte from the low end, as yosys wires and initializes them. No inferred narrow block in this
netlist has contents, so that assumption is not tested against anything outside the model.
`ASYNC_RESET_RELEASE` and `GSR` are accepted and ignored, and `INIT_DATA` `"DYNAMIC"` is loaded
like `"STATIC"`. A read of bits that the other port writes at the same edge stays unknown, which
is an assumption about the silicon.
