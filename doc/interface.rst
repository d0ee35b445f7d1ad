Interfaces and registers
========================

The engine is reached through one register bus, is paced by one trigger
stream and hands its rows to two speed bridges, one per DAC port. In the
prototype a host port on the gigabit link drives that bus through a clock
crossing and serves a few registers of its own. This document gives what is
seen at the pins, at the boundaries of the ASIC source and at every register,
and the outcome wherever two requests can meet. The behaviour behind it is in
"Segment waveform engine", the clocks and resets in "Clocks, resets and
reference loss", the packets in "Host command protocol" and the SDRAM side in
"Trace store".

Prototype pins
--------------

``awg_top`` has the ports below. The pin and bank of each port are in the
constraint file that "Pin and bank plan" generates, and the timing of each
interface is in "I/O timing". An LVDS port names its positive leg only. The
bit order of the DAC pairs is in "Clocks, resets and reference loss", section
"DAC port format".

=====================  =====  ========  =============================================================
Port                   Dir    Standard  Function
=====================  =====  ========  =============================================================
ref_clk_p              in     LVDS      rack reference, 150 MHz
trig_p                 in     LVDS      trigger, sampled on the rising edge of every port cycle
readout_state_p[1:0]   in     LVDS      readout state, held from its strobe until the next one
readout_strobe_p       in     LVDS      readout strobe, high for one port cycle per result, strobes at
                                        least 4 port cycles apart
dac_a_d_p[7:0]         out    LVDS      DAC port A data, channels 0 and 1, 600 Mb/s a pair
dac_a_clk_p            out    LVDS      DAC port A clock, 300 MHz, 1010 in every port cycle
dac_a_frame_p          out    LVDS      DAC port A frame, 1100 in every port cycle
dac_b_d_p[7:0]         out    LVDS      DAC port B data, channels 2 and 3
dac_b_clk_p            out    LVDS      DAC port B clock
dac_b_frame_p          out    LVDS      DAC port B frame
osc_25m                in     LVCMOS33  local oscillator, 25 MHz
rst_n                  in     LVCMOS33  host-domain reset, active low, asserted asynchronously
rgmii_rxc              in     LVCMOS33  RGMII receive clock from the PHY, 125 MHz
rgmii_rx_ctl           in     LVCMOS33  RGMII receive control
rgmii_rxd[3:0]         in     LVCMOS33  RGMII receive data
rgmii_txc              out    LVCMOS33  RGMII transmit clock, 125 MHz, a quarter cycle after the data
rgmii_tx_ctl           out    LVCMOS33  RGMII transmit control
rgmii_txd[3:0]         out    LVCMOS33  RGMII transmit data
mdc                    out    LVCMOS33  held low, because the PHY is used with its strap settings
mdio                   inout  LVCMOS33  never driven, and its input is not used
phy_rst_n              out    LVCMOS33  PHY reset, low for 10 ms after power-on and after control bit 2
led[0]                 out    LVCMOS33  high while the DAC ports run on the reference and no hold is
                                        raised (0x81 bit 17)
led[1]                 out    LVCMOS33  high while the reference is lost (0x81 bit 16)
led[2]                 out    LVCMOS33  high while any channel runs
led[3]                 out    LVCMOS33  high while any channel is faulted
sdram_clk              out    LVCMOS33  SDRAM clock, 125 MHz
sdram_cke              out    LVCMOS33  SDRAM clock enable
sdram_cs_n             out    LVCMOS33  SDRAM command, chip select
sdram_ras_n            out    LVCMOS33  SDRAM command, row strobe
sdram_cas_n            out    LVCMOS33  SDRAM command, column strobe
sdram_we_n             out    LVCMOS33  SDRAM command, write enable
sdram_ba[1:0]          out    LVCMOS33  SDRAM bank address
sdram_a[12:0]          out    LVCMOS33  SDRAM address
sdram_dqm[3:0]         out    LVCMOS33  SDRAM byte masks, one per byte lane
sdram_dq[31:0]         inout  LVCMOS33  SDRAM data
=====================  =====  ========  =============================================================

The sampling of the three readout pairs is given in "Clocks, resets and
reference loss", section "Readout capture".

A DAC port whose port domain is in reset sends zero, which is mid-scale, with
its clock and frame pairs running whenever the port clock runs. ``led[2]``
and ``led[3]`` are low while the engine is in reset.

ASIC core boundary
------------------

``awg_core`` is the ASIC assembly of the engine, its clock divider and both
bridges. The prototype does not instantiate it, because its engine clock comes
from a PLL, but the core must elaborate with both wrapper sets. It has the
ports of the engine, the port-side ports of both bridges with the suffix
``_a`` or ``_b`` for DAC port A or B, and the ports below.

===============  ===  =====  ======================================================================
Port             Dir  Width  Function
===============  ===  =====  ======================================================================
port_clk_a       in   1      port clock of DAC port A, 150 MHz, also divided by 4 into the engine clock
port_clk_b       in   1      port clock of DAC port B, 150 MHz
clock_rst_n      in   1      reset of the divider, active low
rst_n            in   1      engine reset, asserted asynchronously and released on the second
                             ``engine_clk`` edge after it rises
engine_clk       out  1      engine clock, 37.5 MHz
===============  ===  =====  ======================================================================

The bridges keep rows written before a hold from matching only when the hold
comes with a port synchronization (see "Clocks, resets and reference loss",
"When an old row can still match"). So ``hold`` must rise with the port reset
of every port synchronization and fall with its release, the time base must
restart from zero as the port reset ends, and the entries must reach the engine
within the lag that the latency budget of that document ("Latency") allows.

Engine boundary
---------------

