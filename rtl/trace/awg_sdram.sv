// SDR SDRAM controller for trace capture and readback
//
// Every transfer is one burst of eight words with auto precharge, and
// consecutive transfers go to the four banks in turn, so each activate overlaps
// the burst before it and a row change costs nothing. A write starts whenever
// eight capture words are buffered, and a read only when no write is waiting,
// which gives capture its priority. Each start is decided a cycle ahead and
// leaves a register. Refresh closes nothing, because every burst closes its own
// row, and only waits for the last bank to finish precharging.
module awg_sdram #(
  parameter int INIT_CYCLES      = 25_000,
  parameter int REFRESH_INTERVAL = 875
) (
  input  logic        clk,
  input  logic        rst_n,

  // capture words from the packer
  input  logic        word_valid,
  input  logic [31:0] word_data,
  output logic        word_room,

  // packer control
  input  logic        records_waiting,
  output logic        pack_enable,
  output logic        pack_discard,
  output logic        pack_restart,
  output logic        pack_flush,
  input  logic        pack_flushed,

  // host port
  input  logic        readback_request,
  input  logic [15:0] readback_packet,
  output logic        readback_ready,
  output logic        readback_valid,
  output logic [31:0] readback_data,
  output logic        readback_last,
  output logic        readback_refused,
  input  logic        capture_start,
  input  logic        capture_stop,
  output logic        capture_running,
  output logic        capture_full,
  output logic [23:0] capture_packets,

  // to the pin registers, one cycle ahead of the SDRAM
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  output logic [31:0] sdram_dq_out,
  output logic        sdram_dq_oe,
  input  logic [31:0] sdram_dq_in
);

  // device timing in cycles of the 125 MHz host clock
  localparam int ACTIVATE_TO_COLUMN = 3;   // tRCD
  localparam int PRECHARGE_CYCLES   = 3;   // tRP
  localparam int REFRESH_CYCLES     = 9;   // tRFC
  localparam int MODE_CYCLES        = 2;   // tMRD
  localparam int BANK_BUSY          = 16;  // activate to next activate or refresh of one bank
  localparam int BURST_GAP          = 8;
  localparam int READ_TO_WRITE      = 14;
  localparam int READ_DELAY         = 6;   // command register to dq_in, CAS latency 3
  localparam int INIT_REFRESHES     = 8;
  localparam int WARM_WAIT          = 16;
  localparam int STOP_DRAIN         = 16;
  localparam int QUIET_CYCLES       = 63;

  // burst of 8, sequential, CAS latency 3, write bursts as programmed
  localparam logic [12:0] MODE_REGISTER = 13'h033;

  // {cs_n, ras_n, cas_n, we_n}
  localparam logic [3:0] COMMAND_INHIBIT   = 4'b1111;
  localparam logic [3:0] COMMAND_NOP       = 4'b0111;
  localparam logic [3:0] COMMAND_ACTIVE    = 4'b0011;
  localparam logic [3:0] COMMAND_READ      = 4'b0101;
  localparam logic [3:0] COMMAND_WRITE     = 4'b0100;
  localparam logic [3:0] COMMAND_PRECHARGE = 4'b0010;
  localparam logic [3:0] COMMAND_REFRESH   = 4'b0001;
  localparam logic [3:0] COMMAND_MODE      = 4'b0000;

  // Cleared only by configuration, so a host reset skips the power-up wait and
  // the SDRAM misses as few refreshes as possible.
  logic powered;

  initial powered = 1'b0;

  // write buffer
  logic [9:0]  buffer_write, buffer_read, buffer_level, level_pushed;
  logic        words_ready, level_seven;
  logic [31:0] fetched;
  logic        fetch, load, load_last;
  logic [3:0]  fetch_count;
  logic        claim;

  awg_cell_sram_1r1w #(.ADDR_WIDTH(9), .DATA_WIDTH(32)) write_buffer (
    .clk,
    .read_enable   (fetch),
    .read_address  (buffer_read[8:0]),
    .read_data     (fetched),
    .write_enable  (word_valid),
    .write_address (buffer_write[8:0]),
    .write_data    (word_data)
  );

  // The level after a claim is chosen late, so both outcomes are ready early.
  // words_ready and level_seven are the level's tests against 8 and 7.
  assign level_pushed = buffer_level + 10'(word_valid);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      buffer_write <= '0;
      buffer_read  <= '0;
      buffer_level <= '0;
      words_ready  <= 1'b0;
      level_seven  <= 1'b0;
      word_room    <= 1'b0;
    end else begin
      buffer_write <= buffer_write + 10'(word_valid);
      buffer_read  <= buffer_read + 10'(fetch);
      buffer_level <= claim ? level_pushed - 10'd8 : level_pushed;
      words_ready  <= claim ? level_pushed >= 10'd16 : level_pushed >= 10'd8;
      level_seven  <= claim ? level_pushed >= 10'd15 : level_pushed >= 10'd7;
      word_room    <= buffer_write - buffer_read <= 10'd480;

      // discard what a full memory could not take
      if (pack_restart) begin
        buffer_write <= buffer_read;
        buffer_level <= '0;
        words_ready  <= 1'b0;
        level_seven  <= 1'b0;
      end
    end

  // initialization
  typedef enum logic [2:0] {
    INIT_START, INIT_WAIT, INIT_PRECHARGE, INIT_REFRESH, INIT_MODE, INIT_SETTLE, READY
  } phase_t;

  phase_t      phase;
  logic [14:0] wait_count;
  logic [3:0]  refresh_count;

  // scheduler state
  logic [20:0] write_transfer, read_transfer, start_transfer;
  logic        write_overflow;
  logic [21:0] written;
  logic [5:0]  read_remaining;
  logic        read_pending, read_taken, read_load;
  logic [4:0]  since;
  logic        near_short, near_long, near_bank, gap_bank;
  logic [1:0]  last_bank;
  logic        last_read;
  logic        write_bank_other, read_bank_other;
  logic [9:0]  refresh_timer;
  logic        refresh_due;
  logic [3:0]  refresh_hold;
  logic        refresh_clear, refresh_quiet;

  logic        column_pending, column_write, column_last;
  logic [1:0]  column_bank;
  logic [8:0]  column_address;

  logic        hold_writes, starting;
  logic        start_write, start_read, issue_column, issue_refresh;
  logic        want_write_next, write_next, read_next;
  logic        banks_idle;
  logic [1:0]  write_bank_next, read_bank_next, last_bank_next;

  // Next cycle's start is decided now and registered, because a start steers
  // the buffer level, the column registers and the command mux. Every term is
  // the value its flag will have next cycle, given no start now, since a start
  // rules out another for BURST_GAP cycles. No term tests the phase, because
  // words and read requests only arrive in READY, and none tests a capture
  // start, because the write buffer is empty or being cleared when one is taken.
  assign want_write_next = !pack_restart && (words_ready || (word_valid && level_seven))
                           && !(hold_writes && read_pending) && !write_overflow;

  assign write_next = !start_write && !start_read && refresh_quiet && want_write_next
                      && (last_read ? near_long : near_short) && (write_bank_other || near_bank);
  assign read_next  = !start_write && !start_read && refresh_quiet && !want_write_next
                      && (read_pending || read_taken) && near_short && (read_bank_other || near_bank);
  assign claim      = start_write;

  // Transfers start at least BURST_GAP apart, so only the bank of the last one
  // can still be busy.
  assign banks_idle    = gap_bank && !column_pending;
  assign issue_refresh = phase == READY && refresh_due && banks_idle && refresh_clear;

  // A refresh in READY excludes a start (refresh_quiet) and a column (banks_idle),
  // so the refresh registers take this instead of decoding the command mux.
  logic refresh_command;
  assign refresh_command = issue_refresh || (phase == INIT_REFRESH && wait_count == '0);

  // bank of each transfer and of the last start, next cycle
  assign read_load       = readback_ready && readback_request;
  assign write_bank_next = starting ? 2'd0 : write_transfer[1:0] + 2'(claim);
  assign read_bank_next  = read_load ? 2'd0 : read_transfer[1:0] + 2'(start_read);
  assign last_bank_next  = start_write || start_read ? start_transfer[1:0] : last_bank;

  // commands
  logic [3:0]  command;
  logic [1:0]  bank;
  logic [12:0] address;

  always_comb begin
    command = COMMAND_NOP;
    bank    = '0;
    address = '0;

    unique case (phase)
      INIT_START, INIT_WAIT:
        command = COMMAND_INHIBIT;
      INIT_PRECHARGE:
        if (wait_count == '0) begin
          command     = COMMAND_PRECHARGE;
          address[10] = 1'b1;
        end
      INIT_REFRESH:
        if (wait_count == '0) command = COMMAND_REFRESH;
      INIT_MODE:
        if (wait_count == '0) begin
          command = COMMAND_MODE;
          address = MODE_REGISTER;
        end
      INIT_SETTLE: ;
      READY:
        if (issue_column) begin
          command = column_write ? COMMAND_WRITE : COMMAND_READ;
          bank    = column_bank;
          address = {2'b00, 1'b1, 1'b0, column_address};
        end else if (start_write || start_read) begin
          command = COMMAND_ACTIVE;
          bank    = start_transfer[1:0];
          address = start_transfer[20:8];
        end else if (issue_refresh) begin
          command = COMMAND_REFRESH;
        end
    endcase
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (refresh_command != (command == COMMAND_REFRESH))
      $error("refresh decode disagrees with the command");

  // The registered start must equal the start rule on this cycle's state. The
  // checks begin at the first reset, because flags drawn at random before it
  // need not agree.
  logic can_start, want_write, write_now, read_now;
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) reset_seen <= 1'b1;

  assign can_start = phase == READY && !refresh_due && refresh_clear;
  assign want_write = words_ready && !hold_writes && !write_overflow;
  assign write_now = can_start && want_write && since >= 5'(last_read ? READ_TO_WRITE : BURST_GAP)
                     && (write_transfer[1:0] != last_bank || since >= 5'(BANK_BUSY));
  assign read_now  = can_start && !want_write && read_pending && since >= 5'(BURST_GAP)
                     && (read_transfer[1:0] != last_bank || since >= 5'(BANK_BUSY));

  always_ff @(posedge clk)
    if (reset_seen) begin
      if (start_write != write_now || start_read != read_now)
        $error("start decided ahead disagrees with the start rule");
      if (start_transfer != (start_write ? write_transfer : read_transfer) && (start_write || start_read))
        $error("transfer decided ahead disagrees with the start");
      if (issue_column != (column_pending && since == 5'(ACTIVATE_TO_COLUMN)))
        $error("column decided ahead disagrees with the activate");
    end
`endif

  always_ff @(posedge clk)
    if (phase == READY) powered <= 1'b1;

  // initialization sequence
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      phase         <= INIT_START;
      wait_count    <= '0;
      refresh_count <= '0;
    end else begin
      if (wait_count != '0) wait_count <= wait_count - 1'b1;

      unique case (phase)
        INIT_START: begin
          phase      <= INIT_WAIT;
          wait_count <= 15'(powered ? WARM_WAIT : INIT_CYCLES);
        end
        INIT_WAIT:
          if (wait_count == '0) phase <= INIT_PRECHARGE;
        INIT_PRECHARGE:
          if (wait_count == '0) begin
            phase         <= INIT_REFRESH;
            wait_count    <= 15'(PRECHARGE_CYCLES - 1);
            refresh_count <= 4'(INIT_REFRESHES);
          end
        INIT_REFRESH:
          if (wait_count == '0) begin
            wait_count    <= 15'(REFRESH_CYCLES - 1);
            refresh_count <= refresh_count - 1'b1;
            if (refresh_count == 4'd1) phase <= INIT_MODE;
          end
        INIT_MODE:
          if (wait_count == '0) begin
            phase      <= INIT_SETTLE;
            wait_count <= 15'(MODE_CYCLES - 1);
          end
        INIT_SETTLE:
          if (wait_count == '0) phase <= READY;
        READY: ;
      endcase
    end

  // transfers and refresh
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      start_write      <= 1'b0;
      start_read       <= 1'b0;
      start_transfer   <= '0;
      since            <= '1;
      near_short       <= 1'b1;
      near_long        <= 1'b1;
      near_bank        <= 1'b1;
      gap_bank         <= 1'b1;
      last_bank        <= '0;
      last_read        <= 1'b0;
      write_bank_other <= 1'b0;
      read_bank_other  <= 1'b0;
      refresh_timer    <= 10'(REFRESH_INTERVAL - 1);
      refresh_due      <= 1'b0;
      refresh_hold     <= '0;
      refresh_clear    <= 1'b1;
      refresh_quiet    <= 1'b1;
      column_pending   <= 1'b0;
      column_write     <= 1'b0;
      column_last      <= 1'b0;
      column_bank      <= '0;
      column_address   <= '0;
      issue_column     <= 1'b0;
    end else begin
      start_write    <= write_next;
      start_read     <= read_next;
      start_transfer <= want_write_next ? write_transfer : read_transfer;

      // cycles since the last activate, with their tests for the next cycle
      if (start_write || start_read) begin
        since      <= 5'd1;
        near_short <= 1'b0;
        near_long  <= 1'b0;
        near_bank  <= 1'b0;
        gap_bank   <= 1'b0;
      end else begin
        if (since != '1) since <= since + 1'b1;
        near_short <= since >= 5'(BURST_GAP - 2);
        near_long  <= since >= 5'(READ_TO_WRITE - 2);
        near_bank  <= since >= 5'(BANK_BUSY - 2);
        gap_bank   <= near_bank;
      end

      last_bank        <= last_bank_next;
      write_bank_other <= write_bank_next != last_bank_next;
      read_bank_other  <= read_bank_next != last_bank_next;

      // refresh_quiet is next cycle's !refresh_due && refresh_clear. A refresh
      // is only issued with the timer at zero, so it needs no term of its own.
      if (refresh_command) begin
        refresh_timer <= 10'(REFRESH_INTERVAL - 1);
        refresh_due   <= 1'b0;
        refresh_hold  <= 4'(REFRESH_CYCLES - 1);
        refresh_clear <= 1'b0;
        refresh_quiet <= REFRESH_INTERVAL > 2 && REFRESH_CYCLES <= 2;
      end else begin
        if (refresh_timer != '0) refresh_timer <= refresh_timer - 1'b1;
        refresh_due <= refresh_timer <= 10'd1;
        if (refresh_hold != '0) refresh_hold <= refresh_hold - 1'b1;
        refresh_clear <= refresh_hold <= 4'd1;
        refresh_quiet <= refresh_timer > 10'd2 && refresh_hold <= 4'd2;
      end

      if (start_write || start_read) begin
        last_read      <= start_read;
        column_pending <= 1'b1;
        column_write   <= start_write;
        column_last    <= start_read && read_remaining == 6'd1;
        column_bank    <= start_transfer[1:0];
        column_address <= {start_transfer[7:2], 3'b000};
      end

      if (issue_column) column_pending <= 1'b0;
      issue_column <= column_pending && since == 5'(ACTIVATE_TO_COLUMN - 1);
    end

  // write data, fetched a cycle before it is loaded into the pin registers
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      fetch_count <= '0;
      load        <= 1'b0;
      load_last   <= 1'b0;
    end else begin
      if (column_pending && column_write && since == 5'(ACTIVATE_TO_COLUMN - 2))
        fetch_count <= 4'd8;
      else if (fetch_count != '0)
        fetch_count <= fetch_count - 1'b1;
      load      <= fetch;
      load_last <= load;
    end

  assign fetch = fetch_count != '0;

  // pin registers
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} <= COMMAND_INHIBIT;
      sdram_cke    <= 1'b1;
      sdram_ba     <= '0;
      sdram_a      <= '0;
      sdram_dqm    <= '1;
      sdram_dq_out <= '0;
      sdram_dq_oe  <= 1'b0;
    end else begin
      {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} <= command;
      // written here too, because read_slang turns a register that only its
      // reset writes into an undefined constant
      sdram_cke    <= 1'b1;
      sdram_ba     <= bank;
      sdram_a      <= address;
      sdram_dqm    <= phase == READY ? 4'b0000 : 4'b1111;
      if (load) sdram_dq_out <= fetched;
      // one cycle past the burst, so the last word keeps its hold time
      sdram_dq_oe  <= load || load_last;
    end

  // read returns
  logic [READ_DELAY:0] return_start, return_last;
  logic [3:0]          receive_count;
  logic                receive_last;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      return_start  <= '0;
      return_last   <= '0;
      receive_count <= '0;
      receive_last  <= 1'b0;
    end else begin
      return_start <= {return_start[READ_DELAY-1:0], issue_column && !column_write};
      return_last  <= {return_last[READ_DELAY-1:0], issue_column && column_last};
      if (return_start[READ_DELAY]) begin
        receive_count <= 4'd7;
        receive_last  <= return_last[READ_DELAY];
      end else if (receive_count != '0) begin
        receive_count <= receive_count - 1'b1;
      end
    end

  // readback port
  logic reading, refusing, capture_active;

  assign readback_ready = phase == READY && !reading && !refusing;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      reading          <= 1'b0;
      refusing         <= 1'b0;
      read_transfer    <= '0;
      read_remaining   <= '0;
      read_pending     <= 1'b0;
      read_taken       <= 1'b0;
      readback_valid   <= 1'b0;
      readback_data    <= '0;
      readback_last    <= 1'b0;
      readback_refused <= 1'b0;
    end else begin
      refusing         <= 1'b0;
      readback_valid   <= return_start[READ_DELAY] || receive_count != '0;
      readback_data    <= sdram_dq_in;
      readback_last    <= receive_count == 4'd1 && receive_last;
      readback_refused <= 1'b0;
      read_taken       <= 1'b0;

      // The range test ends in read_taken, and the read counts load a cycle
      // later, so the test stays out of the start decision.
      if (read_load) begin
        read_transfer <= {readback_packet, 5'd0};
        if (capture_active && 17'(readback_packet) >= written[21:5]) begin
          refusing <= 1'b1;
        end else begin
          reading    <= 1'b1;
          read_taken <= 1'b1;
        end
      end

      if (read_taken) begin
        read_remaining <= 6'd32;
        read_pending   <= 1'b1;
      end

      if (refusing) begin
        readback_valid   <= 1'b1;
        readback_last    <= 1'b1;
        readback_refused <= 1'b1;
      end

      if (start_read) begin
        read_transfer  <= read_transfer + 1'b1;
        read_remaining <= read_remaining - 1'b1;
        read_pending   <= read_remaining != 6'd1;
      end

      if (receive_count == 4'd1 && receive_last) reading <= 1'b0;
    end

  // capture
  typedef enum logic [2:0] {
    CAPTURE_SETTLE, CAPTURE_HOLD, CAPTURE_RUN, CAPTURE_DRAIN, CAPTURE_FLUSH, CAPTURE_FULL
  } capture_t;

  capture_t   capture;
  logic [5:0] capture_wait;
  logic       start_pending;
  logic [9:0] write_done;

  assign pack_enable     = capture == CAPTURE_RUN || capture == CAPTURE_DRAIN;
  assign pack_discard    = (capture == CAPTURE_SETTLE && !start_pending) || capture == CAPTURE_FLUSH
                           || capture == CAPTURE_FULL;
  assign pack_flush      = capture == CAPTURE_FLUSH;
  // The flag leaves through a register, because its decode fed both the host
  // port at the top and the refusal logic here. The loader takes it a cycle
  // later and keeps capture busy across that cycle.
  assign capture_active = capture == CAPTURE_RUN || capture == CAPTURE_DRAIN || capture == CAPTURE_FLUSH;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) capture_running <= 1'b0;
    else        capture_running <= capture_active;
  assign capture_full    = written[21];
  assign capture_packets = 24'(written[21:5]);
  assign starting        = (capture_start || start_pending) && !capture_stop && phase == READY
                           && (capture == CAPTURE_SETTLE || capture == CAPTURE_HOLD);

  // A packet counts once the last word of its last burst has left the pins.
  // The end of a flush is taken a cycle late from flush_done, because
  // pack_flushed is decoded from the packer's registers. Once it holds, no
  // word and no burst can follow, so the late test sees the same state.
  logic flush_done;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      write_done <= '0;
      written    <= '0;
      flush_done <= 1'b0;
    end else begin
      write_done <= {write_done[8:0], issue_column && column_write};
      if (starting)           written <= '0;
      else if (write_done[9]) written <= written + 1'b1;
      flush_done <= pack_flushed && buffer_level == '0 && !column_pending && write_done == '0;
    end

  // Records that reach the FIFO outside a capture are dropped until it has
  // been empty for 64 cycles, and then held for the next start. So a capture
  // keeps the records of an enable written just before its start, and drops
  // those of an engine that is disabled just after its stop.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      capture        <= CAPTURE_SETTLE;
      capture_wait   <= 6'(QUIET_CYCLES);
      start_pending  <= 1'b0;
      pack_restart   <= 1'b0;
      write_transfer <= '0;
      write_overflow <= 1'b0;
      hold_writes    <= 1'b0;
    end else begin
      pack_restart <= 1'b0;
      if (capture_wait != '0) capture_wait <= capture_wait - 1'b1;

      if (claim) {write_overflow, write_transfer} <= {write_overflow, write_transfer} + 1'b1;
      if (read_remaining == '0 || (start_read && read_remaining == 6'd1)) hold_writes <= 1'b0;

      // a start that cannot be taken yet waits for the SDRAM or the end of a full capture
      if (capture_start && !starting && !capture_stop && !capture_active) start_pending <= 1'b1;
      if (capture_stop) start_pending <= 1'b0;

      if (starting) begin
        capture        <= CAPTURE_RUN;
        start_pending  <= 1'b0;
        pack_restart   <= 1'b1;
        write_transfer <= '0;
        write_overflow <= 1'b0;
        hold_writes    <= reading;
      end else begin
        unique case (capture)
          CAPTURE_SETTLE:
            if (!records_waiting && capture_wait == '0) capture <= CAPTURE_HOLD;
          CAPTURE_HOLD:
            if (capture_stop) capture <= CAPTURE_SETTLE;
          CAPTURE_RUN, CAPTURE_DRAIN, CAPTURE_FLUSH:
            if (capture_full)                                        capture <= CAPTURE_FULL;
            else if (capture == CAPTURE_RUN && capture_stop)         capture <= CAPTURE_DRAIN;
            else if (capture == CAPTURE_DRAIN && capture_wait == '0) capture <= CAPTURE_FLUSH;
            else if (capture == CAPTURE_FLUSH && flush_done)         capture <= CAPTURE_SETTLE;
          CAPTURE_FULL:
            if (capture_wait == '0) begin
              capture      <= CAPTURE_SETTLE;
              pack_restart <= 1'b1;
            end
          default: capture <= CAPTURE_SETTLE;
        endcase
      end

      // The wait is only read in SETTLE, DRAIN and FULL, each entered with a
      // load, so its loads ignore a start, which leaves it unused in RUN.
      unique case (capture)
        CAPTURE_SETTLE:
          if (records_waiting) capture_wait <= 6'(QUIET_CYCLES);
        CAPTURE_HOLD:
          if (capture_stop) capture_wait <= 6'(QUIET_CYCLES);
        CAPTURE_RUN, CAPTURE_DRAIN, CAPTURE_FLUSH:
          if (capture_full || (capture == CAPTURE_RUN && capture_stop)) capture_wait <= 6'(STOP_DRAIN);
          else if (capture == CAPTURE_FLUSH && flush_done)              capture_wait <= 6'(QUIET_CYCLES);
        CAPTURE_FULL:
          if (capture_wait == '0) capture_wait <= 6'(QUIET_CYCLES);
        default: ;
      endcase
    end

endmodule
