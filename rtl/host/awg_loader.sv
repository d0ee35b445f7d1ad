// Command loader of the host port. It reads one received record at a time,
// applies the session and sequence rules, executes a command by moving words
// over the register bus one handshake at a time, and saves the response in
// block RAM before it is sent, so a repeat is answered from there. Beside the
// commands it streams trace packets from the SDRAM through a two-packet buffer
// and broadcasts the status block.
module awg_loader #(
  parameter int BROADCAST_CYCLES   = 1_250_000,
  parameter int MILLISECOND_CYCLES = 125_000,
  parameter int BUS_TIMEOUT_CYCLES = 1024
) (
  input  logic        host_clk,
  input  logic        host_rst_n,

  // received records
  input  logic        record_valid,
  input  logic [7:0]  record_data,
  output logic        record_ready,
  input  logic        full_drop,

  // transmit
  output logic        send_request,
  output logic        send_arp,
  output logic [47:0] send_mac,
  output logic [31:0] send_ip,
  output logic [15:0] send_port,
  output logic [10:0] send_length,
  input  logic        send_accept,

  output logic        payload_valid,
  output logic [31:0] payload_data,
  input  logic        payload_ready,

  // register bus
  output logic        bus_valid,
  output logic        bus_write,
  output logic [19:0] bus_address,
  output logic [63:0] bus_wdata,
  input  logic        bus_ready,
  input  logic        bus_response,
  input  logic [1:0]  bus_status,
  input  logic [63:0] bus_rdata,

  // status
  input  logic        reference_lost,
  input  logic [15:0] reference_losses,
  input  logic        engine_in_reset,
  input  logic [3:0]  channel_running,

  // trace store
  output logic        readback_request,
  output logic [15:0] readback_packet,
  input  logic        readback_ready,
  input  logic        readback_valid,
  input  logic [31:0] readback_data,
  input  logic        readback_last,
  input  logic        readback_refused,
  output logic        capture_start,
  output logic        capture_stop,
  input  logic        capture_running,
  input  logic        capture_full,
  input  logic [23:0] capture_packets,

  // events
  output logic        command_executed,
  output logic        command_replayed
);

  // status codes
  localparam logic [3:0] OK              = 4'd0;
  localparam logic [3:0] REFUSED_BUSY    = 4'd1;
  localparam logic [3:0] BAD_ADDRESS     = 4'd2;
  localparam logic [3:0] BAD_LENGTH      = 4'd3;
  localparam logic [3:0] BAD_SESSION     = 4'd4;
  localparam logic [3:0] BAD_SEQUENCE    = 4'd5;
  localparam logic [3:0] ENGINE_IN_RESET = 4'd6;
  localparam logic [3:0] ENGINE_ERROR    = 4'd7;
  localparam logic [3:0] BAD_COMMAND     = 4'd8;

  // command codes
  localparam logic [7:0] PING        = 8'h00;
  localparam logic [7:0] WRITE_WORDS = 8'h01;
  localparam logic [7:0] READ_WORDS  = 8'h02;
  localparam logic [7:0] READ_STATUS = 8'h03;
  localparam logic [7:0] CAPTURE     = 8'h04;
  localparam logic [7:0] TRACE_READ  = 8'h05;
  localparam logic [7:0] TRACE_DATA  = 8'h86;
  localparam logic [7:0] BROADCAST   = 8'h87;

  localparam logic [15:0] MAGIC          = 16'h5741;
  localparam logic [7:0]  VERSION        = 8'd1;
  localparam logic [19:0] TRACE_REGISTER = 20'h3_0002;
  localparam logic [15:0] BROADCAST_PORT = 16'd7401;

  // -------------------------------------------------------------------------
  // configuration-lifetime counters

  // The session counter and the uptime take no reset at all. Only
  // configuration loads them, so a host-port reset can never bring back an
  // earlier session number.
  logic [15:0] session;
  logic [31:0] uptime_ms;
  logic [16:0] uptime_prescaler;
  logic        millisecond, released, session_start;

  initial begin
    session          = '0;
    uptime_ms        = '0;
    uptime_prescaler = '0;
    millisecond      = 1'b0;
  end

  always_ff @(posedge host_clk or negedge host_rst_n)
    if (!host_rst_n) released <= 1'b0;
    else             released <= 1'b1;

  assign session_start = host_rst_n && !released;

  always_ff @(posedge host_clk)
    if (session_start) session <= session == 16'hFFFF ? 16'd1 : session + 1'b1;

  // millisecond tick registered a cycle ahead
  always_ff @(posedge host_clk) begin
    millisecond <= uptime_prescaler == 17'(MILLISECOND_CYCLES - 2);
    if (millisecond) begin
      uptime_prescaler <= '0;
      uptime_ms        <= uptime_ms + 1'b1;
    end else begin
      uptime_prescaler <= uptime_prescaler + 1'b1;
    end
  end

  // -------------------------------------------------------------------------
  // shared state between the processor, the burst and the transmitter

  typedef enum logic [2:0] {
    J_NONE, J_ARP, J_GENERATED, J_SAVED, J_BROADCAST, J_TRACE_DATA, J_TRACE_END
  } job_t;

  typedef enum logic [1:0] {BODY_NONE, BODY_STATE, BODY_STATUS} body_t;

  job_t        job;
  logic        job_done;
  logic [31:0] next_sequence;
  logic [15:0] dropped;
  logic [31:0] broadcast_number;
  logic [1:0]  capture_channel;
  logic        capture_started;

  logic        burst_active, burst_start, burst_cancel;
  logic [15:0] burst_session;
  logic [31:0] burst_sequence;
  logic [47:0] burst_mac;
  logic [31:0] burst_ip;
  logic [15:0] burst_port;
  logic [16:0] burst_send, burst_fetch, fetch_left, send_left;
  logic [3:0]  end_status;

  // The trace store's running flag is registered here first. Busy cannot
  // drop in between, because capture_started clears only once the flag was
  // seen, and it stays up a cycle after a stop.
  logic        capture_busy, capture_seen;

  always_ff @(posedge host_clk or negedge host_rst_n)
    if (!host_rst_n) capture_seen <= 1'b0;
    else             capture_seen <= capture_running;

  assign capture_busy = capture_seen || capture_started;

  // status block
  logic [15:0] flags;
  logic [31:0] status_block [8];

  assign flags = {2'b00, capture_channel, channel_running, 3'b000, burst_active,
                  capture_full, capture_busy, engine_in_reset, reference_lost};

  assign status_block = '{
    {session, flags},
    next_sequence,
    32'(capture_packets),
    burst_active ? 32'(burst_send) : 32'd0,
    {reference_losses, dropped},
    broadcast_number,
    uptime_ms,
    32'd0
  };

  // -------------------------------------------------------------------------
  // saved response RAM, 512 words of 32 bits

  // Neither RAM is ever read at the address being written (a response is
  // saved only while none is sent, and trace words go to the half not being
  // sent), so yosys is told to leave out its collision bypass, which put an
  // address compare in front of the output register.
  (* no_rw_check *) logic [31:0] saved_memory [512];
  logic        saved_write;
  logic [8:0]  saved_write_address, saved_read_address;
  logic [31:0] saved_write_data, saved_read_data;

  // Both RAMs are read through an output register, for timing.
  logic [31:0] saved_read_word, trace_read_word;

  always_ff @(posedge host_clk) begin
    if (saved_write) saved_memory[saved_write_address] <= saved_write_data;
    saved_read_word <= saved_memory[saved_read_address];
    saved_read_data <= saved_read_word;
  end

  // trace buffer RAM, two packets of 256 words
  (* no_rw_check *) logic [31:0] trace_memory [512];
  logic        trace_write;
  logic [8:0]  trace_write_address, trace_read_address;
  logic [31:0] trace_read_data;

  always_ff @(posedge host_clk) begin
    if (trace_write) trace_memory[trace_write_address] <= readback_data;
    trace_read_word <= trace_memory[trace_read_address];
    trace_read_data <= trace_read_word;
  end

  // -------------------------------------------------------------------------
  // command processor

  typedef enum logic [4:0] {
    P_IDLE, P_READ, P_RECORD, P_ROUTE, P_HEADER, P_DECIDE, P_EXECUTE, P_ACCESS, P_COMPARE, P_RANGE, P_CAPTURE,
    P_CAPTURE_CHECK, P_TRACE, P_TRACE_COMPARE, P_TRACE_CHECK,
    P_REQUEST, P_RESPONSE, P_STORE_HIGH, P_STORE_LOW, P_NEXT_WORD, P_FINISH,
    P_SKIP, P_SEND
  } processor_t;

  typedef enum logic [1:0] {RESULT_NONE, RESULT_COUNT, RESULT_ECHO} result_t;

  // The state register is recoded one-hot, which takes every next state as
  // a constant, so P_READ picks its successor from after_read by a case.
  (* fsm_encoding = "one-hot" *) processor_t state;
  processor_t  after_read, after_skip;
  logic [10:0] read_count;
  logic        read_done, skip_done;
  logic        read_payload;
  logic [15:0] remaining;
  logic        remaining_zero, remaining_one, record_arp, record_short;
  logic [127:0] shift;

  logic [47:0] source_mac;
  logic [31:0] source_ip;
  logic [15:0] source_port;

  logic [7:0]  command;
  logic [15:0] request_session;
  logic [31:0] request_sequence;

  logic [31:0] access_address, trace_first, trace_count;
  logic [32:0] trace_end;
  logic        trace_empty, trace_beyond, trace_uncovered;
  logic [7:0]  done, access_left;
  logic        access_finished, count_good, write_fits;
  logic        capture_action, capture_bad_command, capture_bad_channel;
  logic [1:0]  capture_target;
  logic [63:0] read_word;
  logic [3:0]  status;
  result_t     result;
  logic [3:0]  store_index;
  logic [10:0] timeout;
  logic        engine_reset_seen;

  logic        header_good, unsequenced, empty_request, session_match;
  logic [1:0]  sequence_next, sequence_repeat;
  logic        length_match, remaining_short, remaining_eight, remaining_four;
  logic        command_write, command_read, command_capture, command_trace, command_known, length_good;
  logic [31:0] previous_sequence;

  logic        saved_valid;
  logic [7:0]  saved_command;
  logic [10:0] saved_length;

  job_t        processor_job;
  body_t       generated_body;
  logic [3:0]  generated_status;

  logic        take;
  assign take         = record_valid && record_ready;
  assign record_ready = (state == P_READ && !read_done) || (state == P_SKIP && !skip_done);

  // header fields of the request as read
  logic [15:0] header_magic;
  logic [7:0]  header_version;
  assign header_magic   = shift[127:112];
  assign header_version = shift[111:104];

  // range check of a word access
  logic [16:0] region_words, access_end;

  always_comb
    case (access_address[17:16])
      2'd0:    region_words = 17'd256;
      2'd1:    region_words = 17'd1024;
      2'd2:    region_words = 17'd6144;
      default: region_words = 17'd256;
    endcase

  logic range_good;

  // 1 to 128 words
  logic count_valid;
  assign count_valid = shift[31:24] == 8'd0 && (shift[23] ? shift[22:16] == 7'd0 : shift[22:16] != 7'd0);

  // Response payload bytes after the header, registered. The result and the
  // word count are settled before P_FINISH, which reads this from its fourth
  // cycle on.
  logic [10:0] result_length;
  always_ff @(posedge host_clk)
    case (result)
      RESULT_COUNT: result_length <= command_read ? 11'd8 + {done, 3'b000} : 11'd8;
      RESULT_ECHO:  result_length <= 11'd8;
      default:      result_length <= 11'd0;
    endcase

  // words of a saved response as they are stored
  logic [31:0] finish_word;
  always_comb
    case (store_index)
      4'd0:    finish_word = {MAGIC, VERSION, command | 8'h80};
      4'd1:    finish_word = {request_session, 12'd0, status};
      4'd2:    finish_word = request_sequence;
      4'd3:    finish_word = {5'd0, result_length, 16'd0};
      4'd4:    finish_word = result == RESULT_ECHO ? trace_first : {8'd0, done, 16'd0};
      default: finish_word = result == RESULT_ECHO ? trace_count : 32'd0;
    endcase

  // The write into the saved response is registered, and a finish word
  // passes one more register of its own, so it is written two cycles after
  // its P_FINISH cycle. That never meets a P_STORE write, and nothing reads
  // the response before P_SEND, several cycles after its last word.
  logic        finish_valid;
  logic [3:0]  finish_index;
  logic [31:0] finish_data;

  always_ff @(posedge host_clk or negedge host_rst_n)
    if (!host_rst_n) begin
      finish_valid        <= 1'b0;
      finish_index        <= '0;
      finish_data         <= '0;
      saved_write         <= 1'b0;
      saved_write_address <= '0;
      saved_write_data    <= '0;
    end else begin
      finish_valid <= state == P_FINISH;
      finish_index <= store_index;
      finish_data  <= finish_word;
      saved_write  <= state == P_STORE_HIGH || state == P_STORE_LOW || finish_valid;
      case (state)
        P_STORE_HIGH: begin
          saved_write_address <= 9'd6 + {done, 1'b0};
          saved_write_data    <= read_word[63:32];
        end
        P_STORE_LOW: begin
          saved_write_address <= 9'd7 + {done, 1'b0};
          saved_write_data    <= read_word[31:0];
        end
        default: begin
          saved_write_address <= 9'(finish_index);
          saved_write_data    <= finish_data;
        end
      endcase
    end

  // engine answer as a status code
  logic [3:0] bus_outcome;
  always_comb
    case (bus_status)
      2'd0:    bus_outcome = OK;
      2'd1:    bus_outcome = engine_reset_seen || engine_in_reset ? ENGINE_IN_RESET : REFUSED_BUSY;
      2'd2:    bus_outcome = BAD_ADDRESS;
      default: bus_outcome = ENGINE_ERROR;
    endcase

  logic [3:0] store_last;
  assign store_last = result == RESULT_NONE ? 4'd3 : 4'd5;

  always_ff @(posedge host_clk or negedge host_rst_n)
    if (!host_rst_n) begin
      state             <= P_IDLE;
      after_read        <= P_IDLE;
      after_skip        <= P_IDLE;
      read_count        <= '0;
      read_done         <= 1'b1;
      skip_done         <= 1'b1;
      read_payload      <= 1'b0;
      remaining         <= '0;
      remaining_zero    <= 1'b1;
      remaining_one     <= 1'b0;
      record_arp        <= 1'b0;
      record_short      <= 1'b0;
      shift             <= '0;
      source_mac        <= '0;
      source_ip         <= '0;
      source_port       <= '0;
      command           <= '0;
      request_session   <= '0;
      request_sequence  <= '0;
      access_address    <= '0;
      access_left       <= '0;
      access_finished   <= 1'b0;
      count_good        <= 1'b0;
      write_fits        <= 1'b0;
      trace_first       <= '0;
      trace_count       <= '0;
      trace_end         <= '0;
      trace_empty       <= 1'b0;
      trace_beyond      <= 1'b0;
      trace_uncovered   <= 1'b0;
      access_end        <= '0;
      range_good        <= 1'b0;
      done              <= '0;
      capture_action    <= 1'b0;
      capture_bad_command <= 1'b0;
      capture_bad_channel <= 1'b0;
      capture_target    <= '0;
      read_word         <= '0;
      status            <= OK;
      result            <= RESULT_NONE;
      store_index       <= '0;
      timeout           <= '0;
      engine_reset_seen <= 1'b0;
      saved_valid       <= 1'b0;
      saved_command     <= '0;
      saved_length      <= '0;
      next_sequence     <= '0;
      previous_sequence <= '1;
      header_good       <= 1'b0;
      unsequenced       <= 1'b0;
      empty_request     <= 1'b0;
      session_match     <= 1'b0;
      sequence_next     <= '0;
      sequence_repeat   <= '0;
      length_match      <= 1'b0;
      command_write     <= 1'b0;
      command_read      <= 1'b0;
      command_capture   <= 1'b0;
      command_trace     <= 1'b0;
      command_known     <= 1'b0;
      length_good       <= 1'b0;
      remaining_short   <= 1'b0;
      remaining_eight   <= 1'b0;
      remaining_four    <= 1'b0;
      processor_job     <= J_NONE;
      generated_body    <= BODY_NONE;
      generated_status  <= OK;
      bus_valid         <= 1'b0;
      bus_write         <= 1'b0;
      bus_address       <= '0;
      bus_wdata         <= '0;
      capture_start     <= 1'b0;
      capture_stop      <= 1'b0;
      capture_started   <= 1'b0;
      capture_channel   <= '0;
      burst_start       <= 1'b0;
      burst_cancel      <= 1'b0;
      command_executed  <= 1'b0;
      command_replayed  <= 1'b0;
    end else begin
      capture_start     <= 1'b0;
      capture_stop      <= session_start;
      burst_start       <= 1'b0;
      burst_cancel      <= 1'b0;
      command_executed  <= 1'b0;
      command_replayed  <= 1'b0;
      engine_reset_seen <= engine_in_reset;
      if (capture_running) capture_started <= 1'b0;

      // counters at zero, kept as flags to keep them off the read path
      read_done <= read_count == '0 || (read_count == 11'd1 && take);
      skip_done <= remaining_zero || (remaining_one && take);

      if (take) begin
        shift <= {shift[119:0], record_data};
        if (state == P_SKIP || read_payload) begin
          remaining      <= remaining - 1'b1;
          remaining_zero <= remaining == 16'd1;
          remaining_one  <= remaining == 16'd2;
        end
        if (state == P_READ) read_count <= read_count - 1'b1;
      end

      case (state)
        P_IDLE:
          if (record_valid) begin
            state        <= P_READ;
            read_count   <= 11'd15;
            read_payload <= 1'b0;
            after_read   <= P_RECORD;
          end

        P_READ:
          if (read_count == '0)
            case (after_read)
              P_RECORD:  state <= P_RECORD;
              P_HEADER:  state <= P_HEADER;
              P_ACCESS:  state <= P_ACCESS;
              P_CAPTURE: state <= P_CAPTURE;
              P_TRACE:   state <= P_TRACE;
              P_REQUEST: state <= P_REQUEST;
              default:   state <= P_IDLE;
            endcase

        // kind, source MAC, IP and port, payload length
        P_RECORD: begin
          source_mac     <= shift[111:64];
          source_ip      <= shift[63:32];
          source_port    <= shift[31:16];
          remaining      <= shift[15:0];
          remaining_zero <= shift[15:0] == 16'd0;
          remaining_one  <= shift[15:0] == 16'd1;
          record_arp     <= shift[112];
          record_short   <= shift[15:4] == '0;
          read_payload   <= 1'b1;
          state          <= P_ROUTE;
        end

        P_ROUTE:
          if (record_arp) begin
            processor_job <= J_ARP;
            state         <= P_SEND;
          end else if (record_short) begin
            state      <= P_SKIP;
            after_skip <= P_IDLE;
          end else begin
            state      <= P_READ;
            read_count <= 11'd16;
            after_read <= P_HEADER;
          end

        // header compares a cycle ahead of the decision
        P_HEADER: begin
          command          <= shift[103:96];
          request_session  <= shift[95:80];
          request_sequence <= shift[63:32];
          header_good      <= header_magic == MAGIC && header_version == VERSION;
          unsequenced      <= shift[103:96] == PING || shift[103:96] == READ_STATUS;
          empty_request    <= shift[31:16] == 16'd0 && remaining_zero;
          session_match    <= shift[95:80] == session;
          // sequence compares in halves, joined in P_DECIDE
          sequence_next    <= {shift[63:48] == next_sequence[31:16], shift[47:32] == next_sequence[15:0]};
          sequence_repeat  <= {saved_valid && shift[103:96] == saved_command && shift[63:48] == previous_sequence[31:16],
                               shift[47:32] == previous_sequence[15:0]};
          length_match     <= shift[31:16] == remaining;
          command_write    <= shift[103:96] == WRITE_WORDS;
          command_read     <= shift[103:96] == READ_WORDS;
          command_capture  <= shift[103:96] == CAPTURE;
          command_trace    <= shift[103:96] == TRACE_READ;
          remaining_short  <= remaining < 16'd8;
          remaining_eight  <= remaining == 16'd8;
          remaining_four   <= remaining == 16'd4;
          state            <= P_DECIDE;
        end

        // payload length rules of each command, for P_EXECUTE
        P_DECIDE: begin
          command_known    <= command_write || command_read || command_capture || command_trace;
          length_good      <= length_match && (command_capture ? remaining_four
                                             : command_trace || command_read ? remaining_eight
                                             : !remaining_short);
          processor_job    <= J_GENERATED;
          after_skip       <= P_SEND;
          state            <= P_SKIP;
          generated_status <= BAD_SEQUENCE;
          generated_body   <= BODY_STATE;

          if (!header_good) begin
            processor_job <= J_NONE;
            after_skip    <= P_IDLE;
          end else if (unsequenced) begin
            generated_status <= empty_request ? OK : BAD_LENGTH;
            generated_body   <= body_t'(!empty_request ? BODY_NONE : command == PING ? BODY_STATE : BODY_STATUS);
          end else if (!session_match) begin
            generated_status <= BAD_SESSION;
          end else if (&sequence_next) begin
            state <= P_EXECUTE;
          end else if (&sequence_repeat) begin
            processor_job    <= J_SAVED;
            command_replayed <= 1'b1;
          end
        end

        P_EXECUTE: begin
          status <= OK;
          done   <= '0;
          result <= result_t'(command_write || command_read ? RESULT_COUNT : RESULT_NONE);
          state  <= P_FINISH;
          store_index <= '0;
          if (!command_known)
            status <= BAD_COMMAND;
          else if (!length_good)
            status <= BAD_LENGTH;
          else begin
            state      <= P_READ;
            read_count <= command_capture ? 11'd4 : 11'd8;
            if (command_capture)    after_read <= P_CAPTURE;
            else if (command_trace) after_read <= P_TRACE;
            else                    after_read <= P_ACCESS;
          end
        end

        P_ACCESS: begin
          access_address <= shift[63:32];
          access_left    <= shift[23:16];
          state          <= P_COMPARE;
          access_end     <= 17'(shift[47:32]) + 17'(shift[31:16]);
          count_good     <= count_valid;
          write_fits     <= !command_write || remaining == {shift[28:16], 3'b000};
        end

        P_CAPTURE: begin
          capture_action      <= shift[24];
          capture_target      <= shift[17:16];
          capture_bad_command <= shift[31:24] > 8'd1;
          capture_bad_channel <= shift[23:16] > 8'd3;
          state               <= P_CAPTURE_CHECK;
        end

        P_CAPTURE_CHECK: begin
          state       <= P_FINISH;
          bus_write   <= 1'b1;
          bus_address <= TRACE_REGISTER;
          timeout     <= '0;
          if (capture_bad_command)
            status <= BAD_COMMAND;
          else if (capture_bad_channel)
            status <= BAD_ADDRESS;
          else if (!capture_action) begin
            // stop halts the writer whatever the register write gives
            capture_stop    <= 1'b1;
            capture_started <= 1'b0;
            bus_valid       <= 1'b1;
            bus_wdata       <= 64'(capture_target);
            state           <= P_REQUEST;
          end else if (capture_busy)
            status <= REFUSED_BUSY;
          else begin
            bus_valid <= 1'b1;
            bus_wdata <= 64'h100 | 64'(capture_target);
            state     <= P_REQUEST;
          end
        end

        P_TRACE: begin
          trace_first <= shift[63:32];
          trace_count <= shift[31:0];
          trace_end   <= 33'(shift[63:32]) + 33'(shift[31:0]);
          state       <= P_TRACE_COMPARE;
        end

        P_TRACE_COMPARE: begin
          trace_empty     <= trace_count == 32'd0;
          trace_beyond    <= trace_end > 33'd65536;
          trace_uncovered <= trace_end > 33'(capture_packets);
          state           <= P_TRACE_CHECK;
        end

        P_TRACE_CHECK: begin
          result <= RESULT_NONE;
          state  <= P_FINISH;
          if (trace_empty)
            status <= BAD_LENGTH;
          else if (trace_beyond)
            status <= BAD_ADDRESS;
          else if (burst_active)
            status <= REFUSED_BUSY;
          else if (capture_busy && trace_uncovered)
            status <= REFUSED_BUSY;
          else begin
            result      <= RESULT_ECHO;
            burst_start <= 1'b1;
          end
        end

        P_COMPARE: begin
          range_good      <= access_address[31:20] == '0 && access_end <= region_words;
          access_finished <= 1'b0;
          state           <= P_RANGE;
        end

        P_RANGE:
          if (!count_good || !write_fits) begin
            status <= BAD_LENGTH;
            state  <= P_FINISH;
          end else if (range_good) begin
            state <= P_NEXT_WORD;
          end else begin
            status <= BAD_ADDRESS;
            state  <= P_FINISH;
          end

        // the first word the engine does not take ends the command
        P_NEXT_WORD:
          if (access_finished) begin
            state <= P_FINISH;
          end else if (command_write) begin
            state      <= P_READ;
            read_count <= 11'd8;
            after_read <= P_REQUEST;
            bus_valid  <= 1'b0;
            timeout    <= '0;
          end else begin
            state   <= P_REQUEST;
            timeout <= '0;
          end

        P_REQUEST: begin
          if (!command_capture) begin
            bus_write   <= command_write;
            bus_address <= access_address[19:0] + 20'(done);
            bus_wdata   <= command_write ? shift[63:0] : 64'd0;
          end
          bus_valid <= 1'b1;
          timeout   <= timeout + 1'b1;
          if (bus_valid && bus_ready) begin
            bus_valid <= 1'b0;
            timeout   <= '0;
            state     <= P_RESPONSE;
          end else if (timeout == 11'(BUS_TIMEOUT_CYCLES - 1)) begin
            bus_valid <= 1'b0;
            status    <= ENGINE_ERROR;
            state     <= P_FINISH;
          end
        end

        P_RESPONSE: begin
          timeout <= timeout + 1'b1;
          if (bus_response) begin
            read_word <= bus_rdata;
            status    <= bus_outcome;
            if (command_capture) begin
              state <= P_FINISH;
              if (capture_action && bus_outcome == OK) begin
                capture_start   <= 1'b1;
                capture_started <= 1'b1;
                capture_channel <= capture_target;
                burst_cancel    <= burst_active;
              end
            end else if (bus_outcome != OK)
              state <= P_FINISH;
            else if (command_read)
              state <= P_STORE_HIGH;
            else begin
              done            <= done + 1'b1;
              access_left     <= access_left - 1'b1;
              access_finished <= access_left == 8'd1;
              state           <= P_NEXT_WORD;
            end
          end else if (timeout == 11'(BUS_TIMEOUT_CYCLES - 1)) begin
            status <= ENGINE_ERROR;
            state  <= P_FINISH;
          end
        end

        P_STORE_HIGH: state <= P_STORE_LOW;

        P_STORE_LOW: begin
          done            <= done + 1'b1;
          access_left     <= access_left - 1'b1;
          access_finished <= access_left == 8'd1;
          state           <= P_NEXT_WORD;
        end

        // header and result words into the saved response
        P_FINISH: begin
          store_index <= store_index + 1'b1;
          if (store_index == store_last) begin
            saved_valid      <= 1'b1;
            saved_command    <= command;
            saved_length     <= 11'd16 + result_length;
            next_sequence    <= next_sequence + 1'b1;
            previous_sequence <= next_sequence;
            command_executed <= 1'b1;
            processor_job    <= J_SAVED;
            after_skip       <= P_SEND;
            state            <= P_SKIP;
          end
        end

        P_SKIP:
          if (remaining_zero || (remaining_one && take)) begin
            if (after_skip == P_IDLE) state <= P_IDLE;
            else                      state <= P_SEND;
          end

        P_SEND:
          if (job_done && (job == J_ARP || job == J_GENERATED || job == J_SAVED)) begin
            processor_job <= J_NONE;
            state         <= P_IDLE;
          end

        default: state <= P_IDLE;
      endcase
    end

  // header drops and records that found no room
  logic header_drop;

  always_ff @(posedge host_clk or negedge host_rst_n)
    if (!host_rst_n) begin
      header_drop <= 1'b0;
      dropped     <= '0;
    end else begin
      header_drop <= (state == P_ROUTE && !record_arp && record_short)
                  || (state == P_DECIDE && !header_good);
      dropped     <= dropped + 16'(header_drop) + 16'(full_drop);
    end

  // -------------------------------------------------------------------------
  // trace burst

  logic       fetching, fetch_half, send_half, burst_refused, burst_cancelled, end_pending, send_finished;
  logic [1:0] half_full;
  logic [7:0] fetch_word;
  logic       data_pending, data_in_flight, fetch_allowed;

  assign data_in_flight = job == J_TRACE_DATA;
  assign data_pending   = burst_active && !burst_cancelled && half_full[send_half] && !data_in_flight;

  // The fetch condition is registered, so only readback_ready meets it in
  // the cycle of the request. A request or a cancel in this cycle clears it
  // for the next, and every other input can only hold a fetch back a cycle.
  assign readback_request = fetch_allowed && readback_ready;
  assign readback_packet  = burst_fetch[15:0];

  assign trace_write         = fetching && readback_valid && !readback_refused;
  assign trace_write_address = {fetch_half, fetch_word};

  assign end_pending = burst_active && !fetching && !data_in_flight && job != J_TRACE_END
                    && (send_finished
                        || (burst_refused && !half_full[send_half])
                        || burst_cancelled);

  always_ff @(posedge host_clk or negedge host_rst_n)
    if (!host_rst_n) begin
      burst_active    <= 1'b0;
      burst_session   <= '0;
      burst_sequence  <= '0;
      burst_mac       <= '0;
      burst_ip        <= '0;
      burst_port      <= '0;
      burst_send      <= '0;
      burst_fetch     <= '0;
      fetch_left      <= '0;
      send_left       <= '0;
      send_finished   <= 1'b0;
      burst_refused   <= 1'b0;
      burst_cancelled <= 1'b0;
      end_status      <= OK;
      fetching        <= 1'b0;
      fetch_allowed   <= 1'b0;
      fetch_half      <= 1'b0;
      send_half       <= 1'b0;
      half_full       <= '0;
      fetch_word      <= '0;
    end else begin
      fetch_allowed <= burst_active && !burst_refused && !burst_cancelled && !burst_cancel && !fetching
                    && !readback_request && fetch_left != '0 && !half_full[fetch_half];

      if (burst_start) begin
        burst_active    <= 1'b1;
        burst_session   <= request_session;
        burst_sequence  <= request_sequence;
        burst_mac       <= source_mac;
        burst_ip        <= source_ip;
        burst_port      <= source_port;
        burst_send      <= trace_first[16:0];
        burst_fetch     <= trace_first[16:0];
        fetch_left      <= trace_count[16:0];
        send_left       <= trace_count[16:0];
        send_finished   <= trace_count[16:0] == '0;
        burst_refused   <= 1'b0;
        burst_cancelled <= 1'b0;
        end_status      <= OK;
        fetch_half      <= 1'b0;
        send_half       <= 1'b0;
        half_full       <= '0;
      end

      if (burst_cancel) begin
        burst_cancelled <= 1'b1;
        end_status      <= REFUSED_BUSY;
      end

      // fetch into the free half
      if (readback_request) begin
        fetching   <= 1'b1;
        fetch_word <= '0;
      end
      if (fetching && readback_valid) begin
        fetch_word <= fetch_word + 1'b1;
        if (readback_refused) begin
          fetching      <= 1'b0;
          burst_refused <= 1'b1;
          end_status    <= REFUSED_BUSY;
        end else if (readback_last) begin
          fetching              <= 1'b0;
          half_full[fetch_half] <= 1'b1;
          fetch_half            <= !fetch_half;
          burst_fetch           <= burst_fetch + 1'b1;
          fetch_left            <= fetch_left - 1'b1;
        end
      end

      if (job_done && job == J_TRACE_DATA) begin
        half_full[send_half] <= 1'b0;
        send_half            <= !send_half;
        burst_send           <= burst_send + 1'b1;
        send_left            <= send_left - 1'b1;
        send_finished        <= send_left == 17'd1;
      end

      if (job_done && job == J_TRACE_END) burst_active <= 1'b0;
    end

  // -------------------------------------------------------------------------
  // broadcast triggers

  logic        broadcast_pending, broadcast_due, reference_last;
  logic [20:0] broadcast_timer;

  always_ff @(posedge host_clk or negedge host_rst_n)
    if (!host_rst_n) begin
      broadcast_pending <= 1'b1;
      broadcast_due     <= 1'b0;
      reference_last    <= 1'b0;
      broadcast_timer   <= '0;
      broadcast_number  <= '0;
    end else begin
      reference_last  <= reference_lost;
      broadcast_timer <= broadcast_timer + 1'b1;
      broadcast_due   <= broadcast_timer == 21'(BROADCAST_CYCLES - 2);
      if (reference_lost != reference_last || broadcast_due)
        broadcast_pending <= 1'b1;
      if (broadcast_due) broadcast_timer <= '0;
      if (send_accept && job == J_BROADCAST) begin
        broadcast_pending <= 1'b0;
        broadcast_timer   <= '0;
      end
      if (job_done && job == J_BROADCAST) broadcast_number <= broadcast_number + 1'b1;
    end

  // -------------------------------------------------------------------------
  // transmitter: job selection and payload words

  typedef enum logic [2:0] {G_IDLE, G_ADDRESS, G_READ, G_OUTPUT, G_HOLD} generator_t;

  generator_t  generator;
  logic [8:0]  word_index, last_word;
  logic [7:0]  header_command;
  logic [15:0] header_session;
  logic [3:0]  header_status;
  logic [31:0] header_sequence;
  logic [10:0] header_length;
  body_t       body;
  logic [31:0] generated_word, body_word, body_data, header_word, header_data, status_data, generated_data;
  logic        body_status, status_select;
  logic        header_select;
  logic        output_saved, output_trace, final_word;
  job_t        choice;

  assign saved_read_address = word_index;
  assign trace_read_address = {send_half, 8'(word_index - 9'd6)};

  always_comb begin
    // a status block word, or one of the few other body words
    body_status = (job == J_GENERATED && body != BODY_STATE) || job == J_BROADCAST;
    case (job)
      J_GENERATED:  body_word = word_index == 9'd4 ? {session, 16'd0} : next_sequence;
      J_TRACE_DATA: body_word = word_index == 9'd4 ? 32'(burst_send) : 32'd0;
      J_TRACE_END:  body_word = word_index == 9'd4 ? 32'(burst_send) : 32'd0;
      default:      body_word = 32'd0;
    endcase

    case (word_index[1:0])
      2'd0:    header_word = {MAGIC, VERSION, header_command};
      // The session steps on the first cycle after a reset, which is also
      // when the session's first broadcast can be chosen, so it is read live.
      2'd1:    header_word = {job == J_BROADCAST ? session : header_session, 12'd0, header_status};
      2'd2:    header_word = header_sequence;
      default: header_word = {5'd0, header_length, 16'd0};
    endcase
  end

  assign generated_word = header_select ? header_data : status_select ? status_data : body_data;

  // Trace words arrive with the lowest address in bits 7:0, and the packet
  // carries the bytes in address order.
  function automatic logic [31:0] byte_swap(input logic [31:0] word);
    return {word[7:0], word[15:8], word[23:16], word[31:24]};
  endfunction

  always_ff @(posedge host_clk or negedge host_rst_n)
    if (!host_rst_n) begin
      job             <= J_NONE;
      choice          <= J_NONE;
      job_done        <= 1'b0;
      generator       <= G_IDLE;
      generated_data  <= '0;
      body_data       <= '0;
      status_data     <= '0;
      status_select   <= 1'b0;
      header_data     <= '0;
      header_select   <= 1'b0;
      output_saved    <= 1'b0;
      output_trace    <= 1'b0;
      final_word      <= 1'b0;
      word_index      <= '0;
      last_word       <= '0;
      header_command  <= '0;
      header_session  <= '0;
      header_status   <= OK;
      header_sequence <= '0;
      header_length   <= '0;
      body            <= BODY_NONE;
      send_request    <= 1'b0;
      send_arp        <= 1'b0;
      send_mac        <= '0;
      send_ip         <= '0;
      send_port       <= '0;
      send_length     <= '0;
      payload_valid   <= 1'b0;
      payload_data    <= '0;
    end else begin
      job_done <= 1'b0;
      if (job_done) job <= J_NONE;

      // One job at a time, broadcasts first and trace data last. The job is
      // chosen a cycle before its descriptor is loaded, so the choice and the
      // wide load never meet in one cycle. A choice cannot go stale in that
      // cycle, except trace data on a cancel, which is then not chosen.
      choice <= J_NONE;
      if (job == J_NONE && !job_done && choice == J_NONE) begin
        if (broadcast_pending)                             choice <= J_BROADCAST;
        else if (state == P_SEND && processor_job != J_NONE) choice <= processor_job;
        else if (end_pending)                              choice <= J_TRACE_END;
        else if (data_pending && !burst_cancel)            choice <= J_TRACE_DATA;
      end

      // descriptor load
      if (choice != J_NONE) begin
        job          <= choice;
        send_request <= 1'b1;
        send_arp     <= choice == J_ARP;
        word_index   <= '0;
        case (choice)
          J_BROADCAST: begin
            send_mac        <= '1;
            send_ip         <= '1;
            send_port       <= BROADCAST_PORT;
            send_length     <= 11'd48;
            header_command  <= BROADCAST;
            header_session  <= session;
            header_status   <= OK;
            header_sequence <= broadcast_number;
            header_length   <= 11'd32;
          end
          J_TRACE_END, J_TRACE_DATA: begin
            send_mac        <= burst_mac;
            send_ip         <= burst_ip;
            send_port       <= burst_port;
            send_length     <= choice == J_TRACE_END ? 11'd24 : 11'd1048;
            header_command  <= TRACE_DATA;
            header_session  <= burst_session;
            header_status   <= choice == J_TRACE_END ? end_status : OK;
            header_sequence <= burst_sequence;
            header_length   <= choice == J_TRACE_END ? 11'd8 : 11'd1032;
          end
          default: begin
            send_mac        <= source_mac;
            send_ip         <= source_ip;
            send_port       <= source_port;
            send_length     <= choice == J_SAVED ? saved_length
                             : generated_body == BODY_STATE ? 11'd24
                             : generated_body == BODY_STATUS ? 11'd48 : 11'd16;
            header_command  <= command | 8'h80;
            header_session  <= request_session;
            header_status   <= generated_status;
            header_sequence <= request_sequence;
            header_length   <= generated_body == BODY_STATE ? 11'd8
                             : generated_body == BODY_STATUS ? 11'd32 : 11'd0;
            body            <= generated_body;
          end
        endcase
      end

      if (send_request && send_accept) begin
        send_request <= 1'b0;
        last_word    <= 9'(send_length[10:2] - 1'b1);
        if (send_arp) job_done <= 1'b1;
        else          generator <= G_ADDRESS;
      end

      case (generator)
        G_ADDRESS: begin
          generator     <= G_READ;
          body_data     <= body_word;
          status_data   <= status_block[3'(word_index - 9'd4)];
          status_select <= body_status;
          header_data   <= header_word;
          header_select <= word_index[8:2] == '0;
        end

        // generated words and the source are settled while the RAMs read
        G_READ: begin
          generator      <= G_OUTPUT;
          generated_data <= generated_word;
          output_saved   <= job == J_SAVED;
          output_trace   <= job == J_TRACE_DATA && word_index >= 9'd6;
          final_word     <= word_index == last_word;
        end

        // a word taken in cycle t is followed by the next in cycle t + 4
        G_OUTPUT: begin
          payload_valid <= 1'b1;
          generator     <= G_HOLD;
          if (output_saved)
            payload_data <= saved_read_data;
          else if (output_trace)
            payload_data <= byte_swap(trace_read_data);
          else
            payload_data <= generated_data;
        end

        G_HOLD:
          if (payload_ready) begin
            payload_valid <= 1'b0;
            if (final_word) begin
              generator <= G_IDLE;
              job_done  <= 1'b1;
            end else begin
              word_index <= word_index + 1'b1;
              generator  <= G_ADDRESS;
            end
          end

        default: ;
      endcase
    end

endmodule
