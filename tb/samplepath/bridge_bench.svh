// Bridge bench shared by tb_bridge and tb_bridge_release, included in the module body

  localparam int L = 128;

  logic             clk = 1'b0, port_clk = 1'b0, port_rst_n = 1'b0;
  logic             hold = HOLD_AT_START;
  logic             row_valid = 1'b0;
  logic [15:0]      row_time = '0;
  logic [2:0]       row_epoch = '0;
  logic [1:0][63:0] row_samples = '0;
  logic [15:0]      time_base = '0;
  logic [2:0]       epoch = 3'(FIRST_EPOCH);
  logic             time_running = 1'b0;
  logic             local_clock = 1'b0;
  logic [1:0][15:0] sample;
  logic             underflow;

  always #13.333 clk = !clk;
  always #3.333 port_clk = !port_clk;

  awg_bridge dut (.*);

  // rows written in the current run of the time base, by time
  bit written [65536];
  int run = 0;
  int errors = 0, checked = 0, stale = 0, underflows = 0, expected_underflows = 0;

  // port time base, held at zero while stopped
  always @(posedge port_clk)
    time_base <= time_running ? time_base + 16'd1 : 16'd0;

  // engine row of one entry, L ahead of its time
  task automatic write_row(input int entry);
    logic [15:0]  moment;
    logic [127:0] flat;
    moment = 16'(entry * 4 + L);
    row_valid <= 1'b1;
    row_time  <= moment;
    row_epoch <= epoch;
    for (int channel = 0; channel < 2; channel++)
      for (int lane = 0; lane < 4; lane++)
        flat[64*channel + 16*lane +: 16] = code(moment + 16'(lane), channel);
    row_samples <= flat;
    for (int lane = 0; lane < 4; lane++) written[moment + lane] = 1'b1;
  endtask

  // The sample is for time_base - 2. A miss after a hit owes one underflow
  // pulse.
  bit previous_hit = 1'b0;

  always @(posedge port_clk) begin
    #0.5;
    if (underflow) underflows++;
    if (time_running && time_base >= 3) begin
      logic [15:0] moment;
      logic        due, hit;
      moment = time_base - 16'd2;
      due = moment >= L;
      hit = due && written[moment];
      for (int channel = 0; channel < 2; channel++)
        if (sample[channel] !== (hit ? code(moment, channel) : 16'd0)) begin
          if (errors < 12)
            $display("%s: run %0d epoch %0d time %0d channel %0d sample %h, expected %h", BENCH,
                     run, epoch, moment, channel, sample[channel], hit ? code(moment, channel) : 16'd0);
          errors++;
          if (!hit) stale++;
        end
      if (due && !hit && previous_hit) expected_underflows++;
      previous_hit = hit;
      checked++;
    end else previous_hit = 1'b0;
  end

  task automatic check_underflows();
    if (underflows != expected_underflows) begin
      $display("%s: %0d underflow pulses, expected %0d", BENCH, underflows, expected_underflows);
      errors++;
    end
  endtask

  // A row the port checks must not be written within a port cycle of its
  // read, because the ECP5 blocks give unknown data for such a read. The
  // memory reads read_address at the edge where checking decides its use.
  localparam realtime APART = 6.666;
  localparam int ROWS = 1 << $bits(dut.write_address);

  realtime written_time [ROWS];
  realtime read_time [ROWS];
  int      collisions = 0;

  initial
    for (int row = 0; row < ROWS; row++) begin
      written_time[row] = -1.0e9;
      read_time[row]    = -1.0e9;
    end

  task automatic collision(input int row, input realtime other);
    if (collisions < 4)
      $display("%s: run %0d row %0d written and read %0.3f ns apart", BENCH, run, row, $realtime - other);
    collisions++;
    errors++;
  endtask

  always @(posedge clk) begin
    int row;
    row = dut.write_address;
    if ($realtime - read_time[row] < APART) collision(row, read_time[row]);
    written_time[row] = $realtime;
  end

  always @(posedge port_clk)
    if (dut.checking) begin
      int row;
      row = dut.read_address;
      if ($realtime - written_time[row] < APART) collision(row, written_time[row]);
      read_time[row] = $realtime;
    end