The engine (``awg_engine``) is ASIC source. Every port is synchronous to
``clk`` except ``rst_n``, which is asserted asynchronously and must be released
synchronously to ``clk``.

==================  ===  ======  =================================================
Port                Dir  Width   Function
==================  ===  ======  =================================================
clk                 in   1       engine clock, 37.5 MHz
rst_n               in   1       engine reset, clears registers and descriptors
hold                in   1       resynchronization hold (below)
bus_valid           in   1       request present
bus_ready           out  1       request accepted when both are high
bus_write           in   1       1 for a write
bus_address         in   20      word address (register map below)
bus_wdata           in   64      write data
bus_response        out  1       response present, one cycle
bus_status          out  2       0 ok, 1 busy, 2 bad address, 3 bad data
bus_rdata           out  64      read data, zero for a write or a refusal
tick_valid          in   1       trigger-stream entry present
tick_time           in   16      time base of the entry's first port cycle
tick_epoch          in   3       synchronization epoch of the entry
tick_trigger        in   4       trigger bit per port cycle, bit 0 first
tick_strobe         in   4       readout strobe per stream cycle, bit 0 first
tick_state          in   2       state of the entry's last strobe, zero without a
                                 strobe
tick_overrun        in   1       a strobe of the entry came fewer than 4 port
                                 cycles after the strobe before it
row_valid           out  1       row present
row_time            out  16      time base of the row's lane 0, ``tick_time + L``
row_epoch           out  3       epoch of the row
row_samples         out  4x64    one row per channel, lane 0 in bits 15:0
trace_valid         out  1       trace record present
trace_record        out  68      codes in bits 63:0, tag in bits 67:64
channel_state       out  4x2     0 idle, 1 waiting, 2 running, 3 faulted, a
                                 paired partner shows its lead's. In cycle
                                 ``k``, the state that a status read
                                 accepted in cycle ``k`` returns.
==================  ===  ======  =================================================

Strobe bit ``q`` belongs to stream cycle ``tick_time + q``, which is the port cycle in which
the port took the strobe's state, two after the strobe was sampled. How the
channels use them is given in "Segment waveform engine", section
"Readout-state branch".

Register bus
~~~~~~~~~~~~

A request is accepted in a cycle in which ``bus_valid`` and ``bus_ready`` are
both high, and its write flag, address and data are taken in that cycle only.
Exactly one response follows, with ``bus_response`` high for one cycle, a fixed
number of cycles after the accepting cycle.

==========================================================  ==============
Request                                                     Response after
==========================================================  ==============
refused with busy or bad address                            1 cycle
register read or write, command other than an executed arm  1 cycle
arm of an idle channel, stop bit clear                      3 cycles
descriptor low half written, or high half refused           3 cycles
descriptor high half written, descriptor half read          5 cycles
waveform word read or written                               5 cycles
==========================================================  ==============

``bus_ready`` is low while ``rst_n`` is low, for the 512 cycles after reset in
which the descriptors are cleared, and from the cycle after an accepted
request of 3 or 5 cycles up to the cycle before its response. A new request
can be accepted in the cycle of a response, so register accesses can follow
each other every cycle. A reset drops the request in flight without a
response, and a waveform write in flight may or may not have landed.

Busy channels
~~~~~~~~~~~~~

Descriptor and waveform requests of a channel, and writes of its ``gain``,
``offset``, ``mix`` and ``phase_offset``, are refused with busy until the
channel has drained.
A request accepted in cycle ``h`` finds the channel busy when a status read
accepted in ``h`` would show it waiting or running, or when a row that holds
lanes of its words has not yet left the gain stage. Cycles are numbered as in
"Segment waveform engine", "Counts and status". Writes of ``start`` and
``frequency`` are taken only by the start fetch that follows an arm or a
re-arming hold, so they are refused only while the status shows the channel
waiting or running. An executed write reaches the next arm or hold and no run
that started before it. Register reads are never refused with busy, and
commands only when written to a paired partner (see "Channel pairs").

The sample path takes the issue of the entry of cycle ``e`` in cycle
``e + 2``, and the row of that entry leaves the gain stage ``PATH_DEPTH``
cycles later (12 engine cycles, ``awg_pkg``). The row of entry ``n`` holds
lanes of the word issued for entry ``n``, and also of the word issued for the
entry taken before it when that word's run has an anchor phase above 0,
because its last lanes spill into the next row. So if ``n`` is the last entry
whose row holds lanes of the channel's words, a request is served from cycle
``n + PATH_DEPTH + 2 = n + 14``, and not before the status shows the channel
idle or faulted. For a run of anchor phase ``p`` the last word is issued for
entry ``x``, and the request is served from the cycle below.

======================================================  ===========  ===========
Last word and end                                       ``p = 0``    ``p > 0``
======================================================  ===========  ===========
stop accepted in cycle ``a``, word issued at ``x = a``  ``a + 14``   ``a + 15``
end through ``last`` or a fault at the decision of      ``e + 13``   ``e + 14``
entry ``e`` (``x = e - 1``)
missing entry in cycle ``m`` (``x = m - 1``), entry     ``m + 13``   ``m + 15``
``m + 1`` taken
======================================================  ===========  ===========

A fault that the record checks find belongs to the decision of entry ``e``
like any other, and the word issued for that decision is dropped, so the
second row applies. Its status shows the fault from ``e + 2``, but the channel
still counts as waiting or running for a request accepted in ``e + 2``,
because the check ends too late in that cycle for the bus decode. This is the
one exception to the status rule above. With ``p > 0`` and more missing
entries, the last lanes wait in
the sample path for the next entry that is taken, ``n``, and the channel stays
busy up to ``n + 13``. A hold does not end that wait. A channel that issued no
word since its last drain, such as a waiting channel that is stopped in cycle
``a``, is served from ``a + 2``. For example, channel 0 runs at anchor phase 2
and is stopped by a write accepted in cycle 1,000. The word of entry 1,000 is
still issued, its last two lanes fill the row of entry 1,001, and a waveform
write accepted in cycle 1,014 is refused with busy while one in cycle 1,015 is
executed.

