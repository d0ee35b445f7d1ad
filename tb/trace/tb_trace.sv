// Trace store testbench: records at full rate, every word read back checked
`timescale 1ns / 1ps
module tb_trace;

  // clocks, the engine clock a little fast
  logic host_clk = 1'b0, host_clk_90 = 1'b0, engine_clk = 1'b0;

  // With +host_ppm the host clock runs off by that many ppm and wanders by
  // 5 ppm more, so its edges slide against every fixed delay of the SDRAM model.
  real host_ppm = 0.0;

  initial begin
    if ($value$plusargs("host_ppm=%f", host_ppm)) begin
      automatic real next = 4.0;
      forever begin
        #(next - $realtime);
        host_clk = !host_clk;
        next += 4.0 / (1.0 + 1.0e-6 * (host_ppm + 5.0 * $sin(6.2832 * $realtime / 20_000.0)));
      end
    end else begin
      forever #4.0 host_clk = !host_clk;
    end
  end

  always @(host_clk) host_clk_90 <= #2.0 host_clk;
  always #13.333 engine_clk = !engine_clk;

  // resets
  logic host_arst_n = 1'b0, engine_arst_n = 1'b0;
  logic host_rst_n, engine_rst_n;

  awg_reset_sync host_reset   (.clk(host_clk),   .arst_n(host_arst_n),   .rst_n(host_rst_n));
  awg_reset_sync engine_reset (.clk(engine_clk), .arst_n(engine_arst_n), .rst_n(engine_rst_n));

  // Records come from a hash of a seed and the record index, so any word of a
  // capture can be worked out again without keeping the records.
  function automatic logic [63:0] mix(logic [63:0] x);
    x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
    return x ^ (x >> 31);
  endfunction

  // Jump and loop-back never mark one row together, so tag bits 1 and 2 are
  // never both set, as in the engine.
  function automatic logic [67:0] record_of(longint seed, longint index);
    logic [63:0] samples = mix(64'(seed) * 64'h9E37_79B9_7F4A_7C15 + 64'(index));
    logic [3:0]  tag = mix(samples)[3:0];
    if (tag[1] && tag[2]) tag[2] = 1'b0;
    return {tag, samples};
  endfunction

  logic        source_on = 1'b0;
  longint      source_seed = 0;
  longint      source_index = 0;
  logic        trace_valid = 1'b0;
  logic [67:0] trace_record = '0;

  always @(posedge engine_clk) begin
    trace_valid <= source_on;
    if (source_on) begin
      trace_record <= record_of(source_seed, source_index);
      source_index <= source_index + 1;
    end
  end

  // design
  logic        trace_read, trace_empty, trace_dropped;
  logic [71:0] trace_data;

  // The FIFO's write side also takes the host reset here. A host reset of its
  // read pointer alone leaves the old entries behind it, which a capture
  // started right after the reset would take as records.
  logic fifo_host_rst_n, fifo_engine_rst_n;

  awg_reset_sync fifo_reset (.clk(engine_clk), .arst_n(host_rst_n), .rst_n(fifo_host_rst_n));

  assign fifo_engine_rst_n = engine_rst_n && fifo_host_rst_n;

  awg_trace_fifo fifo (
    .engine_clk, .engine_rst_n(fifo_engine_rst_n), .trace_valid, .trace_record, .trace_dropped,
    .host_clk, .host_rst_n, .read(trace_read),
    .read_valid(), .read_data(trace_data), .empty(trace_empty)
  );

  logic        readback_request = 1'b0;
  logic [15:0] readback_packet = '0;
  logic        readback_ready, readback_valid, readback_last, readback_refused;
  logic [31:0] readback_data;
  logic        capture_start = 1'b0, capture_stop = 1'b0;
  logic        capture_running, capture_full;
  logic [23:0] capture_packets;

  logic        cke, cs_n, ras_n, cas_n, we_n, dq_oe;
  logic [1:0]  ba;
  logic [12:0] a;
  logic [3:0]  dqm;
  logic [31:0] dq_out, dq_in;

  awg_trace dut (
    .clk(host_clk), .rst_n(host_rst_n),
    .trace_read, .trace_data, .trace_empty,
    .readback_request, .readback_packet, .readback_ready, .readback_valid,
    .readback_data, .readback_last, .readback_refused,
    .capture_start, .capture_stop, .capture_running, .capture_full, .capture_packets,
    .sdram_cke(cke), .sdram_cs_n(cs_n), .sdram_ras_n(ras_n), .sdram_cas_n(cas_n), .sdram_we_n(we_n),
    .sdram_ba(ba), .sdram_a(a), .sdram_dqm(dqm), .sdram_dq_out(dq_out), .sdram_dq_oe(dq_oe), .sdram_dq_in(dq_in)
  );

  wire        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire [1:0]  sdram_ba;
  wire [12:0] sdram_a;
  wire [3:0]  sdram_dqm;
  wire [31:0] sdram_dq;

  awg_sdram_pins pins (
    .host_clk, .host_clk_90,
    .cke, .cs_n, .ras_n, .cas_n, .we_n, .ba, .a, .dqm, .dq_out, .dq_oe, .dq_in,
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq
  );

  sdram_model sdram (
    .clk(sdram_clk), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n), .cas_n(sdram_cas_n),
    .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a), .dqm(sdram_dqm), .dq(sdram_dq),
    .controller_drives(pins.drive)
  );

  // failures
  int  failures = 0;
  string test_name = "smoke";

  function automatic void fail(string message);
    failures++;
    if (failures <= 20) $display("ERROR at %.1f ns: %s", $realtime, message);
  endfunction

  // watch the FIFO, the write buffer and the outputs
  int max_buffer_level = 0;

  always @(posedge host_clk) begin
    if (int'(dut.controller.buffer_level) > max_buffer_level) max_buffer_level = int'(dut.controller.buffer_level);
    if (!host_rst_n && (readback_ready || readback_valid || capture_running))
      fail("host port outputs active in reset");
  end

  always @(posedge engine_clk)
    if (trace_dropped) fail("trace FIFO overflow");

  // host side, acting 1 ns after each host clock edge
  task automatic tick(int cycles = 1);
    repeat (cycles) begin
      @(posedge host_clk);
      #1.0;
    end
  endtask

  // returns in the first cycle after the synchronized reset ends
  task automatic reset_host(int cycles);
    host_arst_n = 1'b0;
    tick(cycles);
    host_arst_n = 1'b1;
    while (!host_rst_n) tick();
  endtask

  task automatic wait_ready(int limit_us);
    int waited = 0;
    while (!readback_ready) begin
      tick();
      waited++;
      if (waited > limit_us * 125) begin
        fail("readback never ready");
        finish();
      end
    end
  endtask

  // expected stream, ones past the last record
  function automatic logic [67:0] stored_record(longint seed, longint records, longint index);
    return index < records ? record_of(seed, index) : '1;
  endfunction

  function automatic logic [31:0] expected_word(longint seed, longint records, longint word);
    longint       first = word * 32 / 68;
    logic [7:0]   offset = 8'(word * 32 - first * 68);
    logic [135:0] pair = {stored_record(seed, records, first + 1), stored_record(seed, records, first)};
    return pair[offset +: 32];
  endfunction

  function automatic longint packets_for(longint records);
    longint words = (records * 68 + 31) / 32;
    return (words + 255) / 256;
  endfunction

  longint read_words = 0;
  logic [31:0] packet_words [256];

  // one packet, or a refusal
  task automatic read_packet(int packet, output logic refused);
    int count = 0;
    int waited = 0;
    wait_ready(100);
    readback_request = 1'b1;
    readback_packet  = 16'(packet);
    tick();
    readback_request = 1'b0;
    refused = 1'b0;
    forever begin
      if (readback_valid) begin
        if (readback_refused) begin
          refused = 1'b1;
          if (!readback_last || count != 0) fail($sformatf("packet %0d: refusal not alone", packet));
          break;
        end
        if (count < 256) packet_words[count] = readback_data;
        count++;
        if (readback_last) break;
      end
      tick();
      waited++;
      if (waited > 100_000) begin
        fail($sformatf("packet %0d: no last word", packet));
        break;
      end
    end
    tick();
    if (!refused && count != 256) fail($sformatf("packet %0d: %0d words", packet, count));
    if (!refused) read_words += 256;
  endtask

  task automatic check_packet(int packet, longint seed, longint records);
    logic refused;
    int   wrong = 0;
    read_packet(packet, refused);
    if (refused) begin
      fail($sformatf("packet %0d refused", packet));
      return;
    end
    for (int i = 0; i < 256; i++) begin
      logic [31:0] expected = expected_word(seed, records, longint'(packet) * 256 + longint'(i));
      if (packet_words[i] !== expected) begin
        wrong++;
        if (wrong <= 4)
          fail($sformatf("packet %0d word %0d: read %h, sent %h", packet, i, packet_words[i], expected));
      end
    end
  endtask

  task automatic expect_refusal(int packet);
    logic refused;
    read_packet(packet, refused);
    if (!refused) fail($sformatf("packet %0d not refused while capture runs", packet));
  endtask

  // capture control
  task automatic pulse_start();
    capture_start = 1'b1;
    tick();
    capture_start = 1'b0;
  endtask

  task automatic pulse_stop();
    capture_stop = 1'b1;
    tick();
    capture_stop = 1'b0;
  endtask

  task automatic source_start(longint seed);
    @(negedge engine_clk);
    source_seed  = seed;
    source_index = 0;
    source_on    = 1'b1;
    tick();
  endtask

  task automatic source_stop();
    @(negedge engine_clk);
    source_on = 1'b0;
    tick(8);
  endtask

  task automatic wait_stopped();
    int waited = 0;
    while (capture_running) begin
      tick();
      waited++;
      if (waited > 200_000) begin
        fail("capture does not stop");
        break;
      end
    end
  endtask

  // stops the source at the falling edge after record count - 1 went out
  task automatic send_records(longint count);
    while (source_index < count) @(negedge engine_clk);
    source_on = 1'b0;
    tick(8);
  endtask

  // A capture of exactly the given count of records, read back whole.
  task automatic capture_exact(longint seed, longint records);
    longint packets = packets_for(records);
    pulse_start();
    if (records > 0) begin
      source_start(seed);
      send_records(records);
    end
    tick(40);
    pulse_stop();
    wait_stopped();
    if (capture_packets != 24'(packets))
      fail($sformatf("%0d records: %0d packets completed, expected %0d", records, capture_packets, packets));
    for (int p = 0; p < int'(packets); p++) check_packet(p, seed, records);
  endtask

  // bus use over a window
  longint window_start_cycle, window_writes, window_reads, window_refreshes;
  longint host_cycles = 0;

  always @(posedge host_clk) host_cycles++;

  task automatic window_open();
    window_start_cycle = host_cycles;
    window_writes      = sdram.count_write;
    window_reads       = sdram.count_read;
    window_refreshes   = sdram.count_refresh;
  endtask

  task automatic window_close(longint records);
    longint cycles = host_cycles - window_start_cycle;
    real    seconds = cycles * 8.0e-9;
    real    writes = real'(sdram.count_write - window_writes) * 8.0;
    real    reads = real'(sdram.count_read - window_reads) * 8.0;
    $display("bandwidth: %0d records in %.3f ms, capture %.3f Gb/s", records, seconds * 1.0e3,
             real'(records) * 68.0 / seconds / 1.0e9);
    $display("bandwidth: bus cycles %0d, write data %.2f%% (%.3f Gb/s), read data %.2f%% (%.3f Gb/s), %0d refreshes",
             cycles, 100.0 * writes / real'(cycles), writes * 32.0 / seconds / 1.0e9,
             100.0 * reads / real'(cycles), reads * 32.0 / seconds / 1.0e9, sdram.count_refresh - window_refreshes);
    $display("bandwidth: write buffer peak %0d words", max_buffer_level);
  endtask

  // Capture at full rate for the given packets while a reader follows the
  // writer, with a refused request now and then.
  task automatic capture_with_readback(longint seed, int packets, int refusal_every);
    longint records = longint'(packets) * 256 * 32 / 68;
    int     next = 0;
    logic   done = 1'b0;
    pulse_start();
    source_start(seed);
    window_open();
    fork
      begin
        send_records(records);
        window_close(records);
        tick(40);
        pulse_stop();
        wait_stopped();
        done = 1'b1;
      end
      begin
        while (!done || next < int'(capture_packets)) begin
          if (next < int'(capture_packets)) begin
            check_packet(next, seed, done ? records : 64'h7FFF_FFFF_FFFF);
            next++;
            if (refusal_every != 0 && next % refusal_every == 0 && capture_running
                && int'(capture_packets) + 2 < packets)
              expect_refusal(int'(capture_packets) + 2);
          end else begin
            tick();
          end
        end
      end
    join
    if (capture_packets != 24'(packets_for(records)))
      fail($sformatf("%0d packets completed, expected %0d", capture_packets, packets_for(records)));
    $display("readback: %0d packets read during and after capture", next);
  endtask

  // tests
  task automatic test_smoke();
    capture_with_readback(1, 40, 7);
  endtask

  task automatic test_full_rate();
    capture_with_readback(2, 3000, 50);
  endtask

  task automatic test_stop_cases();
    longint counts [9] = '{0, 1, 7, 8, 9, 2047, 2048, 2049, 361};
    foreach (counts[i]) capture_exact(100 + longint'(i), counts[i]);
  endtask

  // The loader writes the enable before the start and clears it after the
  // stop, so records arrive before the start and after the stop.
  task automatic test_loader_order();
    longint      before_stop, stored;
    logic [31:0] stream [];
    source_start(7);
    tick(50);
    pulse_start();
    tick(4000);
    before_stop = source_index;
    pulse_stop();
    tick(60);
    source_stop();
    wait_stopped();

    // the stored stream ends at the first record of one bits
    stream = new[int'(capture_packets) * 256];
    for (int p = 0; p < int'(capture_packets); p++) begin
      logic refused;
      read_packet(p, refused);
      if (refused) fail($sformatf("packet %0d refused after the stop", p));
      for (int i = 0; i < 256; i++) stream[p * 256 + i] = packet_words[i];
    end
    stored = 0;
    while ((stored + 1) * 68 <= longint'(stream.size()) * 32) begin
      longint       first = stored * 68 / 32;
      logic [95:0]  words = {stream[first + 2 < longint'(stream.size()) ? first + 2 : first], stream[first + 1], stream[first]};
      logic [67:0]  record = 68'(words >> (stored * 68 - first * 32));
      if (record == '1) break;
      stored++;
    end
    if (stored < before_stop || stored > source_index)
      fail($sformatf("%0d records stored, %0d sent before the stop, %0d in all", stored, before_stop, source_index));
    for (int p = 0; p < int'(capture_packets); p++) check_packet(p, 7, stored);
    $display("loader order: %0d records before the stop, %0d stored, %0d sent", before_stop, stored, source_index);
  endtask

  // A start during a packet read lets the packet finish with the old data.
  task automatic test_start_during_read();
    logic refused;
    int   count = 0;
    capture_exact(11, 12000);
    wait_ready(100);
    readback_request = 1'b1;
    readback_packet  = 16'd5;
    tick();
    readback_request = 1'b0;
    while (count < 256) begin
      if (readback_valid) begin
        packet_words[count] = readback_data;
        if (count == 20) begin
          capture_start = 1'b1;
          source_seed = 12;
          source_index = 0;
          source_on = 1'b1;
        end
        count++;
      end
      tick();
      capture_start = 1'b0;
    end
    for (int i = 0; i < 256; i++)
      if (packet_words[i] !== expected_word(11, 12000, longint'(5 * 256) + longint'(i)))
        fail($sformatf("packet 5 word %0d changed by the new capture", i));
    while (capture_packets < 24'd8) tick();
    for (int p = 0; p < 8; p++) check_packet(p, 12, 64'h7FFF_FFFF_FFFF);
    source_stop();
    pulse_stop();
    wait_stopped();
    read_packet(0, refused);
    if (refused) fail("packet 0 refused after the stop");
  endtask

  // Host reset in mid-traffic, then a request and a start in the first cycle
  // they are taken.
  task automatic test_host_reset();
    int kept;
    logic refused;
    pulse_start();
    source_start(21);
    fork
      begin
        tick(20_000);
      end
      begin
        for (int p = 0; p < 10; p++) begin
          while (capture_packets <= 24'(p)) tick();
          check_packet(p, 21, 64'h7FFF_FFFF_FFFF);
        end
      end
    join
    kept = int'(capture_packets);
    readback_request = 1'b1;
    readback_packet  = 16'd1;
    tick();
    readback_request = 1'b0;
    tick(3);
    source_on = 1'b0;
    reset_host(12);
    if (capture_running || capture_packets != 0) fail("capture state survived the host reset");

    // first cycle after the reset: a start, held until the SDRAM is ready
    capture_start = 1'b1;
    tick();
    capture_start = 1'b0;
    if (readback_ready) fail("readback ready before the SDRAM is set up");
    while (!readback_ready) tick();
    // the running flag leaves the controller through a register
    tick(2);
    if (!capture_running) fail("start in the first cycle after reset was lost");
    pulse_stop();
    wait_stopped();
    tick(100);

    // request in the first ready cycle: packets written before the reset survive
    for (int p = 0; p < kept - 1; p++) check_packet(p, 21, 64'h7FFF_FFFF_FFFF);

    capture_exact(22, 3000);
    read_packet(0, refused);
    if (refused) fail("packet 0 refused after the stop");
  endtask

  // Every packet of the memory, until capture stops by itself.
  task automatic test_fill_memory();
    longint records = 64'd65536 * 256 * 32 / 68 + 1;
    pulse_start();
    source_start(31);
    window_open();
    fork
      begin
        while (!capture_full) tick();
        window_close(source_index);
      end
      begin
        int p = 0;
        while (!capture_full) begin
          if (int'(capture_packets) > p) begin
            check_packet(p, 31, 64'h7FFF_FFFF_FFFF);
            p += 4093;
          end else tick(100);
        end
      end
    join
    source_stop();
    tick(100);
    if (capture_running) fail("capture still running when full");
    if (capture_packets != 24'd65536) fail($sformatf("%0d packets when full", capture_packets));
    pulse_stop();
    check_packet(0, 31, records);
    check_packet(65535, 31, records);
    pulse_start();
    // the running flag leaves the controller through a register
    tick();
    if (capture_full || !capture_running) fail("restart after full");
    pulse_stop();
    wait_stopped();
  endtask

  task automatic finish();
    if (sdram.errors != 0) fail($sformatf("%0d SDRAM timing or protocol errors", sdram.errors));
    $display("%s %s: %0d words read back, %0d SDRAM commands checked", failures == 0 ? "PASS" : "FAIL",
             test_name, read_words, sdram.count_active + sdram.count_read + sdram.count_write + sdram.count_refresh);
    $finish;
  endtask

  // With +break=NAME one lookahead register of the controller is held at a
  // wrong value, which the controller's own checks must report.
  string broken = "";

  initial begin
    if ($value$plusargs("break=%s", broken))
      case (broken)
        "refresh_quiet":  force dut.controller.refresh_quiet = 1'b1;
        "start_transfer": force dut.controller.start_transfer[8] = 1'b1;
        "issue_column":   force dut.controller.issue_column = 1'b0;
        default:          fail($sformatf("unknown register %s", broken));
      endcase
  end

  // progress on long runs
  initial
    if ($test$plusargs("progress"))
      forever begin
        #100_000;
        $display("progress %.3f ms: %0d packets, %0d words read", $realtime / 1.0e6, capture_packets, read_words);
      end

  // test chosen with +test=NAME, ending in one PASS or FAIL line
  initial begin
    void'($value$plusargs("test=%s", test_name));
    tick(10);
    host_arst_n   = 1'b1;
    engine_arst_n = 1'b1;
    tick(2);
    wait_ready(300);

    case (test_name)
      "smoke":            test_smoke();
      "full_rate":        test_full_rate();
      "stop_cases":       test_stop_cases();
      "loader_order":     test_loader_order();
      "start_during_read": test_start_during_read();
      "host_reset":       test_host_reset();
      "fill_memory":      test_fill_memory();
      default:            fail($sformatf("unknown test %s", test_name));
    endcase

    tick(200);
    finish();
  end

endmodule
