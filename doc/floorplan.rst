Floorplan
=========

The prototype is placed on the LFE5U-85F by nextpnr's static placer without
region constraints. Only the clock primitives and the I/O are at fixed sites,
and everything else goes where the placer puts it. This document gives those
fixed sites and the placement as built in the full-size run of
``runs/full-2026-12-20-1.md`` (seed 1). Coordinates are nextpnr tile columns
(X, 0 to 126, left to right) and rows (Y, 0 to 95, top to bottom).

Fixed sites
-----------

The clock tree follows the proofs in ``proofs/clocktree/``. PLL_REF sits next
to the reference pin, and PLL_LOC is pinned to the lower left by a ``BEL``
attribute in ``rtl/proto/awg_clock_tree.sv``, because the left edge-clock
bridge only takes the PLLs of its own side.

==================  ======================  ==============================================
Primitive           Site                    Placed by
==================  ======================  ==============================================
PLL_REF             X1/Y4/EHXPLL_UL         dedicated input of the reference pin (C5)
PLL_LOC             X2/Y94/EHXPLL_LL        ``BEL`` attribute
PLL_HOST            X125/Y4/EHXPLL_UR       dedicated input of the oscillator pin (A18)
ECLKBRIDGECS        X0/Y46/ECLKBRIDGECS1    nextpnr, the only bridge both PLLs reach
ECLKSYNCB           X0/Y46/BRGECLKSYNC1     nextpnr, after the bridge
CLKDIVF             X126/Y46/CLKDIV1        nextpnr, on the right edge clock
==================  ======================  ==============================================

The pins are set by ``constraints/pins.lpf``. DAC port A, the reference and the
trigger are in bank 7 (left, upper), DAC port B in bank 2 (right, upper), the
RGMII, MDIO, oscillator, reset and LEDs at the top, and the SDRAM at the bottom
and the lower right. The serializers and the trigger's input register are in
the IOLOGIC of their pins.

Placement as built
------------------

The table gives, for each unit, the number of placed cells, their mean tile and
the columns and rows they span. ``flow/placement_png.py`` prints it and draws
the picture in the run record.

================  ======  ===========  =========  =======
Unit              Cells   Centre X,Y   Columns    Rows
================  ======  ===========  =========  =======
channel 0         8,271   35,35        4-93       2-84
channel 1         8,261   77,28        10-117     2-84
channel 2         7,940   49,27        8-118      2-71
channel 3         7,944   93,32        4-124      2-84
engine, shared    4,838   69,21        19-116     2-54
port A            378     31,11        8-71       4-32
port B            452     47,8         8-98       3-38
trigger stream    485     33,4         26-52      2-45
bus crossing      439     74,29        64-86      15-37
clocking unit     227     49,3         0-126      2-94
trace FIFO        103     45,3         41-107     2-22
================  ======  ===========  =========  =======

The engine fills the upper two thirds of the die. Channels 0 and 2 lean to the
left and channels 1 and 3 to the right, so each side holds one channel of each
port, and their EBR columns are shared out the same way. The port logic sits
near the top left, close to the trigger pin and port A, and port B's bridge
reads its rows across the die. That long path is the one that fails the port
clock in run 1, together with the half-cycle read of the EBR wrapper.

Region constraints
------------------

None are used. The engine closes at 37.5 MHz without them (18.0 ns of
26.7 ns on seed 1), and nextpnr-ecp5 sets regions only from a Python script run
before placement, which the flow does not have. If the port clock still fails
once the bridge read no longer takes a half cycle, the first region to try is
channels 2 and 3 with the port B bridge on the right half, next to bank 2.