Hold and entries
~~~~~~~~~~~~~~~~

The engine takes one entry per cycle while ``tick_valid`` is high and produces
one row per entry, ``row_valid`` following ``tick_valid`` after a fixed
pipeline delay. It ignores ``tick_valid`` in every cycle in which ``hold`` is
high. A cycle without an entry, that is ``tick_valid`` low while ``hold`` is
low, faults every enabled channel that runs, and every enabled channel that
waits and has taken an entry since it was armed or last held. The trigger
and readout bits of such a cycle, and of every cycle in which ``hold`` is high,
are ignored.

While ``hold`` is high the engine issues nothing, and every channel that is
waiting, running or faulted goes back to waiting at its start descriptor, as
if it had just been armed. An idle channel is not affected. Registers and
memories are kept, and the bus is served as at any other time, with the
re-armed channels counting as waiting. When ``hold`` falls, the channels take
entries again and wait for their first trigger. The clocking unit raises
``hold`` through every port synchronization, so a relock re-arms the channels.

Bridge boundary
---------------

Each bridge (``awg_bridge``) is ASIC source with a write side on ``clk`` and a
read side on its port clock.

===================  ===  ======  ==============================================
Port                 Dir  Width   Function
===================  ===  ======  ==============================================
clk                  in   1       engine clock
hold                 in   1       the engine's hold, keeps the invalidation at
                                  row ``L / 4`` while high
row_valid            in   1       from the engine
row_time             in   16      from the engine
row_epoch            in   3       from the engine
row_samples          in   2x64    the port's two channels, lower channel first
port_clk             in   1       port clock, 150 MHz
port_rst_n           in   1       port reset
time_base            in   16      port time base
epoch                in   3       port epoch
time_running         in   1       the time base counts
local_clock          in   1       port clock from the local oscillator, no row
                                  is checked, changes only in port reset
sample               out  2x16    codes for the port cycle ``time_base - 2``
underflow            out  1       one-cycle pulse on the first miss after a match
===================  ===  ======  ==============================================

The read side has a fixed delay of two port cycles. After the time base starts
counting, it sends zero and checks nothing until the row of time ``L`` is due.

Engine register map
-------------------

Bus addresses are of 64-bit words. Bits 19:18 select the channel and bits
17:16 the region.

=======  ===================  ===============================================
Region   Name                 Contents
=======  ===================  ===============================================
0        channel registers    bits 7:0 select the register, bits 15:8 zero
1        descriptors          bits 9:1 the index, bit 0 the half (0 is
                              63:0), bits 15:10 zero
2        waveform             bits 12:0 the word, 0 to 6,143, bits 15:13 zero
3        global registers     bits 7:0 select the register, bits 15:8 zero,
                              channel ignored
=======  ===================  ===============================================

An address outside these bounds, or an offset that the tables below do not
list, is refused with bad address. So is a write to a read-only register.
Bits above a register's width are ignored on a write and read as zero.

Channel registers
~~~~~~~~~~~~~~~~~

======  ============  ======  ======  ==============================================
Offset  Name          Access  Reset   Contents
======  ============  ======  ======  ==============================================
0x00    command       W       ---     bit 0 arm, bit 1 stop (stop wins), reads zero
0x01    status        R       0       bits 1:0 state, bits 6:4 fault cause, bit 8
                                      done, bit 9 paired, bits 13:12 readout
                                      state ``S``
0x02    start         RW      0       start descriptor, bits 8:0
0x03    frequency     RW      0       frequency word loaded at arm and hold, bits
                                      31:0
0x04    gain          RW      0x4000  bits 15:0, signed, 0x4000 (16,384) is unity
0x05    offset        RW      0       bits 15:0, signed
0x06    mix           RW      0       bit 0 mixer enable
0x07    phase_offset  RW      0       bits 15:0, added to NCO phase bits 31:16
                                      before the table lookup
0x08    corrected     R       0       corrected single errors, 32 bits
0x09    uncorrected   R       0       uncorrectable errors, 32 bits
0x0A    words         R       0       words issued since the last arm or the last
                                      hold that re-armed the channel, 48 bits
======  ============  ======  ======  ==============================================

