# Weald AWG prototype

This repository holds the four-channel segment waveform engine of the Weald
waveform generator ASIC and its prototype on an LFE5U-85F-8 in the 756-ball
package. The engine (`rtl/engine/`) is ASIC source in SystemVerilog. Its
memories, clock gates and divider are generic cells, which the prototype maps
to block RAM, DCCA clock enables and PLL outputs through its own wrapper set
(`rtl/cells/ecp5/`). The prototype (`rtl/proto/`) adds the LVDS DAC ports,
clocking with reference-loss handling, trigger capture, the host port and the
SDRAM trace store.

## Documents

| Document | Contents |
|---|---|
| `doc/engine.rst` | engine behaviour: descriptors, sequencing, crossfade, SECDED, NCO, rows, bridge |
| `doc/interface.rst` | engine and bridge ports, register map, where requests meet |
| `doc/clocking.rst` | clock tree, port synchronization, resets, reference loss, DAC port format |
| `doc/host_protocol.rst` | UDP command protocol, sessions, status broadcast, trace readback |
| `doc/model.rst` | reference model, test-case format |
| `doc/pinplan.rst` | pin and bank plan |
| `doc/floorplan.rst` | floorplan |
| `doc/design_review.rst` | review findings, fixes and the tests that cover them |

## Build and test

The test command, which CI runs through `.ci/run`, is

    make ci

It needs yosys (with `read_slang`), nextpnr-ecp5, ecppack, Verilator, Icarus
Verilog, g++ and Python 3. Other targets:

| Target | What it does |
|---|---|
| `make ci` | lint, model tests, protocol tests, engine against model, synthesis and packing of the whole design |
| `make model` | Murphi model of the host command protocol (needs Debian's rumur, outside CI) |
| `make full` | full-size runs: place and route on four seeds, bitstream, rate run, metrics (outside CI) |

## Status

Figures below name the run in `runs/` that made them.

### Met

### Open

## Known issues
