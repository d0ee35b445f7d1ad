Segment waveform engine
=======================

The engine is the ASIC's four-channel waveform core. It runs on one clock of
37.5 MHz and, for every channel, produces one row of four 16-bit samples per
cycle, which is 150 MS/s per channel. Each channel has its own sequencer,
waveform memory, crossfade stage, NCO and mixer, and gain and offset stage.
Channels 0 and 1, and channels 2 and 3, can be paired, so that the lead's
sequencer plays a complex envelope through both (see "I/Q channel pairs").
The engine ends at two speed bridges, one for each DAC port, which hand the
rows to the 150 MHz port clocks. The sequence-memory scheme we extend is the
one in "High Performance and Scalable AWG for Superconducting Quantum
Computer", section II.C: a sequence memory of descriptors that point into a
waveform memory, with the next descriptor prefetched while the current one
plays. Unlike that design, a segment here may be one word long.

Everything in this document is ASIC source and is modelled bit for bit by the
reference model in ``model/``. Where this document and the model disagree, the
document is right and the model is wrong.

Numbers
-------

========================================  ==========================
Quantity                                  Value
========================================  ==========================
Channels                                  4
Engine clock                              37.5 MHz
Samples per word and per row              4 (16-bit two's complement)
Waveform memory per channel               6,144 words (24,576 samples)
Waveform banks per channel                6 of 1,024 words of 72 bits
Descriptors per channel                   512
Loop stack depth per channel              4
Latency constant L                        128 port cycles
NCO phase accumulator                     32 bits
NCO table                                 quarter sine of 2,048 entries of
                                          16 bits, stored as 1,024 words of
                                          32 bits
Sample path depth ``PATH_DEPTH``          12 engine cycles
Channel pairs                             2 (channels 0 with 1, 2 with 3)
Bridge depth                              512 rows
========================================  ==========================

Time, entries and rows
----------------------

All trigger behaviour is defined in port cycles of 150 MHz. Each DAC port
counts its own port clock in a 16-bit time base, and the two time bases are
equal after every port synchronization (see ``doc/clocking.rst``). The engine
sees time through the trigger stream. Every engine cycle it takes one entry,
which holds the time base ``t`` of its first port cycle (a multiple of 4) and
four trigger bits, bit ``q`` for port cycle ``t + q``. Entry ``n`` has
``t = 4n`` counted from the last synchronization, modulo 2^16. The entry also
carries the readout fields that "Readout-state branch" below uses.

Whatever the sequencer issues while it holds entry ``n`` is due at the ports
``L`` cycles after ``t``. The engine turns the words of each channel into
*rows*: row ``n`` holds the four samples due at port cycles ``t + L`` to
``t + L + 3``. The ports read row samples by their own time base, so a sample
leaves both ports in the port cycle its time says, whatever the crossings took.
A sample that no run covers is zero, which is mid-scale for the DACs, except
in a paired channel (see "Idle level").

Runs and anchors
~~~~~~~~~~~~~~~~

A *run* is a gapless stretch of words that starts on one trigger. The trigger's
port cycle ``T`` is the run's anchor ``A``, and its phase ``p = A mod 4`` is the
lane at which every word of the run starts. Word ``j`` of the run (counting
from 0) covers samples ``A + 4j`` to ``A + 4j + 3`` before the latency ``L`` is
added, and the sequencer issues it while it holds the entry with
``t = A - p + 4j``. So the first word of a run is issued in the same cycle as
the entry that holds its trigger.

Each word ``j >= 1`` has a *trigger window*, the port cycles
``A + 4j - 3`` to ``A + 4j``. A trigger in that window acts on word ``j`` (a
jump lands on it, or it counts toward a conditional jump). In entry terms the
window is the bits ``q > p`` of the previous entry and the bits ``q <= p`` of
the current one. Windows do not overlap, so no trigger acts twice.

Descriptors
-----------

A descriptor is 128 bits, written by the host as two 64-bit halves (bits 63:0
first). It keeps the fields of the reference sequence memory (control, trigger
source, repeat count, length and start address) and adds a jump target, a loop
target and a frequency word.

============  ========  ==================================================
Field         Bits      Meaning
============  ========  ==================================================
control       7:0       flags below
source        15:8      triggers and branch bits below, bits 15:12 must be 0
repeat        31:16     passes through the loop that ends here
length        47:32     segment length in words, 1 to 6,144
start         63:48     first word of the segment, 0 to 6,143
jump          79:64     descriptor taken on a jump, 0 to 511
loop          95:80     descriptor at which the loop restarts, 0 to 511
frequency     127:96    NCO phase increment per sample, loaded on a hop
============  ========  ==================================================

===  ===============  ====================================================
Bit  Flag             Meaning
===  ===============  ====================================================
0    last             the sequence ends where it would fall through
1    wait             wait for a trigger before the first word
2    jump_trigger     a trigger in any window jumps at once
3    jump_end         a trigger during the segment jumps at its end
4    loop_end         this descriptor ends a loop
5    hop              load the frequency word at the first sample
7:6  crossfade        0 none, 1, 2 or 3 for a window of 1, 2 or 4 words
===  ===============  ====================================================

===  ===============  ====================================================
Bit  Source bit       Meaning
===  ===============  ====================================================
8    trigger          the trigger input is a trigger of this descriptor
9    strobe           the delayed readout strobe is a trigger of this
                      descriptor
10   branch           every jump of this descriptor lands on
                      ``{jump[8:2], S}`` instead of ``jump``
11   jump_always      jump at the end of the segment with no trigger
===  ===============  ====================================================

The triggers *selected* by a descriptor are the bits of the trigger input if
it has source bit 8 and the delayed strobes if it has source bit 9. A
descriptor with neither bit has no trigger, so a wait on it never ends. The *jump target* of a
descriptor ``D`` is ``D.jump``, or ``{D.jump[8:2], S}`` when ``D`` has
``branch``, where ``S`` is the channel's readout state (see "Readout-state
branch").

The low half is held until the high half of the same descriptor is written,
and the pair is then checked and written together, so a refused write leaves
both halves unchanged. A high half that does not follow the low half of the
same index is refused with the bad-data status. A descriptor write is also
refused with the bad-data status, and memory is left as it was, when the length is 0 or above 6,144, the start is above 6,143, the
segment would end past word 6,143 (``start + length > 6144``), a target is
above 511, a reserved source bit is set, or ``branch`` is set and the jump
is not a multiple of 4. A segment therefore never runs
past the end of memory. A repeat count of 0 is taken as 1. An engine reset
clears every descriptor to an unwritten zero record and keeps the waveform
memory. The clearing takes 512 cycles, during which the bus accepts no
request. A descriptor that has not been written since the last engine reset
faults the channel when it is used, as an uncorrectable record does, and
counts no error. A host read of it returns zero. A high-half write that reaches the write
checks consumes the held low half, whether the checks accept or refuse it.
One refused with busy never reaches them, as no busy request changes the
memory, so the held low half stays for the next high half.

Sequencing
----------

A channel is idle after reset. The host writes its descriptors, waveforms and
registers, then arms it. An armed channel waits for a trigger at its start
descriptor exactly as if that descriptor had the wait flag, and the first
trigger selected by the start descriptor's source begins the first run.

Each cycle the sequencer issues one word. Within a segment it issues the words
``start`` to ``start + length - 1`` in order. When it has issued word ``j - 1``
of descriptor ``D``, it decides word ``j`` by the first rule that applies:

#. ``D`` has ``jump_trigger`` and a trigger selected by ``D`` lies in word
   ``j``'s window. Word ``j`` is the first word of ``D``'s jump target.
#. Word ``j - 1`` was the last word of ``D``, ``D`` has ``jump_end``, and a
   trigger selected by ``D`` lay in the window of any word of ``D`` after its
   first, or lies in word ``j``'s window. Word ``j`` is the first word of
   ``D``'s jump target.
#. Word ``j - 1`` was the last word of ``D`` and ``D`` has ``jump_always``.
   Word ``j`` is the first word of ``D``'s jump target.
#. Word ``j - 1`` was the last word of ``D`` and ``D`` has ``loop_end``.
   The loop stack decides (below) between ``D.loop`` and falling through.
#. Word ``j - 1`` was the last word of ``D`` and ``D`` has ``last``. The
   sequence ends and the channel goes idle.
#. Word ``j - 1`` was the last word of ``D``. Word ``j`` is the first word of
   ``D + 1`` (511 is followed by 0).
#. Otherwise word ``j`` is the next word of ``D``.

Rules 1 to 3 are *jumps*. A descriptor reached by rules 1 to 4 or 6 becomes
current, and its first word is issued in word ``j``'s slot unless it has the
wait flag. A segment of one word is handled like any other, so one-word
segments can follow each other with a branch at every word.

Rule 3 comes before rules 4 to 6, so a descriptor with ``jump_always`` never
loops, ends the sequence or falls through. Its ``loop_end`` and ``last`` flags
have no effect, and the loop stack changes at its end only by the pops of the
jump (see "Loops"). With ``jump_trigger`` as well, a selected trigger still
jumps at once under rule 1. All three rules land on the same jump target, so
with ``branch`` each of them branches on ``S``. This is how the four handlers
of a branch rejoin one common descriptor, each through its own jump.

Waits
~~~~~

When the descriptor chosen for word ``j`` has the wait flag, the run ends
after word ``j - 1`` and the channel waits. The wait accepts the first trigger
selected by the waiting descriptor at a port cycle after ``A + 4j``, the last
cycle of word ``j``'s window. That trigger is the anchor of a new run whose
first word is the waiting descriptor's first word. Because it must come after
the window, a new run never overlaps the last word of the old one, and at
least one sample of zero lies between them. A trigger inside the old run's
last window is used by that window only. The first run after arming accepts
any trigger from the first entry after the arm.

Loops
~~~~~

A loop is the descriptors from a loop target ``X`` to a loop end ``E``. The
loop stack holds up to four entries of ``(E, X, count)``, the innermost on top.
At the end of a loop end ``E``:

* If the top entry belongs to ``E`` and its count is above 0, the channel loops
  to ``X`` and the count drops by one.
* If the top entry belongs to ``E`` and its count is 0, the entry is popped and
  the channel falls through (rule 5 or 6).
* Otherwise, if ``E.repeat`` is above 1, an entry ``(E, E.loop, repeat - 2)`` is
  pushed and the channel loops to ``E.loop``. A push onto a full stack is an
  overflow, which faults the channel.
* Otherwise the channel falls through.

So a loop end with repeat count ``R`` plays its loop ``R`` times in all.

On every jump to a descriptor ``Y``, entries are popped from the top while the
top entry's range excludes ``Y`` (``Y < X`` or ``Y > E``). For a descriptor
with ``branch``, ``Y`` is the index it lands on, ``{jump[8:2], S}``, not its
jump field. A jump out of a loop
therefore forgets its count, and the loop starts afresh with its full count
when it is entered again. A jump that stays inside a loop keeps the count, so
a loop that is re-entered by triggers still ends. Loops must nest for this to
keep outer counts, and a jump to self restarts the segment and keeps every
count. Loop-backs and fall-throughs do not pop by range.

Readout-state branch
~~~~~~~~~~~~~~~~~~~~

A readout unit in the rack measures the qubits and reports a two-bit state,
with a strobe that marks each new result, and a channel can branch on it. This
is the feedback control of "High Performance and Scalable AWG for
Superconducting Quantum Computer", section II. Port A samples the readout
pins beside the trigger and places a strobe sampled in port cycle ``s`` at
*stream cycle* ``s + 2``, together with the state taken in that cycle (see
"Clocks, resets and reference loss", "Readout capture"). Each entry thus
carries four strobe bits, bit ``q`` for stream cycle ``t + q``, the state of
its last strobe and an overrun bit (interface document, "Engine boundary").

Each channel keeps a two-bit state register ``S``. A channel *takes the
readout* of every entry that arrives while it waits or runs, from the first
entry after an arm or hold on, including the entry at which it faults or its
sequence ends. The decision at entry ``t``, and the jump target it lands on,
use the state of the last strobe that the channel took at stream cycle
``t + p - 4`` or before, or 0 if it took none since its arm or hold. Here
``p`` is the anchor phase of the channel's run, or 3 while it waits. For this
rule an entry with two or more strobes counts as one strobe at its highest
strobe bit, with the entry's state. ``S`` is cleared by an arm of an idle
channel, by a hold that re-arms the channel, by a stop and by an engine reset.
It keeps its value while the channel is idle, faulted or disabled, so the
status register still shows the last state taken after a sequence ends through
``last`` or faults.

The rule is built with a second register per channel, the *pending state*,
which holds a state with a valid bit. After the channel has decided the word
of entry ``t`` it updates both, with ``p`` the anchor phase in force after
that decision. A decision that faults the channel uses the anchor phase of its
run, or 3 if the channel was waiting.

* If the entry's highest strobe bit ``q`` is at most ``p``, ``S`` takes the
  entry's state and the pending state is emptied.
* Otherwise ``S`` takes the pending state if it is valid, and the pending
  state takes the entry's state if the entry holds a strobe (at a bit above
  ``p``) and is emptied if it does not.

