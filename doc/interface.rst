Interfaces and registers
========================

This document gives what is seen at the ports and registers of the engine and
of the prototype top. The behaviour behind them is in ``doc/engine.rst`` and
``doc/clocking.rst``, and the host's packets are in ``doc/host_protocol.rst``.

Engine boundary
---------------

The engine (``awg_engine``) is ASIC source. Every port is synchronous to
``clk`` except the resets, which are asserted asynchronously and released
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
bus_rdata           out  64      read data, zero for a write
tick_valid          in   1       trigger-stream entry present
tick_time           in   16      time base of the entry's first port cycle
tick_epoch          in   3       synchronization epoch of the entry
tick_trigger        in   4       trigger bit per port cycle, bit 0 first
row_valid           out  1       row present
row_time            out  16      time base of the row's lane 0, ``tick_time + L``
row_epoch           out  3       epoch of the row
row_samples         out  4x64    one row per channel, lane 0 in bits 15:0
trace_valid         out  1       trace record present
trace_record        out  68      codes in bits 63:0, tag in bits 67:64
channel_state       out  4x2     0 idle, 1 waiting, 2 running, 3 faulted
==================  ===  ======  =================================================

The bus takes one request at a time. ``bus_ready`` is low in reset, while the
descriptors are cleared after reset, and from an accepted request until its
response, which comes between 1 and 16 cycles later. Exactly one response is
given per accepted request. A request accepted in the cycle that takes entry
``n`` acts after that entry and before entry ``n + 1``.

While ``hold`` is high the engine takes no entries and issues nothing, and
every channel that is waiting, running or faulted goes back to waiting at its
start descriptor, as if it had just been armed. Registers and memories are
kept. When ``hold`` falls, the channels take entries again and wait for their
first trigger. The clocking unit raises ``hold`` through every port
synchronization, so a relock re-arms the channels.

The engine takes one entry per cycle while ``tick_valid`` is high and produces
one row per entry, ``row_valid`` following ``tick_valid`` after a fixed
pipeline delay. A cycle without an entry faults a channel that runs, or that
waits and has taken an entry since the last hold or reset.

Bridge boundary
---------------

Each bridge (``awg_bridge``) is ASIC source with a write side on ``clk`` and a
read side on its port clock.

===================  ===  ======  ==============================================
Port                 Dir  Width   Function
===================  ===  ======  ==============================================
clk                  in   1       engine clock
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
underflow            out  1       one-cycle pulse per run of misses
===================  ===  ======  ==============================================

The read side has a fixed delay of two port cycles. It sends zero, and checks
nothing, until the time base has reached ``L`` after it starts counting.

Engine register map
-------------------

Bus addresses are of 64-bit words. Bits 19:18 select the channel and bits
17:16 the region.

=======  ===================  ===============================================
Region   Name                 Contents
=======  ===================  ===============================================
0        channel registers    bits 7:0 select the register
1        descriptors          bits 9:1 the index, bit 0 the half (0 is 63:0)
2        waveform             bits 12:0 the word, 0 to 6,143
3        global registers     bits 7:0 select the register, channel ignored
=======  ===================  ===============================================

Channel registers
~~~~~~~~~~~~~~~~~

======  ===========  ====  ====================================================
Offset  Name         R/W   Contents
======  ===========  ====  ====================================================
0x00    command      W     bit 0 arm, bit 1 stop (stop wins), reads zero
0x01    status       R     bits 1:0 state, bits 6:4 fault cause, bit 8 done
0x02    start        RW    start descriptor, bits 8:0
0x03    frequency    RW    initial frequency word, bits 31:0
0x04    gain         RW    bits 15:0, signed, 16,384 is unity (reset value)
0x05    offset       RW    bits 15:0, signed
0x06    mix          RW    bit 0 mixer enable
0x08    corrected    R     corrected single errors, 32 bits, saturating
0x09    uncorrected  R     uncorrectable errors, 32 bits, saturating
0x0A    words        R     words issued since the last arm, 48 bits
======  ===========  ====  ====================================================

Fault causes are 1 loop stack overflow, 2 uncorrectable descriptor record and
3 trigger stream empty. Done is set when a sequence ends through ``last`` and
cleared by the next arm.

Global registers
~~~~~~~~~~~~~~~~

======  ==============  ====  ================================================
Offset  Name            R/W   Contents
======  ==============  ====  ================================================
0x00    identity        R     0x5741_4C44_0001_0000
0x01    enable          RW    bits 3:0 channel clock enables (reset 0xF)
0x02    trace           RW    bits 1:0 channel, bit 8 capture enable
0x03    ecc_flip_data   RW    XORed into data bits of host memory writes
0x04    ecc_flip_check  RW    bits 7:0 XORed into check bits of host writes
0x05    tick_misses     R     entries missed while a channel ran, 32 bits
======  ==============  ====  ================================================

