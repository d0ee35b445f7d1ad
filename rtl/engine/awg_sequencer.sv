// Segment sequencer of one channel.
// Every cycle it takes the trigger-stream entry and issues at most one waveform
// word for it. The three decision copies are always addressed with the current
// descriptor's successors (D + 1, its jump target and D.loop), so at a boundary
// we correct the three records, pick one with conditions that were registered a
// cycle earlier, and drive the new descriptor's successors straight back into the
// address pins. The full record of the new descriptor, which holds only the
// repeat count and frequency word, arrives a cycle later, and an uncorrectable
// one still cancels the word that was issued for it. A host read rebuilds the
// descriptor from decision copy 0 and the full record.
module awg_sequencer
  import awg_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // entry stream
  input  logic                  enable,
  input  logic                  entry_valid,
  input  logic [15:0]           entry_time,
  input  logic [2:0]            entry_epoch,
  input  logic [3:0]            entry_trigger,
  input  logic [3:0]            next_trigger,
  input  logic [3:0]            entry_strobe,
  input  logic [1:0]            entry_state,
  input  logic                  hold,

  // commands
  input  logic                  arm,
  input  logic                  stop,
  input  logic [INDEX_BITS-1:0] start_index,
  output logic                  arm_done,
  output logic                  rearm,
  output logic                  fetching,

  // descriptor clearing and host access
  input  logic                  clear,
  input  logic [INDEX_BITS-1:0] clear_index,
  input  logic                  host_valid,
  input  logic                  host_write,
  input  logic [INDEX_BITS:0]   host_address,
  input  logic [63:0]           host_wdata,
  input  logic [63:0]           flip_data,
  input  logic [7:0]            flip_check,
  output logic                  host_response,
  output logic                  host_refused,
  output logic [63:0]           host_rdata,

  // status
  output logic [1:0]            state,
  output logic [1:0]            status_state,
  output logic [2:0]            fault_cause,
  output logic                  done,
  output logic [1:0]            readout_state,
  output logic                  missed,
  output logic [1:0]            corrected,
  output logic [1:0]            uncorrectable,

  output issue_t                issue,
  output logic                  issuing,
  output logic                  flush
);

  typedef enum logic [2:0] {
    MODE_IDLE,
    MODE_FETCH,
    MODE_LOAD,
    MODE_WAIT,
    MODE_RUN,
    MODE_FAULT
  } mode_t;

  // decision record, the low bits of one SECDED word
  typedef struct packed {
    logic                  jump_always;
    logic                  branch;
    logic                  strobe;
    logic                  written;
    logic [INDEX_BITS-1:0] loop;
    logic [INDEX_BITS-1:0] jump;
    logic [WORD_BITS-1:0]  last;
    logic [WORD_BITS-1:0]  start;
    logic                  one_word;
    logic                  repeat_above_one;
    logic                  source;
    logic [7:0]            control;
  } decision_t;

  localparam int RECORD_BITS = $bits(decision_t);

  typedef enum logic [2:0] {
    HOST_IDLE,
    HOST_READ,
    HOST_DECODE,
    HOST_BUILD,
    HOST_WRITE
  } host_step_t;

  function automatic logic [3:0] at_or_below(input logic [1:0] lane);
    return 4'((5'd2 << lane) - 5'd1);
  endfunction

  function automatic logic [1:0] lowest(input logic [2:0] bits);
    if (bits[0])      return 2'd0;
    else if (bits[1]) return 2'd1;
    else if (bits[2]) return 2'd2;
    else              return 2'd3;
  endfunction

  function automatic logic [6:0] syndrome_of(input logic [70:0] word);
    return 7'(secded_check(word[63:0])) ^ word[70:64];
  endfunction

  // We flip on the syndrome alone and leave the parity tree off the boundary
  // path. A flip with even parity is a double error, which marks the record
  // uncorrectable and faults the channel, so the wrong data is never used.
  function automatic decision_t record_data(input logic [71:0] word);
    logic [6:0]             syndrome;
    logic [RECORD_BITS-1:0] data;
    syndrome = syndrome_of(word[70:0]);
    data     = word[RECORD_BITS-1:0];
    for (int d = 0; d < RECORD_BITS; d++)
      if (secded_position(d) == syndrome) data[d] = ~word[d];
    return decision_t'(data);
  endfunction

  // corrected and uncorrectable flags, as secded_decode gives them
  function automatic logic [1:0] record_status(input logic [71:0] word);
    logic [6:0] syndrome;
    logic       parity;
    syndrome = syndrome_of(word[70:0]);
    parity   = ^word;
    if (parity)               return syndrome > 7'd71 ? 2'b01 : 2'b10;
    else if (syndrome != '0)  return 2'b01;
    else                      return 2'b00;
  endfunction

  // The write checks make a descriptor exactly recoverable from its decision
  // record and the repeat and frequency of its full record.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [63:0] descriptor_half(input decision_t record, input logic [63:0] full,
                                                  input logic half);
    logic [15:0] length;
    length = 16'(record.last) - 16'(record.start) + 16'd1;
    if (!record.written) return '0;
    else if (half)       return {full[63:32], 7'd0, record.loop, 7'd0, record.jump};
    else                 return {3'd0, record.start, length, full[31:16], 4'd0, record.jump_always,
                                 record.branch, record.strobe, record.source, record.control};
  endfunction

  // Only three or more bit errors can break a written record. Source and
  // targets fit their stored widths whatever the bits, so the segment and the
  // one-word bit are all there is to check.
  function automatic logic record_ok(input decision_t record);
    return record.last >= record.start && record.last < WORD_BITS'(WORDS)
           && record.one_word == (record.last == record.start);
  endfunction

  // Write checks on the two halves of a descriptor. A branch jump must be a
  // multiple of 4, so the state replaces its low bits and no adder is needed.
  function automatic logic fields_ok(input logic [63:0] low, input logic [63:0] high);
    logic [16:0] segment_end;
    segment_end = {1'b0, low[63:48]} + {1'b0, low[47:32]};
    return low[15:12] == 4'd0 && low[47:32] != 16'd0 && segment_end <= 17'(WORDS)
           && high[15:INDEX_BITS] == '0 && high[31:16+INDEX_BITS] == '0
           && !(low[10] && high[1:0] != 2'd0);
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic [3:0] crossfade_words(input logic [1:0] code);
    return code == 2'd3 ? 4'd4 : 4'(code);
  endfunction

  // memories
  logic                  copy_read;
  logic [2:0]            copy_enable;
  logic [INDEX_BITS-1:0] copy_address [3];
  logic [71:0]           copy_rdata [3];
  logic                  full_read;
  logic [INDEX_BITS-1:0] full_address;
  logic [71:0]           full_rdata;
  logic                  record_write;
  logic [INDEX_BITS-1:0] host_index;
  logic [71:0]           record_word;
  logic [71:0]           full_word;
  host_step_t            host_step;
  logic                  host_fetch;

  // A host read takes decision copy 0 and the full copy in the cycle its
  // request arrives. The channel is then idle or faulted, or at most in the
  // fetch that a hold started, which waits a cycle for it.
  assign host_fetch = host_step == HOST_IDLE && host_valid && !host_write;

  // A hold can re-arm a faulted channel while a descriptor write is still on
  // its way to the records, and the prototype's block RAM returns no defined
  // word for a read that meets a write of its address. So the fetch also
  // waits for that write to land, and the channel takes the new record.
  logic record_pending;

  assign record_pending = host_step == HOST_BUILD || host_step == HOST_WRITE
                          || (host_valid && host_write && host_address[0]);

  for (genvar copy = 0; copy < 3; copy++) begin : g_copy
    awg_cell_sram_1r1w #(
      .ADDR_WIDTH (INDEX_BITS),
      .DATA_WIDTH (72)
    ) u_decision (
      .clk           (clk),
      .read_enable   (copy_enable[copy]),
      .read_address  (copy_address[copy]),
      .read_data     (copy_rdata[copy]),
      .write_enable  (record_write),
      .write_address (host_index),
      .write_data    (record_word)
    );
  end

  awg_cell_sram_1r1w #(
    .ADDR_WIDTH (INDEX_BITS),
    .DATA_WIDTH (72)
  ) u_full (
    .clk           (clk),
    .read_enable   (full_read),
    .read_address  (full_address),
    .read_data     (full_rdata),
    .write_enable  (record_write),
    .write_address (host_index),
    .write_data    (full_word)
  );

  // channel state
  mode_t                 mode;
  logic [2:0]            cause;
  logic                  held_setup;
  logic                  deferred;
  logic                  deferred_fault;
  logic [1:0]            deferred_corrected;
  logic [1:0]            deferred_uncorrectable;
  logic                  deferring;
  logic                  stream_seen;
  logic                  first_run;
  logic [1:0]            carried_tag;

  // current descriptor, whose written bit was checked on entry
  /* verilator lint_off UNUSEDSIGNAL */
  decision_t             current;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [INDEX_BITS-1:0] current_index;
  logic [INDEX_BITS-1:0] successor;
  logic [WORD_BITS-1:0]  address;
  logic [1:0]            phase;
  logic                  at_last;
  logic                  pending;
  logic [3:0]            window;

  // readout state
  logic [1:0]            readout;
  logic [3:0]            delayed_strobe;
  logic [3:0]            strobe_window;
  logic                  pending_state_valid;
  logic [1:0]            pending_state;
  logic [INDEX_BITS-1:0] jump_index;

  // crossfade
  logic                  blending;
  logic [1:0]            blend_word;
  logic [1:0]            blend_window;
  logic [WORD_BITS-1:0]  continuation;
  logic [WORD_BITS-1:0]  continuation_start;
  logic [WORD_BITS-1:0]  continuation_last;

  // loop stack, entry 0 on top
  logic [STACK_DEPTH-1:0] stack_valid;
  logic [INDEX_BITS-1:0]  stack_end    [STACK_DEPTH];
  logic [INDEX_BITS-1:0]  stack_target [STACK_DEPTH];
  logic [15:0]            stack_count  [STACK_DEPTH];
  logic                   top_match;
  logic                   top_zero;
  logic                   stack_full;

  // stage 1
  issue_t                staged;
  logic                  staged_fresh;
  logic                  staged_used;
  logic                  staged_flush;

  // full record of the descriptor selected last cycle
  secded_result_t        full;
  logic                  full_fault;

  assign full = secded_decode(full_rdata);

  // We check the entered record here, a cycle after the decision, and cancel
  // as for an uncorrectable full record, which keeps the compares off the loop.
  // The word issued for that decision is dropped even when a stop in the
  // cycle of the decision has already left the channel idle; only the fault
  // itself needs a running or waiting channel.
  logic                  record_fails;

  assign record_fails = staged_fresh && (full.uncorrectable || !record_ok(current));
  assign full_fault   = record_fails && (mode == MODE_RUN || mode == MODE_WAIT);

  // Outside a deferred start this fault belongs to the decision of the cycle
  // before. The status ports show it from that cycle on, and a stop, hold or
  // missing entry in this cycle finds the channel already faulted.
  logic late_fault;

  assign late_fault = full_fault && !deferred;

  // candidate records
  decision_t             candidate [3];
  logic [2:0]            candidate_corrected;
  logic [2:0]            candidate_uncorrectable;
  logic [INDEX_BITS-1:0] candidate_index [3];
  logic [INDEX_BITS-1:0] candidate_after [3];

  always_comb
    for (int k = 0; k < 3; k++) begin
      candidate[k] = record_data(copy_rdata[k]);
      {candidate_corrected[k], candidate_uncorrectable[k]} = record_status(copy_rdata[k]);
    end

  assign candidate_index[0] = successor;
  assign candidate_index[1] = jump_index;
  assign candidate_index[2] = current.loop;

  for (genvar k = 0; k < 3; k++) begin : g_after
    assign candidate_after[k] = candidate_index[k] + 1'b1;
  end

  // boundary rules
  logic hit, jump_taken, loop_end, loop_taken, overflow, fall_through;
  logic deciding, loading;

  assign hit          = (current.source && window[phase]) || (current.strobe && strobe_window[phase]);
  assign jump_taken   = (current.control[FLAG_JUMP_TRIGGER] && hit)
                        || (at_last && current.control[FLAG_JUMP_END] && (pending || hit))
                        || (at_last && current.jump_always);
  assign loop_end     = at_last && current.control[FLAG_LOOP_END] && !jump_taken;
  assign loop_taken   = loop_end && (top_match ? !top_zero : current.repeat_above_one && !stack_full);
  assign overflow     = loop_end && !top_match && current.repeat_above_one && stack_full;
  assign fall_through = at_last && !jump_taken && !loop_taken && !overflow;

  // A disabled channel lets entries pass for its rows but takes none itself.
  logic taken;

  assign taken    = entry_valid && enable;
  assign deciding = mode == MODE_RUN && taken;
  assign loading  = mode == MODE_LOAD;

  // candidate select
  logic [2:0]            pick;
  logic                  boundary;
  logic [1:0]            choice;
  decision_t             chosen;
  logic [INDEX_BITS-1:0] chosen_index;
  logic                  chosen_corrected;
  logic                  chosen_uncorrectable;
  logic                  chosen_bad;

  assign pick[0]  = loading || (deciding && fall_through && !current.control[FLAG_LAST]);
  assign pick[1]  = deciding && jump_taken;
  assign pick[2]  = deciding && loop_taken;
  assign boundary = |pick;
  assign choice   = pick[1] ? 2'd1 : pick[2] ? 2'd2 : 2'd0;

  assign chosen               = candidate[choice];
  assign chosen_index         = candidate_index[choice];
  assign chosen_corrected     = boundary && candidate_corrected[choice];
  assign chosen_uncorrectable = boundary && candidate_uncorrectable[choice];

  // The clearing after reset leaves zero records, which decode cleanly but lack
  // the written bit, so an unwritten descriptor faults without counting an error.
  assign chosen_bad           = chosen_uncorrectable || (boundary && !chosen.written);

  // The boundary path: RAM output, syndrome, select and back to the address pins.
  logic [INDEX_BITS-1:0] fetch_index;

  assign fetch_index     = host_fetch ? host_address[INDEX_BITS:1] : start_index;
  assign copy_read       = boundary || (mode == MODE_FETCH && !record_pending) || host_fetch;
  assign copy_address[0] = mode == MODE_FETCH || host_fetch ? fetch_index : candidate_after[choice];
  assign copy_address[2] = chosen.loop;

  // run start
  logic [3:0] wait_bits, late_bits, late_mask, late_trigger, late_strobe;
  logic       run_start, late_start;

  // A freshly loaded start descriptor takes a trigger anywhere in the entry.
  assign late_mask    = loading ? 4'b1111 : ~at_or_below(phase);
  assign late_trigger = entry_trigger & late_mask;
  assign late_strobe  = delayed_strobe & late_mask;
  assign wait_bits    = (entry_trigger & {4{current.source}}) | (delayed_strobe & {4{current.strobe}});
  assign late_bits    = (late_trigger & {4{chosen.source}}) | (late_strobe & {4{chosen.strobe}});
  assign run_start    = mode == MODE_WAIT && taken && wait_bits != 4'd0 && !deferred_fault;
  assign late_start   = boundary && taken && (loading || chosen.control[FLAG_WAIT])
                        && late_bits != 4'd0;

  // stack update
  logic [STACK_DEPTH-1:0] outside;
  logic [2:0]             pops;
  logic [STACK_DEPTH-1:0] stack_valid_next;
  logic [INDEX_BITS-1:0]  stack_end_next    [STACK_DEPTH];
  logic [INDEX_BITS-1:0]  stack_target_next [STACK_DEPTH];
  logic [15:0]            stack_count_next  [STACK_DEPTH];
  logic [INDEX_BITS-1:0]  index_next;

  always_comb begin
    for (int i = 0; i < STACK_DEPTH; i++)
      outside[i] = stack_valid[i]
                   && (jump_index < stack_target[i] || jump_index > stack_end[i]);

    pops = 3'd0;
    for (int i = STACK_DEPTH - 1; i >= 0; i--)
      pops = outside[i] ? pops + 3'd1 : 3'd0;

    stack_valid_next = stack_valid;
    for (int i = 0; i < STACK_DEPTH; i++) begin
      stack_end_next[i]    = stack_end[i];
      stack_target_next[i] = stack_target[i];
      stack_count_next[i]  = stack_count[i];
    end

    if (pick[1]) begin
      for (int i = 0; i < STACK_DEPTH; i++) begin
        stack_valid_next[i]  = i + int'(pops) < STACK_DEPTH && stack_valid[(i + int'(pops)) % STACK_DEPTH];
        stack_end_next[i]    = stack_end[(i + int'(pops)) % STACK_DEPTH];
        stack_target_next[i] = stack_target[(i + int'(pops)) % STACK_DEPTH];
        stack_count_next[i]  = stack_count[(i + int'(pops)) % STACK_DEPTH];
      end
    end else if (pick[2] && top_match) begin
      stack_count_next[0] = stack_count[0] - 16'd1;
    end else if (pick[2]) begin
      for (int i = 1; i < STACK_DEPTH; i++) begin
        stack_valid_next[i]  = stack_valid[i - 1];
        stack_end_next[i]    = stack_end[i - 1];
        stack_target_next[i] = stack_target[i - 1];
        stack_count_next[i]  = stack_count[i - 1];
      end
      stack_valid_next[0]  = 1'b1;
      stack_end_next[0]    = current_index;
      stack_target_next[0] = current.loop;
      stack_count_next[0]  = full.data[31:16] - 16'd2;
    end else if (deciding && loop_end && top_match) begin
      for (int i = 0; i < STACK_DEPTH - 1; i++) begin
        stack_valid_next[i]  = stack_valid[i + 1];
        stack_end_next[i]    = stack_end[i + 1];
        stack_target_next[i] = stack_target[i + 1];
        stack_count_next[i]  = stack_count[i + 1];
      end
      stack_valid_next[STACK_DEPTH - 1] = 1'b0;
    end

    if (loading) stack_valid_next = '0;
  end

  assign index_next = boundary ? chosen_index : current_index;

  // full copy port, shared with host reads while the channel is stopped
  assign full_read    = boundary || host_fetch;
  assign full_address = host_fetch ? host_address[INDEX_BITS:1] : chosen_index;

  // stage 0 issue
  issue_t issue_now;
  logic   crossfade_on;

  assign crossfade_on = chosen.control[7:6] != 2'd0;

  always_comb begin
    issue_now            = '0;
    issue_now.entry      = entry_valid;
    issue_now.time_base  = entry_time;
    issue_now.epoch      = entry_epoch;
    issue_now.phase      = phase;
    issue_now.first_run  = first_run;
    issue_now.address    = address + 1'b1;
    issue_now.continuation = continuation == continuation_last ? continuation_start
                                                               : continuation + 1'b1;
    issue_now.window     = blend_window;
    issue_now.blend_word = blend_word + 1'b1;
    issue_now.blend      = blending && 4'(blend_word) + 4'd1 < crossfade_words(blend_window);

    if (run_start) begin
      issue_now.valid     = 1'b1;
      issue_now.address   = current.start;
      issue_now.phase     = lowest(wait_bits[2:0]);
      issue_now.run_start = 1'b1;
      issue_now.tag       = {1'b1, carried_tag, 1'b1};
      issue_now.hop       = current.control[FLAG_HOP];
      issue_now.blend     = 1'b0;
    end else if (late_start) begin
      issue_now.valid     = 1'b1;
      issue_now.address   = chosen.start;
      issue_now.phase     = lowest(late_bits[2:0]);
      issue_now.run_start = 1'b1;
      issue_now.tag       = {1'b1, pick[2] && !loading, pick[1], 1'b1};
      issue_now.hop       = chosen.control[FLAG_HOP];
      issue_now.blend     = 1'b0;
    end else if (boundary && !loading) begin
      issue_now.valid        = !chosen.control[FLAG_WAIT];
      issue_now.address      = chosen.start;
      issue_now.tag          = {1'b0, pick[2], pick[1], 1'b1};
      issue_now.hop          = chosen.control[FLAG_HOP];
      issue_now.blend        = crossfade_on;
      issue_now.window       = chosen.control[7:6];
      issue_now.blend_word   = 2'd0;
      issue_now.continuation = at_last ? current.start : address + 1'b1;
    end else if (deciding && !at_last && !jump_taken) begin
      issue_now.valid = 1'b1;
    end

    if (chosen_bad) issue_now.valid = 1'b0;
    if (!issue_now.valid) issue_now.blend = 1'b0;
    if (!issue_now.run_start) issue_now.first_run = 1'b0;
  end

  // sequencing
  logic entered;
  logic miss;

  assign entered = boundary && !chosen_bad;

  // The start record is read as soon as the channel is armed, but it is used
  // at the first entry after the arm. Until then its fault and its error
  // counts are held back, so a hold that lasts cannot fault and count it again.
  assign deferring = (loading || deferred) && !taken;

  // The stream restarts with a gap after hold, so a waiting channel counts a
  // miss only once it has taken an entry since its arm or hold.
  assign miss    = (mode == MODE_RUN || (mode == MODE_WAIT && stream_seen)) && enable && !entry_valid && !hold;

  // hold re-arm
  logic hold_rearm;

  assign hold_rearm = hold && (mode == MODE_RUN || mode == MODE_FAULT || (mode == MODE_WAIT && stream_seen));

  // The stop is registered and the arm is not, so a stop meets only an arm
  // accepted in the cycle after it. The arm is the later request and wins.
  logic arming;

  assign arming = mode == MODE_IDLE && arm;

  // Readout state. A channel takes the readout of every entry while it loads,
  // waits or runs, and updates S and the pending state after the decision with
  // the anchor phase in force after it. The jump copy is read with the new S in
  // the same cycle, so its record always matches the index a jump lands on.
  logic       readout_open, readout_taken, restart, reread;
  logic [3:0] state_due, start_due;
  logic       boundary_due, current_due, after_due, taken_due;
  logic [1:0] state_later, state_next;

  function automatic logic due_from(input logic [3:0] due, input logic [3:0] bits);
    return bits == 4'd0 ? due[3] : due[lowest(bits[2:0])];
  endfunction

  // Two strobes in one entry count as one at the higher bit, so the entry's
  // state is due at phase p only when no strobe lies above p.
  always_comb
    for (int p = 0; p < 4; p++)
      state_due[p] = entry_strobe != 4'd0 && (entry_strobe & ~at_or_below(2'(p))) == 4'd0;

  // by the waiting descriptor's trigger and strobe source bits
  assign start_due[0] = state_due[3];
  assign start_due[1] = due_from(state_due, late_trigger);
  assign start_due[2] = due_from(state_due, late_strobe);
  assign start_due[3] = due_from(state_due, late_trigger | late_strobe);

  assign boundary_due = loading || chosen.control[FLAG_WAIT] ? start_due[{chosen.strobe, chosen.source}]
                                                              : state_due[phase];
  assign current_due  = mode == MODE_WAIT ? due_from(state_due, run_start ? wait_bits : 4'd0)
                                          : state_due[phase];
  assign after_due    = boundary ? boundary_due : current_due;

  // A decision that faults keeps the phase of the run, or 3 while waiting.
  assign taken_due = (loading && chosen_bad) || (mode == MODE_WAIT && full_fault) ? state_due[3]
                     : mode == MODE_RUN && chosen_bad ? state_due[phase]
                     : after_due;

  // S and the pending state that a fault found a cycle late must leave. They
  // are registered at every decision with the fault's phase and loaded when
  // full_fault rises, which keeps the record checks off the boundary loop.
  logic       fault_due, fault_pending_valid;
  logic [1:0] fault_state, fault_pending_state;

  assign fault_due = loading ? state_due[3] : state_due[phase];

  assign readout_open  = taken && (mode == MODE_LOAD || mode == MODE_WAIT || mode == MODE_RUN);
  assign readout_taken = readout_open && !late_fault;
  assign restart       = (!stop && hold_rearm) || arming;

  assign state_later = pending_state_valid ? pending_state : readout;
  assign state_next  = !readout_open ? readout : after_due ? entry_state : state_later;

  // jump copy, read again whenever S moves under a branch descriptor
  assign reread      = current.branch && state_next != readout;
  assign copy_enable = {copy_read, copy_read || reread, copy_read};

  // The low address bits are worked out ahead for every value of the record's
  // wait, strobe and trigger bits, which arrive last, so that only a mux on
  // those bits and the branch bit lies between the decoder and the address.
  logic [7:0]            due_by_flags;
  logic [1:0]            low_by_flags [8];
  logic [1:0]            current_low;
  logic [INDEX_BITS-1:0] jump_address;

  assign current_low = current.branch ? state_next : current.jump[1:0];

  always_comb
    for (int flags = 0; flags < 8; flags++) begin
      due_by_flags[flags] = loading || flags >= 4 ? start_due[flags % 4] : state_due[phase];
      low_by_flags[flags] = !boundary ? current_low
                            : !readout_open ? readout
                            : due_by_flags[flags] ? entry_state : state_later;
    end

  assign jump_address[INDEX_BITS-1:2] = boundary ? chosen.jump[INDEX_BITS-1:2] : current.jump[INDEX_BITS-1:2];
  assign jump_address[1:0]            = boundary && !chosen.branch ? chosen.jump[1:0]
                                        : low_by_flags[{chosen.control[FLAG_WAIT], chosen.strobe, chosen.source}];
  assign copy_address[1]              = jump_address;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      readout             <= '0;
      pending_state_valid <= 1'b0;
      pending_state       <= '0;
      fault_state         <= '0;
      fault_pending_valid <= 1'b0;
      fault_pending_state <= '0;
      delayed_strobe      <= '0;
      strobe_window       <= '0;
      jump_index          <= '0;
    end else begin
      delayed_strobe <= readout_open ? entry_strobe : 4'd0;
      for (int lane = 0; lane < 4; lane++)
        strobe_window[lane] <= |(delayed_strobe & ~at_or_below(2'(lane)))
                               || |(entry_strobe & at_or_below(2'(lane)) & {4{readout_open}});

      if (copy_enable[1]) jump_index <= copy_address[1];

      fault_state         <= fault_due ? entry_state : state_later;
      fault_pending_valid <= !fault_due && entry_strobe != 4'd0;
      fault_pending_state <= entry_state;

      if (stop || restart) begin
        readout             <= '0;
        pending_state_valid <= 1'b0;
      end else if (late_fault) begin
        readout             <= fault_state;
        pending_state_valid <= fault_pending_valid;
        pending_state       <= fault_pending_state;
      end else if (readout_taken && taken_due) begin
        readout             <= entry_state;
        pending_state_valid <= 1'b0;
      end else if (readout_taken) begin
        readout             <= state_later;
        pending_state_valid <= entry_strobe != 4'd0;
        pending_state       <= entry_state;
      end
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      mode         <= MODE_IDLE;
      held_setup   <= 1'b0;
      stream_seen  <= 1'b0;
      first_run    <= 1'b0;
      carried_tag  <= '0;
      cause        <= '0;
      done         <= 1'b0;
      current      <= '0;
      current_index <= '0;
      successor    <= '0;
      address      <= '0;
      phase        <= '0;
      at_last      <= 1'b0;
      pending      <= 1'b0;
      window       <= '0;
      blending     <= 1'b0;
      blend_word   <= '0;
      blend_window <= '0;
      continuation <= '0;
      continuation_start <= '0;
      continuation_last  <= '0;
      stack_valid  <= '0;
      top_match    <= 1'b0;
      top_zero     <= 1'b0;
      stack_full   <= 1'b0;
    end else begin

      // windows for every phase, from this entry and the next
      for (int lane = 0; lane < 4; lane++)
        window[lane] <= |(entry_trigger & ~at_or_below(2'(lane)))
                        || |(next_trigger & at_or_below(2'(lane)));

      if (taken) stream_seen <= 1'b1;

      // descriptor entry
      if (entered) begin
        current       <= chosen;
        current_index <= chosen_index;
        successor     <= candidate_after[choice];
        carried_tag   <= loading ? 2'b00 : {pick[2], pick[1]};
        pending       <= 1'b0;
        at_last       <= chosen.one_word;
      end

      stack_valid <= stack_valid_next;
      for (int i = 0; i < STACK_DEPTH; i++) begin
        stack_end[i]    <= stack_end_next[i];
        stack_target[i] <= stack_target_next[i];
        stack_count[i]  <= stack_count_next[i];
      end
      top_match  <= stack_valid_next[0] && stack_end_next[0] == index_next;
      top_zero   <= stack_count_next[0] == 16'd0;
      stack_full <= stack_valid_next[STACK_DEPTH - 1];

      // word issue
      if (issue_now.valid) begin
        address <= issue_now.address;
        phase   <= issue_now.phase;
        if (!boundary && !run_start) begin
          at_last <= issue_now.address == current.last;
          pending <= pending || hit;
        end
        if (run_start) at_last <= current.one_word;
      end

      // A gated channel keeps its window and continuation for the word it
      // issues when the gate opens again.
      if (enable) begin
        blending     <= issue_now.blend;
        blend_word   <= issue_now.blend_word;
        blend_window <= issue_now.window;
        continuation <= issue_now.continuation;
      end
      if (boundary && !loading) begin
        continuation_start <= current.start;
        continuation_last  <= current.last;
      end

      // mode
      if (stop && !arming) begin
        mode <= MODE_IDLE;
        if (late_fault) cause <= FAULT_RECORD;
      end else if (hold_rearm) begin
        mode        <= MODE_FETCH;
        held_setup  <= 1'b1;
        cause       <= '0;
        first_run   <= 1'b1;
        stream_seen <= 1'b0;
      end else if (full_fault && !deferring) begin
        mode        <= MODE_FAULT;
        cause       <= FAULT_RECORD;
      end else begin
        unique case (mode)
          MODE_IDLE:
            if (arming) begin
              mode        <= MODE_FETCH;
              held_setup  <= 1'b0;
              cause       <= '0;
              done        <= 1'b0;
              first_run   <= 1'b1;
              stream_seen <= 1'b0;
            end
          // The start register is read here rather than at the arm or hold,
          // so a write that the bus takes in the cycle after hold rises,
          // which is ordered before the hold, reaches the re-armed channel.
          MODE_FETCH: begin
            successor <= start_index;
            if (!host_fetch && !record_pending) mode <= MODE_LOAD;
          end
          MODE_LOAD:
            if (chosen_bad && taken) begin
              mode        <= MODE_FAULT;
              cause       <= FAULT_RECORD;
            end else if (late_start) begin
              mode      <= MODE_RUN;
              first_run <= 1'b0;
            end else begin
              mode <= MODE_WAIT;
            end
          MODE_WAIT:
            if (miss) begin
              mode        <= MODE_FAULT;
              cause       <= FAULT_TICK;
            end else if (deferred_fault && taken) begin
              mode        <= MODE_FAULT;
              cause       <= FAULT_RECORD;
            end else if (run_start) begin
              mode      <= MODE_RUN;
              first_run <= 1'b0;
            end
          MODE_RUN:
            if (miss) begin
              mode        <= MODE_FAULT;
              cause       <= FAULT_TICK;
            end else if (chosen_bad) begin
              mode        <= MODE_FAULT;
              cause       <= FAULT_RECORD;
            end else if (deciding && overflow) begin
              mode        <= MODE_FAULT;
              cause       <= FAULT_STACK;
            end else if (deciding && fall_through && current.control[FLAG_LAST]) begin
              mode <= MODE_IDLE;
              done <= 1'b1;
            end else if (boundary && chosen.control[FLAG_WAIT] && !late_start) begin
              mode <= MODE_WAIT;
            end
          default: ;
        endcase
      end
    end

  // deferred start record
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      deferred       <= 1'b0;
      deferred_fault <= 1'b0;
    end else if (stop || (deferred && taken)) begin
      deferred       <= 1'b0;
      deferred_fault <= 1'b0;
    end else if (loading) begin
      deferred       <= !taken;
      deferred_fault <= chosen_bad && !taken;
    end else if (deferred && full_fault) begin
      deferred_fault <= 1'b1;
    end

  // stage 1: full record check and frequency word
  issue_t     staged_next, issue_next;
  logic [1:0] record_corrected, record_uncorrectable;

  assign record_corrected     = 2'(chosen_corrected && !full_fault) + 2'(staged_used && full.corrected);
  assign record_uncorrectable = 2'(chosen_uncorrectable && !full_fault) + 2'(staged_used && full.uncorrectable);

  always_comb begin
    staged_next       = issue_now;
    staged_next.valid = issue_now.valid && !full_fault;
    issue_next           = staged;
    issue_next.valid     = staged.valid && !record_fails;
    issue_next.frequency = full.data[63:32];
  end

  // A late fault still drops this word, but the channel then counts as
  // waiting or running for the bus anyway.
  assign issuing = staged.valid;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      staged        <= '0;
      staged_fresh  <= 1'b0;
      staged_used   <= 1'b0;
      staged_flush  <= 1'b0;
      issue         <= '0;
      flush         <= 1'b0;
      missed        <= 1'b0;
      corrected     <= '0;
      uncorrectable <= '0;
      deferred_corrected     <= '0;
      deferred_uncorrectable <= '0;
    end else begin
      staged       <= staged_next;
      staged_fresh <= entered && !full_fault;
      staged_used  <= boundary && !full_fault;
      staged_flush <= hold;
      issue        <= issue_next;
      flush        <= staged_flush;

      // A used record counts both of its words, even when the decision record
      // alone already faults the channel. Held-back counts are at most two and
      // are released when no other record is counted, so two bits hold the sum.
      missed <= miss && !stop && !late_fault;
      if (deferring) begin
        corrected              <= '0;
        uncorrectable          <= '0;
        deferred_corrected     <= (loading ? 2'd0 : deferred_corrected) + record_corrected;
        deferred_uncorrectable <= (loading ? 2'd0 : deferred_uncorrectable) + record_uncorrectable;
      end else begin
        corrected     <= record_corrected + (deferred ? deferred_corrected : 2'd0);
        uncorrectable <= record_uncorrectable + (deferred ? deferred_uncorrectable : 2'd0);
      end
    end

  assign arm_done = loading && !held_setup;
  assign rearm    = hold_rearm && !stop;
  assign fetching = mode == MODE_FETCH;

  always_comb
    unique case (mode)
      MODE_IDLE:             state = STATE_IDLE;
      MODE_FETCH, MODE_LOAD: state = held_setup ? STATE_WAITING : STATE_IDLE;
      MODE_WAIT:             state = STATE_WAITING;
      MODE_RUN:              state = STATE_RUNNING;
      default:               state = STATE_FAULTED;
    endcase

  // The status register shows a late fault in the cycle it is found. Busy and
  // arm go by state, which shows it a cycle later, so the full record's
  // decode stays out of the bus decode.
  assign status_state  = late_fault ? STATE_FAULTED : state;
  assign fault_cause   = late_fault ? FAULT_RECORD : cause;
  assign readout_state = late_fault ? fault_state : readout;

  // host access
  logic                  host_half;
  logic [71:0]           host_record;
  logic [71:0]           host_full;
  /* verilator lint_off UNUSEDSIGNAL */
  secded_result_t        host_record_decoded;
  secded_result_t        host_full_decoded;
  logic [63:0]           host_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                  staged_low_valid;
  logic [INDEX_BITS-1:0] staged_low_index;
  logic [63:0]           staged_low;
  logic [63:0]           full_record;
  logic                  paired;
  decision_t             host_decision;
  logic                  host_unusable;

  // The low half waits here for the high half of the same descriptor, which
  // checks both and writes the descriptor whole, so a refused pair leaves
  // memory as it was.
  assign paired = staged_low_valid && staged_low_index == host_address[INDEX_BITS:1];

  // record build
  decision_t   record;
  logic [15:0] repeat_count, length;

  assign repeat_count = staged_low[31:16];
  assign full_record  = {host_data[63:32], repeat_count, 16'd0};
  assign length       = staged_low[47:32];

  always_comb begin
    record.written          = 1'b1;
    record.control          = staged_low[7:0];
    record.source           = staged_low[8];
    record.strobe           = staged_low[9];
    record.branch           = staged_low[10];
    record.jump_always      = staged_low[11];
    record.repeat_above_one = repeat_count > 16'd1;
    record.one_word         = length == 16'd1;
    record.start            = staged_low[WORD_BITS+47:48];
    record.last             = staged_low[WORD_BITS+47:48] + length[WORD_BITS-1:0] - 1'b1;
    record.jump             = host_data[INDEX_BITS-1:0];
    record.loop             = host_data[INDEX_BITS+15:16];
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      host_step        <= HOST_IDLE;
      host_response    <= 1'b0;
      host_refused     <= 1'b0;
      host_rdata       <= '0;
      record_write     <= 1'b0;
      staged_low_valid <= 1'b0;
    end else begin
      host_response <= 1'b0;
      host_refused  <= 1'b0;
      record_write  <= clear;
      unique case (host_step)
        HOST_IDLE:
          if (host_valid && !host_write) begin
            host_step <= HOST_READ;
          end else if (host_valid && !host_address[0]) begin
            staged_low_valid <= 1'b1;
            host_response    <= 1'b1;
            host_rdata       <= '0;
          end else if (host_valid) begin
            staged_low_valid <= 1'b0;
            if (paired && fields_ok(staged_low, host_wdata)) begin
              host_step <= HOST_BUILD;
            end else begin
              host_response <= 1'b1;
              host_refused  <= 1'b1;
              host_rdata    <= '0;
            end
          end
        HOST_READ:
          host_step <= HOST_DECODE;
        HOST_DECODE: begin
          host_step     <= HOST_IDLE;
          host_response <= 1'b1;
          if (host_unusable) begin
            host_refused <= 1'b1;
            host_rdata   <= '0;
          end else begin
            host_rdata <= descriptor_half(host_decision, host_full_decoded.data, host_half);
          end
        end
        HOST_BUILD: begin
          host_step    <= HOST_WRITE;
          record_write <= 1'b1;
        end
        default: begin
          host_step     <= HOST_IDLE;
          host_response <= 1'b1;
          host_rdata    <= '0;
        end
      endcase
    end

  // read words, held from the cycle after the read
  assign host_record_decoded = secded_decode(host_record);
  assign host_full_decoded   = secded_decode(host_full);
  assign host_decision       = decision_t'(host_record_decoded.data[RECORD_BITS-1:0]);

  // A read is refused when the record would fault the channel for itself.
  // An unwritten record reads as zero instead.
  assign host_unusable = host_record_decoded.uncorrectable || host_full_decoded.uncorrectable
                         || (host_decision.written && !record_ok(host_decision));

  always_ff @(posedge clk)
    if (host_step == HOST_READ) begin
      host_record <= copy_rdata[0];
      host_full   <= full_rdata;
    end

  // The clearing writes the zero record into every copy a cycle after it
  // passes the index, through the same registers as a host write.
  always_ff @(posedge clk) begin
    if (clear) begin
      host_index  <= clear_index;
      record_word <= '0;
      full_word   <= '0;
    end
    if (host_step == HOST_IDLE && host_valid) begin
      host_index    <= host_address[INDEX_BITS:1];
      host_half     <= host_address[0];
      host_data     <= host_wdata;
      if (host_write && !host_address[0]) begin
        staged_low_index <= host_address[INDEX_BITS:1];
        staged_low       <= host_wdata;
      end
    end
    // The test flips go into both stored words, the decision record and the
    // full record, so a flip pattern is counted and faults as it would in the
    // two halves that the host wrote.
    if (host_step == HOST_BUILD) begin
      record_word <= {secded_check(64'(record)) ^ flip_check, 64'(record) ^ flip_data};
      full_word   <= {secded_check(full_record) ^ flip_check, full_record ^ flip_data};
    end
  end

endmodule