Arm, hold, stop and engine reset empty the pending state with ``S``. A
channel that ends its sequence or faults at the decision keeps the ``p`` it
decided with, so a strobe above it stays pending and never reaches ``S``.

A strobe acts as a trigger one entry after its state is taken. The strobe at
stream cycle ``u`` gives a *delayed strobe* at port cycle ``u + 4``, which is
bit ``q`` of the next entry when the strobe was bit ``q`` of its own. Delayed
strobes are triggers like the bits of the trigger input, with the same
windows, waits and anchors. A channel sees the delayed strobes of entry
``t + 4`` only if it took the readout of entry ``t``. A strobe that arrived
before an arm or hold, or while the channel was idle, faulted or disabled,
therefore never acts on it, and the entry after a missing entry carries no
delayed strobe.

A rule 1 jump on a delayed strobe at bit ``q`` in a run of anchor phase ``p``
is decided in the entry that holds the delayed strobe when ``q <= p``, and one
entry later when ``q > p``. In both cases the decision's window ends at or
after the delayed strobe and less than 4 port cycles after it, so its state
rule takes that strobe and no later one, because strobes are at least 4 port
cycles apart. Every strobe therefore branches by its own state. A phase-blind
rule that loaded ``S`` from every entry at once would give the second case the
state of a strobe that follows within 7 port cycles (review row F6).

