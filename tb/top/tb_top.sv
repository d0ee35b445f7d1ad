// Self-checking testbench of the prototype top, driven through its pins
`include "../trace/sdram_model.sv"
`timescale 1ps / 1ps

// hierarchy of the top
`define PORT_CLK   dut.port_clk
`define TIME_BASE  dut.time_base
`define PORT_RESET dut.port_timing.reset_sync.rst_n

module tb_top;

  // Port cycles from the time base at the pins' bit time 0 back to the
  // sample's own time: bridge read 2, gearbox register 1, ODDRX2F 1.
  localparam int OUTPUT_DELAY = 4;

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
  int    passed = 0;
  int    failed = 0;
  string test_name;

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %s at %0t ps", what, $realtime);
    end
  endtask

  `include "../common/bench_clocks.svh"

  // DAC receivers
  dac_receiver receiver_a (.data(dac_a_d_p), .frame(dac_a_frame_p), .clock(dac_a_clk_p),
                           .time_base(`TIME_BASE), .reference_cycles, .reference_edge);
  dac_receiver receiver_b (.data(dac_b_d_p), .frame(dac_b_frame_p), .clock(dac_b_clk_p),
                           .time_base(`TIME_BASE), .reference_cycles, .reference_edge);

  // SDRAM on the trace store's pins
  sdram_model sdram (
    .clk(sdram_clk), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n), .cas_n(sdram_cas_n),
    .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a), .dqm(sdram_dqm), .dq(sdram_dq),
    .controller_drives(dut.trace_pins.drive)
  );

  // Divider slips and synchronizations, for the run logs
  int unsigned divider_slips = 0;
  int unsigned synchronizations = 0;

  always @(posedge dut.clock_unit.align) divider_slips++;
  always @(posedge dut.clock_unit.edge_stop) synchronizations++;

  // Host clock period watch
  realtime host_last = 0;
  realtime host_period_low = 1.0e9;
  realtime host_period_high = 0;

  always @(posedge dut.host_clk) begin
    if (host_last > 0) begin
      if ($realtime - host_last < host_period_low) host_period_low = $realtime - host_last;
      if ($realtime - host_last > host_period_high) host_period_high = $realtime - host_last;
    end
    host_last = $realtime;
  end

  task automatic host_period_clear();
    host_period_low = 1.0e9;
    host_period_high = 0;
  endtask

  // Host, network and PHY on the RGMII pins
  `include "../common/host_link.svh"

  // The port is in reset from the start until its first release
  initial link_reset_begin();
  always @(negedge dut.host_rst_n) link_reset_begin();
  always @(posedge dut.host_rst_n) link_reset_end();

  // Requests and responses at the bus crossing, counted where the host port
  // meets it. A host reset drops a request in flight.
  int unsigned bus_requests = 0;
  int unsigned bus_responses = 0;

  always @(posedge dut.host_clk) begin
    if (dut.bus_valid === 1'b1 && dut.bus_ready === 1'b1) bus_requests++;
    if (dut.bus_response === 1'b1) begin
      bus_responses++;
      if ($test$plusargs("bus_trace")) $display("%0t response %0d status %0d", $realtime, bus_responses, dut.bus_status);
    end
  end

  always @(negedge dut.host_rst_n) bus_requests = bus_responses;

  localparam logic [1:0] STATUS_OK   = 2'd0;
  localparam logic [1:0] STATUS_BUSY = 2'd1;

  function automatic logic [19:0] channel_register(input int channel, input int offset);
    return {2'(channel), 2'd0, 8'd0, 8'(offset)};
  endfunction

  function automatic logic [19:0] global_register(input int offset);
    return {2'd0, 2'd3, 8'd0, 8'(offset)};
  endfunction

  function automatic logic [19:0] wave_address(input int channel, input int word);
    return {2'(channel), 2'd2, 3'd0, 13'(word)};
  endfunction

  // One word written or read with one command over the host port. The
  // protocol's status comes back in bus_code and as the bus's two-bit status
  // (busy for refused-busy and engine-in-reset, 3 for engine-error).
  // answered is 0 when no answer came after every resend, or when a host
  // reset took the command, which sets bus_dropped. With now set the frame
  // goes out at once with the least gap and no network faults.
  bit          bus_dropped = 1'b0;
  logic [15:0] bus_code;
  int unsigned bus_commands = 0;

  task automatic bus_access(input bit write, input logic [19:0] address, input logic [63:0] data,
                            output logic [1:0] status, output logic [63:0] rdata, output bit answered,
                            input bit now = 1'b0);
    reply_t reply;
    octets_t body;
    int done;
    body = access(address, 1);
    if (write) put(body, data, 8);
    if ($test$plusargs("bus_trace")) $display("%0t command %0d %s %05h", $realtime, bus_commands, write ? "write" : "read", address);
    bus_commands++;
    transact(write ? COMMAND_WRITE : COMMAND_READ, body, reply, answered, 6, now);
    status = 2'bxx;
    rdata = 'x;
    bus_code = 16'hFFFF;
    if (!answered) begin
      if (dut.host_rst_n !== 1'b1 || model_in_reset) bus_dropped = 1'b1;
      return;
    end
    bus_code = reply.status;
    if (reply.status == CODE_BAD_SESSION || reply.status == CODE_BAD_SEQUENCE) begin
      bus_dropped = 1'b1;
      answered = 1'b0;
      return;
    end
    done = int'(field(reply.payload, 0, 2));
    check(reply.payload.size() == (write ? 8 : 8 + 8 * done) && done == (reply.status == CODE_OK ? 1 : 0),
          $sformatf("%s of %05h: count %0d and %0d payload bytes with status %0d", write ? "write" : "read", address,
                    done, reply.payload.size(), reply.status));
    case (reply.status)
      CODE_OK:              status = 2'd0;
      CODE_BUSY:            status = 2'd1;
      CODE_ENGINE_IN_RESET: status = 2'd1;
      CODE_BAD_ADDRESS:     status = 2'd2;
      CODE_ENGINE_ERROR:    status = 2'd3;
      default: check(1'b0, $sformatf("status %0d for a one-word access to %05h", reply.status, address));
    endcase
    rdata = write || done == 0 ? 64'd0 : field64(reply.payload, 8);
  endtask

  task automatic bus_write(input logic [19:0] address, input logic [63:0] data, output logic [1:0] status);
    logic [63:0] rdata;
    bit answered;
    bus_access(1'b1, address, data, status, rdata, answered);
    if (!answered) check(1'b0, $sformatf("response to write %05h", address));
  endtask

  task automatic bus_read(input logic [19:0] address, output logic [63:0] rdata, output logic [1:0] status);
    bit answered;
    bus_access(1'b0, address, '0, status, rdata, answered);
    if (!answered) check(1'b0, $sformatf("response to read %05h", address));
  endtask

  // A status block read over the port
  task automatic read_status_block(output octets_t block, output bit ok);
    reply_t reply;
    octets_t none;
    bit answered;
    transact(COMMAND_STATUS, none, reply, answered);
    ok = answered && reply.status == CODE_OK && reply.payload.size() == 32;
    block = reply.payload;
  endtask

  // Only where a request must meet a reset in an exact host cycle: the
  // loader's timing from a frame to its bus request varies with the receive
  // clock's phase, so these accesses are forced on the host port's request
  // registers as before.
  task automatic bus_access_forced(input bit write, input logic [19:0] address, input logic [63:0] data,
                                   output logic [1:0] status, output logic [63:0] rdata, output bit answered,
                                   input bit now = 1'b0);
    int unsigned responses_before;
    responses_before = bus_responses;
    if (!now) @(negedge dut.host_clk);
    force dut.host_port.bus_valid = 1'b1;
    force dut.host_port.bus_write = write;
    force dut.host_port.bus_address = address;
    force dut.host_port.bus_wdata = data;
    // A released variable keeps the forced value until its register next
    // loads, so valid is forced low for a cycle before the release.
    @(negedge dut.host_clk);
    force dut.host_port.bus_valid = 1'b0;
    answered = 1'b0;
    status = 2'bxx;
    rdata = 'x;
    for (int cycle = 0; cycle < 4000; cycle++) begin
      if (bus_responses != responses_before) begin
        answered = 1'b1;
        status = dut.bus_status;
        rdata = dut.bus_rdata;
        break;
      end
      if (dut.host_rst_n !== 1'b1) begin
        bus_dropped = 1'b1;
        break;
      end
      @(negedge dut.host_clk);
      if (cycle == 0) begin
        release dut.host_port.bus_valid;
        release dut.host_port.bus_write;
        release dut.host_port.bus_address;
        release dut.host_port.bus_wdata;
      end
    end
    release dut.host_port.bus_valid;
    release dut.host_port.bus_write;
    release dut.host_port.bus_address;
    release dut.host_port.bus_wdata;
    repeat (4) @(negedge dut.host_clk);
    if (!bus_dropped && bus_responses - responses_before > 1) check(1'b0, $sformatf("one response per request to %05h", address));
  endtask

  // Port A time base, extended past its 16 bits, and the trigger pin
  longint      time_a = 0;
  logic [15:0] time_a_last = '0;
  longint      trigger_times [$];
  int unsigned triggers_driven = 0;
  int unsigned triggers_missed = 0;
  bit          triggers_by_time = 1'b1;
  int unsigned trigger_draws = 0;
  bit          trigger_level;

  always @(negedge `PORT_CLK) begin
    time_a = time_a + longint'(16'(`TIME_BASE - time_a_last));
    time_a_last = `TIME_BASE;
    if (triggers_by_time) begin
      trigger_level = 1'b0;
      while (trigger_times.size() > 0 && trigger_times[0] < time_a) begin
        triggers_missed++;
        void'(trigger_times.pop_front());
      end
      if (trigger_times.size() > 0 && trigger_times[0] == time_a) begin
        trigger_level = 1'b1;
        triggers_driven++;
        void'(trigger_times.pop_front());
      end
      // the pin moves 0.2 to 1.5 ns after the falling edge, so the next rising edge samples it
      #(200 + pick("tb.trigger", trigger_draws, 1300));
      trigger_draws++;
      trig_p = trigger_level;
    end
  end

  // Case files
  logic [19:0] load_address [$];
  logic [63:0] load_data [$];
  longint      load_triggers [$];
  longint      load_readout_time [$];
  logic [3:0]  load_readout_strobe [$];
  logic [1:0]  load_readout_state [$];
  bit          load_readout_overrun [$];
  longint      load_end;
  logic [63:0] expected [$];
  longint      expect_first;

  task automatic read_load(input string path, output bit ok);
    int file, count;
    string line;
    logic [19:0] address;
    logic [63:0] data;
    longint value;
    byte kind;
    logic [3:0] strobe_bits;
    int state_value, overrun_value;
    ok = 1'b1;
    load_address.delete();
    load_data.delete();
    load_triggers.delete();
    load_readout_time.delete();
    load_readout_strobe.delete();
    load_readout_state.delete();
    load_readout_overrun.delete();
    load_end = -1;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("ERROR cannot open %s", path);
      ok = 1'b0;
      return;
    end
    while ($fgets(line, file) > 0) begin
      if (line.len() < 2) continue;
      kind = line[0];
      if (kind == "W") begin
        count = $sscanf(line, "W %h %h", address, data);
        if (count != 2) ok = 1'b0;
        load_address.push_back(address);
        load_data.push_back(data);
      end else if (kind == "T") begin
        if ($sscanf(line, "T %d", value) != 1) ok = 1'b0;
        load_triggers.push_back(value);
      end else if (kind == "O") begin
        if ($sscanf(line, "O %d %h %d %d", value, strobe_bits, state_value, overrun_value) != 4) ok = 1'b0;
        load_readout_time.push_back(value);
        load_readout_strobe.push_back(strobe_bits);
        load_readout_state.push_back(2'(state_value));
        load_readout_overrun.push_back(overrun_value != 0);
      end else if (kind == "E") begin
        if ($sscanf(line, "E %d", value) != 1) ok = 1'b0;
        load_end = value;
      end else begin
        // stops need a bus write timed to one entry, which this bench cannot place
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
    expected.delete();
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
      if (time_value != expect_first + expected.size()) begin
        $display("ERROR expect times not consecutive at %0d", time_value);
        ok = 1'b0;
      end
      expected.push_back({codes[3], codes[2], codes[1], codes[0]});
    end
    $fclose(file);
    if (expected.size() == 0) ok = 1'b0;
  endtask

  // Scoreboard. Port p compares its two codes with channels 2p and 2p + 1 of
  // the expectation, by the time that its own time base gives each sample.
  bit          comparing = 1'b0;
  int          compare_limit = 1 << 30;
  logic [15:0] case_base = '0;
  int          compared [2];
  int          mismatches [2];
  int          gaps [2];
  bit          started [2];
  bit          finished [2];
  longint unsigned digest [2];
  logic [15:0] previous_label [2];
  longint      first_nonzero_reference [2];
  longint      first_nonzero_phase [2];

  task automatic scoreboard_clear();
    for (int p = 0; p < 2; p++) begin
      compared[p] = 0;
      mismatches[p] = 0;
      gaps[p] = 0;
      started[p] = 1'b0;
      finished[p] = 1'b0;
      digest[p] = 64'hCBF2_9CE4_8422_2325;
      first_nonzero_reference[p] = -1;
      first_nonzero_phase[p] = -1;
    end
  endtask

  function automatic longint unsigned digest_step(input longint unsigned hash, input logic [47:0] value);
    for (int i = 0; i < 6; i++) begin
      hash = hash ^ longint'(value[8*i +: 8]);
      hash = hash * 64'h0000_0100_0000_01B3;
    end
    return hash;
  endfunction

  task automatic score(input int p, input logic [15:0] label, input logic [15:0] low, input logic [15:0] high,
                       input longint reference, input longint phase);
    logic [15:0] want_low, want_high;
    int index;
    if (!comparing || finished[p]) return;
    index = int'(16'(label - 16'(OUTPUT_DELAY) - case_base - 16'(expect_first)));
    if (!started[p]) begin
      if (index != 0) return;
      started[p] = 1'b1;
    end else if (label != previous_label[p] + 16'd1) begin
      gaps[p]++;
      if (gaps[p] <= 5) $display("port %s: time base %0d follows %0d at the pins", p ? "B" : "A", label, previous_label[p]);
    end
    previous_label[p] = label;
    if (index >= expected.size() || index >= compare_limit) begin
      finished[p] = 1'b1;
      return;
    end
    want_low = expected[index][32*p +: 16];
    want_high = expected[index][32*p + 16 +: 16];
    compared[p]++;
    digest[p] = digest_step(digest[p], {16'(index), low, high});
    if ((low != 16'd0 || high != 16'd0) && first_nonzero_reference[p] < 0) begin
      first_nonzero_reference[p] = reference;
      first_nonzero_phase[p] = phase;
    end
    if (low !== want_low || high !== want_high) begin
      mismatches[p]++;
      if (mismatches[p] <= 8)
        $display("MISMATCH port %s time %0d: channels %0d, %0d are %04h %04h, expected %04h %04h",
                 p ? "B" : "A", expect_first + index, 2 * p, 2 * p + 1, low, high, want_low, want_high);
    end
  endtask

  always @(receiver_a.cycles)
    score(0, receiver_a.label, receiver_a.low_code, receiver_a.high_code,
          receiver_a.cycle_reference, receiver_a.cycle_phase);

  always @(receiver_b.cycles)
    score(1, receiver_b.label, receiver_b.low_code, receiver_b.high_code,
          receiver_b.cycle_reference, receiver_b.cycle_phase);

  // Zero watch for reference loss and resets: the last time each port sent
  // anything but a framed zero
  longint last_nonzero [2];
  longint last_cycle [2];

  // and the first framed zero after a gap of the port clock that began after resume_mark
  longint resume_mark = 0;
  longint resumed [2];

  always @(receiver_a.cycles) begin
    if (receiver_a.cycle_time - last_cycle[0] > 20000 && last_cycle[0] > resume_mark && resumed[0] < 0)
      resumed[0] = receiver_a.cycle_time;
    last_cycle[0] = receiver_a.cycle_time;
    if (receiver_a.low_code != 0 || receiver_a.high_code != 0) last_nonzero[0] = receiver_a.cycle_time;
  end

  always @(receiver_b.cycles) begin
    if (receiver_b.cycle_time - last_cycle[1] > 20000 && last_cycle[1] > resume_mark && resumed[1] < 0)
      resumed[1] = receiver_b.cycle_time;
    last_cycle[1] = receiver_b.cycle_time;
    if (receiver_b.low_code != 0 || receiver_b.high_code != 0) last_nonzero[1] = receiver_b.cycle_time;
  end

  // Power-up and waits
  task automatic wait_on_reference(input realtime limit, output bit ok);
    realtime start;
    start = $realtime;
    ok = 1'b0;
    while ($realtime - start < limit) begin
      if (led[0] === 1'b1) begin
        ok = 1'b1;
        break;
      end
      #100000;
    end
  endtask

  // The bench's PHY passes frames while phy_rst_n is still low, because the
  // 10 ms that the port holds it after power-on would cost minutes of run time
  // per test.
  task automatic power_up(output bit ok);
    rst_n = 1'b0;
    #(1.0e6 + 2.0e6 * fraction("tb.power", 0));
    rst_n = 1'b1;
    wait_on_reference(400.0e6, ok);
    check(ok, "ports on the reference after power-up");
    if (ok) begin
      learn_session(ok);
      check(ok, $sformatf("ping answered, session %0d, next number %0d", host_session, host_next));
    end
    if (ok) wait_engine_ready(ok);
  endtask

  // The bus answers busy until the engine leaves hold and has cleared its
  // descriptors (512 engine cycles), so a host polls first, with a gap
  task automatic wait_engine_ready(output bit ok);
    logic [63:0] rdata;
    logic [1:0] status;
    bit answered;
    ok = 1'b0;
    for (int k = 0; k < 200 && !ok; k++) begin
      bus_access(1'b0, global_register(0), '0, status, rdata, answered);
      ok = answered && status === STATUS_OK && rdata === 64'h5741_4C44_0001_0000;
      if (!ok) repeat (64) @(negedge dut.host_clk);
    end
    check(ok, "identity read once the engine runs");
  endtask

  // Case run: set-up writes, a base time for case time 0, triggers by time
  int unsigned write_refusals = 0;
  int unsigned case_draws = 0;

  // Consecutive addresses go in one command of up to 128 words. The first
  // word that the engine refuses ends its command, and the words after it in
  // that command count as refused too.
  int unsigned load_commands = 0;

  task automatic load_case(output bit ok);
    reply_t reply;
    octets_t body;
    bit answered;
    int first, count, done;
    write_refusals = 0;
    first = 0;
    while (first < load_address.size()) begin
      count = 1;
      while (first + count < load_address.size() && count < WORDS_PER_COMMAND
             && load_address[first + count] == load_address[first] + 20'(count)
             && load_address[first + count][17:16] == load_address[first][17:16])
        count++;
      body = access(load_address[first], count);
      for (int k = 0; k < count; k++) put(body, load_data[first + k], 8);
      transact(COMMAND_WRITE, body, reply, answered);
      load_commands++;
      if (!answered) begin
        check(1'b0, $sformatf("answer to the write of %0d words at %05h", count, load_address[first]));
        write_refusals += count;
      end else begin
        done = int'(field(reply.payload, 0, 2));
        check(reply.payload.size() == 8 && (reply.status == CODE_OK ? done == count : done < count),
              $sformatf("write of %0d words at %05h: %0d moved with status %0d", count, load_address[first], done,
                        reply.status));
        if (reply.status != CODE_OK) write_refusals += count - done;
      end
      first += count;
    end
    ok = 1'b1;
  endtask

  // Case time 0 goes to a multiple of 4 ahead of port A's time base, so the
  // last set-up write has reached the engine before its entry.
  task automatic start_case(output longint base);
    base = time_a + 256 + 4 * longint'(pick("tb.case", case_draws, 256));
    case_draws++;
    base = base - (base % 4);
    scoreboard_clear();
    case_base = 16'(base);
    comparing = 1'b1;
    for (int k = 0; k < load_triggers.size(); k++) trigger_times.push_back(base + load_triggers[k]);
    readout_schedule(base);
  endtask

  task automatic finish_case(input longint base, input string what);
    while (time_a < base + load_end + 64) #100000;
    comparing = 1'b0;
    check(started[0] && started[1], {what, ": both ports reached the first expected sample"});
    check(compared[0] == expected.size() && compared[1] == expected.size(),
          $sformatf("%s: every sample compared (%0d and %0d of %0d)", what, compared[0], compared[1], expected.size()));
    check(mismatches[0] == 0 && mismatches[1] == 0,
          $sformatf("%s: samples match the model (%0d and %0d mismatches)", what, mismatches[0], mismatches[1]));
    check(gaps[0] == 0 && gaps[1] == 0, {what, ": no time base jumps at the pins"});
    check(triggers_missed == 0 && trigger_times.size() == 0, {what, ": every trigger driven on its time"});
    $display("DIGEST %s %016h %016h", what, digest[0], digest[1]);
  endtask

  int unsigned framing_mark [2];
  int unsigned underflow_mark [2];

  task automatic mark_pins();
    framing_mark = '{receiver_a.framing_errors, receiver_b.framing_errors};
    underflow_mark = '{dut.underflow_count_a, dut.underflow_count_b};
  endtask

  task automatic check_pins_clean(input string what);
    check(receiver_a.framing_errors == framing_mark[0] && receiver_b.framing_errors == framing_mark[1],
          $sformatf("%s: no framing errors since the marks (%0d, %0d)", what,
                    receiver_a.framing_errors - framing_mark[0], receiver_b.framing_errors - framing_mark[1]));
    check(receiver_a.unknown_bits == 0 && receiver_b.unknown_bits == 0, {what, ": no unknown bits at the pins"});
    check(dut.underflow_count_a == underflow_mark[0] && dut.underflow_count_b == underflow_mark[1],
          $sformatf("%s: no bridge underflow since the marks (%0d, %0d)", what,
                    dut.underflow_count_a - underflow_mark[0], dut.underflow_count_b - underflow_mark[1]));
  endtask

  `include "readout_unit.svh"
  `include "tb_top_tests.svh"
  `include "tb_top_readout_tests.svh"
  `include "tb_top_pair_tests.svh"

  // Test selection. Each test runs in a process of its own, because Verilator
  // turns a process into one C++ function with every task inlined, and one
  // process holding all the tests took over ten minutes to compile.
  string load_path, expect_path;
  bit    test_selected = 1'b0;
  bit    test_claimed = 1'b0;
  bit    test_finished = 1'b0;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    if (!$value$plusargs("load=%s", load_path)) load_path = "";
    if (!$value$plusargs("expect=%s", expect_path)) expect_path = "";
    scoreboard_clear();
    last_nonzero = '{0, 0};
    last_cycle = '{0, 0};
    resumed = '{-1, -1};

    // The test's own process claims it in the same time step.
    test_selected = 1'b1;
    #1ps;
    if (test_claimed) begin
      wait (test_finished);
    end else begin
      check(1'b0, $sformatf("known test name '%s'", test_name));
    end

    if (test_name != "divider") link_checks();
    $display("%0d synchronizations, %0d divider slips", synchronizations, divider_slips);
    $display("%s: %0d passed, %0d failed, simulated %0.1f us", test_name, passed, failed, $realtime / 1.0e6);
    if (failed > 0 || passed == 0) begin
      $display("RESULT FAIL");
      $fatal(1, "%s failed", test_name);
    end
    $display("RESULT PASS");
    $finish;
  end

`define TOP_TEST(name, call) \
  initial begin \
    wait (test_selected); \
    if (test_name == name) begin \
      test_claimed = 1'b1; \
      call; \
      test_finished = 1'b1; \
    end \
  end

  `TOP_TEST("case", test_case(load_path, expect_path))
  `TOP_TEST("latency", test_latency(load_path, expect_path))
  `TOP_TEST("refloss", test_reference_loss(load_path, expect_path))
  `TOP_TEST("divider", test_wrong_divider())
  `TOP_TEST("resets", test_resets(load_path, expect_path))
  `TOP_TEST("write_reset", test_write_reset())
  `TOP_TEST("xcheck", test_unknowns(load_path, expect_path))
  `TOP_TEST("trace", test_trace(load_path, expect_path))
  `TOP_TEST("host_registers", test_host_registers())
  `TOP_TEST("epoch_wrap", test_epoch_wrap(load_path, expect_path))
  `TOP_TEST("stale_rows", test_stale_rows(load_path, expect_path))
  `TOP_TEST("phase_sweep", test_phase_sweep())
  `TOP_TEST("hold_overtake", test_hold_overtake())
  `TOP_TEST("hold_relock", test_hold_relock(load_path, expect_path))
  `TOP_TEST("reference_stops", test_reference_stops(load_path, expect_path))
  `TOP_TEST("readout_driver", test_readout_driver(load_path, expect_path))
  `TOP_TEST("readout_case", test_readout_case(load_path, expect_path))
  `TOP_TEST("readout_latency", test_readout_latency(load_path, expect_path))
  `TOP_TEST("readout_steps", test_readout_steps(load_path, expect_path))
  `TOP_TEST("readout_overrun", test_readout_overrun(load_path, expect_path))
  `TOP_TEST("pair_latency", test_pair_latency(load_path, expect_path))
  `TOP_TEST("pair_registers", test_pair_registers(load_path, expect_path))

`undef TOP_TEST

  // Watchdog
  initial begin
    realtime limit;
    if (!$value$plusargs("limit_us=%f", limit)) limit = 3000.0;
    #(limit * 1.0e6);
    $display("FAIL watchdog at %0.1f us", limit);
    $display("RESULT FAIL");
    $fatal(1, "watchdog");
  end

endmodule
