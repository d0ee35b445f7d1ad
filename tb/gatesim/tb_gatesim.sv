// Smoke test of the synthesized top. The bench powers the netlist up, waits for
// the ports to lock on the reference, loads one case over the host port as UDP
// commands on the RGMII pins, triggers it and compares both DAC ports with the
// model's expectation. Only the time base and port clock are read inside the
// netlist, because the trigger and the samples are placed by time base.
`timescale 1ps / 1ps

module tb_gatesim;

  // Port cycles from the time base at the pins' bit time 0 back to the
  // sample's own time: bridge read 2, gearbox register 1, ODDRX2F 1.
  localparam int OUTPUT_DELAY = 4;

  localparam logic [63:0] IDENTITY         = 64'h5741_4C44_0001_0000;
  localparam logic [19:0] IDENTITY_ADDRESS = {2'd0, 2'd3, 8'd0, 8'd0};

  // Pins
  logic        ref_clk_p = 1'b0;
  logic        trig_p = 1'b0;
  logic [1:0]  readout_state_p = 2'b00;
  logic        readout_strobe_p = 1'b0;
  logic        osc_25m = 1'b0;
  logic        rgmii_rxc = 1'b0;
  logic        rgmii_rx_ctl = 1'b0;
  logic [3:0]  rgmii_rxd = '0;
  logic        rst_n = 1'b0;
  logic [7:0]  dac_a_d_p, dac_b_d_p;
  logic        dac_a_clk_p, dac_a_frame_p, dac_b_clk_p, dac_b_frame_p;
  logic        rgmii_txc, rgmii_tx_ctl, mdc, phy_rst_n;
  logic [3:0]  rgmii_txd, led;
  wire         mdio;
  logic        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0]  sdram_ba;
  logic [12:0] sdram_a;
  logic [3:0]  sdram_dqm;
  wire  [31:0] sdram_dq;

  awg_top dut (.*);

  // Results
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else failed++;
    $display("%s %s at %0.1f us", condition ? "PASS" : "FAIL", what, $realtime / 1.0e6);
  endtask

  // Clocks, drawn from +seed as in the top-level bench
  `include "../common/bench_clocks.svh"

  // DAC receivers
  dac_receiver receiver_a (.data(dac_a_d_p), .frame(dac_a_frame_p), .clock(dac_a_clk_p),
                           .time_base(dut.time_base), .reference_cycles, .reference_edge);
  dac_receiver receiver_b (.data(dac_b_d_p), .frame(dac_b_frame_p), .clock(dac_b_clk_p),
                           .time_base(dut.time_base), .reference_cycles, .reference_edge);

  // Host, network and PHY on the RGMII pins
  `include "../common/host_link.svh"

  // The engine answers busy until it leaves hold, so the host polls first
  task automatic wait_engine_ready(output bit ok);
    reply_t response;
    bit answered;
    ok = 1'b0;
    for (int k = 0; k < 200 && !ok; k++) begin
      transact(COMMAND_READ, access(IDENTITY_ADDRESS, 1), response, answered);
      ok = answered && response.status == CODE_OK && response.payload.size() >= 16
           && field64(response.payload, 8) == IDENTITY;
      if (!ok) #2.0e6;
    end
    check(ok, "identity read over the host port once the engine runs");
  endtask

  // Case files
  logic [19:0] load_address [$];
  logic [63:0] load_data [$];
  longint      load_triggers [$];
  longint      load_end;
  logic [63:0] expected [$];
  longint      expect_first;

  task automatic read_load(input string path, output bit ok);
    int file;
    string line;
    logic [19:0] address;
    logic [63:0] data;
    longint value;
    ok = 1'b1;
    load_end = -1;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("ERROR cannot open %s", path);
      ok = 1'b0;
      return;
    end
    while ($fgets(line, file) > 0) begin
      if (line.len() < 2) continue;
      if (line[0] == "W" && $sscanf(line, "W %h %h", address, data) == 2) begin
        load_address.push_back(address);
        load_data.push_back(data);
      end else if (line[0] == "T" && $sscanf(line, "T %d", value) == 1) begin
        load_triggers.push_back(value);
      end else if (line[0] == "E" && $sscanf(line, "E %d", value) == 1) begin
        load_end = value;
      end else begin
        $display("ERROR unsupported line in %s: %s", path, line);
        ok = 1'b0;
      end
    end
    $fclose(file);
    if (load_end < 0) ok = 1'b0;
  endtask

  task automatic read_expect(input string path, output bit ok);
    int file;
    string line;
    longint time_value;
    logic [15:0] codes [4];
    ok = 1'b1;
    expect_first = -1;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("ERROR cannot open %s", path);
      ok = 1'b0;
      return;
    end
    while ($fgets(line, file) > 0) begin
      if (line.len() < 2) continue;
      if ($sscanf(line, "%d %h %h %h %h", time_value, codes[0], codes[1], codes[2], codes[3]) != 5) begin
        $display("ERROR unparsed line in %s: %s", path, line);
        ok = 1'b0;
        continue;
      end
      if (expect_first < 0) expect_first = time_value;
      if (time_value != expect_first + expected.size()) ok = 1'b0;
      expected.push_back({codes[3], codes[2], codes[1], codes[0]});
    end
    $fclose(file);
    if (expected.size() == 0) ok = 1'b0;
  endtask

  // Set-up writes, consecutive addresses batched into one command
  task automatic load_case(output bit ok);
    reply_t response;
    bit answered;
    int first, count, commands, refused;
    octets_t body;
    first = 0;
    commands = 0;
    refused = 0;
    while (first < load_address.size()) begin
      count = 1;
      while (first + count < load_address.size() && count < WORDS_PER_COMMAND
             && load_address[first + count] == load_address[first] + 20'(count))
        count++;
      body = access(load_address[first], count);
      for (int k = 0; k < count; k++) put(body, load_data[first + k], 8);
      transact(COMMAND_WRITE, body, response, answered);
      if (!answered || response.status != CODE_OK) begin
        refused++;
        $display("write of %0d words at %05h: %s, status %0d", count, load_address[first],
                 answered ? "answered" : "no answer", response.status);
      end
      commands++;
      first += count;
    end
    ok = refused == 0;
    check(ok, $sformatf("%0d set-up writes in %0d commands, %0d not ok", load_address.size(), commands, refused));
  endtask

  // Port A time base extended past its 16 bits, and the trigger pin
  longint      time_a = 0;
  logic [15:0] time_a_last = '0;
  longint      trigger_times [$];
  int unsigned triggers_driven = 0;
  int unsigned triggers_missed = 0;

  always @(negedge dut.port_clk) begin
    time_a = time_a + longint'(16'(dut.time_base - time_a_last));
    time_a_last = dut.time_base;
    while (trigger_times.size() > 0 && trigger_times[0] < time_a) begin
      triggers_missed++;
      void'(trigger_times.pop_front());
    end
    if (trigger_times.size() > 0 && trigger_times[0] == time_a) begin
      triggers_driven++;
      void'(trigger_times.pop_front());
      #700 trig_p = 1'b1;
    end else begin
      #700 trig_p = 1'b0;
    end
  end

  // Scoreboard. Port p compares its two codes with channels 2p and 2p + 1 of
  // the expectation, by the time that its own time base gives each sample.
  bit          comparing = 1'b0;
  logic [15:0] case_base = '0;
  int          compared [2] = '{0, 0};
  int          mismatches [2] = '{0, 0};
  int          gaps [2] = '{0, 0};
  bit          started [2] = '{0, 0};
  bit          finished [2] = '{0, 0};
  logic [15:0] previous_label [2];

  task automatic score(input int p, input logic [15:0] label, input logic [15:0] low, input logic [15:0] high);
    logic [15:0] want_low, want_high;
    int index;
    if (!comparing || finished[p]) return;
    index = int'(16'(label - 16'(OUTPUT_DELAY) - case_base - 16'(expect_first)));
    if (!started[p]) begin
      if (index != 0) return;
      started[p] = 1'b1;
    end else if (label != previous_label[p] + 16'd1) begin
      gaps[p]++;
    end
    previous_label[p] = label;
    if (index >= expected.size()) begin
      finished[p] = 1'b1;
      return;
    end
    want_low = expected[index][32 * p +: 16];
    want_high = expected[index][32 * p + 16 +: 16];
    compared[p]++;
    if (low !== want_low || high !== want_high) begin
      mismatches[p]++;
      if (mismatches[p] <= 8)
        $display("MISMATCH port %s time %0d: channels %0d, %0d are %04h %04h, expected %04h %04h",
                 p ? "B" : "A", expect_first + index, 2 * p, 2 * p + 1, low, high, want_low, want_high);
    end
  endtask

  always @(receiver_a.cycles) score(0, receiver_a.label, receiver_a.low_code, receiver_a.high_code);
  always @(receiver_b.cycles) score(1, receiver_b.label, receiver_b.low_code, receiver_b.high_code);

  int unsigned framing_mark [2];

  // Sequence
  initial begin
    string load_path, expect_path;
    bit ok, load_ok, expect_ok;
    longint base;
    realtime start;

    if (!$value$plusargs("load=%s", load_path)) load_path = "";
    if (!$value$plusargs("expect=%s", expect_path)) expect_path = "";
    read_load(load_path, load_ok);
    check(load_ok, {"read ", load_path});
    read_expect(expect_path, expect_ok);
    check(expect_ok, {"read ", expect_path});

    // power-up and lock
    if (load_ok && expect_ok) begin
      #2.0e6 rst_n = 1'b1;
      start = $realtime;
      while ($realtime - start < 400.0e6 && led[0] !== 1'b1) #100000;
      ok = led[0] === 1'b1;
      check(ok, "ports on the reference after power-up");
      framing_mark = '{receiver_a.framing_errors, receiver_b.framing_errors};
    end else
      ok = 1'b0;

    if (ok) begin
      learn_session(ok);
      check(ok, $sformatf("ping answered, session %0d, next number %0d", host_session, host_next));
    end
    if (ok) wait_engine_ready(ok);
    if (ok) load_case(ok);

    // Case time 0 goes to a multiple of 4 well ahead of port A's time base
    if (ok) begin
      base = time_a + 512;
      base = base - (base % 4);
      case_base = 16'(base);
      comparing = 1'b1;
      foreach (load_triggers[k]) trigger_times.push_back(base + load_triggers[k]);
      while (time_a < base + load_end + 64) #100000;
      comparing = 1'b0;
      check(started[0] && started[1], "both ports reached the first expected sample");
      check(compared[0] == expected.size() && compared[1] == expected.size(),
            $sformatf("every sample compared (%0d and %0d of %0d)", compared[0], compared[1], expected.size()));
      check(mismatches[0] == 0 && mismatches[1] == 0,
            $sformatf("samples match the model (%0d and %0d mismatches)", mismatches[0], mismatches[1]));
      check(gaps[0] == 0 && gaps[1] == 0, "no time base jumps at the pins");
      check(triggers_missed == 0 && triggers_driven == load_triggers.size(),
            $sformatf("every trigger driven on its time (%0d of %0d)", triggers_driven, load_triggers.size()));
      check(receiver_a.framing_errors == framing_mark[0] && receiver_b.framing_errors == framing_mark[1],
            $sformatf("no framing errors after lock (%0d, %0d)", receiver_a.framing_errors - framing_mark[0],
                      receiver_b.framing_errors - framing_mark[1]));
      check(receiver_a.unknown_bits == 0 && receiver_b.unknown_bits == 0, "no unknown bits at the DAC pins");
    end
    link_checks();

    $display("finished at %0.1f us, %0d passed, %0d failed", $realtime / 1.0e6, passed, failed);
    $finish;
  end

  // Watchdog
  initial begin
    realtime limit;
    if (!$value$plusargs("limit_us=%f", limit)) limit = 3000.0;
    #(limit * 1.0e6);
    check(1'b0, $sformatf("finished within %0.0f us", limit));
    $finish;
  end

endmodule