The sequencer keeps three copies of the decision records and reads the
records of the current descriptor's three successors ahead, one per copy: the
next descriptor, the jump target and the loop target. For a descriptor with
``branch`` the jump copy is read at ``{jump[8:2], S}``. It is read again, with
its own read enable, in every cycle in which ``S`` changes while the current
descriptor has ``branch``, at the address formed with the new ``S``. When a
descriptor becomes current, at a boundary or as the start descriptor at the
first entry after an arm or hold, its jump copy address uses the ``S`` that the
same entry's update gives. The record on the jump copy's output
and the index that a jump lands on therefore always belong to the same ``S``,
also when ``S`` changes one cycle before a jump on the trigger input. Note
that a channel that faults at entry ``n`` takes no readout from entry
``n + 1``, although the sequencer sees an unusable full record only in the
cycle after the decision.

Feedback latency
^^^^^^^^^^^^^^^^

A strobe sampled in port cycle ``s`` reaches the stream at ``s + 2`` and acts
as a delayed strobe at ``T = s + 6``. A rule 1 jump on it lands on the first
word boundary of the run at ``T`` or after, ``T + w`` with
``w = (p - T) mod 4``, whose first sample is due at the bridge at
``T + w + L``. The trigger input's trigger-to-first-sample latency at the
pins, ``L`` with the input register and the output stage, is 133 port cycles
in the top-level latency test, counted from the reference edge that launches
the trigger, and the readout pins have the same input register.

