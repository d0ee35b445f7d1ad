Reference model and test cases
==============================

The reference model in ``model/`` is a bit-exact C++ model of the engine as
``doc/engine.rst`` defines it: sequencer, loop stack, waveform and descriptor
memories with SECDED, crossfade, NCO and mixer, gain and offset, rows and
trace tags. It steps one engine cycle at a time, so the same code serves the
command-line tool that turns a test case into expected samples and the
Verilator harnesses that compare the RTL with it cycle by cycle.

Library
-------

``model/awg_model.h`` declares the model in namespace ``awg``.

================================================  ===================================================
Call                                              Effect
================================================  ===================================================
``Engine()``, ``reset()``                         state after ``rst_n``
``set_hold(bool)``                                the engine's ``hold`` input
``bus(write, address, data)``                     one bus request, executed at once, returns a
                                                  ``BusResult`` with status and read data
``Row step(const Entry *entry)``                  one engine cycle with an entry, or none for null
``Row finish(const Row &row)``                    the row with the idle level that its uncovered
                                                  lanes leave with (see "Channel pairs"), and its
                                                  trace record from the channel traced as it
                                                  leaves
``idle(cycles)``                                  cycles in which only counts and status move
``settle()``                                      idle cycles until every count has landed
``state(channel)``, ``paired(channel)``           a channel's own state, and its pair bit
``status_state(channel)``                         the state that a status read accepted in this
                                                  cycle returns
``set_nco_probe(probe)``                          a call for every covered sample with its channel,
                                                  port cycle and cosine table index
================================================  ===================================================

A call of ``step`` is one engine cycle whether or not it has an entry, and
while hold is high it takes none. A request made after the ``step`` of a cycle
is the request accepted in that cycle. Reads of the counts and of the status
register return what the RTL returns in that cycle, as "Segment waveform
engine", "Counts and status" gives it, so a harness that steps the model in
every engine cycle compares every read exactly.

At the end of the cycle in which hold rises, the model re-arms every channel
that is not idle. A stop accepted in that cycle therefore wins, and the
channel stays idle with its words count kept. The re-armed channel's start fetch takes
``start`` and ``frequency`` a cycle later, so a write of either accepted in the
cycle after hold rises, which the status of a faulted channel still lets
through, reaches the re-armed channel. The start record is read at the first
entry after the hold, so a descriptor write executed before then is always
seen. An arm clears the words count in its own cycle, and a re-arming hold
clears it in the cycle after it rises, so a read accepted in that cycle
still sees the old run's count. No word of the old run that is still in the
pipeline is counted after either clear.

In the RTL the fetch after a hold can wait a cycle or two longer while a
descriptor write of the channel is still on its way to the records, and it
ignores the entries of those cycles. The model does not wait. Every hold of
a relock lasts at least ``L / 4`` engine cycles (32), far longer than the
fetch, so the harness never presents an entry that the two would treat
differently.

``Entry`` holds ``time``, ``epoch`` and ``trigger`` (bit 0 first), and the
readout fields ``strobe`` (bit 0 first), ``state`` and ``overrun`` of the
engine boundary's ``tick_strobe``, ``tick_state`` and ``tick_overrun``. ``Row`` holds
``valid``, ``time`` (``entry.time + L``), ``epoch``, ``samples[4]`` (one 64-bit
row per channel, lane 0 in bits 15:0), and the trace output ``trace_valid``,
``trace_codes`` and ``trace_tag``. For ``finish`` it also carries the engine
cycle of its entry, the uncovered lanes of each channel, the tag of each
channel and the traced channel. The RTL gives the same rows, later by its
pipeline delay, so harnesses match rows by time.

Test cases
----------

A case file in ``tests/cases/`` is plain text, one statement a line, with ``#``
starting a comment. Numbers are decimal (negative allowed) or ``0x`` hex. The
statements before the first ``trigger`` or ``strobe`` set the engine up and are turned into
bus writes in file order, all before the first entry, which has time 0. A
testbench applies the set-up writes with ``hold`` high and lowers ``hold`` in
the cycle that presents the first entry.

