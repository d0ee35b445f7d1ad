# Gate-level smoke test, first runs

`make gatesim` takes the `synth_ecp5` netlist of the whole top, writes it as Verilog with
`write_verilog -noattr`, and simulates it under Verilator 5.046 (`--binary --timing`) with the bench
of `tb/gatesim/`. The bench drives the netlist through its pins only: it powers up, waits for the
ports to lock on the reference, learns the session with a ping, polls the identity register, loads
`tests/cases/engine/one_word_back_to_back.case` as UDP write commands on the RGMII pins (150 words in
15 commands), triggers the case and compares both DAC ports with the model's `.expect` file through
`tb/top/dac_receiver.sv`. It reads only the time base and the port clock inside the netlist.
`make gatesim-rtl` runs the same bench on the RTL, so that a bench fault can be told from a netlist
fault.

The netlist is not simulated yet, because no DP16KD model fits it. The target fails.

## Models

| Cells in the netlist | Count | Model |
|---|---|---|
| LUT4, TRELLIS_FF, CCU2C | 25,527, 15,439, 3,350 | `cells_sim.v`, in place |
| EHXPLLL, CLKDIVF, ECLKSYNCB, ECLKBRIDGECS, ODDRX2F, ODDRX1F, IDDRX1F, TRELLIS_IO | 3, 1, 1, 1, 20, 63, 38, 33 | `tb/primitives/ecp5_clocking.sv` |
| PDPW16KD | 43, and 4 in each of the two bridges | `tb/primitives/ecp5_memory.sv`, after `prepare_netlist.py` takes off the all-zero INITVAL and INIT_DATA parameters, which the model does not declare |
| MULT18X18D | 48, no registers | `tb/gatesim/ecp5_multiplier.sv` |
| DP16KD | 116 | none fits (below) |

## Runs

The netlist came from the synthesis script of `make full-synth`, run into `build/gatesim/synth`
(5 min 1 s) because `build/full` was in use by place-and-route runs. Writing and preparing the
netlist took 6 s.

| Run | DP16KD model | Build | Run | Result |
|---|---|---|---|---|
| bench on the RTL | project model | 49 s | 7 s, 243 µs simulated | 14 passed, 0 failed |
| bench on the RTL, one code flipped in the expectation | project model | | 9 s | 13 passed, 1 failed |
| netlist | `cells_sim.v` | 8 min 51 s | 13 s, 336 µs simulated | 3 passed, 1 failed |
| netlist | project model | 17 s, stops in elaboration | | does not build |

With the installed model the netlist powers up and locks on the reference at 136 µs, as the RTL
does, and the host port sends its two status broadcasts with a good FCS. The ping is never
answered:

```
PASS ports on the reference after power-up at 136.2 us
FAIL ping answered, session 0, next number 0 (2 frames from the port, 0 with a bad FCS) at 336.2 us
```

The cause is that DP16KD in `cells_sim.v` is a parameter list without a body. The host port's
receive frame FIFO is two DP16KD blocks that yosys infers in 4-bit mode, so every received frame
reads back as nothing. The waveform banks and the NCO table would be empty as well. We moved the
project's models ahead of `cells_sim.v`, so that Verilator keeps the project's DP16KD, and the
build now stops in elaboration:

```
%Error-PINNOTFOUND: build/gatesim/awg_top.v:108590:6: Parameter not found: 'ADB12MUX'
```

The project's model serves the wrappers' 9- and 18-bit blocks and has no contents. The netlist
holds 96 waveform blocks in 18-bit mode with the ADA0MUX to WEBMUX, WID and INIT_DATA parameters,
16 NCO table blocks in 9-bit mode whose table is in INITVAL, with READBEFOREWRITE and an
asynchronous reset, and 4 blocks that yosys infers for the host port (two 4-bit blocks of the receive
frame FIFO and two 36-bit blocks of the loader). A DP16KD model for
the netlist needs every data width from 1 to 18 bits, INITVAL in the layout that yosys writes,
the write modes and the reset modes, and it must accept the routing parameters. That model is
the open item. It belongs with the EBR models in `tb/primitives/ecp5_memory.sv`.

## Not checked

No sample of the case has been compared at gate level, and the wrong-expectation check was seen to
fail only on the RTL (`MISMATCH port A time 278: channels 0, 1 are 0000 0000, expected 0001
0000`). Icarus was not tried on the netlist. The runs used the working tree while other changes were
landing. The netlist came from `build/gatesim/synth` and not from `build/full`.
