Design review
=============

The architecture was reviewed before any design work by reviewers who had no
part in it and saw only the requirements and the architecture. Each finding
below was shown on a concrete case. A second reading of the architecture added
rows S1 to S5, and rows C1 to C5 came from the clock-tree proof. A reading of
the clock plan as built added rows P1 to P4 and the minor points M1 and M2.
Rows B1 and E1 to E3 are faults found in later work on the bridge and the
descriptor records. Rows F1 to F5 come from the review of the readout-state
branch, which the architecture adds after release 1.0, and row F6 from writing
its specification. Rows Q1 to Q5 come from the review of the I/Q channel
pairs, which the architecture adds after release 2.0. The last column names the
test or run that covers each row.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Trigger times crossed to the engine by a request and acknowledge handshake
       cannot keep up with one-word jump segments triggered every 4 port cycles.
       Each round trip takes 8 to 16 port cycles, so by about the tenth trigger a
       jump lands a word late or a trigger is dropped.
     - high
     - Port A sends the trigger as a stream of one entry per engine cycle (four
       trigger bits and their time base) through a dual-clock FIFO.
     - ``tests/cases/engine`` trigger-chain cases (1,200 triggers at each anchor
       phase) in ``make test-engine`` and through the top in ``make test-top``
   * - R2
     - The engine's lead depended on how fast the start time crossed. With a
       start crossing of 8 cycles and a later one of 13, a jump lands two words
       late, and after a relock with other delays it lands on time.
     - medium
     - The entry paces the engine. A word issued with entry ``n`` is due at
       ``t + L``, and a trigger acts on the word whose window holds it.
     - Engine harness repeats a case under drawn port phases and FIFO delays and
       requires identical port samples
   * - R3
     - The port phase check could loop for ever. On PLL_LOC there is no reference
       to match, so mid-scale is never sent, and a mismatch that recurs after a
       relock never releases the engine.
     - high
     - No check on PLL_LOC. On PLL_REF a mismatch gets one ALIGNWD slip, at most 3
       attempts, loss is watched throughout, and running out of attempts counts
       as reference loss.
     - Top-level tests ``reference_loss`` (reference removed while running, before,
       during and after a synchronization) and ``wrong_divider`` (a divider that
       always starts on the wrong edge), ``runs/top-1.md``
   * - R4
     - Only one port divider was checked. A right-side restart one or two edges
       late leaves port B half or one port cycle behind port A.
     - medium
     - Superseded by C1. One divider and one time base serve both ports, so they
       cannot drift apart, and the one divider is checked against the reference.
     - Top-level test ``latency``, which requires both ports to emit each sample
       index in the same reference cycle, ``runs/top-1.md``
   * - R5
     - After a host-port reset the loader forgot the expected sequence number, so
       a resent command was refused for ever or executed twice.
     - high
     - Each loader reset starts a new session, carried in every response and
       broadcast, and old-session commands are refused with the current session
       and next number.
     - Murphi model of the command protocol (``make model``) and the protocol cases
       in ``make test-host-protocol``
   * - R6
     - A host-port reset cleared the reference-loss response. A loss 0.05 µs into
       a 1 µs host reset was declared at 1.25 µs, and the edge clock select moved
       back.
     - medium
     - The reference monitor, clock select and synchronization sequencer have
       their own reset from power-on and PLL_HOST lock only.
     - Top-level test ``reference_loss``, host reset just before and during a loss,
       ``runs/top-1.md``
   * - R7
     - A host request answered with an error could still execute after an engine
       reset, because the engine saw the old request as new.
     - medium
     - Every request carries the engine's reset count, and the engine executes
       only a request whose tag equals the count. A host-requested engine reset
       waits for the request in flight. A hold that overtakes a request is
       answered with the error, which then means "may have executed once, never
       again", and the host reads back. The crossing's engine side takes the
       hold from the engine's synchronizer and finishes an access it has
       presented, rather than dropping it between engine clock edges.
     - Top-level test ``write_reset`` resetting the engine at every host-cycle
       offset from -8 to 48 around a write, checking memory against the response,
       and ``hold_overtake``, a hold at 47 offsets from the engine taking a word
       (``runs/top-3.md``). The bus crossing bench (``make test-bus-crossing``)
       raises a hold at host-cycle offsets -3 to 48 of an arm, register and
       waveform writes and reads, at three host phases, with the engine behind
       it (``runs/hold-1.md``).
   * - R8
     - Two EBR per DAC port could not take 128 bits per engine cycle, because one
       write port is at most 36 bits wide.
     - high
     - Four EBR per bridge, written as 144-bit rows.
     - Rate run of 1,000,000 engine cycles on all four channels (``make rate-run``)
   * - R9
     - Trace words packed to 32 bits before the crossing needed 2.125 writes per
       engine cycle into a 32-bit port, so records were lost.
     - medium
     - Whole 68-bit records cross in 72-bit entries and the host side packs them.
     - Top-level test ``trace_capture`` at full rate with readback during capture,
       compared with the model record for record, ``runs/top-2.md``
   * - R10
     - A readout branch with its own descriptor copy would cost a third of the
       sequencer's RAM, far over a tenth of its size.
     - medium
     - Decision copies hold only the 64 bits a boundary needs. The readout branch
       reuses the jump candidate's read port, with the state in the target's two
       low bits, and the three source bits ride in spare decision record bits.
     - ``make size-sequencer``: four channels grow from 10,044 to 10,712 LUT4
       (6.7%) and keep 32 EBR (``runs/readout-review-1.md``). The release run
       gives the final figures.
   * - S1
     - A jump out of a loop left its counter on the stack, so the loop ran 7
       passes instead of 10 when entered again. Clearing the stack on every jump
       instead made a loop re-entered by triggers never end.
     - high
     - Stack entries keep the loop's range. On a jump, entries are popped from the
       top while the destination lies outside their range.
     - Model cases for a jump out of a loop and back, and a jump inside a loop
       (``make test-model``), run on the RTL by ``make test-engine``
   * - S2
     - An ALIGNWD slip corrected port B's phase but left its time base one count
       behind port A, and every retry failed alike.
     - high
     - Superseded by C1. The time base is held at zero until the one divider
       passes its check, and both ports read it.
     - Top-level tests ``wrong_divider`` and ``latency_late_restart``, ``runs/top-1.md``
   * - S3
     - A trigger early in a wait started a new run that overlapped the last word
       of the old run, so two samples were due in one port cycle.
     - medium
     - A wait accepts only a trigger after the last cycle of the old run's last
       window, so at least one zero sample lies between runs.
     - Model case with a trigger inside and just after the last window
   * - S4
     - The NCO stepped by whole words while runs move by single samples, so a hop
       after a wait with a trigger at phase 2 started half a turn off.
     - medium
     - The NCO runs in port-cycle time through waits, with the hop taking effect
       at the hop word's first sample.
     - Model case with a hop on a waiting descriptor, checked at the hop sample,
       and the phase-error figure of ``make nco-metrics``
   * - S5
     - The crossfade continuation past the end of the old segment read the next
       segment's words or a word past the end of memory.
     - medium
     - The continuation wraps to the old segment's first word and never leaves it.
       Descriptors whose segment would pass word 6,143 are refused on write.
     - Model cases for crossfades after a normal end and after a jump
   * - C1
     - The clock-tree proof could not build an edge-clock bridge between PLL_REF
       and a PLL_LOC at the top right, nor a synchronizer or divider per side
       after the bridge. nextpnr reports ``Unable to route edge clock source``
       and ``already bound to cell 'left_sync'``.
     - high
     - PLL_LOC moves to the lower left, fed from the oscillator through fabric.
       One ECLKSYNCB and one CLKDIVF after the bridge give one port clock for
       both sides, and the time-base comparison is dropped.
     - ``make proof-clocktree`` (``runs/clocktree-edge-bridge.md``)
   * - C2
     - Paths between a clock and its DCCA copy are reported only as unconstrained
       cross-domain delays, so a gated channel's paths would go unchecked.
     - medium
     - The engine gates its channels with flip-flop enables on the engine clock,
       which the prototype times as one domain. No RTL instantiates the gate cell.
     - ``make proof-clocktree`` (``runs/clocktree-timing.md``), wrapper test
       ``make test-cells``
   * - C3
     - nextpnr passes a design whose crossings take 15.4 ns against a 6.67 ns
       capture clock, because paths between clocks are not constrained.
     - high
     - Every crossing is listed and its routed delay is checked against its own
       bound by a script on the routed report.
     - ``flow/full_report.py`` on every full-size run, ``runs/full-*.md``
   * - C4
     - nextpnr prints hold only on a violation, so a report without the line
       cannot be told from one where hold was not checked.
     - medium
     - The release check requires the timing section of the log and fails on any
       hold violation line.
     - ``make proof-clocktree`` (``runs/clocktree-timing.md``), release report check
   * - C5
     - nextpnr never writes the edge-clock bridge's mode, which stays at its
       default and may pass only one input.
     - medium
     - The flow writes the bridge mode into the configuration before ``ecppack``
       and reads it back from the bitstream.
     - ``make proof-clocktree`` (``runs/clocktree-edge-bridge.md``), full build
   * - P1
     - The far bank's gearboxes get their port clock later than their edge
       clock. The bridge and synchronizer sit at the left edge and the only
       CLKDIVF at the right, so at bank 7 (port A) the die-wide bridge wire is in
       the port-clock path only. With 2 ns of lag bit time 1 carries the previous
       word's D3, and past 3.33 ns port A leaves half a port cycle late.
     - medium
     - The far side is named (bank 7) and the window derived from the gearbox
       entries of the device's timing data (0.05 to 1.45 ns with assumed jitter
       and duty-cycle distortion, clocking document, "Gearbox window"). The
       divider's site is fixed by the floorplan. No timing data here gives the
       lag itself, so the window is not shown and stays a known issue.
     - Top-level ``lag_format_*`` and ``lag_latency_*`` steps from 0 to 3.5 ns
       at port A: the format case passes to 1.55 ns and fails from 1.6 ns, the
       latency case passes to 1.5 ns and fails from 2.0 ns
   * - P2
     - The divider phase check's sample point is set by the port clock's
       insertion delay against the reference's route, both on chip, and moves
       with each placement. Within the jitter of a reference edge every attempt
       failed, or one ALIGNWD slip passed on the other phase on some relocks,
       moving both ports half a reference cycle.
     - high
     - The check takes 64 samples, slips only when all are at the wrong level
       and refuses a mix. The sampling flop's site is fixed, and every full-size
       run reports the routed sample point and fails unless it keeps the margin
       ``M`` (800 ps, each part assumed) from both reference edges. The
       clocking document says which divider phase the routed point selects.
     - Top-level ``phase_sweep`` (200 to 6,800 ps in 200 ps steps, 50 ps jitter,
       10 relocks a step, every step one phase or refused), ``phase_sweep_short``
       in CI (no pass in 20 relocks 40 ps inside the jitter, which a 16-sample
       check fails, ``runs/bridge-phase-1.md``), ``runs/top-clock-1.md``. Routed point 4.72 to 4.87 ns, margin 1.39
       to 1.53 ns on four seeds, ``runs/release-1.0.md``
   * - P3
     - The 3-bit epoch advanced on every return to PLL_LOC, and the bridges
       checked rows there. After a loss at time base 6,456 in epoch 2 and eight
       failed relocks, the old waveform reached both ports 980 µs after the loss
       with one underflow each.
     - high
     - The edge-clock select, which changes only in port reset, holds the
       bridges' checking off on PLL_LOC. The epoch advances only on a
       synchronization that releases the engine. A simulation assertion in the
       bridge fails on any row taken on the local clock.
     - Top-level test ``epoch_wrap`` (seed 101 in CI, 102 and 103 in the long
       group), ``runs/top-clock-1.md``. Rows from eight releases ago with the
       engine late are refused since each hold parks the invalidation
       (clocking document, "When an old row can still match"), unit bench
       ``make test-bridge-release``, ``runs/bridge-phase-1.md``
   * - P4
     - Crossings were bounded by the capture period, so a gray pointer from the
       8 ns host clock into the engine clock was allowed 26.67 ns, and a pointer
       read across two moves could skip an entry.
     - medium
     - Each synchronizer's routed delay is bounded by the shorter of its
       capture and source periods, and the bound is given for each crossing
       (clocking document, "Clock crossings").
     - ``make test-flow`` (synthetic reports, fails on a 12 ns host-to-engine
       path), planted flow fault 7 restoring the capture-period rule, crossing
       tables of every full-size run
   * - M1
     - DAC A data pin 7 (N3) is a primary-clock input (GR_PCLK7_1), against the
       pin plan's rule for special-function pins, and DAC B data pin 7 (N30,
       GR_PCLK2_1) has the same fault.
     - low
     - Not fixed. Each side bank has nine ordinary true-LVDS pairs for the ten a
       port needs, so the two pins are waived by name with that reason, and the
       check now refuses any other special-function pin.
     - ``make pinplan``, and ``flow/pinplan.py --no-waivers``, which refuses both
       pins
   * - M2
     - The latency table left out the trigger input register and one engine
       cycle of sampling phase, which gave 37 port cycles of margin instead of 30.
     - low
     - Both are counted. With the bridge's row register and the trigger
       stream's output register the worst case is 106 port cycles, 22 below
       the lead.
     - Top-level ``latency`` tests, 133 reference cycles from the launching
       edge over resets and relocks
   * - B1
     - A row matched its tag again one lap of the 16-bit time base later. With
       the engine held in reset for 68,098 port cycles, old samples came back
       437 µs after it with two underflows per port.
     - medium
     - The bridge writes an invalid row at the next address in every engine
       cycle without a row, and an assertion fails on a row taken 2,048 or more
       port cycles after its write.
     - Top-level test ``stale_rows`` (long group), ``runs/top-clock-1.md``
   * - E1
     - What three or more flipped bits in a descriptor record do was not
       specified. A miscorrected record with a broken length-is-1 bit was played.
     - medium
     - Every syndrome outcome is specified (engine document, "Error
       correction"). A record that fails ``start <= last <= 6143`` or whose
       length-is-1 bit disagrees faults with cause 2. The model keeps the same
       two stored words.
     - Model cases ``ecc_descriptor_one_two_bits``, ``ecc_descriptor_three_bits``
       and ``ecc_descriptor_four_bits`` in ``make test-model`` and ``make
       test-engine``
   * - E2
     - A host read of an uncorrectable descriptor returned status ok with the
       corrupted data.
     - medium
     - The read is refused with the bad-data status and zero data.
     - ``read_desc`` lines of the three ``ecc_descriptor_*`` cases
   * - E3
     - A start record with an uncorrectable error armed during hold faulted
       again at every re-arm, so the RTL counted it 6 times where the model
       counted 2.
     - medium
     - The start record is used, and its errors counted, at the first entry
       after an arm or hold.
     - Model case ``ecc_start_armed_in_hold`` (the old RTL counts 8 during the
       hold)
   * - F1
     - The record for a new readout state reached the jump copy a cycle late.
       With state and strobe delayed alike, a one-word branch descriptor at
       anchor phase 3 with jump 8 and state 0 got a strobe carrying state 2 in
       the entry of its boundary. The jump copy was still addressed with state
       0, so the boundary used record 8 while the landed index was 10, and any
       jump in the two cycles after a state change mixed an old record with a
       new index.
     - high
     - The state is taken from the undelayed entry and the strobe acts as a
       trigger one entry later. The jump copy is read with ``{jump[8:2], S}``
       in the cycle in which ``S`` is loaded (engine document, "Readout-state
       branch").
     - Engine cases ``branch_boundary_phase0`` to ``3`` (a strobe at each of
       the eight stream cycles around a branch boundary, each anchor phase),
       ``trigger_jump_after_state_change`` and ``branch_back_to_back``, which
       pass against the RTL in ``make test-engine`` (``runs/readout-model-1.md``,
       ``runs/readout-review-1.md``). A planted copy that never reads the jump
       copy again when ``S`` moves fails the rate run (``runs/rate-2.md``).
   * - F2
     - The four branch targets could not rejoin. They are adjacent and the
       engine had no unconditional jump, so handler 8 fell through into handler
       9, and a loop end used to rejoin pushed a stack entry per result and
       overflowed inside an outer loop.
     - medium
     - Source bit 11, ``jump_always``, jumps at the segment's end with no
       trigger. It is rule 3, after the triggered jumps and before the loop
       end, ``last`` and the fall-through, and it pops the loop stack by range
       like any jump.
     - Case ``handlers_rejoin_three_deep``, four handlers of 1 to 4 words
       rejoining inside a three-deep loop, each state twice, passes in ``make
       test-engine`` and through the pins in ``make test-top``
       (``runs/readout-top-1.md``). The rate run rejoins 23,000 to 26,000 times
       per channel (``runs/rate-2.md``).
   * - F3
     - State and strobe sampled on separate pins could be taken in different
       port cycles. With the strobe and state changing on one edge that falls
       between two pins' sample points, the strobe was taken with a stale state
       bit and the branch went to the wrong handler.
     - medium
     - The readout unit holds the state until its next strobe and spaces
       strobes at least 4 port cycles apart. The port takes the state two port
       cycles after the strobe and delays the strobe to match, so a slip of one
       port cycle of any pin takes the same result.
     - Top-level ``readout_steps`` steps each readout pin by whole port cycles
       and up to 1,700 ps against the others and requires the same branches.
       It passes in ``make test-top``, and fails with two state pins swapped or
       a state pin 3 cycles late (``runs/readout-top-1.md``). The readout
       budget in "I/O timing" closes on assumed figures.
   * - F4
     - ``jump + S`` and ``{jump[8:2], S}`` disagreed on a miscorrected record.
       Jump 8 with data bits 40, 46 and 47 flipped gives syndrome 44, data bit
       37 is flipped as well, and the jump decodes as 1 with the record checks
       passing. With state 2 the hardware lands on 2 and ``jump + S`` on 3.
     - low
     - The target is ``{jump[8:2], S}`` for every decoded record, and a write
       of a branch descriptor whose jump is not a multiple of 4 is refused
       with bad data.
     - Case ``branch_three_bit_flip`` lands on descriptor 2 in ``make
       test-model`` and ``make test-engine``, and ``make test-model`` requires
       a model with ``jump + S`` to miss it.
   * - F5
     - The port's overrun count was lost and never crossed. Every
       synchronization resets the port domain, so a relock zeroed it, and no
       crossing carried it to the host.
     - low
     - An overrun bit rides in the entry, and the engine counts it with the
       strobes in global register 0x06, cleared only by an engine reset.
     - Top-level ``readout_overrun`` sends two strobes in one entry before and
       after a relock and reads 0x06 and every channel's ``S`` over the host
       port. It passes in ``make test-top`` and fails with two state pins
       swapped (``runs/readout-top-1.md``).
   * - F6
     - A strobe-triggered branch can take the next result's state. With
       strobes 4 port cycles apart, the first at stream cycle 1,003 (bit 3 of
       entry 1,000) and the second at 1,007, a run at anchor phase 1 decides
       the first strobe's jump at entry 1,008, by which time the second strobe
       has loaded ``S`` in entry 1,004. It happens whenever the delayed
       strobe's bit ``q`` is above the anchor phase and the next strobe
       follows within ``7 - q`` port cycles, so in the entry after the first
       strobe's own.
     - medium
     - Each decision takes the state of the last strobe at or before the end of
       its window less the strobe delay, stream cycle ``t + p - 4`` for entry
       ``t`` and anchor phase ``p``. A strobe above the anchor phase waits in a
       pending state for one entry. That costs three flip-flops per channel,
       and the readout unit keeps its spacing of 4 port cycles.
     - Case ``branch_strobe_spacing``, strobes 4 to 7 stream cycles apart at
       every anchor phase and strobe bit, passes in ``make test-engine``. The
       rate run sends 625,169 strobes 4 cycles apart (``runs/rate-2.md``).
   * - Q1
     - The channel offset could not null the LO leakage of an IQ mixer between
       pulses. Pair 0 with lead offset +200 and partner offset -120 plays
       160-sample pulses every 1,500 port cycles. Samples that no run covers
       skipped the gain stage and stayed zero, so for 89% of the time both DACs
       sent 0 and the LO leaked, and every run start stepped I and Q by 200 and
       -120.
     - high
     - While a channel's pair bit is set, lanes that no run covers leave the
       gain stage as its ``offset``. Rows the engine does not write (engine
       reset, hold, reference loss, missing entry, underflow) stay at
       mid-scale (engine document, "Idle level").
     - Engine cases ``pairs/idle_level_pulses`` (the level between pulses, at
       each run start and across a missing entry) and ``pairs/idle_level_hold``
       (through a relock) pass in ``make test-engine``. Top-level
       ``pair_latency`` checks the idle level before the first trigger and
       after a relock and a reference loss, with mid-scale within 1 µs of the
       loss, and passes in ``make test-top`` (``runs/pairs-top-1.md``).
   * - Q2
     - A host request could take bank port B from the last word in flight.
       Descriptor 1 (start 200, length 1, crossfade code 1, ``last``) ends the
       run at entry 105, the channel is idle in cycle 106, and a waveform write
       to word 5,000 accepted there takes port B in 107, when word 200's
       continuation read arrives a cycle later through the new issue register.
       With old samples 0, new 8,000 and word 5,000 at -16,000, the model gives
       1,000, 3,000, 5,000 and 7,000 and the RTL -13,000, -7,000, -1,000 and
       5,000, and a continuation error count is lost. A stop has the same
       collision in release 2.0: a stop accepted in cycle ``a`` lets the entry
       of ``a + 1`` issue, its word reaches the banks in ``a + 3``, and a
       request accepted in ``a + 2`` reaches port B in ``a + 3``.
     - medium
     - A channel is busy from its arm until its last issued word has left the
       gain stage, ``PATH_DEPTH`` cycles after its sample path took it, and
       every descriptor and waveform request of the channel is refused with
       busy until then (interface document, "Where requests meet").
     - The nine ``drain_*`` engine cases (a waveform write, a waveform read, or
       ``gain``, ``offset`` and ``mix`` writes at each cycle after a stop, an
       end through ``last`` and a fault) failed on the release 2.0 RTL, where a
       waveform write two cycles after a stop blended into the continuation,
       and pass now (``runs/stop-drain-1.md``). ``pairs/drain_memory_requests``
       does the same for a pair. All pass in ``make test-engine``.
   * - Q3
     - A ``pairs`` write at idle changed rows still in the pipeline. The same
       end with anchor phase 2 fills rows 104 and 105, and ``pairs`` = 0 is
       accepted in cycle 106 while both channels are idle. The rows reach the
       mixer about ten cycles later, after the change. With ``a`` = ``b`` =
       16,384 at ``theta`` = 0 the model gives 16,377 on the lead and 16,390 on
       the partner, and the RTL 16,384 and 7.
     - low
     - The busy rule of Q2 also refuses writes of ``pairs``, ``phase_offset``,
       ``gain``, ``offset`` and ``mix`` until the channels concerned have
       drained.
     - Engine case ``pairs/drain_register_writes``, each of those registers
       written at each cycle from the end of a run up to the drain, and
       ``pairs/pairs_write_refused``, pass in ``make test-engine``.
   * - Q4
     - A faulted partner could be paired, and a hold then re-armed the
       partner's sequencer. Channel 1 faults with cause 3 while unpaired, ``pairs`` = 1
       is accepted because a faulted channel counted as free, and channel 0 is
       armed. A relock re-arms every faulted channel, so channel 1's
       sequencer waits at its start descriptor, runs its chain on the next
       trigger, counts words, can fault again and light ``led[3]``, and
       unpairing and stopping it are then refused.
     - low
     - A ``pairs`` write that changes a pair needs both channels idle and
       drained, so a faulted one must be stopped first, and a hold never
       re-arms a paired partner's sequencer.
     - Engine case ``pairs/faulted_partner_relock`` (pairing a faulted partner
       refused, then stopped, paired and relocked with the lead running, the
       partner's state and counts checked) passes in ``make test-engine``.
       Top-level ``pair_registers`` and ``pair_latency`` check the refusals,
       the partner's status and ``led[3]`` over a relock and pass in ``make
       test-top`` (``runs/pairs-top-1.md``).
   * - Q5
     - The architecture's resource figures contradicted each other. The unit
       table gave 176 EBR, the floorplan 76 EBR for channels 0 and 1, and the
       I/Q section 159. As built it is 4 × 36 + 8 + 4 + 3 = 159, 72 of them on
       the left. The flip-flop estimate of 1,200 was short: the named
       registers alone come to 1,412, and about 2,200 with a sine pipeline
       matching the cosine's.
     - low
     - The architecture states 159 EBR, which the pairs keep with the folded
       table, about 2,500 flip-flops for the change, and 16 more MULT18, 64
       in all.
     - ``make size-engine``: four channels go from 21,899 to 24,774 LUT4 and
       11,636 to 14,301 flip-flops, with 144 EBR before and after and MULT18
       from 48 to 64 (``runs/pairs-size-1.md``). The full device keeps 159
       EBR and 64 MULT18 (``runs/release-3.0.md``).