Fault causes are 1 loop stack overflow, 2 unusable descriptor record and
3 trigger stream empty. The cause is cleared by an arm or a hold and kept
through a stop, so a stopped channel still shows why it faulted. Done is set
when a sequence ends through ``last`` and cleared by the next arm. An arm of an
idle channel, and a hold that re-arms a channel, also clear its words count. The error counts take every use of a
waveform word or descriptor record (see "Segment waveform engine", "Error
correction") and saturate at 2^32 - 1. The cycle from which a read
sees each count's events and the status is given in "Segment waveform engine",
"Counts and status".

Global registers
~~~~~~~~~~~~~~~~

======  ==============  ======  ======  ================================================
Offset  Name            Access  Reset   Contents
======  ==============  ======  ======  ================================================
0x00    identity        R       ---     0x5741_4C44_0001_0000
0x01    enable          RW      0xF     bits 3:0 channel enables
0x02    trace           RW      0       bits 1:0 channel, bit 8 capture enable
0x03    ecc_flip_data   RW      0       XORed into data bits of host memory writes
0x04    ecc_flip_check  RW      0       bits 7:0 XORed into check bits of host
                                        memory writes
0x05    tick_misses     R       0       missing entries that faulted a channel, 32
                                        bits, saturating
0x06    readout         R       0       bits 15:0 strobes, wrapping, bits 31:16
                                        overruns, saturating at 65,535
0x07    pairs           RW      0       bit 0 pairs channels 0 and 1, bit 1 pairs
                                        channels 2 and 3
======  ==============  ======  ======  ================================================

A disabled channel's rows are zero, but its registers and memories stay
accessible. It takes no entries, so it neither advances nor faults, and arm,
stop and hold still act on its state.
Its entries still pass through the sample path, so its NCO keeps advancing and
the lanes held back from its last word before the gate are dropped with the
first gated row. A write of ``enable`` accepted in cycle ``w`` acts from the
entry of cycle ``w + 1``.
A paired partner's gate follows its lead's bit (see "Channel pairs").
``tick_misses`` counts each missing entry once if it faults any channel.
``readout`` adds the strobe bits of every entry that the engine takes
(``tick_valid`` high and ``hold`` low) to its strobe count, whatever the
channels do, and counts each such entry with ``tick_overrun`` set as one
overrun. Both counts sit on the engine side of the stream, so a port
synchronization, a relock or a hold keeps them.
Capture looks for a new run start each time its enable bit is set after being
clear. In the prototype the trace register belongs to the capture command
(see "Host command protocol", "Trace readback"), and the host should not write
it directly.

Descriptor and waveform access
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A descriptor is written as its low half followed by its high half at the same
index, as "Segment waveform engine" describes under "Descriptors". The low half
is answered ok and only held. The high half checks the pair and writes the
descriptor whole, or is refused with bad data and leaves memory as it was. A
read of either half returns the descriptor rebuilt from the engine's two
stored words (see "Segment waveform engine", "Descriptor records"), with
reserved bits zero. An unwritten descriptor reads as zero. A descriptor that is
written but whose record is not usable is refused with bad data and zero data,
so the host port ends a read command at that word. A waveform read returns the
corrected data. Host reads count no error.

Where requests meet
~~~~~~~~~~~~~~~~~~~

=================================================  ==================================================
Meeting                                            Outcome
=================================================  ==================================================
Host write or read of a busy channel's             refused with busy, memory unchanged, up to
descriptors or waveform, from its arm until it     the cycle that "Busy channels" gives
has drained
Host write of a busy channel's gain, offset or     refused with busy, reads are answered
mix register
Host write of start or frequency while the status  refused with busy, reads are answered
shows the channel waiting or running
Host access to an idle or faulted channel that is  executed
not busy
Arm of an idle channel that is still busy          executed, and the new run's words follow the
                                                   drained ones through the sample path
Bad address and busy on one request                bad address
Arm and stop in one write                          stop
Stop of an idle channel, then an arm in the next   the arm acts after the stop, so the later
cycle (the stop's response cycle)                  request wins. The channel waits, and the arm
                                                   is answered ok 3 cycles after it.
Arm of a waiting, running or faulted channel       ignored, status ok, words count kept. The arm
                                                   goes by the state that a status read accepted
                                                   in the same cycle would show, so an arm in the
                                                   cycle of a run's end or the cycle after is
                                                   ignored as well.
Stop at the same cycle as a word boundary          the channel is idle from the next entry
Stop of a faulted channel                          idle, fault cause kept until the next arm
Stop in the cycle of a fault, a missing entry or   stop, so the channel is idle, and no fault
the end of the sequence                            cause, done or missing entry is recorded for it.
                                                   A missing entry that faults another channel is
                                                   still counted once.
Stop, hold or missing entry in the cycle after a   the channel is faulted from the decision, so a
decision that selects an unusable record           stop leaves it idle with cause 2, a hold
                                                   re-arms it and the missing entry counts no miss
                                                   for it
Trigger in consecutive port cycles                 each acts in its own window, rule order
                                                   decides within a window
Two triggers in one window                         one event, the window is the unit
Descriptor write while the channel is idle or      takes effect at the next arm, or at the next
faulted                                            hold for a faulted channel
Low half, then any request other than a            the low half stays held, a second low half
high half of the same channel                      replaces it
High half of another index than the held low half  refused with bad data, the held low half is
                                                   dropped
Register read at any time                          allowed, value of the cycle it is taken, with
                                                   counts and status as "Counts and status" gives
Request during engine reset or descriptor          not accepted (``bus_ready`` low)
clearing
Hold while a channel waits, runs or is faulted     re-armed at its start descriptor, waits for a
                                                   trigger after hold falls, no fault and no
                                                   missing entry counted
Hold while a channel is idle                       no effect
Hold and stop in the same cycle                    stop, so the hold re-arms nothing and the
                                                   words count is kept
Stop in the cycle after hold rises                 the hold re-arms the channel and clears its
                                                   words count, then the stop leaves it idle
Hold rising in the cycle after a fault             re-armed by the hold, so the status shows the
                                                   fault only to a read accepted two cycles after
                                                   it, and the record's error counts are kept
Arm accepted while hold is high or as it rises     executed, the channel waits and takes its
                                                   first trigger after hold falls
Waveform write to a faulted channel accepted       lands before the re-armed channel fetches a word
before the hold takes effect
Descriptor write to a faulted channel accepted in  executed, and the re-armed channel waits at the
the cycle before hold rises, the cycle it rises    new start descriptor with either wrapper set,
or the cycle after                                 because its start fetch waits until the write
                                                   has landed. No engine read meets a write of the
                                                   same address, so no outcome depends on the
                                                   memory cells. In the prototype the engine can
                                                   take a request up to the cycle in which its
                                                   hold rises, and that request is answered busy,
                                                   so the host stops and arms the channel again to
                                                   be sure of its start.
Enable cleared while a channel runs or waits       the channel keeps its place, issues nothing,
                                                   cannot fault and its rows are zero. Its NCO
                                                   advances as if it were enabled. Set again, it
                                                   goes on from the next entry with its next word,
                                                   and the lanes of that entry's row below the
                                                   word's anchor phase are zero. Trigger input
                                                   bits of the entry before it, which the gated
                                                   channel did not take, lie in that word's
                                                   window and act on it. A crossfade in progress
                                                   keeps its place in the window and in its
                                                   continuation.
Trace channel changed while capture is enabled,    a write of the channel or of the capture enable
or capture enable written                          accepted in cycle ``w`` acts from the record of
                                                   the entry of cycle ``w - PATH_DEPTH - 2``, the
                                                   next row to leave the sample path. A new channel
                                                   gives that record and every later one.
Capture enable written 1 while already 1           no effect, recording goes on
Flip registers not zero                            every host memory write of every channel is
                                                   flipped until they are cleared
=================================================  ==================================================

Where strobes meet
~~~~~~~~~~~~~~~~~~

A strobe reaches the engine in an entry, so every meeting below is one of an
entry with the request or event. "Taken" means that the channel takes the
readout of the entry (see "Segment waveform engine", "Readout-state branch").

=================================================  ==================================================
Meeting                                            Outcome
=================================================  ==================================================
Strobe while a channel is idle, faulted or         counted, not taken by that channel, its ``S``
disabled                                           kept and its delayed strobe never acts on it
Arm, and a strobe in an entry before the first     counted, not taken, so ``S`` is 0 at the first
entry after the arm                                entry and the strobe never acts on the channel
Strobe in the first entry after an arm or hold     taken after that entry's decision with the
                                                   ``p`` it leaves. That is 3 while the channel
                                                   still waits, so ``S`` is loaded and the delayed
                                                   strobe can start the first run in the next
                                                   entry. When a trigger input bit of the same
                                                   entry starts the run, ``p`` is that run's
                                                   phase, and a strobe above it waits in the
                                                   pending state.
Hold high or rising in the cycle of an entry with  the entry is ignored, so the strobe is neither
a strobe                                           counted nor taken and never acts. Every channel
                                                   the hold re-arms has ``S`` = 0.
Stop in the cycle of an entry with a strobe        counted and taken, then stop, so the channel is
                                                   idle with ``S`` = 0 from the next entry
Fault or end of sequence at an entry with a        taken, ``S`` and the pending state updated,
strobe                                             then ``S`` kept
Descriptor write in the cycle of a strobe          independent, because a write reaches only an
                                                   idle or faulted channel, which takes no readout
Branch descriptor with a jump that is not a        high half refused with bad data, memory
multiple of 4                                      unchanged, held low half dropped
Boundary at an entry with a strobe                 decided with the ``S`` in force, then ``S`` and
                                                   the pending state are updated and the new
                                                   descriptor's jump copy is read with the new
                                                   ``S``
Jump on the trigger input at the entry whose       lands by the old state, and a jump at the next
update changes ``S``                               entry by the new one
Delayed strobe and a trigger input bit in one      one event, as two triggers in one window
window of a descriptor that selects both
Two strobes in one entry                           both counted, ``tick_overrun`` set and one
                                                   overrun counted. The state rule takes them as
                                                   one strobe at the higher bit with the later
                                                   state, and each strobe bit still gives its own
                                                   delayed strobe one entry later.
Strobe fewer than 4 port cycles after one in the   ``tick_overrun`` set in the later strobe's entry,
entry before                                       each state taken by the rule of its own entry
Missing entry                                      nothing counted or taken, and the next entry
                                                   carries no delayed strobe
Relock                                             strobes while the port domain is in reset are
                                                   not sampled and not counted, both counts kept,
                                                   re-armed channels start with ``S`` = 0, and the
                                                   first strobe after it never sets
                                                   ``tick_overrun``
Engine reset                                       ``S`` of every channel and both counts cleared
=================================================  ==================================================

Channel pairs
~~~~~~~~~~~~~

Bit 0 of ``pairs`` (global 0x07) pairs channel 0, the lead, with channel 1,
the partner, and bit 1 pairs channel 2 with channel 3. What a pair plays is
given in "Segment waveform engine", "I/Q channel pairs". The host drives a pair
through its lead. The lead's descriptors, ``start``, ``frequency`` and commands
act for both channels, and each channel keeps its waveform memory, ``gain``,
``offset``, ``mix`` and ``phase_offset``. The ``phase_offset`` register acts
in unpaired channels too, and has no effect while the channel's mixer is
disabled.

A paired partner reads as below. An unpaired channel reads exactly as in
release 2.0, with status bit 9 clear.

=================================================  ==================================================
Partner register or port                           While paired
=================================================  ==================================================
status bits 1:0, 6:4, 8 and 13:12                  the lead's state, fault cause, done and ``S``
status bit 9                                       1, as in the lead's status
``corrected``, ``uncorrected``                     errors of the words of its memory, counted as
                                                   the pair plays
``words``                                          its value from before pairing, unchanged
``start``, ``frequency``, ``gain``, ``offset``,    its values, of which ``start`` and
``mix``, ``phase_offset``                          ``frequency`` are not used while paired
enable bit (global 0x01)                           its value, which reads back but does not
                                                   act while paired
``channel_state`` (so ``led[2]`` and ``led[3]``)   the lead's
=================================================  ==================================================

The partner's own state, fault cause, done and ``S`` are kept while paired
and read again once the pair bit is cleared.

A channel is busy while it waits or runs, and after that until the rows of
the last word it issued have left the gain stage, ``PATH_DEPTH`` cycles after
its sample path took that word. "Where requests meet" gives the rule and the
cycle from which a channel's requests are served again. A paired partner is
busy whenever its lead is. While it is busy, its descriptor and waveform requests and every
write of its registers are refused with busy, and its register reads are
served. A command written to a paired partner is refused with busy at any
time. A ``pairs`` write that changes a pair's bit is refused with busy unless
both channels of that pair are idle and not busy, and then the whole write is
refused. A write that changes no bit is answered ok at any time.

Setting up an I/Q pair
~~~~~~~~~~~~~~~~~~~~~~

Say channels 0 and 1 drive the I and Q inputs of an IQ mixer whose
corrections are known: Q needs 3% more amplitude than I, the Q carrier must
move 1.5 degrees forward, and the LO leakage is nulled with +200 on I and -120
on Q. The pair is to play a constant envelope of ``a`` = 16,000 and ``b`` =
8,000 at 9.375 MHz. One step of ``phase_offset`` is 360/65,536 degree, so
1.5 degrees is 273 steps and channel 1 gets 0xC000 + 273 = 0xC111. Its gain
is 16,384 times 1.03, which is 16,876 (0x41EC). The writes are:

====  =========================  ==========================================
Step  Channel and register       Value
====  =========================  ==========================================
1     0 and 1, ``command``       stop (bit 1) if either is not idle
2     global ``pairs``           1, written again while it is answered busy
3     0, descriptors and         the sequence, and the I envelope at its
      waveform                   words
4     1, waveform                the Q envelope at the same words
5     0, ``start``,              the start descriptor, 0x1000_0000
      ``frequency``
6     0, ``mix``, ``gain``,      1, 0x4000, 200, 0
      ``offset``,
      ``phase_offset``
7     1, ``mix``, ``gain``,      1, 0x41EC, 0xFF88 (-120), 0xC111
      ``offset``,
      ``phase_offset``
8     0, ``command``             arm (bit 0)
====  =========================  ==========================================

Steps 3 to 7 can come in any order, before or after step 2, while both
channels are idle. Only the arm must come last, and it goes to the lead.
Channel 1's ``start`` and ``frequency`` are not needed.

Once the pair bit and the offsets are written, channel 0 sends 200 and
channel 1 sends -120 in every sample that no run covers, so the LO stays nulled
before the first trigger and between pulses. After the arm both status
registers read waiting with bit 9 set. From a trigger at port cycle ``T``,
sample ``k`` of the run leaves at ``T + L + k`` (plus the output stage) as

::

   I = mixed0 + 200
   Q = floor((mixed1 * 16876 + 8192) / 16384) - 120

where ``mixed0`` and ``mixed1`` are the two mixer outputs of "Segment waveform
engine", "NCO and mixer", with ``theta = k * 0x1000_0000``. The first samples
are these.

===  =======  =======
k    I        Q
===  =======  =======
0    16,196   8,553
1    11,915   14,114
2    5,850    17,508
3    -1,075   18,218
===  =======  =======

Where pairs meet
~~~~~~~~~~~~~~~~

"Busy" and "drained" are meant as the busy rule of "Where requests meet"
gives them.

=================================================  ==================================================
Meeting                                            Outcome
=================================================  ==================================================
``pairs`` write changing a pair's bit while a      refused with busy, ``pairs`` unchanged
channel of that pair waits or runs
``pairs`` write changing a pair's bit while a      refused with busy. The faulted channel must be
channel of that pair is faulted                    stopped first.
``pairs`` write changing a pair's bit while a      refused with busy, and executed when written
channel of that pair is idle but not drained       again after both have drained
``pairs`` write changing both bits while only one  the whole write refused with busy, neither bit
pair is idle and drained                           changes
``pairs`` write that changes no bit                ok, no effect, whatever the channels do
Pair bit set with both channels idle and drained   paired from the next cycle. The status of both
                                                   shows it from the second cycle after the write,
                                                   the partner then reading as
                                                   "Channel pairs" gives, and the idle level of both
                                                   changes from the rows that "Segment waveform
                                                   engine", "Idle level" gives.
Pair bit cleared with both channels idle and       unpaired from the next cycle, in the status from
                                                   the second cycle after the write. The partner's own
drained                                            state, fault cause, done, ``S``, ``start``,
                                                   ``frequency`` and enable bit act again, and the
                                                   uncovered lanes of both channels are zero again.
Arm, stop, or both in one write, to a paired       refused with busy whatever its lead does, nothing
partner                                            changes
Arm of a lead                                      arms the pair. Both NCOs load the lead's
                                                   ``frequency``, the lead's words count is cleared
                                                   and the partner's kept.
Stop of a lead                                     both outputs stop as the lead's alone would. The
                                                   partner is busy until the lead has drained.
Fault of a lead                                    both outputs end as the lead's alone would, and
                                                   the partner reads the fault. A stop of the lead
                                                   returns both to idle.
Hold or relock while a lead waits, runs or is      the lead is re-armed as usual. The partner's
faulted                                            sequencer stays idle, its words count is kept,
                                                   and its NCO reloads the lead's ``frequency``.
Hold or relock while a lead is idle                neither sequencer changes
Rows around a hold or relock of a pair             mid-scale at the ports while the engine writes no
                                                   rows, and the idle level again from the first row
                                                   written after it
Lead's enable bit cleared                          both channels are gated and keep their place, and
                                                   both send zero rather than their idle level. Set
                                                   again, both go on from the next entry.
Partner's enable bit written while paired          kept and read back, no effect while paired
Pair bit cleared while the partner's own enable    the partner is gated from then on
bit is clear
Descriptor or waveform request, or register        refused with busy
write, to a partner whose lead is busy
Register read of a paired partner                  served, as "Channel pairs" gives
Request to a paired partner whose lead is idle     executed as for any idle channel. Descriptors,
and drained                                        ``start`` and ``frequency`` written then are used
                                                   once the pair bit is cleared.
Uncorrectable waveform word in a partner's memory  counted on the partner and passed on as stored,
                                                   no fault
Strobe while a pair waits or runs                  taken by the lead only, and both outputs follow
                                                   the lead's branch
Missing entry while a pair waits or runs           the lead faults or not as it would alone, and
                                                   ``tick_misses`` counts the entry once if it
                                                   faults. The partner's sequencer does not fault.
Trace channel set to a partner                     the partner's codes are recorded with the lead's
                                                   tags, and a capture enabled on the partner
                                                   starts at the lead's first run-start row
Engine reset                                       ``pairs`` and every ``phase_offset`` cleared, so
                                                   every channel is unpaired
=================================================  ==================================================

Prototype host access
---------------------

In the prototype the bus is driven by the host port's loader through a clock
crossing (``awg_bus_crossing``) that holds one request at a time. The crossing
answers busy at once, without passing the request on, while the host port
requests an engine reset, while ``hold`` is raised, and until the engine has
left its reset and cleared its descriptors (520 engine cycles after the reset
ends) and shows that on its alive flag. It also answers busy until the engine
side has taken or dropped a request that a host reset or a hold cut off. The
status flag "engine in reset" is set in every one of these conditions but the
last, and the loader reports a busy answer as engine-in-reset while the flag is
set, or was set in the cycle before.

A request that is already in the crossing when ``hold`` rises is answered busy
in the next host cycle, because its response cannot cross back while the
engine is held, and it may have executed once. The crossing's engine side
takes ``hold`` from the engine's own synchronizer, so it sees the hold in the
cycle in which the engine's ``hold`` input rises. From then on it starts no
request, and it carries a request that it has already presented through to the
engine's response, which is dropped. The engine therefore takes a request at
the latest in the first cycle of its hold, and its bus is idle well before
``hold`` falls. The engine side also drops a request that was tagged before the
last engine reset or hold, so a request answered busy never executes after the
hold. The outcome by the point that the request has reached is below.

=================================================  ===========  ===================================
Request when ``hold`` rises                        Answer       Executed by the engine
=================================================  ===========  ===================================
taken by the crossing while ``hold`` is high       busy         never
announced, not yet started by the engine side      busy         once if the engine side starts it
                                                                before it sees the hold, else never
presented to the engine or taken by it             busy         once
answered by the engine, echo not yet back          busy         once
already answered to the host                       its answer   once
=================================================  ===========  ===================================

The loader ends a command with engine-error when a word is not accepted, or
not answered, within 1,024 host cycles (8.2 µs).

Host port registers
-------------------

The host port (``awg_host_port``) serves global offsets 0x80 to 0xFF itself.
They are reached with the ordinary write and read commands, whatever the
channel bits, and never go through the bus crossing, so they answer while the
engine is in reset or held. The split decodes address bits 17:16 and 7:0 only,
which the loader's range check makes sufficient. Any other offset of this
range is refused with bad address, and so is a write to a read-only register.
The response comes 3 host cycles after the loader's request.

======  =============  ====  =================  ==========================================================
Offset  Name           R/W   Reset value        Contents
======  =============  ====  =================  ==========================================================
0x80    control        RW    0x4, then 0        bit 0 engine reset, bit 1 host-port reset, bit 2 PHY reset
                                                (below)
0x81    reference      R     counts 0           bits 7:0 reference losses, bits 15:8 synchronizations
                                                given up, bit 16 reference lost, bit 17 DAC ports on
                                                PLL_REF with no hold raised, bit 18 PLL_LOC locked
0x82    underflows     R     0                  bits 15:0 bridge underflows of port A, bits 31:16 of
                                                port B
0x83    station MAC    R     0x0200_5741_0001   MAC address of the host port
0x84    station IPv4   R     0xC0A8_4A02        IPv4 address of the host port (192.168.74.2)
======  =============  ====  =================  ==========================================================

Bit 16 (and ``led[1]``) is high while the reference monitor finds the reference
lost, and bit 17 (and ``led[0]``) shows where the DAC ports are. Bits 7:0 count
moves of the ports from PLL_REF to the local oscillator, that is a loss while
the ports are on PLL_REF or are being synchronized to it, and a
synchronization given up. A loss while the ports already wait on the local
oscillator is not counted. A synchronization given up also counts in bits
15:8, but it changes no reference-loss state and sends no broadcast of its
own. The counts of 0x81 and 0x82 wrap and are
cleared only by power-on and the loss of PLL_HOST lock, so a host-port or
engine reset keeps them. The status broadcast carries the reference-loss count
of 0x81 as its 16-bit field, so it wraps there at 256.

Writing a 1 to a bit of the control register starts that reset. Writing 0
does nothing, and bits above 2 are ignored. A read shows each reset that is
waiting or in progress.

===  ===============  =============================================================================
Bit  Reset            Effect of writing 1
===  ===============  =============================================================================
0    engine           The engine reset is requested for 16 host cycles. The loader moves one word
                      at a time, so no engine request is in flight and the crossing grants it at
                      once. The engine then clears its descriptors for 512 engine cycles.
                      Commands that reach the engine meanwhile end with engine-in-reset, and the
                      status flag "engine in reset" is set.
1    host port        The host domain (host port, trace store and the host side of the crossings)
                      is reset for 16 host cycles, starting 4,096 host cycles (32.8 µs) after the
                      register write. A new loader session follows, with its first broadcast.
2    PHY              ``phy_rst_n`` is held low for 1,250,000 host cycles (10 ms), starting
                      4,096 host cycles after the register write. It is also held low for
                      that long after power-on, which is why the control register reads 0x4 then.
===  ===============  =============================================================================

The delay of bits 1 and 2 lets the response of the write command leave the
port before the reset. It covers a largest frame already on the wire
(12.3 µs), a status broadcast and the response itself. A host that sets bit 1
must send nothing more until it sees the first broadcast of the new session,
because a command sent within the delay could execute and lose its response to
the reset. After bit 2 the session is kept, and the host resends on its
time-out once the PHY has its link again.

Counters
~~~~~~~~

Every count that the host can read is listed here with what clears it.

=========================  ===============  ====  ===========  ==================================
Count                      Where            Bits  At the top   Cleared by
=========================  ===============  ====  ===========  ==================================
corrected errors           channel 0x08     32    saturates    engine reset
uncorrectable errors       channel 0x09     32    saturates    engine reset
words issued               channel 0x0A     48    not reached  engine reset, arm, a hold that
                                                               re-arms the channel
missing entries            global 0x05      32    saturates    engine reset
readout strobes            global 0x06      16    wraps        engine reset
                           bits 15:0
readout overruns           global 0x06      16    saturates    engine reset
                           bits 31:16
reference losses           0x81 bits 7:0    8     wraps        power-on, loss of PLL_HOST lock
synchronizations given up  0x81 bits 15:8   8     wraps        power-on, loss of PLL_HOST lock
underflows, per port       0x82             16    wraps        power-on, loss of PLL_HOST lock
packets captured           status block     17    stops full   capture start, host-port reset
frames dropped             status block     16    wraps        host-port reset
broadcast number           status block     32    wraps        host-port reset
uptime in ms               status block     32    wraps        configuration
session                    status block     16    skips 0      configuration, and it advances at
                                                               each host-port reset
=========================  ===============  ====  ===========  ==================================

The status block and its flags are given in "Host command protocol", section
"Status broadcast".

Where requests meet
~~~~~~~~~~~~~~~~~~~

==============================================  ==============================================
Meeting                                         Outcome
==============================================  ==============================================
Bits 0 and 1 in one write                       engine reset at once, host-port reset after
                                                the delay
Bit 1 or 2 written again while a reset waits    the delay starts again and both requests are
                                                kept
Bit 0 written while the engine clears its       the engine resets again and the clearing
descriptors                                     starts over
Host reset from ``rst_n`` while a reset waits   the waiting request is dropped
Host reset from ``rst_n`` during the 16-cycle   the request ends early, but the engine reset has
engine reset request                            started and completes with its clearing
Host-port reset while a PHY reset runs          the PHY reset runs to its end
Read of 0x81 or 0x82                            value of the cycle it is taken, the underflow
                                                counts and the PLL_LOC lock bit a few cycles
                                                late
Host-port reset with an engine request in       the engine may execute it, no response reaches
flight                                          the host, and the new session answers the
                                                resent command with bad-session
Frame on the RGMII pins as a host reset ends    taken if its start-of-frame delimiter reaches
                                                the pins after the release, otherwise dropped
                                                up to the next cycle with RX_DV low, together
                                                with anything that follows it without such a
                                                cycle
==============================================  ==============================================

The receive side takes a frame only from a preamble byte. It leaves its reset
two receive clock cycles after the host domain, and the pins reach it three
cycles late, so a frame whose delimiter is on the pins after the release always
finds it running, and one whose delimiter came earlier is in flight at the
reset. A frame sent straight behind that one, with RX_DV never falling, is part
of the same carrier to the MAC and is lost with it.

Commands and trace
------------------

The loader takes one command at a time, and the trace store serves capture
and readback on one SDRAM. Where their requests meet, the outcome is the
following. The rules behind it are in "Host command protocol" and "Trace
store".

==================================================  ================================================
Meeting                                             Outcome
==================================================  ================================================
Repeat of the last command (same session, number    the saved response is sent again, nothing is
and code)                                           executed
Command of another session                          bad-session, not executed
Two hosts in one session                            the first command with the next number
                                                    executes. The other host's command with that
                                                    number gets the saved response if its code is
                                                    the same, so it cannot tell that its command
                                                    did not execute, and bad-sequence otherwise.
                                                    A port serves one host.
Frames arriving while a command executes            held in the receive FIFO, dropped and counted
                                                    when it is full
Ping or read status behind a command                answered after the command, with the state
                                                    after it
Status broadcast while a command executes           shows the session and next number from just
                                                    before or just after the update, order free
Status broadcast due during a trace burst           sent ahead of the next trace packet
Capture start while capture runs                    refused-busy
Capture start during a trace burst                  the burst stops after the packet in progress,
                                                    and its end packet has status refused-busy
Capture stop while capture is idle                  the writer stays idle, and the status is that of
                                                    the trace register write
Trace read while a burst is sent                    refused-busy
Trace read reaching past the completed packets      refused-busy
while capture runs
Capture words and a readback packet                 a write burst starts whenever eight words wait,
                                                    a read burst only when none do
Readback of a packet being written                  refused, the packet is not yet counted
Capture start during a packet read                  the packet finishes with the old data
Direct host write of the trace register             the engine records, but the SDRAM writer does
                                                    not start. The records are dropped or held as
                                                    "Trace store" describes under "Capture", so up
                                                    to 512 of them can open the next capture.
Engine reset during capture                         records stop, capture runs until it is stopped
Host-port reset during capture or a burst           both end, and the packets captured read 0
==================================================  ================================================
