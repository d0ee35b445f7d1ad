// Trace FIFO testbench with drifting clocks, random pacing and resets
`timescale 1ps/1ps

module tb_trace_fifo;

  localparam int DEPTH           = 512;
  localparam int DRAIN_CYCLES    = 40_000;
  localparam int ENGINE_HALF     = 13_333;
  localparam int HOST_HALF       = 4_000;

  // random numbers, xorshift so that a seed gives the same run anywhere
  int unsigned random_state = 1;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(input int percent);
    return next_random() % 100 < percent;
  endfunction

  // drifting clocks
  logic engine_clk = 1'b0, host_clk = 1'b0;
  int   engine_half = ENGINE_HALF, host_half = HOST_HALF;

  initial forever begin
    #(engine_half) engine_clk = 1'b1;
    #(engine_half) engine_clk = 1'b0;
  end

  initial forever begin
    #(host_half) host_clk = 1'b1;
    #(host_half) host_clk = 1'b0;
  end

  // Each half period walks by up to 2 % so the edges sweep every phase.
  initial forever begin
    #1_000_000;
    engine_half = engine_half + int'(next_random() % 41) - 20;
    host_half   = host_half + int'(next_random() % 13) - 6;
    if (engine_half > ENGINE_HALF * 102 / 100) engine_half = ENGINE_HALF * 102 / 100;
    if (engine_half < ENGINE_HALF * 98 / 100)  engine_half = ENGINE_HALF * 98 / 100;
    if (host_half > HOST_HALF * 102 / 100)     host_half = HOST_HALF * 102 / 100;
    if (host_half < HOST_HALF * 98 / 100)      host_half = HOST_HALF * 98 / 100;
  end

  // device
  logic        engine_rst_n = 1'b0, host_rst_n = 1'b0;
  logic        trace_valid = 1'b0, trace_dropped;
  logic [67:0] trace_record = '0;
  logic        read, read_valid, empty;
  logic [71:0] read_data;

  awg_trace_fifo dut (
    .engine_clk, .engine_rst_n, .trace_valid, .trace_record, .trace_dropped,
    .host_clk, .host_rst_n, .read, .read_valid, .read_data, .empty
  );

  // pacing, set by each test
  int write_percent = 0;
  int read_percent  = 0;
  bit packer_like   = 1'b1;
  bit read_on_empty = 1'b0;

  // writer
  int unsigned record_number = 0;

  always @(posedge engine_clk) begin
    trace_valid  <= chance(write_percent);
    trace_record <= {record_number, 4'h0, next_random()};
    record_number++;
  end

  // The packer never reads in the cycle after a read while packing, and
  // always gates its read with empty. The random reader may also read an
  // empty FIFO, which must be ignored.
  logic read_wish = 1'b0;

  always @(posedge host_clk)
    read_wish <= chance(read_percent);

  assign read = read_wish && (read_on_empty || !empty) && !(packer_like && read_valid);

  // scoreboard
  logic [71:0] expected [$];
  int          errors = 0;
  string       first_error = "";
  int unsigned accepted = 0, dropped = 0;
  bit          drop_expected = 1'b0, read_expected = 1'b0;

  task automatic fail(input string text);
    if (errors == 0) first_error = text;
    errors++;
  endtask

  always @(posedge engine_clk) begin
    if (trace_dropped !== drop_expected) fail($sformatf("trace_dropped %b, expected %b", trace_dropped, drop_expected));
    if (trace_dropped) dropped++;
    drop_expected = trace_valid && dut.write_rst_n && dut.full;
    if (trace_valid && dut.write_rst_n && !dut.full) begin
      expected.push_back({4'h0, trace_record});
      accepted++;
    end
  end

  always @(posedge host_clk) begin
    if (read_valid !== read_expected) fail($sformatf("read_valid %b, expected %b", read_valid, read_expected));
    if (read_valid) begin
      if (expected.size() == 0)
        fail($sformatf("record %0d out, none expected", read_data[67:36]));
      else begin
        if (read_data !== expected[0])
          fail($sformatf("record %0d out, expected %0d", read_data[67:36], expected[0][67:36]));
        void'(expected.pop_front());
      end
    end
    read_expected = read && !empty;
  end

  // Every record accepted before a reset is lost with it.
  always @(negedge host_rst_n or negedge engine_rst_n) begin
    expected.delete();
    drop_expected = 1'b0;
    read_expected = 1'b0;
    #1;
    if (!empty || read_valid) fail("empty or read_valid wrong in reset");
  end

  // test steps
  task automatic host_cycles(input int count);
    repeat (count) @(posedge host_clk);
  endtask

  task automatic reset_both(input int host_length, input int engine_length);
    #(next_random() % 8_000);
    host_rst_n   = 1'b0;
    engine_rst_n = 1'b0;
    fork
      begin host_cycles(host_length); #(next_random() % 8_000) host_rst_n = 1'b1; end
      begin host_cycles(engine_length); #(next_random() % 8_000) engine_rst_n = 1'b1; end
    join
  endtask

  task automatic reset_host(input int length);
    #(next_random() % 8_000);
    host_rst_n = 1'b0;
    host_cycles(length);
    #(next_random() % 8_000) host_rst_n = 1'b1;
  endtask

  // stop writing and read everything left
  task automatic drain();
    int waited;
    write_percent = 0;
    read_percent  = 100;
    read_on_empty = 1'b0;
    host_cycles(20);
    waited = 0;
    while ((expected.size() != 0 || !empty) && waited < DRAIN_CYCLES) begin
      host_cycles(1);
      waited++;
    end
    host_cycles(20);
    if (expected.size() != 0) fail($sformatf("%0d records never came out", expected.size()));
    if (!empty) fail("not empty after the drain");
  endtask

  // tests
  int passed = 0, failed = 0;

  task automatic start(input int unsigned seed);
    random_state  = seed * 2_654_435_761 + 1;
    write_percent = 0;
    read_percent  = 0;
    packer_like   = 1'b1;
    read_on_empty = 1'b0;
    reset_both(10, 10);
    host_cycles(10);
    errors   = 0;
    accepted = 0;
    dropped  = 0;
  endtask

  task automatic finish(input string name, input int unsigned seed, input bit drops_allowed);
    drain();
    if (!drops_allowed && dropped != 0) fail($sformatf("%0d records dropped at full rate", dropped));
    if (errors == 0) begin
      passed++;
      $display("PASS %s seed %0d: %0d records, %0d dropped", name, seed, accepted, dropped);
    end else begin
      failed++;
      $display("FAIL %s seed %0d: %s (%0d errors)", name, seed, first_error, errors);
    end
  endtask

  // one record per engine cycle, read at the packer's top rate and below it
  task automatic full_rate(input int unsigned seed);
    start(seed);
    write_percent = 100;
    read_percent  = 100;
    host_cycles(30_000);
    read_percent  = 75;
    host_cycles(30_000);
    finish("full_rate", seed, 0);
  endtask

  task automatic random_pacing(input int unsigned seed);
    start(seed);
    packer_like   = 1'b0;
    read_on_empty = 1'b1;
    repeat (40) begin
      write_percent = int'(next_random() % 101);
      read_percent  = chance(50) ? int'(next_random() % 101) : int'(next_random() % 21);
      host_cycles(int'(next_random() % 3_000));
    end
    finish("random_pacing", seed, 1);
  endtask

  // Stall the reader until the FIFO drops, then read one record every cycle.
  // Once reads have started the buffer must keep up with them.
  task automatic fill_and_burst(input int unsigned seed);
    int gaps;
    start(seed);
    write_percent = 100;
    wait (dropped != 0);
    if (accepted < DEPTH) fail($sformatf("dropped after %0d records", accepted));
    packer_like  = 1'b0;
    read_percent = 100;
    host_cycles(2);
    gaps = 0;
    while (expected.size() > 16) begin
      host_cycles(1);
      if (empty) gaps++;
    end
    if (gaps != 0) fail($sformatf("empty in %0d cycles of a backlog", gaps));
    finish("fill_and_burst", seed, 1);
  endtask

  task automatic host_resets(input int unsigned seed);
    start(seed);
    packer_like = 1'b0;
    repeat (12) begin
      write_percent = int'(next_random() % 101);
      read_percent  = int'(next_random() % 101);
      host_cycles(int'(next_random() % 4_000));
      reset_host(1 + int'(next_random() % 40));
    end
    host_cycles(500);
    finish("host_resets", seed, 1);
  endtask

  // The engine side is only reset together with the host side, as on power-on,
  // and the two releases come in either order.
  task automatic engine_resets(input int unsigned seed);
    start(seed);
    repeat (12) begin
      write_percent = int'(next_random() % 101);
      read_percent  = int'(next_random() % 101);
      host_cycles(int'(next_random() % 4_000));
      reset_both(1 + int'(next_random() % 40), 1 + int'(next_random() % 40));
    end
    host_cycles(500);
    finish("engine_resets", seed, 1);
  endtask

  int unsigned seeds;

  initial begin
    if (!$value$plusargs("seeds=%d", seeds)) seeds = 3;
    for (int unsigned seed = 1; seed <= seeds; seed++) begin
      full_rate(seed);
      random_pacing(seed);
      fill_and_burst(seed);
      host_resets(seed);
      engine_resets(seed);
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // A hung test never reaches its verdict, so the run ends without the closing line.
  initial begin
    #(64'd4_000_000_000 * seeds);
    $display("FAIL timeout");
    $fatal(1, "timeout");
  end

endmodule