================================================  =============================================
Statement                                         Meaning
================================================  =============================================
``wave CH WORD S0 S1 S2 S3``                      one waveform word
``fill CH WORD COUNT ramp FIRST STEP``            sample ``k`` is ``FIRST + k * STEP`` (16 bits)
``fill CH WORD COUNT random SEED``                samples from xorshift32 (below)
``fill CH WORD COUNT sine AMPLITUDE PERIOD``      ``round(AMPLITUDE * sin(2 pi k / PERIOD))``
``desc CH INDEX FLAG... KEY=VALUE...``            one descriptor (below)
``reg CH NAME VALUE``                             channel register by name
``global NAME VALUE``                             global register by name
``arm CH``                                        arm command
``arm_at CH TIME``                                arm command before the entry at ``TIME``
``stop CH TIME``                                  stop command before the entry at ``TIME``
``read_at CH NAME TIME``                          channel register read before the entry at ``TIME``
``read_global_at NAME TIME``                      global register read before the entry at ``TIME``
``write_at CH NAME VALUE TIME [STATUS]``          channel register write before the entry at
                                                  ``TIME``
``write_global_at NAME VALUE TIME [STATUS]``      global register write before the entry at
                                                  ``TIME``
``wave_at CH WORD S0 S1 S2 S3 TIME [STATUS]``     waveform write before the entry at ``TIME``
``read_wave_at CH WORD TIME [STATUS]``            waveform read before the entry at ``TIME``
``desc_low_at CH INDEX FIELD... TIME [STATUS]``   descriptor low half write before the entry at
                                                  ``TIME``
``desc_high_at CH INDEX FIELD... TIME [STATUS]``  descriptor high half write before the entry at
                                                  ``TIME``
``read_desc_at CH INDEX HALF TIME [STATUS]``      descriptor half read before the entry at
                                                  ``TIME``
``relock TIME``                                   relock, hold rising in place of the entry at
                                                  ``TIME`` (below)
``miss TIME``                                     the entry at ``TIME`` is missing from the stream
``trigger TIME...``                               triggers at port cycles, ascending
``trigger_every FIRST PERIOD COUNT``              ``COUNT`` triggers from ``FIRST``
``strobe CYCLE STATE...``                         readout strobes at stream cycles with their
                                                  states, ascending
``end TIME``                                      last port cycle simulated, exclusive
``check CH TIME CODE``                            expected output code of a channel
``check_tag TIME TAG``                            expected trace tag of the row at ``TIME``
``read_reg CH NAME STATUS DATA``                  set-up read of a channel register and its
                                                  expected answer
``read_desc CH INDEX HALF STATUS DATA``           set-up read of a descriptor half and its
                                                  expected answer
``check_reg CH NAME VALUE``                       channel register after the last entry
``check_global NAME VALUE``                       global register after the last entry
================================================  =============================================

A request "before the entry at ``TIME``" is accepted in the cycle that takes
the entry at ``TIME - 4``, after that entry, or in the cycle of that entry
when it is missing. ``TIME`` must be a multiple of 4. The bus takes one
request at a time, so requests of one case should lie at least as far apart
as the response times of "Interfaces and registers", section "Register bus".
The harness fails a stop, read or write that it cannot place exactly. A timed
write, waveform access or descriptor request may end with the status the case
expects of it.

The fields of ``desc_low_at`` and ``desc_high_at`` are the flags and keys of
``desc``, and each statement writes one half of the descriptor that ``desc``
builds from them. A case therefore gives both halves the same fields, and the
low half must be held when the high half is served, as "Interfaces and
registers", "Descriptor and waveform access" describes. For example,
``desc_low_at 0 10 last start=40 length=3 200 ok`` and ``desc_high_at 0 10
last start=40 length=3 212 ok`` write descriptor 10 of channel 0 while it is
idle. They are three cycles apart because the bus takes no request until the
low half's response.