=============================================  ===========
Step                                           Port cycles
=============================================  ===========
State taken two cycles after the strobe        2
Strobe delayed by one entry                    4
Wait for the next word boundary, ``w``         0 to 3
``L``, input register and output stage         133
Strobe to first sample of the branch target    139 to 142
=============================================  ===========

That is 927 to 947 ns. A waiting descriptor whose run starts on the delayed
strobe has ``w = 0``. Like the trigger latency, it is the same after every
reset and relock.

For example, the readout unit raises its strobe with state 2 so that it is
sampled in port cycle 1,001. The port takes the state in port cycle 1,003 and
sets strobe bit 3 of entry 1,000. Channel 0 runs at anchor phase 1, so bit 3
lies above it, the state waits in the pending state through entry 1,004, and
``S`` is 2 for decisions from entry 1,008 on. The delayed strobe is at 1,007, bit 3 of entry 1,004. Channel 0 runs
one-word descriptor 20, with ``jump_trigger``, source bit 9, ``branch`` and
jump 8. The word at 1,009 has the window 1,006 to 1,009,
so ``w = 2``, and it is decided at entry 1,008 and lands on descriptor
``{8[8:2], 2} = 10``. The first sample of descriptor 10 is due at the bridge at
1,137 and leaves the pins 141 port cycles after the strobe, at 1,142. Had the
next strobe come 4 port cycles after this one, it would have been placed at
stream cycle 1,007 in entry 1,004. Its bit 3 also lies above the anchor phase,
so it enters ``S`` only for decisions from entry 1,012 on, and the branch at
entry 1,008 still takes state 2.

Faults
~~~~~~

A channel faults on a loop stack overflow, on a descriptor record it is about
to use that is not usable (see "Descriptor records" below), and when the
trigger stream runs dry while it runs, or while it waits after taking an entry
since its arm or the last hold. The stream restarts with a gap of a few cycles
after every hold, which must not fault the re-armed channels. An arm forgets
the entries a channel took before it, so a channel that ran, went idle and is
armed again in the cycle before a missing entry keeps waiting and counts no
miss. We date the wait from the arm rather than from the last hold because a
wait that has seen no entry since its arm has nothing to time out against. A
faulted
channel issues nothing, reports the cause in its status register and stays
faulted until it is stopped. Stop returns any channel to idle, and the fault
cause stays readable until the next arm. Arm of a faulted channel is ignored.

A descriptor record is used when its descriptor is selected: the start
descriptor at the first entry after an arm or hold, any other at the decision
that makes it current, even if it then waits. Each use counts the outcome of
both stored words of the record and faults the channel if the record is not
usable. Because a hold takes no entries, a start record is used once per arm
and once per hold, however long the hold lasts. For example, a start record
with two flipped bits armed while hold is high counts two uncorrectable errors
and faults at the first entry after the hold, and again at the first entry
after each later hold.

