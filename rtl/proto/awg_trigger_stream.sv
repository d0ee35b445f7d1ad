// Trigger capture on port A and the trigger-stream FIFO into the engine.
// The pin is sampled in its input register every port cycle and four samples
// make one entry, written with the time base of the first into an 8-entry
// dual-clock FIFO with gray pointers. The engine side restarts from the write
// pointer after an engine reset or a hold, waits for a fill of 2 and then takes
// one entry per engine cycle, which the 4:1 clock ratio keeps level, and passes
// it to the engine through an output register. An entry whose time does not
// follow the last one by 4 stops the stream and asks the clocking unit for a
// synchronization. The readout pins are captured beside the trigger, with the
// strobe two port cycles later than the state so that the state is taken two
// cycles after its strobe, and their fields ride in the same entry.
module awg_trigger_stream (
  // port A side
  input  logic        port_clk,
  input  logic        port_rst_n,
  input  logic        trigger_pin,
  input  logic [1:0]  readout_state_pin,
  input  logic        readout_strobe_pin,
  input  logic [15:0] time_base,
  input  logic        time_running,
  input  logic [2:0]  epoch,

  // engine side
  input  logic        engine_clk,
  input  logic        engine_por_n,
  input  logic        engine_rst_n,
  input  logic        engine_hold,
  output logic        tick_valid,
  output logic [15:0] tick_time,
  output logic [2:0]  tick_epoch,
  output logic [3:0]  tick_trigger,
  output logic [3:0]  tick_strobe,
  output logic [1:0]  tick_state,
  output logic        tick_overrun,
  output logic        resync_request
);

  localparam int DEPTH      = 8;
  localparam int START_FILL = 2;

  // IDDRX1F gives the rising-edge sample on Q0 one port cycle after the edge,
  // and the fabric register adds one, so a sample reaches the entry 3 cycles
  // after its own port cycle.
  localparam int INPUT_DELAY = 3;

  // input register
  logic trigger_input, trigger_sample;

  // Only the rising-edge sample is used, so Q1 stays open
  /* verilator lint_off PINCONNECTEMPTY */
  IDDRX1F input_register (
    .D(trigger_pin), .SCLK(port_clk), .RST(1'b0), .Q0(trigger_input), .Q1()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always_ff @(posedge port_clk or negedge port_rst_n)
    if (!port_rst_n) trigger_sample <= 1'b0;
    else             trigger_sample <= trigger_input;

  // readout input registers, as for the trigger
  logic [1:0] state_input, state_sample;
  logic       strobe_input, strobe_sample;

  /* verilator lint_off PINCONNECTEMPTY */
  for (genvar i = 0; i < 2; i++) begin : g_state
    IDDRX1F input_register (
      .D(readout_state_pin[i]), .SCLK(port_clk), .RST(1'b0), .Q0(state_input[i]), .Q1()
    );
  end

  IDDRX1F strobe_register (
    .D(readout_strobe_pin), .SCLK(port_clk), .RST(1'b0), .Q0(strobe_input), .Q1()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always_ff @(posedge port_clk or negedge port_rst_n)
    if (!port_rst_n) begin
      state_sample  <= '0;
      strobe_sample <= 1'b0;
    end else begin
      state_sample  <= state_input;
      strobe_sample <= strobe_input;
    end

  // entry assembly
  logic [15:0] sample_time;
  logic [1:0]  warm_up;
  logic [2:0]  trigger_bits;
  logic        entry_write;
  logic [22:0] entry;

  assign sample_time = time_base - 16'(INPUT_DELAY);

  always_ff @(posedge port_clk or negedge port_rst_n)
    if (!port_rst_n) begin
      warm_up      <= '0;
      trigger_bits <= '0;
      entry_write  <= 1'b0;
      entry        <= '0;
    end else begin
      if (time_running && warm_up != 2'(INPUT_DELAY)) warm_up <= warm_up + 1'b1;
      entry_write <= 1'b0;
      if (warm_up == 2'(INPUT_DELAY)) begin
        if (sample_time[1:0] != 2'd3) trigger_bits[sample_time[1:0]] <= trigger_sample;
        if (sample_time[1:0] == 2'd3) begin
          entry_write <= 1'b1;
          entry       <= {sample_time[15:2], 2'b00, epoch, trigger_sample, trigger_bits[2:0]};
        end
      end
    end

  // Readout fields. The strobe of port cycle s is placed at stream cycle s + 2
  // with the state sampled there. Strobes sampled before the time base runs
  // carry no port cycle and are dropped.
  logic [1:0] strobe_delay;
  logic       strobe_now, strobe_close, strobe_seen;
  logic [2:0] strobe_spacing, strobe_bits;
  logic [1:0] state_held;
  logic       overrun_held;
  logic [6:0] readout_entry;

  assign strobe_now   = strobe_delay[1];
  assign strobe_close = strobe_now && strobe_seen && strobe_spacing < 3'd4;

  always_ff @(posedge port_clk or negedge port_rst_n)
    if (!port_rst_n) begin
      strobe_delay   <= '0;
      strobe_seen    <= 1'b0;
      strobe_spacing <= 3'd4;
      strobe_bits    <= '0;
      state_held     <= '0;
      overrun_held   <= 1'b0;
      readout_entry  <= '0;
    end else begin
      strobe_delay <= {strobe_delay[0], strobe_sample && warm_up == 2'(INPUT_DELAY)};
      if (warm_up == 2'(INPUT_DELAY)) begin

        // spacing from the last strobe, which may lie in the entry before
        if (strobe_now) begin
          strobe_seen    <= 1'b1;
          strobe_spacing <= 3'd1;
        end else if (strobe_spacing != 3'd4) begin
          strobe_spacing <= strobe_spacing + 1'b1;
        end

        // entry fields, the state of the last strobe
        unique case (sample_time[1:0])
          2'd0: begin
            strobe_bits[0] <= strobe_now;
            state_held     <= strobe_now ? state_sample : 2'd0;
            overrun_held   <= strobe_close;
          end
          2'd3:
            readout_entry <= {overrun_held || strobe_close, strobe_now ? state_sample : state_held,
                              strobe_now, strobe_bits};
          default: begin
            strobe_bits[sample_time[1:0]] <= strobe_now;
            if (strobe_now) state_held <= state_sample;
            overrun_held <= overrun_held || strobe_close;
          end
        endcase
      end
    end

  // write side
  logic [DEPTH-1:0][29:0] storage;
  logic [3:0]             write_pointer, write_gray, read_gray_sync, read_pointer_seen;

  assign read_pointer_seen = read_gray_sync ^ (read_gray_sync >> 1) ^ (read_gray_sync >> 2) ^ (read_gray_sync >> 3);

  // entries are dropped while the FIFO is full, which happens only while the
  // engine is held or its clock is stopped
  logic entry_taken;

  assign entry_taken = entry_write && 4'(write_pointer - read_pointer_seen) != 4'(DEPTH);

  always_ff @(posedge port_clk)
    if (entry_taken) storage[write_pointer[2:0]] <= {readout_entry, entry};

  always_ff @(posedge port_clk or negedge port_rst_n)
    if (!port_rst_n) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (entry_taken) begin
      write_pointer <= write_pointer + 1'b1;
      write_gray    <= (write_pointer + 1'b1) ^ ((write_pointer + 1'b1) >> 1);
    end

  // read side
  typedef enum logic [1:0] {TRACK, FILL, STREAM, STOPPED} read_state_t;

  read_state_t read_state;
  logic [3:0]  read_pointer, read_gray, write_gray_sync, write_pointer_seen;
  logic [29:0] head, taken_entry;
  logic        first_entry, taken_valid;

  assign head = storage[read_pointer[2:0]];

  assign write_pointer_seen = write_gray_sync ^ (write_gray_sync >> 1) ^ (write_gray_sync >> 2) ^ (write_gray_sync >> 3);

  awg_sync_bit #(.WIDTH(4)) write_sync (.clk(engine_clk), .rst_n(engine_por_n), .d(write_gray), .q(write_gray_sync));
  awg_sync_bit #(.WIDTH(4)) read_sync  (.clk(port_clk),   .rst_n(port_rst_n),   .d(read_gray),  .q(read_gray_sync));

  // A hold clears the engine side only from the cycle after the engine sees
  // it, through the same synchronizer. Clearing at once would leave the
  // running channels a cycle without an entry before their hold.
  always_ff @(posedge engine_clk or negedge engine_rst_n)
    if (!engine_rst_n) begin
      read_state     <= TRACK;
      read_pointer   <= '0;
      read_gray      <= '0;
      first_entry    <= 1'b1;
      resync_request <= 1'b0;
      taken_valid    <= 1'b0;
      taken_entry    <= '0;
    end else if (engine_hold) begin
      read_state     <= TRACK;
      read_pointer   <= '0;
      read_gray      <= '0;
      first_entry    <= 1'b1;
      resync_request <= 1'b0;
      taken_valid    <= 1'b0;
      taken_entry    <= '0;
    end else begin
      taken_valid <= 1'b0;
      case (read_state)
        TRACK: begin
          read_pointer <= write_pointer_seen;
          read_gray    <= write_gray_sync;
          read_state   <= FILL;
        end

        FILL:
          if (4'(write_pointer_seen - read_pointer) >= 4'(START_FILL)) read_state <= STREAM;

        STREAM:
          if (write_pointer_seen != read_pointer) begin
            if (!first_entry && head[22:7] != taken_entry[22:7] + 16'd4) begin
              resync_request <= 1'b1;
              read_state     <= STOPPED;
            end else begin
              taken_entry  <= head;
              taken_valid  <= 1'b1;
              first_entry  <= 1'b0;
              read_pointer <= read_pointer + 1'b1;
              read_gray    <= (read_pointer + 1'b1) ^ ((read_pointer + 1'b1) >> 1);
            end
          end

        // left only through hold or reset
        STOPPED: ;

        default: read_state <= TRACK;
      endcase
    end

  // Output register. A reference loss can stop the engine clock before the
  // hold has crossed, while the port side, reset and moved to PLL_LOC, writes
  // over every slot of the FIFO. The first engine edge after the clock returns
  // may then read an overwritten slot. This register keeps that read two edges
  // from the engine, and the hold, which was already high at that edge, is in
  // the engine by then.
  always_ff @(posedge engine_clk or negedge engine_rst_n)
    if (!engine_rst_n) begin
      tick_valid <= 1'b0;
      {tick_overrun, tick_state, tick_strobe, tick_time, tick_epoch, tick_trigger} <= '0;
    end else if (engine_hold) begin
      tick_valid <= 1'b0;
      {tick_overrun, tick_state, tick_strobe, tick_time, tick_epoch, tick_trigger} <= '0;
    end else begin
      tick_valid <= taken_valid;
      {tick_overrun, tick_state, tick_strobe, tick_time, tick_epoch, tick_trigger} <= taken_entry;
    end

endmodule
