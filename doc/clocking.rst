Clocks, resets and reference loss
=================================

The prototype runs the engine and the two DAC ports from the rack's 150 MHz
LVDS reference, and the host port and SDRAM from a local 25 MHz oscillator.
When the reference is lost, the DAC ports move to clocks made from the
oscillator and send mid-scale, while the host port keeps running and reports
the loss. This document gives the clock tree, the port synchronization that
makes both ports agree on time, the reset of every domain and the
reference-loss sequence. The engine's use of time is in ``doc/engine.rst``.

Clock tree
----------

============  =========  ======================================  =========================================
Clock         Frequency  Source                                  Used by
============  =========  ======================================  =========================================
ref_clk       150 MHz    LVDS pin, dedicated PLL input, bank 7   PLL_REF, phase check, reference monitor
osc_25m       25 MHz     LVCMOS33 pin, top                       PLL_LOC, PLL_HOST
edge clock    300 MHz    PLL_REF or PLL_LOC, ECLKBRIDGECS        ODDRX2F of both ports
port_clk      150 MHz    CLKDIVF by 2 of the edge clock          gearbox, bridge read, time base, trigger
engine_clk    37.5 MHz   PLL_REF                                 engine
host_clk      125 MHz    PLL_HOST                                host port, SDRAM, reference monitor
rgmii_rxc     125 MHz    PHY                                     RGMII receive
============  =========  ======================================  =========================================

