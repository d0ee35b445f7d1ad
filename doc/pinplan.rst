Pin and bank plan
=================

The prototype uses the LFE5U-85F-8 in the 756-ball package. The two DAC ports sit on the left and
right sides at 2.5 V, because true LVDS outputs exist only there, and the readout inputs take bank 6
on the lower left at 2.5 V. The host port, oscillator, reset and status pins use the top, and the
SDRAM uses the bottom and the lower right at 3.3 V. Every pin site,
bank and pin function is read from the Trellis database
(``/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json``), and ``constraints/pins.lpf`` is
generated from it by ``flow/pinplan.py``.

Banks
-----

The counts below are printed by ``python3 flow/pinplan.py`` (run record ``runs/clocktree-pincheck.md``).

====  =====================  ==========  ====  ====  ====  ===============================================
Bank  Side                   VCCIO       Pins  Used  Free  Contents
====  =====================  ==========  ====  ====  ====  ===============================================
0     top                    3.3 V       56    15    41    RGMII receive and transmit, PHY management
1     top                    3.3 V       48    6     42    oscillator, reset and status
2     right, upper           2.5 V       48    20    28    DAC port B
3     right, lower           3.3 V       64    33    31    SDRAM
4     bottom                 3.3 V       24    24    0     SDRAM
6     left, lower            2.5 V       64    6     58    readout state and strobe
7     left, upper            2.5 V       48    24    24    reference, trigger, DAC port A
8     bottom                 set by use  13    0     13    configuration only
====  =====================  ==========  ====  ====  ====  ===============================================

An LVDS port names only its positive leg, and the negative leg (the B or D pin of the pair) is counted
as used. Bank 7 therefore holds 24 used pins for 12 ports, and bank 6 holds 6 for the three readout
pairs. Bank 6 has no output, so its VCCIO of 2.5 V serves only the LVDS input buffers, and it is the
trigger's standard.

Clock and differential pins
---------------------------

==========================  ====  ======================================  ========  ===============================================
Port                        Bank  Pins                                    Standard  Note
==========================  ====  ======================================  ========  ===============================================
ref_clk_p                   7     C5                                      LVDS in   ULC_GPLL0T_IN, dedicated input of the upper-left PLL
trig_p                      7     C4                                      LVDS in   C/D pair
readout_state_p[1:0]        6     R4, P2                                  LVDS in   A/B pairs of rows 53 and 59
readout_strobe_p            6     N1                                      LVDS in   A/B pair of row 62
dac_a_clk_p, dac_a_frame_p  7     D4, B1                                  LVDS out
dac_a_d_p[7:0]              7     N3, K6, H6, L2, K2, H2, F2, F3          LVDS out
dac_b_clk_p, dac_b_frame_p  2     D29, B32                                LVDS out
dac_b_d_p[7:0]              2     N30, K27, H27, L31, K31, H31, F31, F30  LVDS out
osc_25m                     1     A18                                     LVCMOS33  PCLKT1_0, dedicated input of the upper-right PLL
rgmii_rxc                   0     C17                                     LVCMOS33  PCLKT0_0, primary clock input
==========================  ====  ======================================  ========  ===============================================

Each DAC output is on the A pin of an A/B pair, the only pair with a true LVDS output driver. Both
ports use the pairs of rows 14 to 41, so the two sides mirror each other. The pair of row 44 in
bank 7 (PCLKT7_1) and the pairs of rows 11 and 44 in bank 2 (URC_GPLL0 and PCLKT2_1) stay free.

The readout pairs are the first three A/B pairs of bank 6 whose pins have no special function,
counted from the top of the bank, so they sit nearest the trigger and port A's capture logic. Rows 47
and 50 carry PCLK and GR_PCLK inputs and the B pin of row 56 is VREF1_6, so the pairs are those of
rows 53, 59 and 62.

``awg_top`` has the three readout ports, ``readout_state_p[1:0]`` and ``readout_strobe_p`` (inputs,
LVDS). No check compares the constraints with the ports of ``awg_top``, and nextpnr ignores a
``LOCATE`` or ``IOBUF`` of a port that the netlist lacks without a warning (seen on a two-port design
with the three readout constraints added), so ``make synth-pack`` and the full-size runs would pass
if a port went missing. ``proofs/clocktree/pin_top.v`` also has the three ports, so ``make pincheck``
places all 103.

Special-function pins
---------------------

