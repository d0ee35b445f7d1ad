Host command protocol
=====================

The host port is a gigabit RGMII MAC with ARP, IPv4 and UDP on the 125 MHz
host clock. One host drives the loader with commands in UDP datagrams. Every
command carries a session number and a sequence number, and the loader
executes a command exactly once, however often the network loses, repeats or
reorders it. The loader takes one command at a time, moves 64-bit words over
the register bus into the engine, and answers with a response that the host
matches to its command. Beside the commands, the loader streams trace
readback from the SDRAM in numbered packets and broadcasts a status packet at
a fixed interval.

The acceptance rules below were model-checked in Murphi before the loader RTL
was written (``model/murphi/host_protocol.m``, run record
``runs/model-host-protocol.md``), and ``model/host/`` holds an executable
reference of them that ``make test-host-protocol`` runs against the cases in
``tests/cases/host_protocol/``.

Addresses and ports
-------------------

==========  ==============================================================
UDP port    Use
==========  ==============================================================
7400        commands to the loader, responses and trace packets from it
7401        status broadcasts, sent from 7400 to 255.255.255.255
==========  ==============================================================

Responses and trace packets go to the source address and port of the command
that caused them. The station's MAC and IPv4 addresses are global registers,
02:00:57:41:00:01 and 192.168.74.2 after configuration. The MAC answers ARP
requests for its own address. It takes a UDP frame only when the frame is sent
to its own MAC and IPv4 address and to port 7400, has no VLAN tag and an IHL
of 5, gives a UDP length equal to its IPv4 length less 20, and holds the whole
datagram. It drops fragments, frames with a bad FCS or header checksum, frames
with RX_ER in their preamble or data, and UDP datagrams whose checksum is
nonzero and wrong. The largest UDP payload is 1,472 bytes, so no frame needs
jumbo support.

Packet header
-------------

Every packet in either direction starts with a 16-byte header. All fields are
big-endian.

======  =====  ===========  =====================================================
Offset  Bytes  Field        Value
======  =====  ===========  =====================================================
0       2      magic        0x5741
2       1      version      1
3       1      command      request code, with bit 7 set in a response
4       2      session      session of the request, echoed in its response
6       2      status       zero in a request, status code in a response
8       4      sequence     sequence number of the request, echoed
12      2      length       payload bytes after the header
14      2      reserved     zero when sent, ignored when received
======  =====  ===========  =====================================================

A frame shorter than the header, or with another magic or version, is dropped
without an answer and counted in the status block. Every other frame is
answered, even one whose length field is wrong, so the host never waits on a
frame that the loader has read.

Commands
--------

=====  ===========  ==========  ======================================  ====================================
Code   Command      Sequenced   Request payload                         Response payload
=====  ===========  ==========  ======================================  ====================================
0x00   ping         no          none                                    state
0x01   write words  yes         access, then ``count`` words            result
0x02   read words   yes         access                                  result, then the words read
0x03   read status  no          none                                    status block
0x04   capture      yes         action (1 byte), channel (1), zero (2)  none
0x05   trace read   yes         first packet (4), count (4)             the request payload
=====  ===========  ==========  ======================================  ====================================

The payload parts are these:

- *access* is a word address (4 bytes), a count of words (2) and two zero
  bytes. Words follow as 8-byte big-endian values.
- *result* is the count of words moved (2 bytes) and six zero bytes. Every
  write and read response carries it, whatever its status.
- *state* is the loader's current session (2 bytes), two zero bytes and its
  next expected sequence number (4).

Ping and read status change nothing, so the loader answers them in any session
with any sequence number, and they neither use up a number nor touch the saved
response. A host that has just started learns the session and next number from
a ping. A sequenced command carries between 1 and 128 words. A write of 128
words is 1,048 bytes of UDP payload, and so is the response to a read of 128
words, which lets the saved response sit in one 2 KB block RAM.

Status codes
------------

====  ================  ==============================================================
Code  Name              Meaning
====  ================  ==============================================================
0     ok                executed in full
1     refused-busy      the engine or the trace unit is busy, nothing more was done
2     bad-address       the address range is outside its region, or the engine
                        refused the address (a write to a read-only register)
3     bad-length        length field, count or payload size is wrong
4     bad-session       the request's session is not the current one, not executed
5     bad-sequence      the sequence number is neither the next nor a repeat, not executed
6     engine-in-reset   the engine was in reset at the word where the command stopped,
                        which may have executed once (read it back)
7     engine-error      the engine answered "bad data" or did not answer
8     bad-command       unknown command code or capture action
====  ================  ==============================================================