A relock is what the reference monitor does across a port synchronization. The
hold rises in the cycle that would take the entry at ``TIME``, the ports go on
emitting the rows written before it up to port cycle ``TIME + L``, and then
their time base restarts at zero in the next epoch. Case time counts only port
cycles in which the time base runs, so case time ``TIME + L`` is time base 0 of
the new lap, every later time in the case is counted on from there, and the
entries in between carry no triggers that the engine sees. Hold falls as the
time base restarts, and the first entry of the new lap follows after the
stream's gap of a few cycles. A relock must come at least ``L`` into its lap
(case time ``L`` for the first, ``L`` after the previous lap's time base 0 for
the others) and end before ``end``, and the tool refuses any other. The bridge
restarts its sweep at the row of time ``L`` on every hold, one row per engine
cycle, so an earlier hold can clear rows that the ports have not yet played.
In the prototype the relock resets the ports, which then send mid-scale, so
those rows would not be played at all. For example, ``trigger 20`` with
``relock 40`` is refused, and ``relock 128`` is the first allowed. The port cycles from ``TIME + L`` to ``TIME + 2L`` are zero,
because no row of the new lap is due yet. For example, with ``relock 200`` the
engine takes entries up to time 196, the ports emit rows up to port cycle 327,
and a trigger at 400 is port cycle 72 of the new lap, whose first sample
leaves at case time 528.

A missing entry writes no row, so its four port cycles are zero and each port
counts one underflow if the row before it matched. Both are expected by the
harness.

Descriptor flags are ``last``, ``wait``, ``jump_trigger``, ``jump_end``,
``loop_end`` and ``hop``, and ``branch`` and ``jump_always``, which set source
bits 10 and 11 on top of ``source``. Keys are ``xfade`` (0 to 3), ``source`` (default 1),
``repeat``, ``length``, ``start``, ``jump``, ``loop`` and ``freq``, each 0 when
not given except ``source``. Register names are those of
``doc/interface.rst``, and also ``phase_offset`` (channel 0x07) and ``pairs``
(global 0x07), which the model of release 2.0 answers with bad address.
``fill`` counts words, ``stop`` times must be multiples of 4, and a set-up
statement after the first trigger is an error. A status is
``ok``, ``busy``, ``bad_address`` or ``bad_data``, and reads are made in file
order among the set-up writes. Sample ``k`` of a ``fill`` counts from the first sample
of its first word. The xorshift32 generator starts from ``SEED`` (not 0) and
for each sample does ``x ^= x << 13; x ^= x >> 17; x ^= x << 5`` on 32 bits and
takes ``x & 0xFFFF``.

A strobe is given as the engine boundary sees it: at its stream cycle ``u``,
which is bit ``u mod 4`` of the entry at ``u - u mod 4``, with the state that
the port took with it. The entry's state field is the state of its last
strobe, and its overrun bit is set when one of its strobes comes fewer than 4
stream cycles after the strobe before it in the case, so two strobes in one
entry always set it. For example, ``strobe 21 1 23 3`` gives the entry at 20
the strobe bits ``0b1010``, state 3 and the overrun bit. Case comments name an
entry by its time.

Model tool
----------

``awg_model CASE --out PREFIX`` runs a case and writes three files, then checks
every check and expected read of the case and exits non-zero on a miss.

=================  ===================================================================
File               Lines
=================  ===================================================================
``PREFIX.load``    ``W ADDRESS DATA`` bus writes, ``R ADDRESS`` bus reads, ``T TIME``
                   triggers, ``S TIME CH`` stops, ``A TIME CH`` arms, ``H TIME``
                   relocks, ``M TIME`` missing entries, ``O TIME STROBE STATE
                   OVERRUN`` readout fields of each entry with a strobe, ``Q
                   TIME ADDRESS STATUS DATA`` timed reads and ``P TIME ADDRESS
                   DATA STATUS`` timed writes of registers, waveform words and
                   descriptor halves with the model's answers, and a
                   final ``E TIME``. Addresses, data and strobe bits are hex,
                   statuses are 0 to 3 as on ``bus_status``.