A record that fails the record checks, or whose full record is
uncorrectable, faults the channel at the decision that selects it, like every
unusable record. The sequencer finds it a cycle later, because those checks
are kept off the boundary loop, but the status, a stop, a hold and a missing
entry all see the fault from the decision (interface document, "Where
requests meet").

The last word issued before a stop, a fault or a missing entry still fills its
lanes of the next row. Hold clears it. Hold re-arms a channel exactly as the arm
command does: the frequency is reloaded from its register, and done, fault
cause, the words count and the loop stack are cleared.

Counts and status
~~~~~~~~~~~~~~~~~

The events that the counts take come from different stages of the pipeline,
so each kind reaches its register a fixed number of cycles after its cause.
We number engine cycles by the clock edge that starts them. The engine takes an
entry in cycle ``e`` when ``tick_valid`` is high and ``hold`` low at that edge,
an entry is missing in cycle ``e`` when both are low, and a hold rises in the
first cycle in which ``hold`` is high. A register read accepted in cycle ``a``
sees an event exactly when ``a`` is at least the cycle the table gives.

=================================================  ==================  ==========
Event                                              Register            Seen from
=================================================  ==================  ==========
word issued for the entry of cycle ``e``           words               ``e + 4``
decision record used at a boundary, or by an       corrected,          ``e + 3``
arm whose first entry comes in the cycle after     uncorrected
the arm is accepted
full record of the same use                        corrected,          ``e + 4``
                                                   uncorrected
both records of a start record whose first entry   corrected,          ``e + 3``
comes later (after a hold, or after an arm made    uncorrected
while entries are missing)
waveform word issued at ``e``, primary or          corrected,          ``e + 9``
continuation                                       uncorrected
missing entry that faults a channel                tick_misses         ``e + 3``
strobes and overrun bit of the entry of cycle      readout             ``e + 2``
``e``
state, fault cause and done after the entry of     status              ``e + 2``
cycle ``e``, a stop accepted in ``e`` or a hold
rising in ``e``
bit 9 and the partner's view of its lead after a   status              ``w + 2``
``pairs`` write accepted in ``w``
=================================================  ==================  ==========

The primary and the continuation word of a channel share one count pulse per
cycle. When both have an error in the same cycle, the second one is counted
in the next cycle in which neither has one, so a run of such pairs delays the
later waveform counts of that channel by a cycle each. A read sees the words
count cleared from the cycle after an arm is accepted, and from the second
cycle after a re-arming hold rises, as it sees the status. The words of the old
run that are still in the pipeline then are not counted after the clear. For
example, a start record with two flipped bits whose first entry after a hold is
taken in cycle 82 gives an uncorrected count that rises by two for a read
accepted in cycle 85 and not before, and the status shows the fault from cycle
84.

Crossfade
---------

A descriptor with a crossfade window of ``W`` words (1, 2 or 4) blends its
first ``W`` words with the *continuation* of the segment it follows. The
continuation is what the previous segment would have played had it gone on:
the word after the one it last issued, wrapping from its last word to its own
first word. It never reads outside the previous segment, so no tail words
need be stored after a segment. The first segment of a run has no crossfade.

Sample ``s = 4i + l`` of the window (word ``i``, lane ``l``) is

::

   weight = (2s + 1) * 16384 / (4W)             (exact, 16-bit unsigned)
   out    = old + floor(((new - old) * weight + 16384) / 32768)

where ``new`` is the sample of the new segment, ``old`` the continuation's
sample and ``floor`` rounds toward minus infinity. For ``W = 1`` the weights
are 4096, 12288, 20480 and 28672. The result always lies between ``old`` and
``new``.

A segment boundary that arrives inside a window cuts the crossfade off. The
new segment blends only if it has a window of its own, and then with the
continuation of the cut segment's own samples. The older continuation is
dropped.

Error correction
----------------

Waveform words and descriptor records are stored as (72,64) SECDED words. A
waveform word holds lane 0 in bits 15:0 and lane 3 in bits 63:48.
Bits 63:0 are data and bits 71:64 are check bits. Data bit ``d`` is given the
``d``-th code position of the list 3, 5, 6, 7, 9, 10, ..., 71 (the integers
from 3 to 71 that are not powers of two). Check bit ``k`` for ``k`` from 0 to 6
is the XOR of the data bits whose position has bit ``k`` set, and check bit 7
is the XOR of all 64 data bits and check bits 0 to 6.

On a read the syndrome is the XOR of the stored check bits 6:0 with those
recomputed from the stored data, and the parity is the XOR of all 72 stored
bits.

==========  ========  ===============================================
Syndrome    Parity    Outcome
==========  ========  ===============================================
0           0         no error
any         1         single error: flip the data bit whose position
                      equals the syndrome, if there is one, and count
                      a corrected error
non-zero    0         double error: uncorrectable
==========  ========  ===============================================

A single error with a syndrome above 71, which no single error produces, is
treated as uncorrectable. An uncorrectable waveform word is passed on with its
data bits as stored and counted. An uncorrectable descriptor record faults the
channel when the record is used. Errors are counted only in words and records
that are used.

Host writes compute the check bits. For tests, the global registers
``ecc_flip_data`` and ``ecc_flip_check`` are XORed into every word that the
host writes to a waveform or descriptor memory while they are not zero.

Descriptor records
~~~~~~~~~~~~~~~~~~

The engine keeps a descriptor as two SECDED words of its own, not as the two
halves the host wrote. The *decision record* holds what a boundary needs, with
the segment's last word worked out at the write, and the *full record* holds
the repeat count and the frequency word. Both are written when the high half
is accepted.

=======  ================================  ========  ==========
Bits     Decision record                   Bits      Full record
=======  ================================  ========  ==========
7:0      control                           15:0      zero
8        source bit 8                      31:16     repeat
9        repeat above 1                    63:32     frequency
10       length is 1
23:11    start
36:24    last word (start + length - 1)
45:37    jump
54:46    loop
55       written, always 1
56       source bit 9 (strobe)
57       source bit 10 (branch)
58       source bit 11 (jump_always)
63:59    zero
=======  ================================  ========  ==========

The test flips go into both words at the same bit positions. The syndrome and
parity of a flip pattern do not depend on the data, so both words always have
the same outcome, and one or two flipped bits count and fault exactly as they
would in a single word.

After decoding, bits 63:59 of the decision record and bits 15:0 of the full
record are ignored. A record is *usable* when neither word is uncorrectable,
the written bit is set, and the decoded decision record passes the record
checks:

* ``start <= last <= 6143``, and
* the length-is-1 bit is set exactly when ``last = start``.

A host write always gives a usable record, and one or two flipped bits in a
word either leave it usable with its written fields or make it uncorrectable.
Three or more flipped bits in a word give one of the outcomes below. Each word
is decoded on its own, so errors other than the test flips can give the two
words different outcomes.

====================================  ==========================  =========
Flip pattern                          Decoding                    Counted
====================================  ==========================  =========
even weight, non-zero syndrome        uncorrectable               uncorrected
odd weight, syndrome above 71         uncorrectable               uncorrected
odd weight, syndrome of a data bit    miscorrected, so a fourth   corrected
                                      data bit is flipped
odd weight, syndrome 0 or a power     taken for a check-bit       corrected
of two                                error, so every data flip
                                      stays
even weight, zero syndrome (a code    clean, every data flip      nothing
word, four bits at least)             stays
====================================  ==========================  =========

In the last three rows SECDED cannot see that the record is wrong. The record
checks catch every such record whose segment would reach past memory or whose
length-is-1 bit disagrees with its segment, and it then faults the channel
with cause 2 like an uncorrectable one, counting what its words' outcomes say.
Any other such record is played as decoded. The channel issues the words
``start`` to ``last``, takes control, source, targets and frequency as
decoded, decides a loop by the repeat-above-1 bit and pushes the full record's
repeat count minus 2, modulo 2^16. So a broken record can push a loop count of
65,535 or jump to a wrong descriptor, but it never reads outside the waveform
memory. A decoded record with ``branch`` lands on ``{jump[8:2], S}`` whatever
the two low bits of its decoded jump, so its target is always one of the four
that ``jump[8:2]`` names.

For example, data bits 11, 13 and 26 flipped in a descriptor with start 8 and
length 8 give syndrome 35, so data bit 28 is flipped as well. The decision
record then decodes as start 13 and last word 27, which passes the checks, and
the channel plays 15 words from word 13 and counts two corrected errors. With
bit 28 flipped too, the four bits form a code word, the same segment is played
and nothing is counted. In a branch descriptor with jump 8, flipping data bits
40, 46 and 47 gives syndrome 44, so data bit 37 is flipped as well and the
jump decodes as 1. With ``S = 2`` the branch lands on descriptor 2, where
``jump + S`` would give 3.

A host read of either half rebuilds the descriptor from the two decoded words,
with ``length = last - start + 1`` and source bits 11:9 from decision bits
58:56, and returns it as the host would have written it, reserved bits zero.
A miscorrected branch record reads back with its decoded jump, even one that
a write would refuse. A descriptor whose record is written but not
usable is refused with the bad-data status and zero data, and an unwritten
one reads as zero. Neither is counted.

NCO and mixer
-------------

The NCO keeps a 32-bit phase per channel and advances it by the current
frequency word at every sample, in port-cycle time. It runs through waits and
through entries in which the channel's enable bit is clear, so its phase is a
function of the trigger times and the frequency words alone.
A channel takes its frequency from the ``frequency`` register in the start
fetch that follows its arm or a hold that re-arms it, and a paired partner
takes its lead's. A later write of the register does not reach a run in
progress. At the first run's anchor the phase is 0. A descriptor with the hop
flag loads its frequency word at its first sample, so the phase at that sample
is still the old phase advanced by the old frequency, and only the slope
changes.
Formally, with ``f(x)`` the frequency in force at sample ``x``::

   phase(A0) = 0,   phase(x + 1) = phase(x) + f(x)   (mod 2^32)

Each sample is looked up at its NCO phase ``theta`` plus the channel's
``phase_offset`` register placed in phase bits 31:16, so the looked-up phase is
``x = theta + (phase_offset << 16)`` (mod 2^32). The table holds a quarter sine
sampled at the centres of 2,048 bins,
``Q[k] = round(32767 * sin(2 * pi * (k + 0.5) / 8192))``, and only the top 13
bits of ``x`` address it, ``i = x >> 19``. With ``k = j mod 2048``, a full
period is read as

::

   C(j) = Q[k], Q[2047 - k], -Q[k] or -Q[2047 - k]   for j >> 11 = 0, 1, 2 or 3
   sin  = C(i)
   cos  = C((i + 2048) mod 8192)

With ``phase_offset`` at 0 this is the cosine that release 2.0 looked up. The
index keeps 13 bits because the worst phase-truncation spur of a ``B``-bit
index is about ``6.02 B - 3.9`` dB below the carrier, so 12 bits (68.3 dB)
would miss the spur target below and 13 bits (74.3 dB) meet it. One step of
``phase_offset`` is 360/65,536 degree and a table bin is 8 steps (0.044
degree). Note that the three low bits of ``phase_offset`` lie below the index,
so they act only through the carry they add to ``theta``.

A lane needs ``Q[k]`` and ``Q[2047 - k]`` of the same ``k``, so the table is
stored folded as 1,024 words of 32 bits, word ``m`` holding ``Q[m]`` in bits
15:0 and ``Q[2047 - m]`` in bits 31:16. A lane reads word ``k`` when ``k`` is
below 1,024 and word ``2047 - k`` otherwise, taking the halves the other way
round, and one read gives both its values. Each channel has two such ROMs
(``awg_cell_rom_nco``), each with two read ports that serve one pair of lanes,
which is 4 EBR per channel as before. The ROM cells of both wrapper sets are
written by ``rtl/engine/gen_nco_rom.py`` from the table of
``model/gen_nco_table.py``, which also writes the model's table, so the RTL
and the model use the same values.

The mixer of a channel takes two samples per lane. In an unpaired channel ``a``
is its own sample and ``b`` is 0, and in a pair both channels take the lead's
sample as ``a`` and the partner's as ``b`` (see "I/Q channel pairs"). With the
mixer enabled (``mix`` bit 0),

::

   mixed = sat16(floor((a * cos - b * sin + 16384) / 32768))

With the mixer disabled, ``mixed`` is the channel's own sample, paired or not.
With ``b = 0`` the quotient stays within -32,767 to 32,767, so an unpaired
channel with ``phase_offset`` at 0 gives exactly the output of release 2.0.
In a pair the quotient reaches about 1.41 times full scale (``a`` and ``b`` at
full scale near 45 degrees), which is why the mixer saturates.

Targets
~~~~~~~

Phase error across hops must not exceed ``pi / 4096`` rad (0.044 degree),
which is half a table bin. The worst spur of the NCO output over the test
frequencies of the model's spur test must be at least 70 dB below the carrier.

A pair with ``phase_offset`` of 0 on the lead and 0xC000 on the partner, and
no other correction, must keep its image sideband at least 70 dB below the
wanted one at every test frequency of the spur test. With the partner's
``phase_offset`` one degree away from 0xC000 (182 steps), the image must be
``20 log10(tan(0.5 degree))``, about -41.2 dB, within 0.5 dB. The phase error
across hops is held to ``pi / 4096`` on both outputs of a pair.

All of these figures are computed by the model's tests from its own output,
and the results are recorded in ``runs/``.

Gain, offset and saturation
---------------------------

``out = sat16(floor((mixed * gain + 8192) / 16384) + offset)``, where ``gain`` is
a signed 16-bit value with 16,384 for unity and ``offset`` is signed 16-bit.
``sat16`` clamps to -32,768 and 32,767. Samples that no run covers bypass this
stage. They stay zero in an unpaired channel and leave as ``offset`` in a
paired one (see "Idle level").

Rows and trace
--------------

Row ``n`` of a channel is built from the word issued at entry ``n`` and the
word issued at entry ``n - 1``. Lane ``l`` holds lane ``l - p`` of the current
word if ``l >= p``, or lane ``l - p' + 4`` of the previous word if ``l < p'``,
where ``p`` and ``p'`` are the anchor phases of the two words, and zero when no
issued word covers it. The rules for waits make the two ranges disjoint.

Each word carries a 4-bit event tag, and each row carries the tag of the word
that starts in it (the word issued at its own entry), or zero. The first word
after a wait carries the run-start and segment bits together with the bit of
the branch that chose the waiting descriptor.

===  ==============================================
Bit  Event
===  ==============================================
0    first word of a segment
1    first word after a jump (rules 1 to 3, branch jumps included)
2    first word after a loop-back
3    first word of a run
===  ==============================================

The trace records one selected channel. A record is the 16-bit output codes
of a row, lane 0 in bits 15:0, and its tag in bits 67:64. When capture is
enabled, recording starts at the first row that carries a run-start tag and
then takes every row until capture is disabled or the buffer is full.

Sample path stages
------------------

Each channel's sample path takes the issue of the entry of cycle ``e`` in
cycle ``e + 2``, after the sequencer's decision and full-record stages. We call
that cycle stage 0, and the row leaves the gain stage at stage
``PATH_DEPTH``, in cycle ``e + 2 + PATH_DEPTH``. ``PATH_DEPTH`` is 12. It is
``PATH_DEPTH`` in ``awg_pkg`` and the same constant in the model.

=====  ===========================================  ==================
Stage  Work                                         Stage in 2.0
=====  ===========================================  ==================
0      issue taken from the sequencer (the lead's   0
       in a pair)
1      issue register                               none
2-4    fetch and SECDED correction                  1-3
5-6    crossfade                                    4-5
7      realign into the row                         6
8      row register                                 none
9      mixer products ``a * cos`` and ``b * sin``   7, one product
10     difference, rounding and saturation          none
11     gain product                                 8
12     offset and saturation, the row leaves        9
=====  ===========================================  ==================

The issue register and the row register give the paths between the two
channels of a pair a cycle of their own (floorplan document, "Channel
pairs"). Unpaired channels have them too, so both modes keep one pipeline and
one latency. Release 2.0 had a depth of 9. Because the issue
register comes before the fetch, a waveform word's error counts are seen one
cycle later than in release 2.0 (see "Counts and status").

I/Q channel pairs
-----------------

In the system of "High Performance and Scalable AWG for Superconducting
Quantum Computer", section II, the two channels of one dual-channel DAC drive
the I and Q inputs of an IQ mixer. Channels 0 and 1 share DAC port A and
channels 2 and 3 share port B, so each couple can be paired to play one complex
envelope. Bit 0 of the global register ``pairs`` pairs channels 0 and 1, and
bit 1 pairs channels 2 and 3. In a pair the even channel is the *lead* and the
odd one the *partner*. The lead's descriptors and sequencer drive the pair,
the lead's memory holds the in-phase envelope ``a``, and the partner's memory
holds the quadrature envelope ``b`` at the same word addresses.

While a pair bit is set:

* The partner's sample path takes the lead's issue in place of the partner
  sequencer's. That is the word address, the continuation and crossfade, the
  time base, epoch and tag, the hop and anchor, and the flush of a hold. Both
  channels fetch the same addresses and crossfade alike, each from its
  memory.
* The partner's sequencer stays idle. It takes no entries and no readout,
  commands written to the partner are refused, and a hold never re-arms it.
* The partner's NCO takes the lead's ``frequency`` register at arm and hold,
  as the lead's does, and the same hop words from the issue, so both
  accumulators hold the same phase at every sample.
* Each channel keeps its waveform banks and SECDED, and its ``gain``,
  ``offset``, ``mix`` and ``phase_offset`` registers.
* Both mixers take the lead's sample as ``a`` and the partner's as ``b``, each
  after the crossfade of its channel.

With ``phase_offset`` at 0 on the lead and 0xC000 on the partner (minus a
quarter turn), the partner's index is the lead's plus exactly 6,144 (mod
8,192), so its
``cos`` is the lead's ``sin`` and its ``sin`` is minus the lead's ``cos``.
The two outputs are then

::

   lead    = a * cos(theta) - b * sin(theta)
   partner = a * sin(theta) + b * cos(theta)

the real and imaginary parts of ``(a + jb) * exp(j * theta)``, and the image
sideband comes from the table's rounding alone. The corrections for the IQ
mixer are made per channel: the partner's ``phase_offset`` away from 0xC000
corrects its phase skew, each channel's ``gain`` its amplitude imbalance, and
each channel's ``offset`` its LO leakage. With the mixer disabled, each
channel passes its own sample, which plays baseband I and Q in lock step.

Arm, stop and hold act on the pair through the lead. A fault, stop, hold or
relock of the lead acts on both outputs as it would on the lead's alone, and
the readout branch is taken by the lead, so both outputs follow it. The
partner's gate follows the lead's enable bit. The register view of a
pair, and what happens when requests meet it, are given in the interface
document, "Channel pairs".

Idle level
~~~~~~~~~~

An IQ mixer leaks its LO whenever its inputs sit at zero, so the offsets that
null the leakage must hold between pulses as well. While a channel's pair bit
is set, every lane of a row that no run covers leaves the gain stage as that
channel's ``offset``, which is ``sat16(offset)``. An unpaired channel sends
zero there as before. Rows that the engine does not write, or that reach the
bridge too late, stay at mid-scale (zero at the ports). That is during an
engine reset, a hold or a reference loss, and for a missing entry or an
underflow. The rows of a pair whose lead is disabled are
zero, as for any disabled channel.

The level of a lane is taken from ``pairs`` and ``offset`` as they stand in
the cycle before its row leaves the gain stage, ``e + 1 + PATH_DEPTH`` for the
entry of cycle ``e``. A write of either accepted in cycle ``w`` therefore sets
the level of the rows from the entry of cycle ``w - PATH_DEPTH`` on. For
example, with an entry in every cycle, a write of channel 0's ``offset``
before the entry at 1,000 (accepted with the entry at 996) changes its idle
level from the row of the entry at 948, whose samples leave from port cycle
1,076. Such a write reaches only rows that no run covers, because the busy
rule refuses it while a word is still in the sample path.

Counts, status and trace
~~~~~~~~~~~~~~~~~~~~~~~~

The ``corrected`` and ``uncorrected`` counts of a channel take the words of
its memory. The partner's waveform words are counted on the partner, in the same
cycle as the lead's words of that issue, and the descriptor records on the
lead. An uncorrectable word in the partner's memory is passed on as stored,
like any waveform word, and never faults. The partner's ``words`` count counts
nothing while paired and keeps its value. The partner's status shows the
lead's state, fault cause, done and ``S``, as the interface document gives.

The partner's rows carry the lead's tags, because its sample path takes the
lead's issue. A trace capture of the partner therefore starts at the lead's
first run-start row and records the partner's codes with the lead's tags.

Example
~~~~~~~

Pair 0 is set up with ``pairs`` = 1, ``phase_offset`` 0 on channel 0 and
0xC000 on channel 1, ``mix`` 1, ``gain`` 0x4000 and ``offset`` 0 on both, and
``frequency`` 0x1000_0000 on channel 0, one turn in 16 samples (9.375 MHz).
Every sample of channel 0's segment is ``a`` = 16,000 and every sample of
channel 1's is ``b`` = 8,000. Sample ``k`` of the first run has
``theta = k * 2^28``, so the lead's index is ``512 k`` and the partner's
``512 k + 6,144``. With unity gain the outputs equal ``mixed``.

===  ============  ======  ======  =======  =======
k    Lead index    cos     sin     Lead     Partner
===  ============  ======  ======  =======  =======
0    0             32,767  13      15,996   8,006
1    512           30,268  12,551  11,715   13,518
2    1,024         23,161  23,179  5,650    16,972
3    1,536         12,528  30,278  -1,275   17,843
4    2,048         -13     32,767  -8,006   15,996
===  ============  ======  ======  =======  =======

For ``k`` = 1 the lead gives
``floor((16,000 * 30,268 - 8,000 * 12,551 + 16,384) / 32,768) = 11,715``, and
the partner, whose ``cos`` and ``sin`` are 12,551 and -30,268, gives 13,518.
The exact values are ``16,000 cos - 8,000 sin`` and ``16,000 sin + 8,000 cos``
of ``k * 22.5`` degrees, 16,000 and 8,000 at ``k`` = 0. The table's bins are
sampled at their centres, so every lookup lands half a bin (0.022 degree)
ahead, which rotates both outputs alike and adds no image.

Bridge
------

Each bridge serves one DAC port and its two channels (0 and 1 for port A, 2 and
3 for port B). The engine writes row ``n`` to address ``(t + L) / 4 mod 512``
with the upper time bits ``(t + L) >> 11`` as a tag. The port reads the row of
its time base ``τ`` at address ``τ / 4 mod 512`` and checks the tag. A tag that
does not match means the row was not written in time: the port sends zero for
those samples and counts an underflow, once per run of misses, if the previous
row it read matched. Rows are written for every entry, so after the first match
every later row must match while the engine runs.

In every engine cycle without a row, the write side writes an invalid row at
the address after the last one written, and moves on by one address a cycle.
Rows left in the memory after the engine stops therefore never match their
tags again a lap of the time base (65,536 port cycles) later. The bridge
registers each row, its label and the hold before the memory, with no reset.
While hold is high that address stays at ``L / 4`` (row 32), and it sets off
from there when hold falls, so the invalidation runs ahead of the port's first
reads after a synchronization and a run never reads a row written before its
hold. While ``local_clock`` is high the port checks no row and sends
zero. The conditions
under which an old row can still match are given in ``doc/clocking.rst``.

The generic set models the bridge memory as a dual-clock SRAM of 512 words of
137 bits (128 data bits, a valid bit, the 3-bit epoch and 5 time bits), which
the prototype maps to four DP16KD of 36 bits.