Codes 1 to 3 and 6 to 8 are outcomes of an executed command. Such a command
used up its sequence number and its response was saved, exactly as for ok.
Only bad-session and bad-sequence are refusals. They carry the *state*
payload, so the host can see where the loader stands.

Exactly-once rule
-----------------

The loader keeps four things for the protocol: the current session, the next
expected sequence number, the saved response and the command code of the last
executed command. A frame that passes the header check is handled as follows:

1. Ping and read status are answered at once.
2. A request from another session is refused with bad-session.
3. A request with the next number is executed, its response is saved, the next
   number goes up by one (modulo 2\ :sup:`32`) and the response is sent.
4. A request with the number before the next, and the same command code as the
   saved response, is a repeat. The saved response is sent again and nothing is
   executed.
5. Anything else is refused with bad-sequence.

A new session starts at number 0 with no saved response, so number 0xFFFFFFFF
is refused there rather than treated as a repeat. Sequence numbers are compared
for equality only and wrap freely.

The host keeps at most one command outstanding and resends it, unchanged, when
its time-out expires. A response belongs to the outstanding command when its
session and sequence fields match it. The host discards every other response,
and reacts to a matching one like this:

- An outcome (ok or one of the execution errors) settles the command. The host
  moves to the next number.
- Bad-session means that the loader was reset while the command was
  outstanding. The command may have executed before the reset, so the host must
  never resend it blindly. It takes the session and next number from the
  refusal, reads back what the command would have changed, and carries on from
  there. In the model this is the "unknown" result.
- Bad-sequence for the outstanding command cannot happen with one host and one
  configuration. It means that a second host shares the port or that the FPGA
  was configured again, and the host must read the state back as after
  bad-session.

The host takes the session and next number from a ping only when it has no
number of its own, at start-up. Taking a stale ping reply between commands
can make it send a new command under a number that the loader has already
executed, and the loader can only treat that as a repeat. The model found this
case (below).

Here is the failure the session exists for. Command 41 executes, its response is
lost, and the host port is reset alone. The host resends 41 in the old session
and gets bad-session with the new session and next number 0. It reads back the
registers that 41 writes, sees that 41 executed, and sends its next command as
number 0 of the new session. Without the session, the loader would either
refuse 41 for ever or execute it again.

Session numbers
---------------

The session number is a 16-bit counter that is loaded with zero at
configuration and never reset afterwards. It increments on the first host-clock
edge after each release of the host-port reset and skips zero, so the first
session after configuration is 1 and the one after 65,535 is 1 again. The
counter sits in the loader but takes no reset at all. Any reset
that cleared it would bring back an earlier session number, and the model
shows that a reused session lets a command from before two resets execute
again. We use a counter rather than a sample of a free-running value because a
counter is certain to differ from the previous 65,534 sessions, while a sample
only differs with high probability. A command would have to stay in the network
through 65,535 host-port resets to be mistaken for a new one.

Its enable is active for exactly one cycle after the reset release and low
while the reset is held, so its input equals its output through any glitch of
the host clock while PLL_HOST relocks. Configuration clears the count, so the
status block also carries an uptime that only configuration clears. A host that
sees the uptime fall knows that every memory of the engine was lost as well.

Register bus access
-------------------

Write and read words address the engine's register bus, whose word is 64 bits
and whose word address is 20 bits. Bits 19:18 select the channel and bits 17:16
the region. Before any word moves, the loader checks that bits 31:20 of the
address are zero and that the whole range lies inside one region.

======  ===================  =====  ==============================================
Region  Name                 Words  Note
======  ===================  =====  ==============================================
0       channel registers    256
1       descriptors          1,024  two words per descriptor
2       waveform             6,144  six banks of 1,024
3       global registers     256    channel bits ignored
======  ===================  =====  ==============================================

The words then move one at a time, in address order, each through the
request and acknowledge handshake into the engine domain. The first word that
the engine does not accept ends the command, and the response gives the count
of words moved before it. The engine's answers map to status codes like this:

