// Behavioural x32 SDR SDRAM, 4 banks of 8,192 rows of 512 columns, with timing checks
`timescale 1ns / 1ps
module sdram_model (
  input  logic        clk,
  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [12:0] a,
  input  logic [3:0]  dqm,
  inout  wire  [31:0] dq,
  input  logic        controller_drives
);

  // Assumed device figures in ns, each set by a plusarg of its name. Every
  // violation is reported as an "SDRAM ERROR" line.
  real t_rcd = 18.0;
  real t_rp = 18.0;
  real t_ras = 42.0;
  real t_rc = 60.0;
  real t_wr = 15.0;
  real t_rfc = 70.0;
  real t_rrd = 12.0;
  real t_mrd = 16.0;
  real t_refi = 7812.5;
  real t_init = 200000.0;
  real t_ac = 5.4;
  real t_oh = 2.5;
  real t_lz = 1.0;
  real t_hz = 5.4;
  int  init_refreshes = 2;

  // board: FPGA clock output, clock trace and DQ trace, assumed
  real round_trip = 5.5;

  localparam real SLACK = 0.001;
  localparam int  BURST = 8;

  initial begin
    void'($value$plusargs("tRCD=%f", t_rcd));
    void'($value$plusargs("tRP=%f", t_rp));
    void'($value$plusargs("tRAS=%f", t_ras));
    void'($value$plusargs("tRC=%f", t_rc));
    void'($value$plusargs("tWR=%f", t_wr));
    void'($value$plusargs("tRFC=%f", t_rfc));
    void'($value$plusargs("tRRD=%f", t_rrd));
    void'($value$plusargs("tMRD=%f", t_mrd));
    void'($value$plusargs("tREFI=%f", t_refi));
    void'($value$plusargs("tINIT=%f", t_init));
    void'($value$plusargs("tAC=%f", t_ac));
    void'($value$plusargs("tOH=%f", t_oh));
    void'($value$plusargs("tLZ=%f", t_lz));
    void'($value$plusargs("tHZ=%f", t_hz));
    void'($value$plusargs("round_trip=%f", round_trip));
  end

  // storage, index {row, bank, column}
  logic [31:0] memory [1 << 24];

  // errors and counts
  int errors = 0;
  longint count_active = 0, count_read = 0, count_write = 0, count_refresh = 0;

  // rows of each bank that saw a write or a read burst
  logic [8191:0] row_written [4];
  logic [8191:0] row_read [4];
  int            rows_written = 0, rows_read = 0;

  initial
    for (int b = 0; b < 4; b++) begin
      row_written[b] = '0;
      row_read[b]    = '0;
    end

  function automatic void violation(string rule, string detail);
    errors++;
    if (errors <= 20) $display("SDRAM ERROR at %.1f ns: %s %s", $realtime, rule, detail);
  endfunction

  // bank state
  logic [3:0]  bank_active = '0;
  logic [12:0] bank_row [4];
  real         bank_activated [4];
  real         bank_closing [4];     // precharge start, auto or explicit
  real         bank_ready [4];       // precharge done
  logic [3:0]  bank_closed_by_write = '0;
  real         bank_write_end [4];   // last write data of an open row

  real last_active = -1.0e9;
  real last_refresh = -1.0e9;
  real last_mode = -1.0e9;
  real clock_period = 8.0;
  real last_edge = 0.0;

  // initialization
  typedef enum logic [1:0] {POWER_UP, PRECHARGED, READY} init_t;
  init_t init_state = POWER_UP;
  int    refreshes_since_precharge = 0;
  logic  refresh_watch = 1'b0;
  logic  refresh_missed = 1'b0;

  // mode
  int cas_latency = 3;

  // bursts in flight
  longint edge_index = 0;
  longint burst_last_edge = -1;
  logic   write_burst = 1'b0;
  longint write_first_edge;
  logic [23:0] write_base;
  int          write_bank;
  logic        write_auto_precharge;

  // Auto precharge starts at an edge counted from its command: after the last
  // write data plus tWR, or at the edge BURST after a read.
  logic [3:0]  precharge_pending = '0;
  longint      precharge_edge [4];

  initial
    for (int b = 0; b < 4; b++) begin
      bank_row[b] = '0;
      bank_activated[b] = -1.0e9;
      bank_closing[b] = -1.0e9;
      bank_ready[b] = -1.0e9;
      bank_write_end[b] = -1.0e9;
    end

  // Read bursts are driven as the FPGA pins see them, late by the board round
  // trip, with a wrong word between tOH and tAC. Every change is timed from
  // the clock edge it belongs to, so the window follows a drifting clock.
  localparam int READ_SLOTS = 4;
  localparam int NO_WORD = -1;

  typedef enum int {LOW_Z, WORD_START, WORD_END, HIGH_Z} read_action_t;

  logic        read_slot_valid [READ_SLOTS];
  longint      read_first_edge [READ_SLOTS];
  logic        read_low_z [READ_SLOTS];
  int          read_word [READ_SLOTS];
  logic [31:0] read_words [READ_SLOTS][BURST];
  int          read_next_slot = 0;

  initial
    for (int s = 0; s < READ_SLOTS; s++) begin
      read_slot_valid[s] = 1'b0;
      read_low_z[s]      = 1'b0;
      read_word[s]       = NO_WORD;
    end

  logic        model_drives = 1'b0;
  logic [31:0] model_value = '0;

  assign dq = model_drives ? model_value : 'z;

  function automatic void update_output();
    logic        drives = 1'b0;
    int          words = 0;
    logic [31:0] value = 32'hDEAD_BEEF;
    for (int s = 0; s < READ_SLOTS; s++) begin
      if (!read_slot_valid[s] || !read_low_z[s]) continue;
      drives = 1'b1;
      if (read_word[s] != NO_WORD) begin
        words++;
        value = read_words[s][read_word[s]];
      end
    end
    model_drives = drives;
    model_value  = words == 1 ? value : 32'hDEAD_BEEF;
  endfunction

  function automatic void apply_read(logic [1:0] slot, read_action_t action, int word);
    case (action)
      LOW_Z:      read_low_z[slot] = 1'b1;
      WORD_START: read_word[slot] = word;
      WORD_END:   if (read_word[slot] == word) read_word[slot] = NO_WORD;
      HIGH_Z: begin
        read_low_z[slot]      = 1'b0;
        read_word[slot]       = NO_WORD;
        read_slot_valid[slot] = 1'b0;
      end
      default: ;
    endcase
    update_output();
  endfunction

  task automatic schedule_read(logic [1:0] slot, read_action_t action, int word, real delay);
    fork
      begin
        #(delay);
        apply_read(slot, action, word);
      end
    join_none
  endtask

  // Word j of a burst is taken at edge first + j. It is valid from tAC after
  // the edge before until tOH after its own edge, and the bus is driven from
  // tLZ after the edge before the first word to tHZ after the edge that
  // follows the last.
  task automatic schedule_reads(longint edge_number);
    for (int s = 0; s < READ_SLOTS; s++) begin
      if (!read_slot_valid[s]) continue;
      if (edge_number == read_first_edge[s] - 1) begin
        schedule_read(2'(s), LOW_Z, 0, t_lz + round_trip);
        schedule_read(2'(s), WORD_START, 0, t_ac + round_trip);
      end
      for (int j = 0; j < BURST; j++)
        if (edge_number == read_first_edge[s] + longint'(j)) begin
          schedule_read(2'(s), WORD_END, j, t_oh + round_trip);
          if (j + 1 < BURST) schedule_read(2'(s), WORD_START, j + 1, t_ac + round_trip);
        end
      if (edge_number == read_first_edge[s] + longint'(BURST)) schedule_read(2'(s), HIGH_Z, 0, t_hz + round_trip);
    end
  endtask

  // contention, seen at the FPGA pins
  always @(model_drives or controller_drives)
    if (model_drives && controller_drives) violation("DQ contention", "controller and SDRAM both drive");

  // Full-page bursts, burst terminate, interrupted bursts and power-down are
  // not modelled and count as errors.
  localparam logic [3:0] COMMAND_NOP       = 4'b0111;
  localparam logic [3:0] COMMAND_ACTIVE    = 4'b0011;
  localparam logic [3:0] COMMAND_READ      = 4'b0101;
  localparam logic [3:0] COMMAND_WRITE     = 4'b0100;
  localparam logic [3:0] COMMAND_TERMINATE = 4'b0110;
  localparam logic [3:0] COMMAND_PRECHARGE = 4'b0010;
  localparam logic [3:0] COMMAND_REFRESH   = 4'b0001;
  localparam logic [3:0] COMMAND_MODE      = 4'b0000;

  function automatic string bank_name(int b);
    return $sformatf("bank %0d", b);
  endfunction

  // A bank that is not yet precharged: the write recovery when the precharge
  // has not started, tRP when it has.
  function automatic void check_precharged(int b, real now, string what);
    if (now + SLACK >= bank_ready[b]) return;
    if (bank_closed_by_write[b] && now + SLACK < bank_closing[b])
      violation("tWR", $sformatf("%s on %s %.1f ns after its last write data", what, bank_name(b),
                                 now - (bank_closing[b] - t_wr)));
    else
      violation("tRP", $sformatf("%s on %s %.1f ns after precharge", what, bank_name(b), now - bank_closing[b]));
  endfunction

  function automatic void check_all_idle(real now, string what);
    for (int b = 0; b < 4; b++) begin
      if (bank_active[b]) violation("bank open", $sformatf("%s with %s open", what, bank_name(b)));
      check_precharged(b, now, what);
    end
  endfunction

  function automatic void close_bank(int b, real start, logic by_write);
    if (start - bank_activated[b] + SLACK < t_ras)
      violation("tRAS", $sformatf("%s precharged %.1f ns after activate", bank_name(b), start - bank_activated[b]));
    bank_active[b]          = 1'b0;
    bank_closing[b]         = start;
    bank_ready[b]           = start + t_rp;
    bank_closed_by_write[b] = by_write;
  endfunction

  // Per-edge values are static, so the block also compiles under Icarus.
  real         now;
  logic [3:0]  command;
  int          b;
  longint      beat;
  logic [23:0] index;
  logic        is_write;
  logic [23:0] base;
  int          new_slot;

  always @(posedge clk) begin
    now     = $realtime;
    command = {cs_n, ras_n, cas_n, we_n};
    b       = int'(ba);

    if (edge_index > 0) clock_period = now - last_edge;
    last_edge = now;
    edge_index++;

    // write data
    if (write_burst) begin
      beat  = edge_index - write_first_edge;
      index = {write_base[23:3], write_base[2:0] + 3'(beat)};
      for (int lane = 0; lane < 4; lane++)
        if (!dqm[lane]) memory[index][8*lane +: 8] = dq[8*lane +: 8];
      if (beat == longint'(BURST) - 1) begin
        write_burst = 1'b0;
        bank_write_end[write_bank] = now;
        if (write_auto_precharge) close_bank(write_bank, now + t_wr, 1'b1);
      end
    end

    // read auto precharge
    for (int i = 0; i < 4; i++)
      if (precharge_pending[i] && edge_index == precharge_edge[i]) begin
        precharge_pending[i] = 1'b0;
        close_bank(i, now, 1'b0);
      end

    // refresh interval
    if (init_state == READY && refresh_watch && !refresh_missed && now - last_refresh > t_refi + SLACK) begin
      refresh_missed = 1'b1;
      violation("refresh interval", $sformatf("no refresh for %.1f ns", now - last_refresh));
    end

    // The I/O registers come out of configuration at zero, so CKE is low
    // for the first edges and the device ignores what it sees.
    if (!cke && init_state == READY) violation("CKE", "low, power-down is not modelled");

    if (cke && cs_n == 1'b0 && command != COMMAND_NOP) begin
      if (init_state == POWER_UP && now + SLACK < t_init)
        violation("power-up", $sformatf("command %b at %.1f ns, before the %.0f ns wait", command, now, t_init));

      case (command)
        COMMAND_ACTIVE: begin
          count_active++;
          if (init_state != READY) violation("init", "activate before the mode register is set");
          if (bank_active[b]) violation("activate", $sformatf("%s already open", bank_name(b)));
          check_precharged(b, now, "activate");
          if (now - bank_activated[b] + SLACK < t_rc)
            violation("tRC", $sformatf("%s activated %.1f ns after its last activate", bank_name(b), now - bank_activated[b]));
          if (now - last_active + SLACK < t_rrd)
            violation("tRRD", $sformatf("activate %.1f ns after the last", now - last_active));
          if (now - last_refresh + SLACK < t_rfc)
            violation("tRFC", $sformatf("activate %.1f ns after refresh", now - last_refresh));
          if (now - last_mode + SLACK < t_mrd)
            violation("tMRD", $sformatf("activate %.1f ns after mode set", now - last_mode));
          bank_active[b]    = 1'b1;
          bank_row[b]       = a;
          bank_activated[b] = now;
          bank_write_end[b] = -1.0e9;
          last_active       = now;
        end

        COMMAND_READ, COMMAND_WRITE: begin
          is_write = command == COMMAND_WRITE;
          base     = {bank_row[b], ba, a[8:0]};
          if (is_write) begin
            count_write++;
            if (!row_written[b][bank_row[b]]) rows_written++;
            row_written[b][bank_row[b]] = 1'b1;
          end else begin
            count_read++;
            if (!row_read[b][bank_row[b]]) rows_read++;
            row_read[b][bank_row[b]] = 1'b1;
          end
          if (!bank_active[b]) violation(is_write ? "write" : "read", $sformatf("%s is not open", bank_name(b)));
          if (now - bank_activated[b] + SLACK < t_rcd)
            violation("tRCD", $sformatf("%s %.1f ns after activate", is_write ? "write" : "read", now - bank_activated[b]));
          if (edge_index <= burst_last_edge) violation("burst", "interrupted bursts are not modelled");
          if (a[2:0] != 3'd0) violation("burst", "column not on a burst boundary");

          if (is_write) begin
            write_burst          = 1'b1;
            write_first_edge     = edge_index;
            write_base           = base;
            write_bank           = b;
            write_auto_precharge = a[10];
            burst_last_edge      = edge_index + longint'(BURST) - 1;
            for (int lane = 0; lane < 4; lane++)
              if (!dqm[lane]) memory[base][8*lane +: 8] = dq[8*lane +: 8];
            // the last data edge is not known yet, so an early precharge is
            // judged against one at the current clock period
            bank_write_end[b] = now + (BURST - 1) * clock_period;
          end else begin
            new_slot = read_next_slot;
            if (read_slot_valid[new_slot]) violation("model", "too many reads in flight");
            read_slot_valid[new_slot] = 1'b1;
            read_low_z[new_slot]      = 1'b0;
            read_word[new_slot]       = NO_WORD;
            read_first_edge[new_slot] = edge_index + longint'(cas_latency);
            for (int j = 0; j < BURST; j++) read_words[new_slot][j] = memory[{base[23:3], 3'(j)}];
            read_next_slot  = (new_slot + 1) % READ_SLOTS;
            burst_last_edge = edge_index + longint'(BURST) - 1;
            if (a[10]) begin
              precharge_pending[b] = 1'b1;
              precharge_edge[b]    = edge_index + longint'(BURST);
            end
          end
        end

        COMMAND_PRECHARGE: begin
          for (int i = 0; i < 4; i++)
            if ((a[10] || i == b) && bank_active[i]) begin
              if (now + SLACK < bank_write_end[i] + t_wr)
                violation("tWR", $sformatf("precharge of %s %.1f ns after its last write data", bank_name(i), now - bank_write_end[i]));
              close_bank(i, now, 1'b0);
              precharge_pending[i] = 1'b0;
            end
          if (init_state == POWER_UP) begin
            if (!a[10]) violation("init", "first command is not a precharge of all banks");
            init_state = PRECHARGED;
            refreshes_since_precharge = 0;
          end
        end

        COMMAND_REFRESH: begin
          count_refresh++;
          check_all_idle(now, "refresh");
          if (now - last_refresh + SLACK < t_rfc)
            violation("tRFC", $sformatf("refresh %.1f ns after refresh", now - last_refresh));
          if (init_state == POWER_UP) violation("init", "refresh before the first precharge");
          refreshes_since_precharge++;
          last_refresh  = now;
          refresh_watch = init_state == READY;
          refresh_missed = 1'b0;
        end

        COMMAND_MODE: begin
          check_all_idle(now, "mode set");
          if (now - last_refresh + SLACK < t_rfc)
            violation("tRFC", $sformatf("mode set %.1f ns after refresh", now - last_refresh));
          if (init_state == PRECHARGED && refreshes_since_precharge < init_refreshes)
            violation("init", $sformatf("mode set after %0d refreshes", refreshes_since_precharge));
          if (init_state == POWER_UP) violation("init", "mode set before the first precharge");
          if (a[2:0] != 3'd3 || a[3] || a[9] || a[12:10] != 3'd0 || a[8:7] != 2'd0)
            violation("mode", $sformatf("mode word 0x%h is not a sequential burst of 8", a));
          if (a[6:4] != 3'd2 && a[6:4] != 3'd3) violation("mode", $sformatf("CAS latency %0d", a[6:4]));
          cas_latency = int'(a[6:4]);
          last_mode   = now;
          if (init_state == PRECHARGED) begin
            init_state    = READY;
            refresh_watch = 1'b1;
          end
        end

        COMMAND_TERMINATE: violation("burst", "burst terminate is not modelled");

        default: ;
      endcase
    end

    schedule_reads(edge_index);
  end

endmodule