``PREFIX.expect``  ``TIME C0 C1 C2 C3`` for every port cycle from ``L`` to ``end``,
                   codes as four hex digits
``PREFIX.trace``   ``TIME TAG CODES`` for each trace record, codes as one
                   64-bit hex value
=================  ===================================================================

Times are decimal in every output file, and codes, tags, addresses and data
are hex. The ``TIME`` of ``check`` and ``check_tag`` is the port cycle at which
the sample leaves the port (the anchor plus ``L`` plus the sample's index), and
``CODE`` is compared as a 16-bit value, so -1 and 0xFFFF are the same. The
testbenches read the ``.load`` and ``.expect`` files and need no other part of
the model. The engine harness makes each set-up read in its place and compares
the RTL's status and data with those of the model it runs alongside. Only the
model tool checks ``check_reg`` and ``check_global``, because the harness ends its stream with a
missing entry, which faults every channel still waiting or running.

The harness makes each timed request in the cycle the case gives, fails if
the bus cannot take it there, and compares the RTL's answer with that of the
model it runs alongside, so a count that lands a cycle early or late in either
fails the case. It also compares the RTL's status and read data with the model
tool's answers in the ``.load`` file. The model tool checks the status that a
timed write, waveform access or descriptor request expects, so the model is
held to the case writer's reading of the documents and the RTL to the model.
Reads made with ``read_at`` and ``read_global_at`` have no expected value in
the case.

In every engine cycle in which ``bus_ready`` is high, the harness also compares
each channel's ``channel_state`` with ``status_state``, the state that a status
read accepted in that cycle would return. While an executed arm holds the bus
no read can be accepted, and there the model shows the arm a cycle before the
RTL, so those cycles are not compared.

``make test-engine`` runs every case twice, on the generic cells and on the
prototype cells of ``rtl/cells/ecp5`` with the primitive models of
``tb/primitives/ecp5_memory.sv``. A primitive model returns an unknown word
for a read that meets a write of its address, and Verilator's
``--x-assign unique`` makes that word random, so such a collision shows as a
garbled record or sample. The harness sets the simulation time of every clock
event, because the primitive models date their edges by it.

The model tool makes the set-up accesses with hold high and four idle cycles
before each, and it takes every entry in consecutive cycles with no gap after
a relock. Its answers to timed requests after the first relock can therefore
differ from the harness's, so the harness does not compare them, and the tool
refuses a case that expects a status there. Its ``check_reg`` reads come after
``settle``.

Stop and drain cases
--------------------

``stop_after_bad_record`` and ``stop_at_missing_entry`` in
``tests/cases/engine/`` place stops in the cycle of a fault or a missing entry
and in the cycle after it, with the outcomes of "Interfaces and registers",
"Where requests meet". The ``drain_*`` cases are written by
``tests/model/gen_drain_cases.py``. They end a run whose last word crossfades,
through a stop, through ``last`` and through a fault, and make a waveform
write, a waveform read or writes of ``gain``, ``offset`` and ``mix`` in each of
the 16 cycles after the last word's entry, each with the status that the busy
rule gives for a ``PATH_DEPTH`` of 12. ``make test-model`` runs all of them on the model and checks that
the drain cases are what the script writes, and ``make test-engine`` runs them
on the RTL.

The same script writes five cases with one run for each kind of request, made
in every cycle of the drain: a waveform write up to the first one served, and
writes of ``offset``, ``start`` and ``frequency`` up to one cycle past that.
``drain_phase1_stop``, ``drain_phase2_last`` and ``drain_phase3_fault`` end
runs of anchor phase 1, 2 and 3, and ``drain_miss_phase0`` and
``drain_miss_phase3`` end a run at phase 0 and 3 with a missing entry, which
faults the channel with cause 3. The statuses come from the table in "Busy
channels". A waveform or ``offset`` write is served from 15 cycles after the
last word's entry at a phase above 0, and from 14 and 16 after a missing
entry at phase 0 and 3. Writes of ``start`` and ``frequency`` are refused only
until the status shows the stop, the end or the fault, so in the first cycle
after the last word's entry for a stop and in the first two for the other
endings. The tail lanes of a word issued just before a missing entry are not
checked, as in the pair cases.

Two more cases of the script place descriptor requests in a drain.
``drain_descriptor_stop`` ends runs through a stop at anchor phase 0 and 3,
and ``drain_descriptor_last`` through ``last`` at phase 0 and 1. Each run
makes one kind of request in every cycle after the last word's entry up to the
first one served: low halves, high halves or reads of descriptor 10. They are
refused with busy up to 13 cycles after that entry at phase 0 and up to 14 at
the phase above 0, and served from the next cycle. The low half served in one
run is still held for the high halves of the next, because the arm, the stop
and the requests refused with busy leave it in place. So the first high half
served writes the descriptor, and the reads after it return it.

``tests/model/drain_unit.cpp`` drives the library directly, with a fresh
engine for every request. For each of the four endings at each anchor phase,
it makes a descriptor low half, a high half after a low half held from before
the arm, or a descriptor read in one of the 18 cycles after the last word's
entry, and checks its status against the same table and the descriptor memory
after the drain. ``make test-model`` runs it. Descriptor requests in a drain
after a stop or ``last`` are checked on the RTL at the phases of the two
cases, and those after a fault or a missing entry, or at the other phases, on
the model only.

Readout cases
-------------

The cases of the readout-state branch are in ``tests/cases/engine/readout/``.
The rule-based ones are written by ``tests/model/gen_readout_cases.py``, which
works out the landing descriptor of every branch from the engine document's
state rule, and ``make test-model`` checks that the files are what it writes.
Every case carries its expected words as ``check`` lines, worked out by hand
or by that script, so the model is checked against the document and not only
against the RTL. ``make test-model`` runs them on the model, and a model that
lands on ``jump + S`` must miss the three-bit flip case.

The engine harness drives the readout fields of every entry and runs the
readout cases with the others in ``make test-engine``. At the end of each case
it compares the readout count register and every channel's status, ``S``
included, with the model.

Channel pairs
-------------

The model plays a pair as "Segment waveform engine", "I/Q channel pairs"
describes it. The lead's issue fetches and crossfades both memories at the
lead's words, and both outputs are worked out in that issue from the same
``a`` and ``b`` and the lead's NCO phase, each with its own ``phase_offset``,
``mix``, ``gain`` and ``offset``. A paired partner's sequencer is not stepped
at all, so its own state, fault cause, done, ``S`` and words count stay as
they were. Its rows take the lead's anchor phase, tag and enable bit, and its
waveform errors enter its own count pipeline in the same cycle as the lead's.
The mixer reads both table values from one folded word (``nco_lookup``), as
the RTL does.

The status register of a partner shows the lead's state, fault cause, done
and ``S`` with bit 9 set, all with the two-cycle lag of "Counts and status".
The pair bit is part of that view, so a ``pairs`` write accepted in cycle
``w`` shows in both status registers from cycle ``w + 2``.

A partner's rows follow its lead's issue, so the busy rule of "Where
requests meet" gives it the lead's drain, and its requests are refused
exactly while its lead is busy. Its ``start`` and ``frequency`` writes are
refused then too, where an unpaired channel refuses them only while it waits
or runs. A ``pairs`` write that changes a pair's bit needs both channels idle
and not busy. Idle must hold in the status a read would show and in the
channel's own state, because the status shows an arm two cycles late and a
partner armed in those cycles would otherwise be paired while it waits. The
pair rules sit together at the end of ``awg_model.cpp``.

The idle level of a row's uncovered lanes depends on the ``pairs`` and
``offset`` registers as they stand when the row leaves the gain stage, up to
``PATH_DEPTH`` cycles after ``step`` has returned the row. So ``step`` fills
those lanes with the level that stands at the entry, and the model logs every
write of ``pairs`` and ``offset`` with its cycle. ``finish(row)`` then gives
the lanes, and the traced codes, as the engine document defines them, once
the model has stepped ``PATH_DEPTH + 1`` cycles past the row's entry. The two
differ only when ``pairs`` or ``offset`` is written within ``PATH_DEPTH``
cycles after an entry whose row has uncovered lanes. The trace register is
read as the row leaves the sample path, so ``finish`` takes the record from
the channel that a write of ``trace`` selects up to ``PATH_DEPTH + 2`` cycles
after the entry. Whether a record is written at all is still decided when
``step`` returns the row. The model tool holds every row for
``PATH_DEPTH + 3`` entries and writes it finished, and the
engine harness finishes each model row, trace record and port sample when it
compares it. For example, ``write_at 1 offset 7 400`` on an idle pair is
accepted in the cycle of the entry at 396 and reaches the rows from the entry
at 348, so port cycle 476 is the first to leave at 7.

Pair cases
----------

The cases of the I/Q channel pairs are in ``tests/cases/engine/pairs/``, and
every one of them is written by ``tests/model/gen_pair_cases.py``. The script
walks the lead's sequence with ``tests/model/spec.py``, reads the partner's
memory at the same words, and works out each expected code from the mixer,
table and gain formulas of the engine document, and each expected status from
the busy rule and the pair rules of the interface document. ``make
test-model`` runs the cases on the model and checks that the files are what
the script writes, and ``make test-engine`` runs them on the RTL.

The expected statuses of timed requests follow "Busy channels". The script
finds the last entry whose row holds lanes of the channel's words, which is
the entry after the last word when the run's anchor phase is above 0, and
expects busy up to 13 cycles after it and ok from 14. For example,
``pairs_write_refused`` stops channel 1, which runs at anchor phase 2, with a
stop accepted in the cycle of the entry at 164. Its ``pairs`` write before the
entry at 224 is refused and the one before 228 is executed.

A timed read has no expected value in the case format, so the script keeps the
answers it expects of the reads in ``pairs_status_lag`` and compares them with
the ``Q`` lines of the model's load files when it is given ``--reads``. That
case reads the lead's and the partner's status one and two cycles after each
of four ``pairs`` writes. A write accepted in cycle ``w`` shows in both status
registers from ``w + 2``, as every status event of "Counts and status" does.
The engine harness compares the RTL's answers to the same reads with the
model's.

The engine sees a hold and a reference loss alike, as a relock, so the idle
level cases use ``relock`` for both and a missing entry for an underflow. The
documents give the entry from which a channel goes on after its enable bit is
set, but not the first row whose idle lanes an enable write gates or ungates.
So the idle lanes around an enable write are not checked, and neither are the
tail lanes of an unpaired word issued just before a missing entry.

Unit tests and NCO figures
--------------------------

``make test-model`` also builds and runs ``drain_unit`` (above) and two more
unit tests that drive the library directly. ``tests/model/readout_unit.cpp`` covers the branch write
check and the readout state register. ``tests/model/pair_unit.cpp`` covers
the sine rule and the folded lookup at all 8,192 indices, the mixer against
its formula at the saturation corners and on 200,000 random operands, both
outputs of a pair sample by sample, the pair command rules at the drain
boundary, the partner's status, counts, trace, enable and hold, and the idle
level that ``finish`` gives. A copy of the model whose mixer adds ``b * sin``
must fail it.

``make nco-metrics`` runs ``model/nco_metrics.cpp``, which measures the
engine's figures through the library and fails when one is missed. It gives
the phase error across hops on one channel and on both outputs of a pair, the
worst spur, and the image sideband of a pair in quadrature and one degree
from it at every word of the spur test. Three more runs must each miss
exactly one pair figure: a partner 8 degrees from quadrature for the image
bound, 2 degrees where one is expected, and a model copy whose mixer adds
``b * sin`` for the pair's output phase. The figures are recorded in
``runs/model-nco-metrics.md`` and ``runs/pair-metrics-1.md``.