Pins with a special function (PLL inputs, PCLK, GR_PCLK, VREF) carry only that function. Two pins
break the rule, and the script lists them as waived each time it runs.

====  ==========  ===============  ================================================================
Pin   Function    Port             Reason
====  ==========  ===============  ================================================================
N3    GR_PCLK7_1  dac_a_d_p[7]     bank 7 has nine A/B pairs without a special function, for ten
N30   GR_PCLK2_1  dac_b_d_p[7]     bank 2 has nine A/B pairs without a special function, for ten
====  ==========  ===============  ================================================================

Each side bank has twelve A/B pairs. Rows 14 to 38 give nine ordinary ones, and a DAC port needs ten
true LVDS outputs. The other three rows hold a corner PLL input (row 11), a general-routing primary
clock input (row 41) and a PCLKT pair (row 44). In bank 7 the PLL input takes the reference, and the
PCLKT pins of both banks have a dedicated route into their corner PLL
(``runs/clocktree-pll-inputs.md``), so we give up the general-routing clock input of row 41, which
has none. No legal pin of the same bank and pairing exists, so the rule is unmet on these two pins,
and moving one pair to another bank would need an edge clock there.

The oscillator pin feeds PLL_HOST in the upper right on its dedicated route and PLL_LOC in the lower
left through fabric. No top pin has a dedicated route into two PLLs. PLL_LOC must sit on the left
because the edge-clock bridge selects only between clocks of its own side (run record
``runs/clocktree-pll-inputs.md``).

SDRAM
-----

The x32 SDR SDRAM needs 57 signals: 32 DQ, 13 address, 2 bank address, 4 DQM, and clock, CKE, CS#,
RAS#, CAS# and WE#. The bottom side has 37 pins, of which the 13 in bank 8 are configuration pins, so
only the 24 pins of bank 4 are available. We fill bank 4 and put the other 33 signals on bank 3, from
the bottom corner up.

======  ==================================================  =======
Bank    Signals                                             Count
======  ==================================================  =======
4       clock, CKE, CS#, RAS#, CAS#, WE#                    6
4       DQ[15:0], DQM[1:0]                                  18
3       A[12:0], BA[1:0]                                    15
3       DQ[31:16], DQM[3:2]                                 18
======  ==================================================  =======

That is 24 signals in bank 4 and 33 in bank 3, 57 in all. Each byte lane keeps its DQM in the same bank.

Generating and checking
-----------------------

``make pinplan`` runs ``flow/pinplan.py``, writes ``build/pinplan/pins.lpf`` and fails if it differs from
the committed ``constraints/pins.lpf``. The choice is deterministic. Named pin functions fix the
reference, oscillator and receive clock, pairs are taken in row order in banks 7, 6 and 2, the PHY
pins are the free pins of bank 0 nearest the receive clock, and the SDRAM takes bank 4 and then bank 3
from the bottom row up.
Pins with a special function are passed over, except the two waived pins above.

Before it writes anything the script checks that no pin is used twice, including the negative legs,
that each LVDS port is on a left or right bank and on the A pin of its pair (an input may also use the
C pin), that the bank VCCIO matches the standard, that no port uses bank 8, that the three clock pins
have their dedicated functions, that no other port or negative leg is on a special-function pin
unless it is waived, and that each interface is on its own banks. Any failure stops the
script with exit status 1 and a list of the faults. ``make pinplan`` also moves one DAC pair onto a top
pin, and ``readout_strobe_p`` onto the trigger's pin C4, and requires the script to refuse both. The
second stops with ``readout_strobe_p: C4 is in bank 7, readout belongs in bank 6``. With bank 6 left
at "set by use", as it was before the readout input was placed, the script refuses all three readout
pairs with ``LVDS needs 2.5 V, bank 6 of R4 is at None V`` and the same for P2 and N1. With
``--no-waivers`` the script checks the two waived pins like any other and stops with ``dac_a_d_p[7]: N3 is a special-function pin (GR_PCLK7_1)`` and
the same for N30, and ``--override 'dac_a_d_p[6]=N6'`` stops with ``N6 is a special-function pin
(PCLKT7_1)``. Before this check was added the committed plan passed with N3 and N30 unremarked. nextpnr does not enforce these rules, and it places an LVDS
output on a C pin or a top-bank pin without a warning.

``make pincheck`` places and routes ``proofs/clocktree/pin_top.v``, which has every planned port, with
the committed constraints, then checks with ``flow/pinplan.py --check-placed`` that each port landed on
its planned pin.