PLL_REF (upper left, on the reference's dedicated input) and PLL_LOC (lower
left, fed from the oscillator through fabric) both run their VCO at 600 MHz and
give the 300 MHz edge clock. They meet in the left ECLKBRIDGECS, whose select
moves both sides at once. One ECLKSYNCB after the bridge drives the edge clock
of banks 7 and 2, and one CLKDIVF divides it by 2 into the port clock, which
reaches the gearboxes of both sides on the primary clock network. So both DAC
ports share one port clock and one time base. PLL_REF also gives the 37.5 MHz
engine clock, which stands in for the ASIC's divide-by-4 of the port clock.
PLL_HOST (upper right, on the oscillator's dedicated input) runs at 500 MHz and
gives the 125 MHz host clock with a 90 degree copy for the SDRAM clock pin.

The engine gates its channels with flip-flop enables on the engine clock, not
with clock gates, so every channel stays in one clock domain with either
wrapper set. No RTL instantiates the gate cell (``awg_cell_clock_gate``). Its
generic wrapper is a latch gate and its ECP5 wrapper a DCCA with CE, and only
the cell bench (``tb/cells``, ``make test-cells``) exercises them. The ASIC's
divider cell is not used in the prototype because the engine clock comes
straight from PLL_REF, and the engine and the bridges only meet the port clock
through the trigger stream and the time-addressed bridge, which need no phase
relation.

These choices were tried on small designs before the top level was written
(``proofs/clocktree/``, run records ``runs/clocktree-*.md``). The edge-clock
bridge works only between PLLs of its own side, with one synchronizer and one
divider after it, which is why the two ports share their clock. nextpnr leaves
the bridge's mode unset, so the flow sets it in the configuration before
``ecppack``. nextpnr reports hold only when it fails and does not constrain
paths between clocks, so every crossing is bounded by our own check of the
routed delays.

Time base and synchronization
-----------------------------

The port domain keeps a 16-bit time base of the port clock, shared by both
ports, so both emit a sample index in the same port cycle by construction. It
is held at zero while a synchronization runs. A 3-bit epoch tags the
trigger-stream entries and the bridge rows, so that a row left from an
earlier run of the time base does not match. The epoch advances only on a
synchronization that releases the engine, one host cycle before the port
reset is released, so it is steady whenever the port domain runs.

A synchronization runs in the host clock domain under the reference-loss
reset, with the engine on ``hold`` and the port domain in reset.

#. Assert STOP on the ECLKSYNCB and RST on the CLKDIVF, and hold RST for 7
   host cycles. The edge-clock select moves 2 host cycles after RST rises, so
   it only changes while the port domain is in reset.
#. Release RST, then STOP 4 host cycles later.
#. On PLL_REF only, check the port clock against the reference (see "Phase
   check" below). A pass goes on to the next step. A wrong phase gets one
   ALIGNWD pulse on the CLKDIVF, which moves the port clock by one edge-clock
   cycle, and the check is repeated. A refusal, or a third wrong phase, gives
   the synchronization up, which counts as a reference loss.
#. Advance the epoch, then release the port reset. The time base leaves zero
   on the next port cycle.
#. Release ``hold``. The engine re-arms every channel that was armed.

On PLL_LOC there is no reference to check, so step 3 is skipped, the epoch
stays, and the engine stays on hold.

Hold and the port reset rise in the same host cycle, whether a
synchronization or a reference loss raises them. The engine, the trigger
stream's engine side and the bus crossing's engine side all take ``hold``
through one two-flop synchronizer (``hold_sync``), so they see it in the same
engine cycle. From that cycle the engine ignores entries and the crossing
starts no request, and from the next one the stream is cleared. The stream
reads each entry into a register and passes it to the engine through an
output register, so an entry that the engine takes was read two edges
earlier. The port reset stops the entries and clears the FIFO's write pointer
as hold rises, and that change passes a synchronizer of the same depth and both
registers, so the first missing entry reaches the engine two cycles after its
hold. A reference loss can stop PLL_REF, and the engine clock with it, before
the hold has crossed. The port side then leaves its reset on PLL_LOC and writes
over the FIFO against the engine side's frozen read pointer. A slot read after
that was read with the hold already high, so ``hold_sync`` has taken it by then
and the engine sees the hold at the edge that would take the entry. A hold
therefore counts no missing entry and faults no channel, wherever the engine
clock stops.
The stream stays cleared until the engine sees ``hold`` fall, and it leaves its
clear in the same cycle as the engine, so no entry from before the hold is
taken after it. It then restarts from the write pointer with a fill of 2, and
the re-armed channels wait through that gap without faulting, because they
have taken no entry since the hold.

Rows on the local clock
~~~~~~~~~~~~~~~~~~~~~~~

While the edge clock comes from PLL_LOC, the bridges check no row, so both
ports send zero whatever the bridge memory holds. The select reaches the
bridges as ``port_local``, a level that changes only while the port domain is
in reset. This matters because the epoch does not move on the way to
PLL_LOC. Without it, the rows written just before a loss (times up to ``L``
past the loss, in the running epoch) would match as soon as the time base of
the stay on PLL_LOC reached their times, and a stay lasts 131 µs, about 19,700
port cycles. Each bridge takes ``port_local`` on its ``local_clock`` input and
has a simulation-only assertion that no row hits while it is high.

When an old row can still match
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A row matches when its valid bit, epoch and upper time bits equal those the
port expects. Within one run of the time base the engine writes a row for
every entry, ``L`` ahead, so every row the port reads was written in the same
run unless the engine stopped writing (an engine reset, a hold, or a missing
entry). Whenever the engine writes no row, the bridge's write side invalidates
the row at the address after the last one written, and goes on at one address
per engine cycle, the pace of the rows themselves. It therefore only reaches
rows the port has already read, and 512 engine cycles (13.7 µs) after the rows
stop every row is either new or invalid.

A new run of the time base starts reading at the row of time ``L`` while the
engine may not have written it yet. The engine takes its first entry a few
entries into the run, because its hold ends through a synchronizer, and it can
be later still. Those first rows hold whatever earlier runs left there. A row
from eight releases ago carries the same 3-bit epoch, so before the bridge
took the hold, such a row matched and its old samples went out in place of
zero. For example, run 0 in epoch 3 writes the rows of times 128 to 151, the
next seven runs start six entries late and stop before they wrap, and the
eighth run, in epoch 3 again, sent run 0's samples for those 24 port cycles.

Each bridge therefore takes the engine's ``hold``. While the hold is high, a
cycle late behind the bridge's row register, the write side keeps its
invalidation at row ``L / 4`` (address 32), the first row the port checks after
a restart, so it writes only that row and the rows still in flight. The
invalidation sets off when the bridge sees the hold fall. The clocking unit
releases ``hold`` in the same host cycle as the port reset, and the time base
leaves zero after the port's reset synchronizer. The invalidation reaches row
``L / 4 + k`` ``k`` engine cycles after it sets off, and the port reads that
row at time base ``L + 4k - 2``. The invalidation thus leads by ``L - 2`` port
cycles less its own start delay (the hold's synchronizer and the bridge's row
register, up to 16 port cycles). The run's first row lands at or behind it, and from there rows and invalidations run ahead of the port as
within a run. After an engine reset the trigger stream restarts at the same
fill of two entries, so the rows resume at the address the invalidation has
reached. A run thus never reads a
row written before its hold, whatever the number of releases, and the epoch
only has to tell the rows of the current run from those of the last one.

An old row can still match only if its address has had neither a write nor an
invalidation for a whole lap of the time base (65,536 port cycles). That needs
the engine clock to stop while the port clock runs on PLL_REF, and both come
from PLL_REF.

A second simulation-only assertion in each bridge stamps every write with
counts of port cycles and port resets, and fails when a row that hits was
written before the port reset last ended, or 2,048 port cycles (a lap of the
bridge) or more before. The unit bench ``tb_bridge_release`` (``make
test-bridge-release``) runs 17 releases from epoch 3, each later run six
entries late, on both cell sets. A copy of the bridge without the restart
sends 96 old samples there (runs 8 and 16, 24 port cycles of both channels)
and trips that assertion, and the target requires the copy to fail. The bench
then runs 16 releases after holds of 484 to 499 engine cycles, whose first
rows come only once checking has started, and fails on any write of a row
within a port cycle of a checked read of it. A copy whose invalidation runs on
through the hold after its last row meets the row the port reads there, and it
must fail too.

We chose the restart over a wider tag. A 10-bit epoch would fill the seven
spare bits of the four EBR per bridge, but it only moves the wrap to 1,024
releases, it widens the trigger stream and every row label of the engine, and
its compare sits on the port clock. The restart costs one flip-flop and a few
gates on the engine clock. The bridge alone, synthesized and placed out of
context on seed 1:

========================  ========  ========  ===  ==================
Bridge                    LUT4      FF        EBR  port_clk Fmax
========================  ========  ========  ===  ==================
3-bit epoch, as before    173       74        4    259.61 MHz
hold restart              174       75        4    274.88 MHz
10-bit epoch              218       88        4    231.80 MHz
========================  ========  ========  ===  ==================

Phase check
~~~~~~~~~~~

The port clock is CLKDIVF's divide-by-2 of the 300 MHz edge clock, so it can
start on either of two edge-clock edges, half a reference cycle apart. The
check picks the one whose rising edge samples the reference at ``REF_PHASE``
(1, the reference's high half). The sampling flop is
``port_timing.reference_sync.meta`` in ``awg_top``. It samples ``ref_clk`` on
the rising edge of the port clock, and a second flop takes the sample into
the check, which looks at 64 consecutive samples.

==========================  =========================================
Samples                     Outcome
==========================  =========================================
all 64 at ``REF_PHASE``     pass
all 64 at the other level   wrong phase, ALIGNWD and check again
mixed                       refused, the synchronization is given up
==========================  =========================================

The *sample point* is the time from a rising edge of the reference at the
flop's data input to the rising edge of the port clock at its clock input.
Both start at the reference pin, so board delays do not enter. It is set by
the port clock's insertion delay (PLL_REF, bridge, ECLKSYNCB, the wire to the
CLKDIVF, the divider and the primary network) against the route from the pin
to the flop, and it moves with every placement. A point inside the jitter of
a reference edge gives mixed samples, which are refused. A mix is never taken
as a wrong phase, because a slip on such a sample could land on the other
phase on one relock and not on the next, and that phase would move both ports
half a reference cycle against chassis that did not relock. A clean wrong
phase needs all 64 samples at the wrong level, so a relock reaches the second
phase only when the first one sits clearly in the reference's low half.

The rule works only with margin, because refusals mean a good reference is
reported as lost after every settling period, and drift between relocks is
not caught by any sample count. The routed sample point must therefore lie
at least ``M`` inside one half of the reference period (3,333 ps), away from
both edges:

=======================================================  ======  ========
Contribution                                             ps      Figure
=======================================================  ======  ========
Reference jitter against the port clock, peak            50      assumed
PLL_REF static phase error and output jitter             100     assumed
Flop setup and hold window                               150     assumed
Insertion delay drift, 10% of a 5 ns insertion           500     assumed
``M``                                                    800
=======================================================  ======  ========

So the sample point must lie between 800 and 2,533 ps after a rising or a
falling edge of the reference. The flow reports the point of the divider
phase whose port-clock edge follows the edge clock's first edge after the
reference's rising edge. When that point lies in the reference's high half,
this phase passes. Otherwise the other phase, 3,333 ps later, samples the high
half and passes after one slip. Which phase passes is therefore fixed by the
routed figure, and the margin is the same for both, so a full-size run whose
point lies within ``M`` of either edge fails. The point of the full-size runs
so far lies about 4.8 ns after the rising edge, so the device passes on the
second phase, at about 1.5 ns into the high half, while the bench passes on
the first. In the testbench the point is 1,200 ps (the PLL
model's 1,100 ps plus the divider's 100 ps). The ``phase_sweep`` test moves
the port clock's insertion from 200 to 6,800 ps in 200 ps steps with 50 ps
of jitter and 10 relocks a step, and requires every relock of a step to
pick the same phase or refuse.

Those steps pass with a 16-sample check as well, because at a point within
the jitter a phase is picked only when every sample of a check lands on one
side. So the CI case (``phase_sweep_short``) takes a clean step at 233 ps
from the falling edge and one at 40 ps (insertion 2,193 ps), where a sample
lands past the edge with probability ``(50 - 40) / 100 = 0.1`` under the
bench's uniform jitter of ±50 ps. A relock starts on either divider phase, and
from the wrong one it slips once, so it passes with probability
``0.9^N / 2 + 0.9^(2N) / 2``:

=======  ====================  =======================================
``N``    Pass per relock       At least one pass in 20 relocks
=======  ====================  =======================================
16       0.110                 0.90
64       0.00059               0.012
=======  ====================  =======================================

The case requires that none of the 20 relocks at 40 ps passes, which a copy
with a 16-sample check fails on the committed seed
(``runs/bridge-phase-1.md``).

Clock crossings
---------------

Every signal that crosses between clocks is listed below. nextpnr reports a
crossing only as an unconstrained maximum delay, so the flow finds every
synchronizer by the attribute ``async_reg`` on its first stage, measures its
routed delay from its source flop (``flow/post_route.py``), and
``flow/full_report.py`` fails the run on any that is longer than its bound.
A synchronized bit or gray pointer is bounded by the shorter of the capture
period and the source clock's period, because a source that changes every
cycle must not have two values in flight at once. A gray pointer from the
8 ns host clock into the 26.67 ns engine clock is thus held to 8 ns, not
26.67 ns. Words that are held stable until a synchronized flag announces them
(FIFO entries, bus requests and responses) keep the capture period. Any other
flop that reads another clock must be such a word, listed with its reason in
``flow/held_stable.txt``, or the run fails. The column gives the bound of the
synchronized bits, in ns.

=====================  ================================  ==========================================  =====
From, to               Signals                           Synchronization                             Bound
=====================  ================================  ==========================================  =====
reference, host        activity bit, PLL_REF lock        two flip-flops, single bits                 6.67
PLL_LOC, host          PLL_LOC lock                      two flip-flops, single bit                  note
reference, port        ``ref_clk`` sampled for the       two flip-flops, single bit, 64 samples      note
                       phase check                       that must agree
host, port             check request, port reset,        four-phase handshake, reset synchronizer,   6.67
                       epoch, ``port_local``             epoch and ``port_local`` change only while
                                                         the port is reset
port, host             check done, pass and refusal,     two flip-flops, pass and refusal            6.67
                       underflow counts                  registered and settled before done, counts
                                                         gray-coded
host, clock cells      STOP, RST, ALIGNWD, SEL           host-clock registers, steps below, SEL      note
                                                         moved only while STOP is held
port, engine           trigger and readout entries       8-entry FIFO, gray pointers                 6.67
engine, host           resynchronization request         two flip-flops, sticky until hold           8.00
host, engine           hold, engine reset, power-on      two flip-flops, reset synchronizers         8.00
                       reset, host reset of the trace
                       FIFO
host, engine           bus request and reset count       held stable, announced by a gray sequence   8.00
engine, host           bus response, alive flag          held stable, announced by a gray echo       8.00
engine, host           channel running flags             two flip-flops, single bits                 8.00
engine, port           bridge rows                       time-addressed memory, ``L`` = 128 covers   6.67
                                                         the write-to-read time, rows invalidated
                                                         while none are written
engine, host           trace records                     512-entry FIFO, gray pointers               8.00
rgmii receive, host    received frames                   frame FIFO, gray pointers                   8.00
rgmii receive, host    receive clock toggle, frame       two flip-flops, single bits, the drop       8.00
                       FIFO drop toggle                  toggle changes once per frame dropped
host, rgmii receive    receive reset, frame FIFO         reset synchronizers                         note
                       write-side reset
=====================  ================================  ==========================================  =====

The reference sample has no routed bound, because its data is the reference
itself. Its sample point and margin are checked instead (Phase check above).
The PLL lock bits leave a PLL pin, and a reset synchronizer's first stage takes
a constant, so neither has a routed delay to bound. The bound of the first row
is that of the activity bit.

The clock-cell controls end at primitive pins that nextpnr does not time.
STOP and RST rise together, or STOP a host cycle earlier at a reference loss.
SEL moves 2 host cycles (16 ns) after RST rises, RST falls 5 host cycles after
SEL, and STOP 4 host cycles (32 ns) after RST. ALIGNWD is raised for one host
cycle (8 ns) while both are low. The routed delays of each full-size run are
in its run record.

Trigger capture and stream
--------------------------

The trigger pin (LVDS) is sampled by the input register of its pin on
``port_clk``. The port cycle ``T`` of a trigger is the value the time base
holds just before the rising edge that samples the pin high. Port A collects four samples per entry and writes the
entry (time base of the first sample, epoch, four bits) into a dual-clock FIFO
of 8 entries when the time base reaches ``t + 3``. The engine side starts
taking entries once the FIFO holds 2, then takes one per engine cycle. The
clocks are locked 4:1, so the fill stays constant. An empty FIFO while
entries are being taken drops ``tick_valid`` for that cycle, which faults any
waiting or running channel. An engine reset clears the engine side at once,
and a hold clears it in the order given under "Time base and synchronization".

Readout capture
~~~~~~~~~~~~~~~

The readout unit runs on the rack's shared reference and trigger timing, so
its pins arrive in step with the port clock. It drives a two-bit state
(``readout_state_p[1:0]``) and a strobe (``readout_strobe_p``) that is high
for one port cycle for each new result. It holds the state from its strobe's
port cycle until the next strobe, and its strobes are at least four port
cycles apart. Port A samples the three pins in IDDRX1F input registers on
``port_clk``, beside the trigger, and every port cycle whose strobe sample is
high counts as one strobe. A port cycle ``s`` of a readout sample is defined
as for the trigger.

A strobe sampled in port cycle ``s`` is placed at stream cycle ``s + 2``,
together with the state sampled in port cycle ``s + 2``. The state pins keep
the trigger's ``INPUT_DELAY`` of 3 port cycles and the strobe gets two more
registers, so both reach the entry assembly in the same cycle and the entry
of stream cycle ``s + 2`` is written on the trigger's schedule. Taking the
state two cycles after the strobe keeps a one-cycle slip of the strobe or of
a state pin against the others, which the input keep-out allows (see "I/O
timing", "Readout input"), from mixing two results. With such a slip the state
register sees the new state from port cycle ``s + 1`` at the latest and the
next one from ``s + 3`` at the earliest, so the sample of ``s + 2`` always
belongs to this strobe.

Stream cycles 0 and 1 after the time base starts carry no strobe, because
their strobes would have been sampled before port cycle 0. A strobe in those
two port cycles is dropped and not counted.

The entry written into the FIFO grows from 23 to 30 bits.

=====  =========================================================
Bits   Field
=====  =========================================================
3:0    trigger, bit ``q`` for port cycle ``t + q``
6:4    epoch
22:7   time base ``t`` of the first port cycle, bits 8:7 zero
26:23  strobe, bit ``q`` for stream cycle ``t + q``
28:27  state sampled at the entry's last strobe, zero without one
29     overrun
=====  =========================================================

The overrun bit is set when a strobe of the entry was sampled fewer than four
port cycles after the strobe before it, which may lie in the entry before.
Two strobes in one entry always set it, and the state field then holds the
later state. The spacing is counted from the last strobe since the port
domain left reset, so the first strobe after a synchronization never sets
it. The engine counts the overruns, because a port reset would clear a count
kept here and no crossing carries a port-side count to the host.

The engine delays each strobe by one entry, four port cycles, before it acts
as a trigger, while it takes the state from the undelayed entry (see
"Segment waveform engine", "Readout-state branch"). With the two cycles at
the port, a strobe acts six port cycles after its own port cycle. The
stream cycle labels the entry exactly as the trigger's port cycle does, so the
latency budget below holds for readout entries unchanged.

Latency
-------

Sample ``k`` of a run anchored at ``T`` is read from the bridge at time base
``T + L + k`` and reaches the pins a fixed number of port cycles later, the
output delay of the port. The trigger-to-first-sample latency at the pins is
therefore ``L`` plus that delay plus the trigger pin's input register, the same
after every reset and relock. ``L`` must cover the worst path from a trigger
to its row in the bridge.

==================================================  ============  ============
Step                                                Port cycles   Worst case
==================================================  ============  ============
Input register and fabric register (IDDRX1F Q0)     3             3
Entry completes (trigger in its first port cycle)   3 + 1         4
FIFO write and pointer synchronization (2 engine)   1 + 8         9
Engine clock edge after the pointer moves           0 to 4        4
Engine side fill of 2 entries                       8             8
Stream output register                              4             4
Engine pipeline to the row (16 engine cycles max)   64            64
Bridge row register, write and read set-up          4 + 4 + 2     10
Total                                                             106
==================================================  ============  ============

The first row is ``INPUT_DELAY`` of the trigger stream. The fourth is the
sampling phase. The engine and port clocks are locked 4:1, but their phase is
set anew on every lock, so a write pointer can change just after an engine
edge and wait up to one engine cycle for the next. ``L`` is 128, which leaves
22 port cycles of margin, so the FIFO fill and the pipeline can vary without
moving a sample.

The engine row of the table is a budget of 16 engine cycles. The path it
stands for runs from the engine edge that takes an entry to the edge at which
the bridge takes its row. The release 2.0 column is counted in the RTL of that
release, and the other follows from the sample path stages of "Segment
waveform engine".

==========================================  ===========  ==============
Engine step                                 Release 2.0  With I/Q pairs
==========================================  ===========  ==============
Entry register                              1            1
Sequencer decision and full record          2            2
Sample path, ``PATH_DEPTH``                 9            12
Total, engine cycles                        12           15
==========================================  ===========  ==============

The I/Q pairs add the issue register, the row register and a second mixer
stage. Unpaired channels have them too, and 15 engine cycles fit the 16
of the table, so the total of 106 stands and ``L`` stays 128. The worst path
is then 102 port cycles. The trigger latency at the pins stays 133 port cycles,
and the feedback latency 139 to 142, in both modes, because the samples leave
by their times and not by the pipeline.

DAC port format
---------------

Each port drives eight data pairs, a clock pair and a frame pair at 600 Mb/s
through ODDRX2F. A port cycle carries one sample of each of its two channels
in four bit times. Bit times 0 and 1 carry the lower channel and bit times 2
and 3 the upper one.

==============  ==========  ==========  ==========  ==========
Pair            Bit time 0  Bit time 1  Bit time 2  Bit time 3
==============  ==========  ==========  ==========  ==========
data ``i``      low[i]      low[i + 8]  high[i]     high[i + 8]
frame           1           1           0           0
clock           1           0           1           0
==============  ==========  ==========  ==========  ==========

Codes are two's complement, so mid-scale is zero. A port in reset sends zero
with its frame and clock running whenever its port clock runs.

Gearbox window
--------------

Each ODDRX2F takes its word on the port clock (SCLK) and shifts it out on the
edge clock (ECLK), so the port clock must reach the gearbox inside a window
after the ECLK edge that starts its port cycle. We call the delay of the
rising SCLK edge behind that ECLK edge, measured at the gearbox, the lag ``d``.

The ECLKSYNCB sits at the left edge (``X0/Y46``) and the only CLKDIVF at the
right (``X126/Y46/CLKDIV1``), because only that divider can take the bridged
ECLK1 (``runs/clocktree-edge-bridge.md``). The floorplan binds the bridge,
synchronizer and divider to these sites, and every full-size run stops if one
is elsewhere. The port clock reaches both sides over the primary network.

============  ==================================  ==========================================
Bank          ECLK path                           SCLK path
============  ==================================  ==========================================
2 (port B)    ECLKSYNCB, bridge wire, bank 2      ECLKSYNCB, bridge wire, CLKDIVF, primary
7 (port A)    ECLKSYNCB, bank 7                   ECLKSYNCB, bridge wire, CLKDIVF, primary
============  ==================================  ==========================================

At bank 2 the die-wide bridge wire is in both paths and cancels. At bank 7 it
is only in the SCLK path, so bank 7 (port A) is the far side, and its lag
exceeds bank 2's by the delay of the bridge wire.

The Trellis timing database (``speed_8/cells.json``, cell
``IOLOGIC:MODE=ODDRX2F``) holds these entries for the gearbox, with the same
value at all three of its corners unless three are given.

=============================================  ==================================
Entry                                          Value
=============================================  ==================================
``Width``, posedge and negedge ECLK            1,250 ps minimum
``SetupHold``, TXDATA0 to 3 at posedge CLK     set-up 92 ps, hold 0 ps
``SetupHold``, posedge CLK at posedge ECLK     set-up 0 ps, hold 0 ps
``IOPath``, ECLK to IOLDO                      973, 975, 977 ps
=============================================  ==================================

The database has no check of CLK against the falling ECLK edge and no limit
on the skew between CLK and ECLK. It gives no delay for ECLKSYNCB,
ECLKBRIDGECS, CLKDIVF, the bridge wire, the edge-clock spines or the primary
network either. ``cells.json`` has no cell for the clock primitives, and the
371 classes of ``interconnect.json`` are all fabric spans and slice inputs.
nextpnr does not time the CLK to ECLK entry and models no clock skew on the
global network (``runs/clocktree-timing.md``), so no report of ours contains
``d``.

The one entry that ties the two clocks checks the rising CLK edge against the
rising ECLK edge with zero set-up and hold. We read it as the handover of the
bench model in ``tb/primitives/ecp5_clocking.sv``. A rising ECLK edge that
finds SCLK low loads the word and sends D0, and a falling ECLK edge that finds
SCLK high loads the D1 and D3 pair and sends D1. Both decisions are right while
SCLK rises after the ECLK edge that starts the cycle and before the falling
edge that follows it, so the window is 0 < ``d`` < 1.667 ns, half the
3.333 ns ECLK period. With an assumed 50 ps of jitter between the two clocks
and an assumed 5 % duty-cycle distortion of ECLK (167 ps), it shrinks to
0.05 to 1.45 ns.

====================  ==========================================================
``d``                 What the port sends
====================  ==========================================================
0 to 1.667 ns         every bit in its own bit time
1.667 to 3.333 ns     bit time 1 carries the previous word's D3 and bit time 3
                      the current D1, so the frame pair sends 1001 and the DAC
                      loses its frame
3.333 to 5 ns         the whole word, one ECLK cycle (half a port cycle) late,
                      so port A emits each sample index after port B
====================  ==========================================================

The window cannot be shown for either bank, because ``d`` is made of delays
that neither the database nor nextpnr gives. At the far side it also contains
the bridge wire, which the design review's failing case takes as 2 ns. This is
an open issue. A divider on the left would only make bank 2 the far side,
with its SCLK ahead of its ECLK by the bridge wire.

The bench gives every gearbox 100 ps of lag (the CLKDIVF model's output
delay), and ``+sclk_lag=port_a +sclk_lag_ps=N`` adds N ps at port A's
gearboxes. The ``lag_format_*`` and ``lag_latency_*`` entries of
``tb/top/tests.list`` step N from 0 to 3,500 ps on random codes in every bit
(``tests/cases/top/dac_format.case``) and on the latency test with one engine
reset and one relock. Steps past the window are listed as expected failures.
The figures below are from ``make test-top-long`` on those entries.

===================  ===========================  =========================================
Added lag N          Random codes (seed 101)      Latency test (seed 102)
===================  ===========================  =========================================
0 to 1,550 ps        pass                         pass (0 to 1,500 ps), 133 reference
                                                  cycles, both ports 1,100 ps after the edge
1,600 to 3,200 ps    fail, port A never frames    fail, port A never frames (2,000 to
                                                  3,000 ps)
3,250 and 3,500 ps   fail, 769 samples of port A  fail, port A 4,433 to 4,434 ps after the
                     one time base late           edge and port B 1,100 ps (3,500 ps)
===================  ===========================  =========================================

The bench's window thus ends between 1,550 and 1,600 ps of added lag, where
``d`` passes 1.667 ns, and the whole-cycle move starts between 3,200 and
3,250 ps, where ``d`` passes 3.333 ns.

Resets
------

Every domain has its own reset, asserted asynchronously and released through
a synchronizer on its own clock. No port accepts a transfer while the logic
behind it is in reset.

==============  ==================================  ===============================================================
Domain          Reset source                        A reset of this domain alone
==============  ==================================  ===============================================================
reference       power-on and PLL_HOST lock only     clock select returns to PLL_LOC, a synchronization follows
monitor
host            ``rst_n`` pin, host port command    host port and SDRAM restart, new loader session, the DAC clocks
                                                    and loss detection are unaffected
engine          power-on, host register             channels idle, registers to reset values, descriptors
                                                    cleared over 512 cycles, waveform memory kept, rows stop
                                                    so the ports send zero, pending host requests are
                                                    answered with an error and never executed later
port            synchronization only                time base held at zero, ports send zero, trigger entries stop
rgmii receive   host reset, loss of ``rgmii_rxc``   frames in flight are dropped
==============  ==================================  ===============================================================

An asynchronous reset assertion never leaves a partly written request, row,
trace record or count that logic outside that reset goes on to use, because one
flip-flop decides whether such a word is passed on, or the word is dropped or
rewritten before it is read. The bus crossing announces a request through one
flip-flop of its sequence, the row and trace record registers of the engine and
the bridge have no reset, and a trace record taken at the edge of an engine
reset is dropped before the trace FIFO.

A port-domain reset outside a synchronization (for example by a fault in its
own synchronizer) restarts the time base at zero, so the trigger stream jumps
back in time. The engine side of the FIFO sees an entry whose time is not the
previous one plus 4, stops taking entries and asks the clocking unit for a
synchronization, which re-arms the channels.

The host-to-engine crossing tags every request with the engine's reset count,
which lives in a register cleared by power-on only and also counts every rise
of ``hold``. The engine side executes a request only if its tag equals the
count, and the host side answers with an error at once while the engine is in
reset, held, or clearing its descriptors (520 engine cycles after a reset
ends), so a request answered with an error never executes later. An
engine reset requested by the host port waits for the response of the request
in flight, so the answer always matches what the engine did. Only a hold (a
synchronization or a reference loss) can overtake a request that the engine may
already have executed. That request is answered with the error too, because
its response cannot cross back, so after a hold the error means that the
request may have executed once and will not execute again, and the host reads
the state back before repeating it. The crossing's engine side sees the hold in
the same cycle as the engine, starts nothing from then on and finishes an
access that it has presented, so the engine's bus is never left with a request
half taken. An asynchronous drop of the presented request at the hold would
change the engine's synchronous bus inputs between its clock edges. This
relies on a hold lasting longer than the synchronizer and one access (at most
3 and 7 engine cycles, 80 and 190 ns). The sequencer holds for its first three
steps and the phase check, about 80 host cycles (640 ns), or longer.

Reference loss
--------------

The reference monitor runs on the host clock, which never depends on the
reference. A bit toggled every 4 reference cycles crosses a two-stage
synchronizer, and loss is declared when it has not changed for 38 host cycles
(304 ns) or PLL_REF lock falls.

================================================  ===========
Step                                              Worst time
================================================  ===========
Last toggle to declared loss (26.7 + 16 + 304)    347 ns
Hold, port resets, edge clock select to PLL_LOC   24 ns
Synchronization on PLL_LOC (no check)             128 ns
Port reset release to mid-scale at the pins       40 ns
Total                                             539 ns
================================================  ===========

That is inside the 1 µs the requirements allow, with 461 ns to spare. The
host port keeps running and reports the loss in its status and broadcast.
Throughout the stay on PLL_LOC the bridges check no row, so the ports keep
sending zero while the time base runs.

After the reference toggles again and PLL_REF has held lock for 16,384 host
cycles (131 µs), the monitor puts the engine on hold, selects PLL_REF, runs a
synchronization with the phase check and releases the engine, which re-arms
and waits for a trigger. A synchronization that is given up returns to
PLL_LOC and starts the 131 µs again, without moving the epoch. Because every sample's time comes from the time
bases, the latency after a relock equals the latency before it.
