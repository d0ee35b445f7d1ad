// Four-channel segment waveform engine.
// The bus decodes one request at a time into channel registers, descriptor and
// waveform memory accesses and the global registers. Trigger-stream entries are
// registered once and handed to the four sequencers, whose issues feed the
// sample paths. Rows leave with the time of their entry, and the trace follows
// the selected channel from its first run-start row.
module awg_engine
  import awg_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           hold,

  input  logic                           bus_valid,
  output logic                           bus_ready,
  input  logic                           bus_write,
  input  logic [19:0]                    bus_address,
  input  logic [63:0]                    bus_wdata,
  output logic                           bus_response,
  output logic [1:0]                     bus_status,
  output logic [63:0]                    bus_rdata,

  input  logic                           tick_valid,
  input  logic [15:0]                    tick_time,
  input  logic [2:0]                     tick_epoch,
  input  logic [3:0]                     tick_trigger,
  input  logic [3:0]                     tick_strobe,
  input  logic [1:0]                     tick_state,
  input  logic                           tick_overrun,

  output logic                           row_valid,
  output logic [15:0]                    row_time,
  output logic [2:0]                     row_epoch,
  output logic [CHANNELS-1:0][63:0]      row_samples,
  output logic                           trace_valid,
  output logic [67:0]                    trace_record,
  output logic [CHANNELS-1:0][1:0]       channel_state
);

  localparam logic [63:0] IDENTITY = 64'h5741_4C44_0001_0000;

  // channel register offsets
  localparam logic [7:0] REG_COMMAND     = 8'h00;
  localparam logic [7:0] REG_STATUS      = 8'h01;
  localparam logic [7:0] REG_START       = 8'h02;
  localparam logic [7:0] REG_FREQUENCY   = 8'h03;
  localparam logic [7:0] REG_GAIN        = 8'h04;
  localparam logic [7:0] REG_OFFSET      = 8'h05;
  localparam logic [7:0] REG_MIX         = 8'h06;
  localparam logic [7:0] REG_PHASE_OFFSET = 8'h07;
  localparam logic [7:0] REG_CORRECTED   = 8'h08;
  localparam logic [7:0] REG_UNCORRECTED = 8'h09;
  localparam logic [7:0] REG_WORDS       = 8'h0A;

  // global register offsets
  localparam logic [7:0] REG_IDENTITY    = 8'h00;
  localparam logic [7:0] REG_ENABLE      = 8'h01;
  localparam logic [7:0] REG_TRACE       = 8'h02;
  localparam logic [7:0] REG_FLIP_DATA   = 8'h03;
  localparam logic [7:0] REG_FLIP_CHECK  = 8'h04;
  localparam logic [7:0] REG_TICK_MISSES = 8'h05;
  localparam logic [7:0] REG_READOUT     = 8'h06;
  localparam logic [7:0] REG_PAIRS       = 8'h07;

  localparam logic [1:0] REGION_CHANNEL  = 2'd0;
  localparam logic [1:0] REGION_DESCRIPTOR = 2'd1;
  localparam logic [1:0] REGION_WAVEFORM = 2'd2;
  localparam logic [1:0] REGION_GLOBAL   = 2'd3;

  function automatic logic [31:0] add_saturating(input logic [31:0] count, input logic [2:0] events);
    logic [32:0] sum;
    sum = {1'b0, count} + 33'(events);
    return sum[32] ? '1 : sum[31:0];
  endfunction

  // entry stage
  logic        entry_valid;
  logic [15:0] entry_time;
  logic [2:0]  entry_epoch;
  logic [3:0]  entry_trigger;
  logic        held;
  logic        taking;

  assign taking = tick_valid && !hold;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      entry_valid <= 1'b0;
      held        <= 1'b0;
    end else begin
      entry_valid <= taking;
      held        <= hold;
    end

  // The trigger and readout bits of a cycle without an entry are dropped
  // here, so that no window or decision can take them.
  always_ff @(posedge clk) begin
    entry_time    <= tick_time;
    entry_epoch   <= tick_epoch;
    entry_trigger <= taking ? tick_trigger : 4'd0;
  end

  // readout fields
  logic [3:0]  entry_strobe;
  logic [1:0]  entry_state;
  logic        entry_overrun;

  always_ff @(posedge clk) begin
    entry_strobe  <= taking ? tick_strobe : 4'd0;
    entry_state   <= taking ? tick_state : 2'd0;
    entry_overrun <= taking && tick_overrun;
  end

  // registers
  logic [CHANNELS-1:0][INDEX_BITS-1:0] start;
  logic [CHANNELS-1:0][31:0]           frequency;
  logic [CHANNELS-1:0][15:0]           gain;
  logic [CHANNELS-1:0][15:0]           offset;
  logic [CHANNELS-1:0]                 mix;
  logic [CHANNELS-1:0][15:0]           phase_offset;
  logic [CHANNELS/2-1:0]               pairs;
  logic [CHANNELS-1:0][31:0]           corrected_count;
  logic [CHANNELS-1:0][31:0]           uncorrected_count;
  logic [CHANNELS-1:0][47:0]           words;
  logic [CHANNELS-1:0]                 enable;
  logic [1:0]                          trace_channel;
  logic                                capture;
  logic [63:0]                         flip_data;
  logic [7:0]                          flip_check;
  logic [31:0]                         tick_misses;
  logic [15:0]                         strobe_count;
  logic [15:0]                         overrun_count;

  // channel ports
  logic [CHANNELS-1:0]                 arm, stop, arm_done, rearm, fetching;
  logic [CHANNELS-1:0]                 host_valid, host_response, host_refused;
  logic [CHANNELS-1:0][63:0]           host_rdata;
  logic [CHANNELS-1:0][1:0]            state, status_state;
  logic [CHANNELS-1:0][2:0]            fault_cause;
  logic [CHANNELS-1:0]                 done, missed;
  logic [CHANNELS-1:0][1:0]            readout_state;
  logic [CHANNELS-1:0][1:0]            sequencer_corrected, sequencer_uncorrectable;
  issue_t [CHANNELS-1:0]               issue;
  logic [CHANNELS-1:0]                 issuing;
  logic [CHANNELS-1:0]                 flush;
  logic [CHANNELS-1:0]                 wave_valid, wave_response;
  logic [CHANNELS-1:0][63:0]           wave_rdata;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [CHANNELS-1:0]                 path_valid;
  logic [CHANNELS-1:0][15:0]           path_time;
  logic [CHANNELS-1:0][2:0]            path_epoch;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [CHANNELS-1:0][63:0]           path_samples;
  logic [CHANNELS-1:0][3:0]            path_tag;
  logic [CHANNELS-1:0]                 path_corrected, path_uncorrectable;
  logic [CHANNELS-1:0][63:0]           path_row;
  // only the leads' registered issues have a follower
  /* verilator lint_off UNUSEDSIGNAL */
  issue_t [CHANNELS-1:0]               path_issue;
  logic [CHANNELS-1:0]                 path_flush;
  /* verilator lint_on UNUSEDSIGNAL */

  // pairs
  // A paired partner shows its lead's state and follows its lead's clock
  // gate, while its own sequencer stays idle behind it. channel_state is the
  // state that a status read in the same cycle returns, a late fault included.
  logic [CHANNELS-1:0]                 paired, follows;
  logic [CHANNELS-1:0][1:0]            view;
  logic [CHANNELS-1:0]                 gate;
  logic [CHANNELS-1:0][1:0]            shown, shown_state;
  logic [CHANNELS/2-1:0]               shown_pairs;
  logic [CHANNELS-1:0]                 active, pair_busy;

  always_comb
    for (int ch = 0; ch < CHANNELS; ch++) begin
      paired[ch]      = pairs[ch / 2];
      follows[ch]     = pairs[ch / 2] && ch % 2 == 1;
      view[ch]        = follows[ch] ? 2'(ch - 1) : 2'(ch);
      gate[ch]        = enable[view[ch]];
      shown[ch]       = shown_pairs[ch / 2] && ch % 2 == 1 ? 2'(ch - 1) : 2'(ch);
      shown_state[ch] = status_state[shown[ch]];
      active[ch]      = state[ch] == STATE_WAITING || state[ch] == STATE_RUNNING;
    end

  // A status read sees a pairs write from the second cycle after it, as it
  // sees every other change of state, so the view takes pairs a cycle late.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) shown_pairs <= '0;
    else        shown_pairs <= pairs;

  // Busy until drained. The gain stage uses a row up to PATH_DEPTH - 1
  // cycles after the sample path takes the issue of its entry, and a word
  // that starts above lane 0 leaves its last lanes in the row of the next
  // entry. A channel counts as busy while a row with its lanes, or a word
  // that the sequencer has passed on, is still ahead of that point. A paired
  // partner is busy whenever its lead is.
  logic [CHANNELS-1:0]                         spill, filled, busy;
  logic [CHANNELS-1:0][$clog2(PATH_DEPTH)-1:0] drain;

  always_comb
    for (int ch = 0; ch < CHANNELS; ch++)
      filled[ch] = issue[ch].entry && (issue[ch].valid || spill[ch]);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      spill <= '0;
      drain <= '0;
    end else
      for (int ch = 0; ch < CHANNELS; ch++) begin
        if (issue[ch].entry)     spill[ch] <= issue[ch].valid && issue[ch].phase != 2'd0;
        if (filled[ch])          drain[ch] <= $clog2(PATH_DEPTH)'(PATH_DEPTH - 2);
        else if (drain[ch] != 0) drain[ch] <= drain[ch] - 1'b1;
      end

  always_comb
    for (int ch = 0; ch < CHANNELS; ch++) begin
      busy[ch]      = active[ch] || issuing[ch] || filled[ch] || spill[ch] || drain[ch] != 0;
      pair_busy[ch] = busy[ch] || (follows[ch] && busy[view[ch]]);
    end

  // An entry takes the clock gate that stood before it, so a gate written
  // with an entry acts from the next one, in the sequencer and on the row.
  logic [CHANNELS-1:0] entry_gate, staged_gate, issue_gate;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      entry_gate  <= '1;
      staged_gate <= '1;
      issue_gate  <= '1;
    end else begin
      entry_gate  <= gate;
      staged_gate <= entry_gate;
      issue_gate  <= staged_gate;
    end

  // request decode
  logic        accept;
  logic [1:0]  channel, region;
  logic [15:0] location;
  logic [7:0]  register;
  logic        busy_channel;

  assign accept       = bus_valid && bus_ready;
  assign channel      = bus_address[19:18];
  assign region       = bus_address[17:16];
  assign location     = bus_address[15:0];
  assign register     = location[7:0];
  assign busy_channel = pair_busy[channel];

  logic        bad_address, refused_busy, takes_memory, arming, pairs_blocked, start_blocked;
  logic [63:0] read_value;

  always_comb begin
    bad_address = 1'b0;
    read_value  = '0;
    unique case (region)
      REGION_CHANNEL: begin
        bad_address = location[15:8] != 8'd0;
        unique case (register)
          REG_COMMAND:     ;
          REG_STATUS:      read_value = 64'({readout_state[shown[channel]], 2'b00, shown_pairs[channel[1]],
                                             done[shown[channel]], 1'b0, fault_cause[shown[channel]], 2'b00,
                                             status_state[shown[channel]]});
          REG_START:       read_value = 64'(start[channel]);
          REG_FREQUENCY:   read_value = 64'(frequency[channel]);
          REG_GAIN:        read_value = 64'(gain[channel]);
          REG_OFFSET:      read_value = 64'(offset[channel]);
          REG_MIX:         read_value = 64'(mix[channel]);
          REG_PHASE_OFFSET: read_value = 64'(phase_offset[channel]);
          REG_CORRECTED:   read_value = 64'(corrected_count[channel]);
          REG_UNCORRECTED: read_value = 64'(uncorrected_count[channel]);
          REG_WORDS:       read_value = 64'(words[channel]);
          default:         bad_address = 1'b1;
        endcase
        if (bus_write && (register == REG_STATUS || register == REG_CORRECTED
                          || register == REG_UNCORRECTED || register == REG_WORDS))
          bad_address = 1'b1;
      end
      REGION_DESCRIPTOR:
        bad_address = location[15:INDEX_BITS+1] != '0;
      REGION_WAVEFORM:
        bad_address = location[15:WORD_BITS] != '0 || location[WORD_BITS-1:0] >= WORD_BITS'(WORDS);
      default: begin
        bad_address = location[15:8] != 8'd0;
        unique case (register)
          REG_IDENTITY:    read_value = IDENTITY;
          REG_ENABLE:      read_value = 64'(enable);
          REG_TRACE:       read_value = 64'({capture, 6'd0, trace_channel});
          REG_FLIP_DATA:   read_value = flip_data;
          REG_FLIP_CHECK:  read_value = 64'(flip_check);
          REG_TICK_MISSES: read_value = 64'(tick_misses);
          REG_READOUT:     read_value = 64'({overrun_count, strobe_count});
          REG_PAIRS:       read_value = 64'(pairs);
          default:         bad_address = 1'b1;
        endcase
        if (bus_write && (register == REG_IDENTITY || register == REG_TICK_MISSES
                          || register == REG_READOUT))
          bad_address = 1'b1;
      end
    endcase
  end

  // A pairs write that changes a pair needs both of its channels idle.
  always_comb begin
    pairs_blocked = 1'b0;
    for (int ch = 0; ch < CHANNELS; ch++)
      if (bus_wdata[ch / 2] != pairs[ch / 2] && (state[ch] != STATE_IDLE || pair_busy[ch]))
        pairs_blocked = 1'b1;
  end

  // Start and frequency are taken only at an arm or hold, so they need no
  // drain, but a paired partner's are refused with the rest of its registers.
  assign start_blocked = active[channel] || (follows[channel] && busy_channel);
  assign takes_memory  = region == REGION_DESCRIPTOR || region == REGION_WAVEFORM;
  assign refused_busy  = (busy_channel
                          && (takes_memory
                              || (region == REGION_CHANNEL && bus_write
                                  && register >= REG_GAIN && register <= REG_PHASE_OFFSET)))
                         || (start_blocked && region == REGION_CHANNEL && bus_write
                             && (register == REG_START || register == REG_FREQUENCY))
                         || (follows[channel] && region == REGION_CHANNEL && bus_write
                             && register == REG_COMMAND)
                         || (region == REGION_GLOBAL && bus_write && register == REG_PAIRS && pairs_blocked);
  assign arming = region == REGION_CHANNEL && register == REG_COMMAND && bus_write
                  && bus_wdata[0] && !bus_wdata[1] && state[channel] == STATE_IDLE && !follows[channel];

  // bus sequence
  typedef enum logic [1:0] {
    BUS_READY,
    BUS_ARM,
    BUS_MEMORY
  } bus_step_t;

  bus_step_t  bus_step;
  logic [1:0] pending_channel;
  logic       pending_descriptor;
  logic       pending_read;

  // descriptor clearing after reset
  logic [INDEX_BITS:0] clear_count;
  logic                clearing;

  assign clearing = !clear_count[INDEX_BITS];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)        clear_count <= '0;
    else if (clearing) clear_count <= clear_count + 1'b1;

  assign bus_ready = !clearing && bus_step == BUS_READY;

  logic executes;
  assign executes = accept && !bad_address && !refused_busy;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      bus_step           <= BUS_READY;
      bus_response       <= 1'b0;
      bus_status         <= STATUS_OK;
      bus_rdata          <= '0;
      pending_channel    <= '0;
      pending_descriptor <= 1'b0;
      pending_read       <= 1'b0;
    end else begin
      bus_response <= 1'b0;

      unique case (bus_step)
        BUS_READY:
          if (accept) begin
            pending_channel    <= channel;
            pending_descriptor <= region == REGION_DESCRIPTOR;
            pending_read       <= !bus_write;
            if (bad_address || refused_busy) begin
              bus_response <= 1'b1;
              bus_status   <= bad_address ? STATUS_BAD_ADDRESS : STATUS_BUSY;
              bus_rdata    <= '0;
            end else if (arming) begin
              bus_step <= BUS_ARM;
            end else if (takes_memory) begin
              bus_step <= BUS_MEMORY;
            end else begin
              bus_response <= 1'b1;
              bus_status   <= STATUS_OK;
              bus_rdata    <= bus_write ? '0 : read_value;
            end
          end
        BUS_ARM:
          if (arm_done[pending_channel]) begin
            bus_step     <= BUS_READY;
            bus_response <= 1'b1;
            bus_status   <= STATUS_OK;
            bus_rdata    <= '0;
          end
        default:
          if (pending_descriptor && host_response[pending_channel]) begin
            bus_step     <= BUS_READY;
            bus_response <= 1'b1;
            bus_status   <= host_refused[pending_channel] ? STATUS_BAD_DATA : STATUS_OK;
            bus_rdata    <= pending_read ? host_rdata[pending_channel] : '0;
          end else if (!pending_descriptor && wave_response[pending_channel]) begin
            bus_step     <= BUS_READY;
            bus_response <= 1'b1;
            bus_status   <= STATUS_OK;
            bus_rdata    <= pending_read ? wave_rdata[pending_channel] : '0;
          end
      endcase
    end

  // memory requests
  logic        wave_write;
  logic [12:0] wave_address;
  logic [71:0] wave_wdata;
  logic        host_write;
  logic [9:0]  host_address;
  logic [63:0] host_wdata;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      wave_valid <= '0;
      host_valid <= '0;
    end else begin
      for (int ch = 0; ch < CHANNELS; ch++) begin
        wave_valid[ch] <= executes && region == REGION_WAVEFORM && channel == 2'(ch);
        host_valid[ch] <= executes && region == REGION_DESCRIPTOR && channel == 2'(ch);
      end
    end

  always_ff @(posedge clk)
    if (accept) begin
      wave_write   <= bus_write;
      wave_address <= location[WORD_BITS-1:0];
      wave_wdata   <= {secded_check(bus_wdata) ^ flip_check, bus_wdata ^ flip_data};
      host_write   <= bus_write;
      host_address <= location[INDEX_BITS:0];
      host_wdata   <= bus_wdata;
    end

  // register writes and commands
  logic channel_write, global_write;

  assign channel_write = executes && bus_write && region == REGION_CHANNEL;
  assign global_write  = executes && bus_write && region == REGION_GLOBAL;

  // The arm goes straight to the sequencer, which needs two cycles to read
  // the start descriptor, while the stop waits a cycle. Both then act from the
  // entry after the one that arrived with the request, so an arm accepted in
  // the cycle after a stop reaches the sequencer together with it, and wins.
  // Only a paired partner refuses a command, so the arm is kept clear of the
  // busy decode, which would otherwise lie on its path into the sequencer.
  always_comb
    for (int ch = 0; ch < CHANNELS; ch++)
      arm[ch] = accept && !bad_address && arming && channel == 2'(ch);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) stop <= '0;
    else
      for (int ch = 0; ch < CHANNELS; ch++)
        stop[ch] <= channel_write && channel == 2'(ch) && register == REG_COMMAND && bus_wdata[1];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      start         <= '0;
      frequency     <= '0;
      gain          <= {CHANNELS{16'd16384}};
      offset        <= '0;
      mix           <= '0;
      phase_offset  <= '0;
      pairs         <= '0;
      enable        <= '1;
      trace_channel <= '0;
      capture       <= 1'b0;
      flip_data     <= '0;
      flip_check    <= '0;
    end else begin
      if (channel_write)
        unique case (register)
          REG_START:     start[channel]     <= bus_wdata[INDEX_BITS-1:0];
          REG_FREQUENCY: frequency[channel] <= bus_wdata[31:0];
          REG_GAIN:      gain[channel]      <= bus_wdata[15:0];
          REG_OFFSET:    offset[channel]    <= bus_wdata[15:0];
          REG_MIX:       mix[channel]       <= bus_wdata[0];
          REG_PHASE_OFFSET: phase_offset[channel] <= bus_wdata[15:0];
          default: ;
        endcase
      if (global_write)
        unique case (register)
          REG_ENABLE:     enable     <= bus_wdata[CHANNELS-1:0];
          REG_TRACE: begin
            trace_channel <= bus_wdata[1:0];
            capture       <= bus_wdata[8];
          end
          REG_FLIP_DATA:  flip_data  <= bus_wdata;
          REG_FLIP_CHECK: flip_check <= bus_wdata[7:0];
          REG_PAIRS:      pairs      <= bus_wdata[CHANNELS/2-1:0];
          default: ;
        endcase
    end

  // NCO start frequency
  // The NCO loads it with the first run's first word, about ten cycles after
  // the decision, and the register can be written again as soon as the status
  // shows the channel idle. So the value is kept here from the start fetch
  // of an arm or a re-arming hold, as the start register is, and a partner
  // takes its lead's.
  logic [CHANNELS-1:0][31:0] armed_frequency;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) armed_frequency <= '0;
    else
      for (int ch = 0; ch < CHANNELS; ch++)
        if (fetching[ch]) armed_frequency[ch] <= frequency[ch];

  // counters
  // An arm or a hold that re-arms the channel clears its words count. The
  // two words behind the clear in the sequencer's stages can only belong to
  // the old run, so they are not counted after it. A stop in the cycle of the
  // hold wins, so that hold re-arms nothing and the count is kept.
  logic [CHANNELS-1:0] cleared, stale, staler;

  always_comb
    for (int ch = 0; ch < CHANNELS; ch++)
      cleared[ch] = arm[ch] || rearm[ch];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      corrected_count   <= '0;
      uncorrected_count <= '0;
      words             <= '0;
      stale             <= '0;
      staler            <= '0;
      tick_misses       <= '0;
    end else begin
      stale  <= cleared;
      staler <= stale;
      for (int ch = 0; ch < CHANNELS; ch++) begin
        corrected_count[ch]   <= add_saturating(corrected_count[ch],
                                                3'(sequencer_corrected[ch]) + 3'(path_corrected[ch]));
        uncorrected_count[ch] <= add_saturating(uncorrected_count[ch],
                                                3'(sequencer_uncorrectable[ch]) + 3'(path_uncorrectable[ch]));
        if (cleared[ch])
          words[ch] <= '0;
        else if (issue[ch].valid && !stale[ch] && !staler[ch])
          words[ch] <= words[ch] + 48'd1;
      end
      tick_misses <= add_saturating(tick_misses, 3'(|missed));
    end

  // Readout counts of every entry taken, whatever the channels do. The engine
  // keeps them because a port synchronization resets the capture side.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      strobe_count  <= '0;
      overrun_count <= '0;
    end else if (entry_valid) begin
      strobe_count <= strobe_count + 16'(entry_strobe[0]) + 16'(entry_strobe[1])
                      + 16'(entry_strobe[2]) + 16'(entry_strobe[3]);
      if (entry_overrun && overrun_count != 16'hFFFF) overrun_count <= overrun_count + 16'd1;
    end

  // channels
  for (genvar ch = 0; ch < CHANNELS; ch++) begin : g_channel
    awg_sequencer u_sequencer (
      .clk           (clk),
      .rst_n         (rst_n),
      .enable        (entry_gate[ch]),
      .entry_valid   (entry_valid),
      .entry_time    (entry_time),
      .entry_epoch   (entry_epoch),
      .entry_trigger (entry_trigger),
      .next_trigger  (tick_trigger),
      .entry_strobe  (entry_strobe),
      .entry_state   (entry_state),
      .hold          (held),
      .arm           (arm[ch]),
      .stop          (stop[ch]),
      .start_index   (start[ch]),
      .arm_done      (arm_done[ch]),
      .rearm         (rearm[ch]),
      .fetching      (fetching[ch]),
      .clear         (clearing),
      .clear_index   (clear_count[INDEX_BITS-1:0]),
      .host_valid    (host_valid[ch]),
      .host_write    (host_write),
      .host_address  (host_address),
      .host_wdata    (host_wdata),
      .flip_data     (flip_data),
      .flip_check    (flip_check),
      .host_response (host_response[ch]),
      .host_refused  (host_refused[ch]),
      .host_rdata    (host_rdata[ch]),
      .state         (state[ch]),
      .status_state  (status_state[ch]),
      .fault_cause   (fault_cause[ch]),
      .done          (done[ch]),
      .readout_state (readout_state[ch]),
      .missed        (missed[ch]),
      .corrected     (sequencer_corrected[ch]),
      .uncorrectable (sequencer_uncorrectable[ch]),
      .issue         (issue[ch]),
      .issuing       (issuing[ch]),
      .flush         (flush[ch])
    );

    awg_sample_path u_path (
      .clk              (clk),
      .rst_n            (rst_n),
      .enable           (issue_gate[ch]),
      .flush            (flush[ch]),
      .issue            (issue[ch]),
      .frequency_init   (armed_frequency[view[ch]]),
      .gain             (gain[ch]),
      .offset           (offset[ch]),
      .mix_enable       (mix[ch]),
      .phase_offset     (phase_offset[ch]),
      .paired           (paired[ch]),
      .follow           (follows[ch]),
      .issue_registered (path_issue[ch]),
      .flush_registered (path_flush[ch]),
      .lead_issue       (path_issue[ch & ~1]),
      .lead_flush       (path_flush[ch & ~1]),
      .pair_row         (path_row[ch]),
      .other_row        (path_row[ch ^ 1]),
      .wave_valid       (wave_valid[ch]),
      .wave_write       (wave_write),
      .wave_address     (wave_address),
      .wave_wdata       (wave_wdata),
      .wave_response    (wave_response[ch]),
      .wave_rdata       (wave_rdata[ch]),
      .row_valid        (path_valid[ch]),
      .row_time         (path_time[ch]),
      .row_epoch        (path_epoch[ch]),
      .row_samples      (path_samples[ch]),
      .row_tag          (path_tag[ch]),
      .corrected        (path_corrected[ch]),
      .uncorrectable    (path_uncorrectable[ch])
    );
  end

  assign channel_state = shown_state;

  // Every sample path has the same depth and keeps its row label running while
  // its clock is gated, so channel 0 gives the row timing for all four.
  assign row_valid   = path_valid[0];
  assign row_time    = path_time[0];
  assign row_epoch   = path_epoch[0];
  assign row_samples = path_samples;

  // trace capture
  logic       capturing;
  logic [3:0] trace_tag;

  assign trace_tag = path_tag[trace_channel];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      capturing   <= 1'b0;
      trace_valid <= 1'b0;
    end else begin
      if (!capture)                                   capturing <= 1'b0;
      else if (row_valid && trace_tag[TAG_RUN])       capturing <= 1'b1;
      trace_valid <= row_valid && capture && (capturing || trace_tag[TAG_RUN]);
    end

  // The record has no reset, like the row, so it changes only at an edge. A
  // reset that meets an edge leaves it whole or marked invalid by trace_valid.
  always_ff @(posedge clk)
    trace_record <= {trace_tag, path_samples[trace_channel]};

endmodule