==========================================  =================
Engine answer                               Status
==========================================  =================
ok                                          ok
busy (running channel's memories, say)      refused-busy
bad address                                 bad-address
bad data, or no answer                      engine-error
engine in reset (the bridge answers at      engine-in-reset
once, and the engine discards the request)
==========================================  =================

Because the count is exact and the engine drops any request tagged before its
last reset, the host knows which words landed. The response is built only after
the last word's acknowledge. A loader that answered earlier would report words
that an engine reset then dropped, which the model also found.

The loader answers a command within 100 µs of its last byte when no frame is
queued ahead of it. A word takes at most 0.5 µs through the handshake, so 128
words take 64 µs, and the largest response takes 9 µs on the wire. Responses
and broadcasts go ahead of trace packets at the next frame boundary, so a
trace burst adds at most one trace packet (9 µs). Hosts should use a time-out
of at least 1 ms.

Trace readback
--------------

Capture writes the selected channel's trace records into the 64 MB SDRAM as a
byte stream from address 0. Readback divides the same memory into 65,536
packets of 1,024 bytes, so packet *n* carries bytes 1,024\ *n* to
1,024\ *n* + 1,023. The host unpacks the records from the stream.

A trace read command asks for ``count`` packets from ``first``. The loader
checks it, answers ok with the request payload, and then sends the burst.
Each trace packet has command 0x86, the session and sequence of the trace read
that asked for it, status 0, and a payload of the packet number (4 bytes), four
zero bytes and the 1,024 data bytes. After the last packet it sends an end
packet with the same header, status ok and a payload of the first packet number
not sent (4 bytes) and four zero bytes.

Packets that are lost are asked for again with a new trace read under a new
sequence number. A repeat of the same trace read gets its saved response, and
no second burst, because the repeat rule makes no exception for trace reads. A
trace read is refused with:

- bad-length if ``count`` is zero,
- bad-address if ``first + count`` exceeds 65,536,
- refused-busy if a burst is still being sent (one burst at a time),
- refused-busy if capture is running and the range reaches past the packets
  that capture has completed.

Capture has priority over readback on the SDRAM. While it runs, readback gets
only the cycles that capture, refresh and row changes leave, and its rate is
not guaranteed. It can still read packets that capture has completed, because
capture writes each address once per capture and never wraps. A capture start
stops a running burst after the packet in progress and sends an end packet with
status refused-busy and the first packet number not sent. Capture stops by
itself when all 65,536 packets are written. With capture idle, a packet takes
1,114 bytes on the wire, so readback runs at 919 Mb/s and the whole memory takes
0.58 s.

Capture is started and stopped with the capture command (action 1 start, 0
stop, channel 0 to 3). It writes the trace register (global register 0x02)
over the register bus and restarts the SDRAM writer at packet 0 in the same
step, so a host should not write that register directly. A start while capture
runs is refused busy, and an engine in reset gives engine-in-reset with capture
left idle. A stop always halts the SDRAM writer and reports the outcome of its
register write.

Status broadcast
----------------

The loader broadcasts the status block every 10 ms (1,250,000 host clock
cycles). It also sends one within 20 µs of a change of reference-loss state and
at the start of each session, because the host needs both at once. The 20 µs
cover one maximum frame already on the wire (12.3 µs) and the broadcast itself.
A broadcast has command 0x87, the current session, status 0, and the broadcast
number in the sequence field. The read status command returns the same block.

======  =====  ======================================================================
Offset  Bytes  Field
======  =====  ======================================================================
0       2      current session
2       2      flags (below)
4       4      next expected sequence number
8       4      packets that capture has completed
12      4      next packet of the running burst, 0 when none runs
16      2      reference losses since configuration, wrapping
18      2      frames dropped since the loader reset (header check or full receive FIFO)
20      4      broadcast number, from 0 at each loader reset
24      4      uptime in ms since configuration
28      4      zero
======  =====  ======================================================================

=====  ===============================================================
Bits   Flag
=====  ===============================================================
0      reference lost (0x81 bit 16)
1      engine in reset
2      capture running
3      capture memory full
4      readback burst running
11:8   channel running, one bit per channel
13:12  capture channel
=====  ===============================================================

Flag 0 follows the reference monitor alone. It is clear while a returned
reference settles for 131 µs before the relock, and after a synchronization
given up, although the DAC ports are still on the local oscillator then (0x81
bit 17, interface document, "Host port registers").

Processing and resets
---------------------

The loader reads the session, next number and saved response when it accepts a
frame, and writes them after the command has executed. The next frame is not
looked at until that write is done and the transmitter has read the response
out of the saved-response RAM. That stall covers the whole read-to-write window,
so no frame ever sees a half-updated state and no second, cycle-level model of
the loader pipeline is needed. Frames that arrive meanwhile wait in the receive
FIFO. Status broadcasts and ping replies read the session and next number
without the stall, and may show them just before or just after an update. The
host ignores stale ping replies, as above.

==============================  ================================================================
Reset                           Effect on the protocol
==============================  ================================================================
host port (loader)              new session, next number 0, saved response gone, capture and
                                burst stopped, broadcast number and drop count cleared, a
                                broadcast at once. Frames held in the receive FIFO are dropped.
engine                          session and numbers unchanged. Commands that reach the engine
                                end with engine-in-reset. Capture records stop.
RGMII receive                   frames being received are lost. The host recovers by time-out.
configuration                   all of the above, and the session counter and uptime restart
==============================  ================================================================

No frame is accepted while the host port is in reset. The first frame after the
release is checked against the new session, so a frame of the old session gets
bad-session and one of the new session executes.

What the model found
--------------------

The Murphi model has one host, one loader, up to two packets in flight each
way that the network can lose, duplicate and reorder, loader resets at any
point, three commands and two resets. The engine may take or refuse each
command. It checks that no command executes twice, that commands execute in
the host's order and only while the host waits for them, that the host never
believes a command executed when it did not or with another outcome, that no
state is stuck, and that the host can always settle every command. The design
above passes with 195,008 states in 3 s (run record
``runs/model-host-protocol.md``). Each variant below was run to test a rule,
and its counterexample is now a case file.

==================================================  =============================================  ===================================
Variant                                             Counterexample                                 Case
==================================================  =============================================  ===================================
loader executes a repeat again (self-check)         duplicate executes twice                       ``cex_reexecute_repeat``
session counter cleared by the host-port reset      old command runs in each new session           ``cex_session_cleared_by_reset``
one-bit session                                     number 0 of session 1 runs again after two     ``cex_session_toggle``
                                                    resets
host resends its command after bad-session          command executes in both sessions              ``cex_resend_in_new_session``
host takes next from a ping reply between commands  new command gets the old command's outcome     ``cex_ping_between_commands``
loader answers before execution completes           host believes a write that a reset dropped     ``cex_respond_before_execute``
==================================================  =============================================  ===================================

Two variants passed, which left us free to choose. A new session may start at
0 or carry the old next number on, and we start at 0 because the host has to
learn the session anyway. A loader that answered any older number from the
saved response would also be safe, since the host discards a response whose
numbers do not match, but the narrower rule costs nothing.

The model leaves out the following:

- a second host, configuration, and session numbers that wrap,
- more than two packets in flight each way (three did not finish within five
  minutes), more than three commands or two resets,
- payloads, lengths, addresses and partial word counts, which the reference
  and its cases cover,
- trace bursts, capture and broadcasts, whose packets never change the
  protocol state,
- time, so the host's time-out only fires with nothing in flight and the
  network's duplicates stand in for early resends.

Case files
----------

Each case in ``tests/cases/host_protocol/`` is plain text with one event a line.
A ``#`` starts a comment. Fields are ``key=value``, and numbers are decimal or
``0x`` hexadecimal. A case starts just after configuration, in session 1 with
next number 0, every engine channel idle and the reference locked.

============================  =================================================================
Event                         Meaning
============================  =================================================================
``reset [N]``                 N host-port resets (default 1)
``request command=C ...``     a frame arrives. Fields ``session`` and ``sequence`` are needed.
                              Write takes ``address`` and ``data=a,b`` or ``words=N``. Read
                              takes ``address`` and ``count``, capture ``action`` (start, stop
                              or a number) and ``channel``, trace read ``first`` and ``count``.
                              ``code``, ``length``, ``magic`` and ``version`` override header
                              fields, ``pad=N`` appends N bytes and ``truncate=N`` cuts the
                              frame to N bytes.
``expect none``               the last request got no answer
``expect key=value ...``      checks the last response or broadcast. Keys are ``command``,
                              ``status``, ``session``, ``sequence``, ``current-session``,
                              ``next``, ``done``, ``data``, ``first``, ``count``, ``executed``
                              and ``replayed`` (yes or no), and the status block's
                              ``reference``, ``engine-reset``, ``capture``, ``burst``,
                              ``captured``, ``burst-next``, ``loss-count``, ``dropped`` and
                              ``broadcast-number``
``expect-trace packets=A-B``  trace packets sent by the last request or ``transmit``, with
                              ``end=ok``, ``refused-busy`` or ``none`` and ``at=N``
``expect-executions N``       commands executed since the case began
``engine key=value``          ``running=0,2`` or ``none``, ``reset=on|off``, ``error=on|off``,
                              ``reset-after=N`` (reset after N more words)
``reference lost|locked``     reference-loss state
``capture-progress N``        capture has completed N packets
``transmit N``                the loader sends up to N trace packets
``broadcast``                 the loader sends a status broadcast
============================  =================================================================

A case fails on a check that does not hold, on a line it cannot parse and when
it checks nothing. The runner prints one line a case and a last line of the
form ``N passed, N failed``, and exits non-zero on any failure or when it
finds no cases.