A disabled channel's clock is gated off behind its memories, so its rows are
zero, but its registers and memories stay accessible. It takes no entries, so
it neither advances nor faults, and arm, stop and hold still act on its state.
A host read of waveform memory returns corrected data and is not counted. A
host read of a descriptor half returns the descriptor rebuilt from the
engine's two stored words (``doc/engine.rst``, "Descriptor records"), reserved
bits zero, and is not counted either. An unwritten descriptor reads as zero.
A descriptor that is written but whose record is not usable, because a word is
uncorrectable or the record fails its checks, is refused with bad data and
zero data, so the host port ends a read command at that word. A write to a read-only register is refused with bad address, and bits
above a register's width are ignored. ``tick_misses`` counts each missing entry
once if it faults any channel. Capture looks for a new run start
each time its enable bit is set.

Where requests meet
~~~~~~~~~~~~~~~~~~~

===============================================  ==========================================
Meeting                                          Outcome
===============================================  ==========================================
Host write or read of a waiting or running       refused with busy, memory unchanged
channel's descriptors or waveform
Host write of a waiting or running channel's     refused with busy
start, frequency, gain, offset or mix register
Arm and stop in one write                        stop
Arm of a waiting, running or faulted channel     ignored, status ok
Stop at the same cycle as a word boundary        the channel is idle from the next entry
Trigger in consecutive port cycles               each acts in its own window, rule order
                                                 decides within a window
Two triggers in one window                       one event, the window is the unit
Descriptor write while the channel is idle       takes effect at the next arm
Register read at any time                        allowed, value of the cycle it is taken
Request during engine reset                      not accepted (``bus_ready`` low)
===============================================  ==========================================

Host port registers
-------------------

The host port (``awg_host_port``) serves global offsets 0x80 to 0xFF itself.
They are reached with the ordinary write and read commands, whatever the
channel bits, and never go through the bus crossing, so they answer while the
engine is in reset or held. Any other offset of this range is refused with bad
address, and so is a write to a read-only register.

======  =============  ====  =================  ==========================================================
Offset  Name           R/W   Reset value        Contents
======  =============  ====  =================  ==========================================================
0x80    control        RW    0x4, then 0        bit 0 engine reset, bit 1 host-port reset, bit 2 PHY reset
                                                (below)
0x81    reference      R     counts 0           bits 7:0 reference losses, bits 15:8 synchronizations
                                                given up, bit 16 reference lost, bit 17 DAC ports on
                                                PLL_REF, bit 18 PLL_LOC locked
0x82    underflows     R     0                  bits 15:0 bridge underflows of port A, bits 31:16 of
                                                port B
0x83    station MAC    R     0x0200_5741_0001   MAC address of the host port
0x84    station IPv4   R     0xC0A8_4A02        IPv4 address of the host port (192.168.74.2)
======  =============  ====  =================  ==========================================================

The counts of 0x81 and 0x82 wrap and are cleared only by power-on and the loss
of PLL_HOST lock, so a host-port or engine reset keeps them. The status
broadcast carries the reference-loss count of 0x81 as its 16-bit field, so it
wraps there at 256.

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
                      write is answered. A new loader session follows, with its first broadcast.
2    PHY              ``phy_rst_n`` is held low for 1,250,000 host cycles (10 ms), starting
                      4,096 host cycles after the write is answered. It is also held low for
                      that long after power-on, which is why the control register reads 0x4 then.
===  ===============  =============================================================================

The delay of bits 1 and 2 lets the response of the write command leave the
port before the reset. It covers a largest frame already on the wire
(12.3 µs), a status broadcast and the response itself. A host that sets bit 1
must send nothing more until it sees the first broadcast of the new session,
because a command sent within the delay could execute and lose its response to
the reset. After bit 2 the session is kept, and the host resends on its
time-out once the PHY has its link again.

Where requests meet
~~~~~~~~~~~~~~~~~~~

=============================================  ==============================================
Meeting                                        Outcome
=============================================  ==============================================
Bits 0 and 1 in one write                      engine reset at once, host-port reset after
                                               the delay
Bit 1 or 2 written again while a reset waits   the delay starts again and both requests are
                                               kept
Host reset from ``rst_n`` while a reset waits  the waiting request is dropped
Read of 0x81 or 0x82                           value of the cycle it is taken
=============================================  ==============================================
