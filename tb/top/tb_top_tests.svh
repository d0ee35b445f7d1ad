// Tests of tb_top, included in its module body

  task automatic read_case(input string load_path, input string expect_path, output bit ok);
    bit load_ok, expect_ok;
    read_load(load_path, load_ok);
    check(load_ok, {"read ", load_path});
    read_expect(expect_path, expect_ok);
    check(expect_ok, {"read ", expect_path});
    ok = load_ok && expect_ok;
  endtask

  // Trigger pulse one reference cycle long, launched 1.5 ns after a rising
  // reference edge. Returns that edge's count and the port A time base that
  // samples the pulse.
  task automatic trigger_on_reference(output longint edge_count, output longint sampled_time);
    triggers_by_time = 1'b0;
    @(posedge ref_clk_p);
    #1500 trig_p = 1'b1;

    // Read the count only now, because the clock process raises it in the
    // edge's own time step and the order of the two is not defined.
    edge_count = reference_cycles;
    // the same falling edge may or may not have updated time_a yet
    @(negedge `PORT_CLK);
    sampled_time = time_a + longint'(16'(`TIME_BASE - time_a_last));
    @(posedge ref_clk_p);
    #1500 trig_p = 1'b0;
    triggers_by_time = 1'b1;
  endtask

  // Last time either port sent anything but a framed zero, and whether both
  // kept sending frames through the window
  task automatic watch_mid_scale(input longint since, input realtime window, input string what);
    int unsigned cycles_a, cycles_b, errors_a, errors_b;
    longint settled;
    #(since + 1.0e6 - $realtime);
    cycles_a = receiver_a.cycles;
    cycles_b = receiver_b.cycles;
    errors_a = receiver_a.framing_errors;
    errors_b = receiver_b.framing_errors;
    #(window);
    settled = last_nonzero[0] > last_nonzero[1] ? last_nonzero[0] : last_nonzero[1];
    if (resumed[0] < 0 && resumed[1] < 0)
      $display("%s: last sample other than zero %0d ns after the last reference edge, frames never stopped",
               what, settled > since ? (settled - since) / 1000 : 0);
    else
      $display("%s: last sample other than zero %0d ns, framed zeros from %0d and %0d ns after the last reference edge",
               what, settled > since ? (settled - since) / 1000 : 0, (resumed[0] - since) / 1000, (resumed[1] - since) / 1000);
    // no resumption means the port clock never stopped
    check(resumed[0] <= since + 1000000 && resumed[1] <= since + 1000000,
          {what, ": framed zeros at both ports within 1 us"});
    check(settled <= since + 1000000, {what, ": mid-scale at both ports within 1 us"});
    check(receiver_a.cycles - cycles_a > int'(0.95 * window / 6666.7)
          && receiver_b.cycles - cycles_b > int'(0.95 * window / 6666.7),
          {what, ": frames keep running on both ports"});
    check(receiver_a.framing_errors == errors_a && receiver_b.framing_errors == errors_b,
          {what, ": no framing errors while on the oscillator"});
  endtask

  task automatic remove_reference(output longint last_edge);
    resume_mark = longint'($realtime);
    resumed = '{-1, -1};
    reference_on = 1'b0;
    #20000;
    last_edge = reference_last_edge;
  endtask

  // 1: a case through the top
  task automatic test_case(input string load_path, input string expect_path);
    bit ok;
    longint base;
    read_case(load_path, expect_path, ok);
    if (!ok) return;
    power_up(ok);
    if (!ok) return;
    mark_pins();
    load_case(ok);
    $display("%0d set-up writes, %0d refused, loaded at %0.1f us", load_address.size(), write_refusals, $realtime / 1.0e6);
    start_case(base);
    finish_case(base, "case");
    check_pins_clean("case");
    check(bus_requests == bus_responses, "one response per request");
  endtask

  // 4: trigger-to-first-sample latency over engine resets and relocks
  task automatic test_latency(input string load_path, input string expect_path);
    bit ok;
    longint edge_count, sampled_time, base;
    longint latency [2][$];
    longint phases [2][$];
    int iterations;
    if (!$value$plusargs("iterations=%d", iterations)) iterations = 12;
    read_case(load_path, expect_path, ok);
    if (!ok) return;
    power_up(ok);
    if (!ok) return;
    mark_pins();

    for (int iteration = 0; iteration < iterations; iteration++) begin
      load_case(ok);
      #(1.0e6 * fraction("tb.latency", iteration));
      scoreboard_clear();
      trigger_on_reference(edge_count, sampled_time);
      base = sampled_time - load_triggers[0];
      case_base = 16'(base);
      comparing = 1'b1;
      while (time_a < base + load_end + 64) #100000;
      comparing = 1'b0;
      check(mismatches[0] == 0 && mismatches[1] == 0 && compared[0] == expected.size() && compared[1] == expected.size(),
            $sformatf("iteration %0d: samples match the model by time base", iteration));
      check_pins_clean($sformatf("iteration %0d", iteration));
      for (int p = 0; p < 2; p++) begin
        latency[p].push_back(first_nonzero_reference[p] - edge_count);
        phases[p].push_back(first_nonzero_phase[p]);
      end
      $display("iteration %0d: trigger at reference cycle %0d, time base %0d, first sample %0d and %0d reference cycles later, %0d and %0d ps after the edge",
               iteration, edge_count, 16'(sampled_time), latency[0][iteration], latency[1][iteration],
               phases[0][iteration], phases[1][iteration]);
      check(latency[0][iteration] == latency[0][0] && latency[1][iteration] == latency[0][0],
            $sformatf("iteration %0d: latency in reference cycles as before on both ports", iteration));
      check(phases[0][iteration] - phases[1][iteration] < 200 && phases[1][iteration] - phases[0][iteration] < 200,
            $sformatf("iteration %0d: both ports emit in the same part of the reference cycle", iteration));

      // engine reset on even iterations, reference removed and restored on odd ones
      if (iteration % 2 == 0) begin
        #(200000 + 800000 * fraction("tb.latency.reset", iteration));
        reset_command(3'b001, $sformatf("iteration %0d", iteration));

        // the rows missed across the reset show as one underflow up to L port cycles later
        #2.0e6;
        wait_engine_ready(ok);
      end else begin
        longint last_edge;
        remove_reference(last_edge);
        #(2.0e6 + 3.0e6 * fraction("tb.latency.loss", iteration));
        reference_on = 1'b1;
        #1.0e6;
        wait_on_reference(400.0e6, ok);
        check(ok, $sformatf("iteration %0d: back on the reference", iteration));
        if (!ok) return;
        wait_engine_ready(ok);
      end
      mark_pins();
    end
    $display("latency %0d reference cycles, %0d iterations", latency[0][0], iterations);
  endtask

  // 5: reference loss before, during and after a synchronization, and with
  // host-port resets around it
  task automatic tone_from_now(output longint base);
    longint edge_count, sampled_time;
    logic [1:0] status;
    bit ok;
    for (int channel = 0; channel < 4; channel++) bus_write(channel_register(channel, 0), 64'd2, status);
    load_case(ok);
    scoreboard_clear();
    trigger_on_reference(edge_count, sampled_time);
    base = sampled_time - load_triggers[0];
  endtask

  task automatic test_reference_loss(input string load_path, input string expect_path);
    bit ok;
    longint base, last_edge;
    int unsigned losses;
    read_case(load_path, expect_path, ok);
    if (!ok) return;
    power_up(ok);
    if (!ok) return;

    // while running
    tone_from_now(base);
    #(3.0e6 + 2.0e6 * fraction("tb.loss", 0));
    check(last_nonzero[0] > longint'($realtime) - 100000, "tone playing before the loss");
    losses = dut.loss_count;
    host_period_clear();
    remove_reference(last_edge);
    fork
      watch_mid_scale(last_edge, 3.0e6, "loss while running");
      begin
        #(last_edge + 1.0e6 - $realtime);
        check(led[1] === 1'b1 && led[0] === 1'b0, "loss shown on the LEDs within 1 us");
      end
    join
    check(dut.loss_count == 8'(losses + 1), "loss counted once");
    check(host_period_low > 7990 && host_period_high < 8010, "host clock unaffected");

    // before a synchronization: lost again just before the settling time ends
    reference_on = 1'b1;
    begin
      realtime start;
      start = $realtime;
      while (!(dut.clock_unit.monitor.settle_count > 14'd16330) && $realtime - start < 400.0e6) #20000;
      check(dut.clock_unit.monitor.settle_count > 14'd16330, "settling time nearly over");
    end
    remove_reference(last_edge);
    watch_mid_scale(last_edge, 3.0e6, "loss before a synchronization");
    check(dut.clock_unit.select_local === 1'b1, "edge clock stays on PLL_LOC");

    // during a synchronization, at a drawn state of the sequence
    reference_on = 1'b1;
    begin
      string stages [3];
      string stage;
      realtime start;
      stages = '{"DIVIDER_RELEASE", "CLOCK_SETTLE", "CHECK"};
      stage = stages[pick("tb.loss", 1, 3)];
      start = $realtime;
      while (!(dut.clock_unit.sequencer.state.name() == "STOP" && dut.clock_unit.sequencer.target_local == 1'b0)
             && $realtime - start < 400.0e6) #10000;
      while (dut.clock_unit.sequencer.state.name() != stage && $realtime - start < 400.0e6) #1000;
      $display("reference removed in sequencer state %s", dut.clock_unit.sequencer.state.name());
      check(dut.clock_unit.sequencer.state.name() == stage, {"synchronization reached ", stage});
    end
    remove_reference(last_edge);
    watch_mid_scale(last_edge, 3.0e6, "loss during a synchronization");

    // after a synchronization, with a tone playing
    reference_on = 1'b1;
    wait_on_reference(400.0e6, ok);
    check(ok, "back on the reference");
    tone_from_now(base);
    #(2.0e6 + 2.0e6 * fraction("tb.loss", 2));
    check(last_nonzero[0] > longint'($realtime) - 100000, "tone playing after relock");
    remove_reference(last_edge);
    watch_mid_scale(last_edge, 3.0e6, "loss after a synchronization");

    // host-port reset 50 ns before the loss, held for 1 us
    reference_on = 1'b1;
    wait_on_reference(400.0e6, ok);
    tone_from_now(base);
    #3.0e6;
    rst_n = 1'b0;
    #50000;
    remove_reference(last_edge);
    fork
      begin
        #(last_edge + 1.0e6 - 50000 - $realtime);
        rst_n = 1'b1;
      end
      watch_mid_scale(last_edge, 3.0e6, "host reset just before a loss");
      begin
        #(last_edge + 1.0e6 - $realtime);
        check(dut.clock_unit.select_local === 1'b1, "edge clock on PLL_LOC within 1 us despite a host reset");
      end
    join

    // host-port reset during the loss
    begin
      int unsigned cycles;
      cycles = receiver_a.cycles;
      rst_n = 1'b0;
      #1.0e6;
      check(dut.clock_unit.select_local === 1'b1, "edge clock stays on PLL_LOC through a host reset");
      rst_n = 1'b1;
      #1.0e6;
      check(last_nonzero[0] < last_edge + 1000000 && last_nonzero[1] < last_edge + 1000000,
            "mid-scale through a host reset during a loss");
      check(receiver_a.cycles - cycles > 280, "frames keep running through a host reset");
    end

    // relock, the same samples by time base
    reference_on = 1'b1;
    wait_on_reference(400.0e6, ok);
    check(ok, "back on the reference at the end");
    tone_from_now(base);
    compare_limit = 2000;
    case_base = 16'(base);
    comparing = 1'b1;
    while (time_a < base + expect_first + compare_limit + 64) #100000;
    comparing = 1'b0;
    check(mismatches[0] == 0 && mismatches[1] == 0 && compared[0] == compare_limit && compared[1] == compare_limit,
          "samples after the last relock match the model");
    check(bus_requests == bus_responses, "one response per request");
  endtask

  // 5: a divider that always starts on the wrong edge
  task automatic test_wrong_divider();
    bit ok;
    realtime start;
    rst_n = 1'b0;
    #1.0e6;
    rst_n = 1'b1;
    start = $realtime;
    while (dut.failure_count == 0 && $realtime - start < 400.0e6) begin
      check(led[0] !== 1'b1, "never on the reference with a wrong divider");
      #1.0e6;
    end
    check(dut.failure_count == 1, "synchronization given up and counted");
    check(dut.loss_count >= 1, "given-up synchronization counted as loss");
    #5.0e6;
    check(dut.clock_unit.select_local === 1'b1 && led[0] === 1'b0, "back on PLL_LOC after giving up");
    begin
      int unsigned cycles;
      cycles = receiver_a.cycles;
      #2.0e6;
      check(receiver_a.cycles - cycles > 280 && last_nonzero[0] == 0 && last_nonzero[1] == 0,
            "mid-scale frames on both ports");
    end
    $display("given up after %0.1f us", ($realtime - start) / 1.0e6);
  endtask

  // 6: each domain's reset alone in mid-traffic, with an access in the first
  // cycle after the reset ends
  localparam logic [63:0] IDENTITY = 64'h5741_4C44_0001_0000;
  localparam logic [19:0] CONTROL_REGISTER = 20'h3_0080;

  task automatic reset_command(input logic [2:0] bits, input string what);
    logic [1:0] status;
    bus_write(CONTROL_REGISTER, 64'(bits), status);
    check(status === STATUS_OK, {what, ": reset written to the control register"});
  endtask

  // Reads of the identity. Each is answered with it, or with engine-in-reset
  // while the engine is in reset, held or clearing, or taken by a host reset.
  bit traffic_on = 1'b0;
  bit traffic_running = 1'b0;
  int unsigned traffic_errors = 0;
  int unsigned traffic_reads = 0;
  int unsigned traffic_in_reset = 0;
  int unsigned traffic_dropped = 0;

  task automatic traffic();
    logic [63:0] rdata;
    logic [1:0] status;
    bit answered;
    traffic_running = 1'b1;
    while (traffic_on) begin
      bus_dropped = 1'b0;
      bus_access(1'b0, global_register(0), '0, status, rdata, answered);
      traffic_reads++;
      if (bus_dropped || link_abort) traffic_dropped++;
      else if (answered && bus_code == CODE_ENGINE_IN_RESET) traffic_in_reset++;
      else if (!answered || status !== STATUS_OK || rdata !== IDENTITY) begin
        traffic_errors++;
        $display("traffic read at %0t ps: answered %0d, status %0d, data %016h", $realtime, answered, bus_code, rdata);
      end
    end
    traffic_running = 1'b0;
  endtask

  // Traffic stops at once, as a host would lose the command in flight
  task automatic traffic_cut();
    traffic_on = 1'b0;
    link_abort = 1'b1;
    while (traffic_running) #20000;
    link_abort = 1'b0;
  endtask

  task automatic first_access(input string what, input bit expect_ok, input bit now = 1'b0);
    logic [63:0] rdata;
    logic [1:0] status;
    bit answered;
    bus_access(1'b0, global_register(0), '0, status, rdata, answered, now);
    $display("%s: first access answered %0d, status %0d, data %016h", what, answered, bus_code, rdata);
    check(answered, {what, ": first access answered"});
    if (expect_ok) check(status === STATUS_OK && rdata === IDENTITY, {what, ": first access served"});
    else check(bus_code == CODE_ENGINE_IN_RESET || (status === STATUS_OK && rdata === IDENTITY),
               {what, ": first access served or answered engine-in-reset"});
  endtask

  // Exactly in the first host cycle after an edge, forced on the host port's
  // request registers
  realtime engine_request_end = 0;
  realtime engine_release = 0;
  realtime engine_unblock = 0;

  always @(negedge dut.engine_reset) engine_request_end = $realtime;
  always @(posedge dut.engine_rst_n) engine_release = $realtime;
  always @(negedge dut.engine_blocked) engine_unblock = $realtime;

  task automatic first_access_forced(input string what, input bit expect_ok, input realtime edge_time);
    logic [63:0] rdata;
    logic [1:0] status;
    bit answered;
    $display("%s: forced access %0.3f ns after the edge", what, ($realtime - edge_time) / 1000.0);
    check($realtime > edge_time && $realtime - edge_time <= 8000,
          {what, ": forced access in the first host cycle after the edge"});
    bus_access_forced(1'b0, global_register(0), '0, status, rdata, answered, 1'b1);
    $display("%s: forced access answered %0d, status %0d, data %016h", what, answered, status, rdata);
    check(answered, {what, ": forced access answered"});
    if (expect_ok) check(status === STATUS_OK && rdata === IDENTITY, {what, ": forced access served"});
    else check(status === STATUS_BUSY, {what, ": forced access refused busy"});
  endtask

  // The loader cannot place a request in a given cycle, so the access is
  // forced. It is timed from the reset itself, because the write's answer can
  // reach the host after the edge when the network stalls or loses it, and it
  // takes a reset of its own, because the engine can leave reset before an
  // access at the request's end is over.
  task automatic engine_reset_forced(input int edge_kind, input string what, input bit expect_ok);
    fork
      reset_command(3'b001, {what, ": engine reset"});
      begin
        @(posedge dut.engine_reset);
        case (edge_kind)
          0: @(negedge dut.engine_reset);
          1: @(posedge dut.engine_rst_n);
          default: @(negedge dut.engine_blocked);
        endcase
        @(negedge dut.host_clk);
        first_access_forced(what, expect_ok, edge_kind == 0 ? engine_request_end
                                             : edge_kind == 1 ? engine_release : engine_unblock);
        if (dut.engine_blocked !== 1'b0) @(negedge dut.engine_blocked);
      end
    join
  endtask

  // Where the first frame after a host reset meets the wire and the receive side
  realtime first_symbol_time = 0;
  realtime receive_release_time = 0;
  realtime receive_first_byte_time = 0;

  always @(negedge rgmii_rxc) begin
    #2500;
    if (phy_current.first) first_symbol_time = $realtime;
  end

  always @(posedge dut.host_port.host.core.receive_rst_n) begin
    receive_release_time = $realtime;
    receive_first_byte_time = 0;
  end

  always @(posedge rgmii_rxc)
    if (dut.host_port.host.core.receive_rst_n === 1'b1 && dut.host_port.host.core.receive_valid === 1'b1
        && receive_first_byte_time == 0)
      receive_first_byte_time = $realtime;

  // A frame in the first receive clock cycle after a host-port reset ends. It
  // carries the old session, as from a host that has not yet seen the new
  // session's broadcast, so it must be refused with bad-session and the new
  // state. The next command, in the new session, must execute.
  task automatic first_frame_after_host_reset(input string what, input logic [15:0] old_session);
    reply_t reply;
    bit answered;
    logic [15:0] want_session;
    logic [31:0] number;
    logic [63:0] rdata;
    logic [1:0] status;
    realtime start, release_time;

    // The wire must be idle here. A frame that ran on from the reset would be
    // dropped as in flight, and this one would follow it without RX_DV falling
    // in between, so the port would drop both as one.
    release_time = $realtime;
    check(!phy_in_frame && phy_current.control == 1'b0,
          {what, ": wire idle when the reset ends, so the first frame stands alone"});

    // straight onto the wire, since the host process may still be leaving
    // the command that the reset cut
    phy_flush();
    number = host_next;
    send_frame(COMMAND_READ, old_session, number, access(global_register(0), 1), FRAME_GOOD, 0);
    while (traffic_running) #20000;
    link_abort = 1'b0;
    answered = 1'b0;
    start = $realtime;
    while (!answered && $realtime - start < host_timeout) begin
      #20000;
      while (inbox.size() != 0 && !answered) begin
        reply = inbox.pop_front();
        answered = reply.command == 8'h82 && reply.session == old_session && reply.sequence_number == number;
      end
    end
    want_session = old_session == 16'hFFFF ? 16'd1 : old_session + 16'd1;
    $display("%s: first frame on the pins %0.3f ns after host_rst_n rose, its first byte at the MAC %0.3f ns after the receive side left reset",
             what, (first_symbol_time - release_time) / 1000.0, (receive_first_byte_time - receive_release_time) / 1000.0);
    check(first_symbol_time > release_time && first_symbol_time - release_time < 10500,
          {what, ": first frame on the pins in the first receive clock cycle after the reset ends"});
    $display("%s: first frame answered %0d, status %0d, session %0d, state %016h", what, answered, reply.status,
             reply.session, field64(reply.payload, 0));
    check(answered && reply.status == CODE_BAD_SESSION && state_payload(reply, want_session, 0),
          {what, ": first frame refused with bad-session and the new session at number 0"});
    // an unanswered first frame is not waited for again
    if (!answered)
      for (int i = expectations.size() - 1; i >= 0; i--)
        if (expectations[i].session == old_session && expectations[i].sequence_number == number)
          expectations.delete(i);
    if (answered && reply.payload.size() == 8) begin
      host_session = 16'(field(reply.payload, 0, 2));
      host_next = field(reply.payload, 4, 4);
      host_session_time = $realtime;
    end

    bus_access(1'b0, 20'h3_0083, '0, status, rdata, answered);
    check(answered && status === STATUS_OK && rdata === 64'h0000_0200_5741_0001 && host_session == want_session,
          {what, ": first command of the new session executes"});
    while ($realtime - model_release < 20.0e6) #1.0e6;
    check(session_broadcasts >= 1, {what, ": broadcast at the start of the session"});
  endtask

  // The engine clears its descriptors for 512 engine cycles after a reset and
  // answers engine-in-reset until then, so this polls with a gap for up to 100 us.
  task automatic wait_engine(input string what);
    logic [63:0] rdata;
    logic [1:0] status;
    bit answered;
    for (int attempt = 0; attempt < 200; attempt++) begin
      bus_access(1'b0, global_register(0), '0, status, rdata, answered);
      if (answered && status === STATUS_OK) return;
      repeat (64) @(negedge dut.host_clk);
    end
    check(1'b0, {what, ": engine answers again"});
  endtask

  task automatic compare_run(input int samples, input string what);
    longint base;
    tone_from_now(base);
    compare_limit = samples;
    case_base = 16'(base);
    comparing = 1'b1;
    while (time_a < base + expect_first + samples + 64) #100000;
    comparing = 1'b0;
    check(mismatches[0] == 0 && mismatches[1] == 0 && compared[0] == samples && compared[1] == samples,
          $sformatf("%s: %0d samples match the model (%0d, %0d mismatches)", what, samples, mismatches[0], mismatches[1]));
  endtask

  task automatic compare_to_end(input longint base, input string what);
    while (time_a < base + expect_first + compare_limit + 64) #100000;
    comparing = 1'b0;
    check(mismatches[0] == 0 && mismatches[1] == 0 && compared[0] == compare_limit && compared[1] == compare_limit,
          $sformatf("%s: the DAC ports play on unchanged (%0d, %0d mismatches)", what, mismatches[0], mismatches[1]));
  endtask

  task automatic test_resets(input string load_path, input string expect_path);
    bit ok;
    longint base;
    logic [63:0] rdata;
    logic [1:0] status;
    logic [15:0] session;
    read_case(load_path, expect_path, ok);
    if (!ok) return;
    power_up(ok);
    if (!ok) return;

    // host reset from the pin, with samples compared throughout
    begin
      int unsigned errors;
      tone_from_now(base);
      compare_limit = 4000;
      case_base = 16'(base);
      comparing = 1'b1;
      traffic_on = 1'b1;
      fork
        traffic();
        begin
          #(8.0e6 + 2.0e6 * fraction("tb.resets", 0));
          errors = receiver_a.framing_errors + receiver_b.framing_errors;
          host_period_clear();
          session = host_session;
          rst_n = 1'b0;
          traffic_on = 1'b0;
          link_abort = 1'b1;
          // the network loses what it holds, so the wire is idle when the reset ends
          phy_flush();
          #(50000 + 450000 * fraction("tb.resets", 1));
          rst_n = 1'b1;
          @(posedge dut.host_rst_n);
          first_frame_after_host_reset("host reset from rst_n", session);
        end
      join
      compare_to_end(base, "host reset from rst_n");
      check(led[0] === 1'b1 && errors == receiver_a.framing_errors + receiver_b.framing_errors,
            "host reset: the DAC clocks and loss detection are unaffected");
      check(host_period_low > 7990 && host_period_high < 8010, "host reset: host clock keeps running");
    end

    // Host reset from the pin with a command across its end. The frame's
    // delimiter is on the pins inside the reset, so the port drops it whole, and
    // the resend behind it is refused with bad-session in the new session.
    begin
      reply_t reply;
      bit answered;
      logic [31:0] number;
      logic [15:0] want_session;
      logic [63:0] rdata;
      logic [1:0] status;
      int unsigned unexpected;
      realtime start;
      phy_drain();
      #2.0e6;
      session = host_session;
      number = host_next;
      rst_n = 1'b0;
      #100000;
      send_frame(COMMAND_READ, session, number, access(global_register(0), 1), FRAME_GOOD, 0);
      #(200000 + 200000 * fraction("tb.resets", 6));
      rst_n = 1'b1;
      @(posedge dut.host_rst_n);
      $display("frame across a reset: delimiter on the pins %0.3f ns before host_rst_n rose", ($realtime - first_symbol_time - 56000) / 1000.0);
      check(phy_in_frame && $realtime - first_symbol_time > 64000,
            "frame across a reset: delimiter on the pins in the reset, frame still on the wire at its end");

      // dropped in flight, so nothing is owed for it
      phy_drain();
      for (int i = expectations.size() - 1; i >= 0; i--)
        if (expectations[i].session == session && expectations[i].sequence_number == number) expectations.delete(i);
      unexpected = replies_unexpected;
      inbox.delete();
      #100.0e6;
      answered = 1'b0;
      while (inbox.size() != 0) begin
        reply = inbox.pop_front();
        if (reply.session == session && reply.sequence_number == number) answered = 1'b1;
      end
      check(!answered && replies_unexpected == unexpected, "frame across a reset: not answered within 100 us");

      send_frame(COMMAND_READ, session, number, access(global_register(0), 1), FRAME_GOOD, 12);
      answered = 1'b0;
      start = $realtime;
      while (!answered && $realtime - start < host_timeout) begin
        #20000;
        while (inbox.size() != 0 && !answered) begin
          reply = inbox.pop_front();
          answered = reply.command == 8'h82 && reply.session == session && reply.sequence_number == number;
        end
      end
      want_session = session == 16'hFFFF ? 16'd1 : session + 16'd1;
      check(answered && reply.status == CODE_BAD_SESSION && state_payload(reply, want_session, 0),
            "frame across a reset: the resend refused with bad-session and the new session at number 0");
      if (answered && reply.payload.size() == 8) begin
        host_session = 16'(field(reply.payload, 0, 2));
        host_next = field(reply.payload, 4, 4);
        host_session_time = $realtime;
      end
      bus_access(1'b0, global_register(0), '0, status, rdata, answered);
      check(answered && status === STATUS_OK && rdata === IDENTITY && host_session == want_session,
            "frame across a reset: first command of the new session executes");
    end

    // Host reset by a command, with traffic in the delay before it starts. The
    // delay is timed from the write's answer on the wire, because the network
    // can lose it on the way to the host. A host that lost it learns the new
    // session from the refusal of its first frame and then reads back the
    // control register, as after any bad-session.
    begin
      int cycles;
      logic [31:0] number;
      logic [63:0] rdata;
      logic [1:0] status, write_status;
      bit write_answered, answer_out;
      realtime start;
      session = host_session;
      number = host_next;
      answer_out = 1'b0;
      traffic_on = 1'b1;
      fork
        begin
          bus_access(1'b1, CONTROL_REGISTER, 64'd2, write_status, rdata, write_answered);
          traffic();
        end
        begin
          start = $realtime;
          while (!answer_out && dut.host_rst_n === 1'b1 && $realtime - start < 1.0e9) begin
            @(posedge dut.host_clk);
            answer_out = reply_last.command == (COMMAND_WRITE | 8'h80) && reply_last.session == session
                         && reply_last.sequence_number == number;
          end
          cycles = 0;
          while (dut.host_rst_n === 1'b1 && cycles < 5000) begin
            @(posedge dut.host_clk);
            cycles++;
          end
          traffic_on = 1'b0;
          link_abort = 1'b1;
          phy_flush();
          @(posedge dut.host_rst_n);
          first_frame_after_host_reset("host reset by command", session);
        end
      join
      $display("host reset by command: answer on the wire %0d, at the host %0d, reset %0d host cycles after it left",
               answer_out, write_answered, cycles);
      check(answer_out && cycles >= 1 && cycles <= 4096,
            "host reset by command: after the answer is out, within 4,096 cycles");
      if (write_answered)
        check(write_status === STATUS_OK, "host reset by command: reset written to the control register");
      else begin
        bus_read(CONTROL_REGISTER, rdata, status);
        $display("host reset by command: answer lost, session %0d after %0d, control register %016h", host_session,
                 session, rdata);
        check(host_session == (session == 16'hFFFF ? 16'd1 : session + 16'd1) && status === STATUS_OK
              && rdata[1] == 1'b0,
              "host reset by command: answer lost, the write settled by the new session with no reset waiting");
      end
      check(led[0] === 1'b1, "host reset by command: ports stay on the reference");
    end

    // engine reset by a command in a running tone, between reads
    begin
      octets_t block;
      int unsigned in_reset_before, rate;
      bit ok_seen, order_kept;
      tone_from_now(base);
      #(3.0e6 + 1.0e6 * fraction("tb.resets", 2));
      check(last_nonzero[0] > longint'($realtime) - 100000, "engine reset: tone playing before");
      repeat (3) first_access("engine reset: before", 1'b1);
      rate = network_rate;
      network_rate = 0;
      reset_command(3'b001, "engine reset");
      read_status_block(block, ok);
      check(ok && field(block, 2, 2) & 32'h2, "engine reset: status block shows the engine in reset");
      in_reset_before = traffic_in_reset;
      ok_seen = 1'b0;
      order_kept = 1'b1;
      for (int k = 0; k < 100 && !ok_seen; k++) begin
        bus_access(1'b0, global_register(0), '0, status, rdata, ok);
        if (ok && bus_code == CODE_ENGINE_IN_RESET) traffic_in_reset++;
        else if (ok && status === STATUS_OK && rdata === IDENTITY) ok_seen = 1'b1;
        else order_kept = 1'b0;
      end
      network_rate = rate;
      $display("engine reset: %0d reads answered engine-in-reset before the engine served again",
               traffic_in_reset - in_reset_before);
      check(ok_seen && order_kept && traffic_in_reset > in_reset_before,
            "engine reset: reads answered engine-in-reset, then served");
      #3.0e6;
      check(last_nonzero[0] < longint'($realtime) - 1500000 && last_nonzero[1] < longint'($realtime) - 1500000,
            "engine reset: rows stop and both ports send zero");
      bus_read(channel_register(0, 1), rdata, status);
      check(status === STATUS_OK && rdata[1:0] == 2'd0, "engine reset: channel idle");
      bus_read(channel_register(0, 4), rdata, status);
      check(status === STATUS_OK && rdata[15:0] == 16'd16384, "engine reset: gain back to its reset value");
      bus_read(load_address[0], rdata, status);
      check(status === STATUS_OK && rdata === load_data[0], "engine reset: waveform memory kept");
      check(dut.host_rst_n === 1'b1 && led[0] === 1'b1, "engine reset: host port and DAC clocks keep running");
      compare_run(2000, "engine reset: a new run");
    end

    // Accesses in the exact cycles where the engine reset's request ends, the
    // engine leaves reset and the crossing takes requests again, one engine
    // reset each
    engine_reset_forced(0, "engine reset request ended", 1'b0);
    engine_reset_forced(1, "engine reset ended", 1'b0);
    engine_reset_forced(2, "engine descriptors cleared", 1'b1);

    // the port domain's reset by force, outside a synchronization. Its only
    // source is a synchronization, so no pin or frame reaches it alone.
    begin
      logic [2:0] epoch;
      tone_from_now(base);
      #3.0e6;
      epoch = dut.epoch;
      traffic_on = 1'b1;
      fork
        traffic();
        begin
          #1.0e6;
          @(posedge `PORT_CLK);
          force `PORT_RESET = 1'b0;
          repeat (8 + pick("tb.resets", 4, 16)) @(posedge `PORT_CLK);
          #1000;
          check(`TIME_BASE == 0, "port reset: time base held at zero");
          check(last_nonzero[0] < longint'($realtime) - 20000 && last_nonzero[1] < longint'($realtime) - 20000,
                "port reset: ports send zero");
          @(negedge dut.host_clk);
          release `PORT_RESET;
          traffic_on = 1'b0;
        end
      join
      first_access("port reset", 1'b0, 1'b1);
      #5.0e6;
      check(dut.epoch != epoch, "port reset: a full synchronization followed");
      check(led[0] === 1'b1, "port reset: back on the reference");
      bus_read(channel_register(0, 1), rdata, status);
      check(status === STATUS_OK && rdata[1:0] == 2'd1, "port reset: channel re-armed and waiting");
      mark_pins();
      compare_run(2000, "port reset: a new run");
      check_pins_clean("port reset: a new run");
    end

    // RGMII receive clock lost for 1 us in the middle of a command frame. The
    // cut frame gets no answer, and the host's resend goes out in the first
    // receive clock cycle after the receive side leaves its reset.
    begin
      reply_t reply;
      bit answered;
      logic [31:0] number;
      tone_from_now(base);
      compare_limit = 3000;
      case_base = 16'(base);
      comparing = 1'b1;
      host_period_clear();
      #2.0e6;
      number = host_next;
      fork
        transact(COMMAND_READ, access(global_register(0), 1), reply, answered, 6, 1'b1);
        begin
          while (!phy_in_frame) #1000;
          #(200000 + 200000 * fraction("tb.resets", 5));
          rgmii_on = 1'b0;
          #1.0e6;
          check(dut.host_port.host.core.receive_rst_n === 1'b0, "RGMII receive: receive side in reset without its clock");
          link_abort = 1'b1;
          rgmii_on = 1'b1;
        end
      join
      link_abort = 1'b0;
      check(!answered, "RGMII receive: the cut frame is not answered");
      phy_flush();
      if (dut.host_port.host.core.receive_rst_n !== 1'b1) @(posedge dut.host_port.host.core.receive_rst_n);
      transact(COMMAND_READ, access(global_register(0), 1), reply, answered, 1, 1'b1);
      check(answered && reply.sequence_number == number && reply.status == CODE_OK
            && field64(reply.payload, 8) == IDENTITY,
            "RGMII receive: the resend in the first cycle after the receive reset executes once");
      compare_to_end(base, "RGMII receive loss");
      check(host_period_low > 7990 && host_period_high < 8010, "RGMII receive loss: host clock unaffected");
    end

    // Oscillator stopped for 20 us: PLL_HOST loses lock, which resets the
    // reference monitor and clock select, and with them every other domain
    begin
      octets_t block;
      logic [31:0] uptime;
      logic [63:0] reference_register;
      read_status_block(block, ok);
      uptime = field(block, 24, 4);
      session = host_session;
      oscillator_on = 1'b0;
      #1000;
      traffic_cut();
      begin
        realtime start = $realtime;
        while (dut.monitor_rst_n !== 1'b0 && $realtime - start < 20.0e6) #100000;
      end
      check(dut.monitor_rst_n === 1'b0, "oscillator stop: monitor reset asserted");
      #20.0e6;
      oscillator_on = 1'b1;
      @(posedge dut.monitor_rst_n);
      #1000;
      check(dut.clock_unit.select_local === 1'b1 && led[0] === 1'b0, "monitor reset: clock select back on PLL_LOC");
      @(posedge dut.host_rst_n);
      first_frame_after_host_reset("monitor reset", session);
      read_status_block(block, ok);
      check(ok && field(block, 24, 4) >= uptime, "monitor reset: uptime kept");
      bus_read(20'h3_0081, reference_register, status);
      check(status === STATUS_OK && reference_register[15:0] == 16'd0, "monitor reset: loss and failure counts cleared");
      wait_on_reference(400.0e6, ok);
      check(ok, "monitor reset: a synchronization back on the reference follows");
      wait_engine("monitor reset");
      bus_read(channel_register(0, 4), rdata, status);
      check(status === STATUS_OK && rdata[15:0] == 16'd16384, "monitor reset: engine registers reset");
      mark_pins();
      compare_run(2000, "monitor reset: a new run");
      check_pins_clean("monitor reset: a new run");
    end

    $display("traffic: %0d reads, %0d engine-in-reset, %0d dropped by resets, %0d errors", traffic_reads,
             traffic_in_reset, traffic_dropped, traffic_errors);
    check(traffic_errors == 0, $sformatf("traffic reads answered correctly (%0d errors)", traffic_errors));
  endtask

  // 6: engine reset at every host-cycle offset around a write (R7). The write
  // goes over the host port. Its bus request comes a number of host cycles
  // after the frame's last byte that the write before it measures, and the
  // reset, which the loader cannot place in a given cycle, is forced on the
  // host port's request line at the drawn offset from there.
  longint host_cycle = 0;
  longint request_cycle = 0;
  longint frame_end_cycle = 0;
  bit     request_last = 1'b0;

  always @(posedge dut.host_clk) begin
    host_cycle++;
    if (dut.bus_valid === 1'b1 && !request_last) request_cycle = host_cycle;
    request_last = dut.bus_valid === 1'b1;
  end

  always @(phy_last_end) frame_end_cycle = host_cycle;

  task automatic test_write_reset();
    bit ok;
    logic [63:0] rdata, old_value, new_value;
    logic [1:0] status, write_status;
    int served, refused, first_offset, last_offset;
    int unsigned rate;
    longint lead, reset_cycle;
    if (!$value$plusargs("first_offset=%d", first_offset)) first_offset = -8;
    if (!$value$plusargs("last_offset=%d", last_offset)) last_offset = 48;
    power_up(ok);
    if (!ok) return;
    served = 0;
    refused = 0;

    // the reset is timed from the frame on the wire, so no other frame may come first
    rate = network_rate;
    network_rate = 0;
    for (int offset = first_offset; offset <= last_offset; offset++) begin
      logic [19:0] address;
      address = wave_address(3, 100 + offset - first_offset);
      old_value = {32'hA5A5_0000, 32'(offset)};
      new_value = {32'h5A5A_0000, 32'(offset)};
      bus_write(address, old_value, status);
      check(status === STATUS_OK, $sformatf("offset %0d: first write served", offset));
      lead = request_cycle - frame_end_cycle;

      // reset request of 4 host cycles
      fork
        bus_write(address, new_value, write_status);
        begin
          realtime mark;
          mark = phy_last_end;
          while (phy_last_end == mark) @(negedge dut.host_clk);
          repeat (lead + offset > 1 ? lead + offset - 1 : 0) @(negedge dut.host_clk);
          force dut.host_port.engine_reset = 1'b1;
          reset_cycle = host_cycle;
          repeat (4) @(negedge dut.host_clk);
          release dut.host_port.engine_reset;
        end
      join

      // wait for the engine, then read back
      wait_engine($sformatf("offset %0d", offset));
      bus_read(address, rdata, status);
      check(status === STATUS_OK, $sformatf("offset %0d: read back served", offset));
      if (write_status === STATUS_OK) served++;
      else refused++;
      if ($test$plusargs("offset_trace"))
        $display("offset %0d: reset %0d host cycles after the request, status %0d", offset,
                 reset_cycle - request_cycle, bus_code);
      check(write_status === STATUS_OK ? rdata === new_value : rdata === old_value,
            $sformatf("offset %0d (reset %0d cycles after the request): memory %016h matches the response %0d",
                      offset, reset_cycle - request_cycle, rdata, write_status));
    end
    network_rate = rate;
    $display("%0d writes served, %0d refused", served, refused);
    if (last_offset > first_offset) check(served > 0 && refused > 0, "both outcomes seen");
  endtask

  // 6: a hold that overtakes a write the engine has executed (the clocking
  // document, "Resets"). The write goes over the host port, and hold is
  // forced at host-cycle offsets from the engine's acceptance of the word,
  // because a reference loss cannot be placed to a cycle. The answer must be
  // ok with the new value, or engine-in-reset with either value, and a word
  // answered with the error must never be written later.
  longint engine_accept_cycle = 0;

  always @(posedge dut.engine_clk)
    if (dut.engine_valid === 1'b1 && dut.engine_ready === 1'b1) engine_accept_cycle = host_cycle;

  task automatic test_hold_overtake();
    bit ok;
    logic [63:0] rdata, later, old_value, new_value;
    logic [1:0] status, write_status;
    int served, refused_kept, refused_executed, first_offset, last_offset;
    int unsigned rate;
    longint lead;
    if (!$value$plusargs("first_offset=%d", first_offset)) first_offset = -6;
    if (!$value$plusargs("last_offset=%d", last_offset)) last_offset = 40;
    power_up(ok);
    if (!ok) return;
    served = 0;
    refused_kept = 0;
    refused_executed = 0;
    rate = network_rate;
    network_rate = 0;

    for (int offset = first_offset; offset <= last_offset; offset++) begin
      logic [19:0] address;
      logic [15:0] write_code;
      longint accept_mark, hold_cycle, write_accept;
      address = wave_address(2, 300 + offset - first_offset);
      old_value = {32'hC3C3_0000, 32'(offset)};
      new_value = {32'h3C3C_0000, 32'(offset)};
      bus_write(address, old_value, status);
      check(status === STATUS_OK, $sformatf("hold offset %0d: first write served", offset));
      lead = request_cycle - frame_end_cycle;
      accept_mark = engine_accept_cycle;

      fork
        begin
          bus_write(address, new_value, write_status);
          write_code = bus_code;
          write_accept = engine_accept_cycle;
        end
        begin
          // negative offsets count back from the host port's request
          if (offset < 0) begin
            realtime mark;
            mark = phy_last_end;
            while (phy_last_end == mark) @(negedge dut.host_clk);
            repeat (lead + offset > 0 ? lead + offset : 0) @(negedge dut.host_clk);
          end else begin
            while (engine_accept_cycle == accept_mark) @(negedge dut.host_clk);
            repeat (offset) @(negedge dut.host_clk);
          end
          force dut.hold = 1'b1;
          hold_cycle = host_cycle;
          repeat (40) @(negedge dut.host_clk);
          // the sequencer's register keeps a released value until it next
          // loads, so hold is forced low for a cycle first
          force dut.hold = 1'b0;
          @(negedge dut.host_clk);
          release dut.hold;
        end
      join

      wait_engine($sformatf("hold offset %0d", offset));
      bus_read(address, rdata, status);
      #2.0e6;
      bus_read(address, later, status);
      if (write_status === STATUS_OK) served++;
      else if (rdata === new_value) refused_executed++;
      else refused_kept++;
      if (write_accept != accept_mark)
        $display("hold offset %0d: hold %0d host cycles after the engine took the word, answer %0d, memory %s",
                 offset, hold_cycle - write_accept, write_code,
                 rdata === new_value ? "new" : rdata === old_value ? "old" : "other");
      else
        $display("hold offset %0d: the engine never took the word, answer %0d, memory %s", offset, write_code,
                 rdata === new_value ? "new" : rdata === old_value ? "old" : "other");
      check(write_status === STATUS_OK ? rdata === new_value
                                       : write_code == CODE_ENGINE_IN_RESET && (rdata === new_value || rdata === old_value),
            $sformatf("hold offset %0d: answer %0d and memory %016h agree", offset, write_code, rdata));
      check(later === rdata, $sformatf("hold offset %0d: no later write", offset));
    end
    network_rate = rate;
    $display("%0d writes served, %0d refused and not executed, %0d refused after the engine executed them",
             served, refused_kept, refused_executed);
    check(refused_executed > 0, "the window in which a hold overtakes an executed write was reached");
    if (first_offset < 0 && last_offset > 30)
      check(served > 0 && refused_kept > 0, "holds before the request and after the answer were reached too");
  endtask

  // 7: no unknown control output after reset, four-state
  int unsigned unknown_outputs = 0;
  bit watching_unknowns = 1'b0;

  always @(led or phy_rst_n or sdram_cke or sdram_cs_n or sdram_ras_n or sdram_cas_n or sdram_we_n
           or sdram_ba or sdram_a or sdram_dqm or sdram_clk or dac_a_clk_p or dac_a_frame_p
           or dac_b_clk_p or dac_b_frame_p or rgmii_txc or rgmii_tx_ctl or mdc)
    if (watching_unknowns && $isunknown({led, phy_rst_n, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n,
                                         sdram_we_n, sdram_ba, sdram_a, sdram_dqm, sdram_clk, dac_a_clk_p,
                                         dac_a_frame_p, dac_b_clk_p, dac_b_frame_p, rgmii_txc, rgmii_tx_ctl, mdc})) begin
      unknown_outputs++;
      if (unknown_outputs <= 8)
        $display("unknown control output at %0t ps: led %b phy_rst_n %b sdram %b%b%b%b%b clk %b dac_a %b%b dac_b %b%b",
                 $realtime, led, phy_rst_n, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_clk,
                 dac_a_clk_p, dac_a_frame_p, dac_b_clk_p, dac_b_frame_p);
    end

  // Without four states, the same outputs from any random start value stand in
  // for outputs that never depend on an unknown
  longint unsigned control_digest = 64'hCBF2_9CE4_8422_2325;
  longint unsigned dac_digest = 64'hCBF2_9CE4_8422_2325;

  bit digesting = 1'b0;

  always @(posedge dut.host_clk)
    if (digesting) begin
      control_digest = digest_step(control_digest, 48'({led, phy_rst_n, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n,
                                                        sdram_we_n, sdram_ba, sdram_a, sdram_dqm, sdram_clk, rgmii_txc,
                                                        rgmii_tx_ctl, rgmii_txd, mdc}));
      dac_digest = digest_step(dac_digest, 48'({dac_a_clk_p, dac_a_frame_p, dac_b_clk_p, dac_b_frame_p,
                                                dac_a_d_p, dac_b_d_p}));
      if ($test$plusargs("output_trace"))
        $display("%0t outputs %b %b %b%b%b%b%b %b %b %b %b %b %b %b %b | %b %b %b %b %h %h", $realtime, led, phy_rst_n,
                 sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a, sdram_dqm, sdram_clk,
                 rgmii_txc, rgmii_tx_ctl, rgmii_txd, mdc, dac_a_clk_p, dac_a_frame_p, dac_b_clk_p, dac_b_frame_p,
                 dac_a_d_p, dac_b_d_p);
    end

  always @(dut.clock_unit.sequencer.state or dut.clock_unit.reference_settled or dut.clock_unit.reference_lost
           or dut.clock_unit.monitor.lock or dut.clock_unit.monitor.idle)
    if ($test$plusargs("sequence_trace"))
      $display("%0t sequence %s settled %b lost %b lock %b idle %b", $realtime, dut.clock_unit.sequencer.state.name(),
               dut.clock_unit.reference_settled, dut.clock_unit.reference_lost, dut.clock_unit.monitor.lock,
               dut.clock_unit.monitor.idle);

  task automatic test_unknowns(input string load_path, input string expect_path);
    bit ok;
    longint base;
    read_case(load_path, expect_path, ok);
    if (!ok) return;
    // fixed times, so that runs from different start values sample alike
    rst_n = 1'b0;
    #20.0e6;
    check(dut.monitor_rst_n === 1'b1, "PLL_HOST locked within 20 us");
    rst_n = 1'b1;
    #2.0e6;
    check(dut.host_rst_n === 1'b1, "host reset over 2 us after rst_n");
    watching_unknowns = 1'b1;

    // The window ends before the first synchronization on PLL_REF, whose
    // length depends on the drawn divider start.
    fork
      begin
        digesting = 1'b1;
        #98.0e6;
        digesting = 1'b0;
      end
    join_none
    check(!$isunknown({led, phy_rst_n, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n,
                       sdram_ba, sdram_a, sdram_dqm}), "control outputs known when the host reset ends");
    wait_on_reference(400.0e6, ok);
    check(ok, "ports on the reference");
    if (!ok) return;
    wait_engine_ready(ok);
    load_case(ok);
    start_case(base);
    finish_case(base, "case");
    watching_unknowns = 1'b0;
    $display("DIGEST outputs %016h %016h", control_digest, dac_digest);
    check(unknown_outputs == 0, $sformatf("no unknown control output after reset (%0d seen)", unknown_outputs));
    check(receiver_a.unknown_bits == 0 && receiver_b.unknown_bits == 0, "no unknown DAC bits after lock");
  endtask

  // 8: trace capture at full rate, read back during capture and compared with
  // the model record for record (R9)
  logic [67:0] trace_expected [$];
  logic [31:0] trace_words [$];
  int          trace_packets_read = 0;
  int          trace_packets_early = 0;
  int unsigned trace_dropped = 0;
  bit          trace_reading = 1'b0;

  always @(posedge dut.engine_clk)
    if (dut.trace_fifo.trace_dropped === 1'b1) trace_dropped++;

  task automatic read_trace_file(input string path, output bit ok);
    int file;
    string line;
    longint time_value;
    logic [3:0] tag;
    logic [63:0] codes;
    ok = 1'b1;
    trace_expected.delete();
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("ERROR cannot open %s", path);
      ok = 1'b0;
      return;
    end
    while ($fgets(line, file) > 0) begin
      if (line.len() < 2) continue;
      if ($sscanf(line, "%d %h %h", time_value, tag, codes) != 3) begin
        $display("ERROR unparsed line in %s: %s", path, line);
        ok = 1'b0;
        continue;
      end
      trace_expected.push_back({tag, codes});
    end
    $fclose(file);
    if (trace_expected.size() == 0) ok = 1'b0;
  endtask

  // Capture start and stop, and trace reads, over the host port
  int trace_channel = 1;

  task automatic capture_command(input bit start, output logic [15:0] code);
    octets_t body;
    reply_t reply;
    bit answered;
    put(body, start ? 8'd1 : 8'd0, 1);
    put(body, 8'(trace_channel), 1);
    put(body, 16'd0, 2);
    transact(COMMAND_CAPTURE, body, reply, answered);
    code = answered ? reply.status : 16'hFFFF;
    check(answered && reply.payload.size() == 0,
          $sformatf("capture %s answered with no payload (status %0d)", start ? "start" : "stop", code));
  endtask

  // Packets first to first + count - 1 into trace_words, or a refusal
  task automatic read_packets(input int first, input int count, output bit refused, output bit ok);
    octets_t body;
    reply_t reply, packet;
    bit answered;
    realtime start;
    int received;
    put(body, 32'(first), 4);
    put(body, 32'(count), 4);
    transact(COMMAND_TRACE_READ, body, reply, answered);
    ok = 1'b0;
    refused = answered && reply.status == CODE_BUSY;
    if (!answered || refused) return;
    if (reply.status != CODE_OK || reply.payload.size() != 8 || field(reply.payload, 0, 4) != 32'(first)
        || field(reply.payload, 4, 4) != 32'(count)) begin
      check(1'b0, $sformatf("trace read of %0d packets from %0d answered %0d", count, first, reply.status));
      return;
    end
    received = 0;
    start = $realtime;
    while ($realtime - start < 50.0e6 + 20.0e6 * count) begin
      if (trace_packets.size() == 0) begin
        #100000;
        continue;
      end
      packet = trace_packets.pop_front();
      if (packet.session != reply.session || packet.sequence_number != reply.sequence_number) continue;
      if (packet.payload.size() == 8) begin
        ok = received == count && packet.status == CODE_OK && field(packet.payload, 0, 4) == 32'(first + count)
             && field(packet.payload, 4, 4) == 0;
        check(ok, $sformatf("end packet after %0d of %0d packets, status %0d, next %0d", received, count,
                            packet.status, field(packet.payload, 0, 4)));
        return;
      end
      if (packet.payload.size() != 1032 || packet.status != CODE_OK
          || field(packet.payload, 0, 4) != 32'(first + received) || field(packet.payload, 4, 4) != 0
          || trace_words.size() != (first + received) * 256) begin
        check(1'b0, $sformatf("trace packet %0d of the read from %0d: %0d bytes, status %0d, %0d words before it",
                              field(packet.payload, 0, 4), first, packet.payload.size(), packet.status,
                              trace_words.size()));
        return;
      end
      for (int k = 0; k < 256; k++)
        trace_words.push_back({packet.payload[8 + 4 * k + 3], packet.payload[8 + 4 * k + 2],
                               packet.payload[8 + 4 * k + 1], packet.payload[8 + 4 * k]});
      received++;
    end
    check(1'b0, $sformatf("trace burst of %0d packets from %0d ended", count, first));
  endtask

  // Reads every packet that capture completes while it runs, as the status
  // block gives the count
  task automatic trace_reader();
    bit refused, ok;
    octets_t block;
    int captured;
    while (trace_reading) begin
      read_status_block(block, ok);
      captured = ok ? int'(field(block, 8, 4)) : 0;
      if (captured > int'(trace_packets_read)) begin
        read_packets(trace_packets_read, captured - trace_packets_read, refused, ok);
        check(ok && !refused, $sformatf("packets %0d to %0d read during capture", trace_packets_read, captured - 1));
        if (!ok || refused) return;
        trace_packets_early += captured - trace_packets_read;
        trace_packets_read = captured;
      end else begin
        #5.0e6;
      end
    end
  endtask

  function automatic logic [67:0] trace_record_at(input int index);
    int first = index * 68 / 32;
    logic [127:0] window = '1;
    for (int k = 0; k < 4; k++)
      if (first + k < trace_words.size()) window[32 * k +: 32] = trace_words[first + k];
    return 68'(window >> (index * 68 % 32));
  endfunction

  task automatic test_trace(input string load_path, input string expect_path);
    bit ok, refused;
    logic [15:0] code;
    octets_t block;
    longint base;
    int records, mismatches_seen, last_packet;
    string trace_path;
    read_case(load_path, expect_path, ok);
    if (!ok) return;
    trace_path = {expect_path.substr(0, expect_path.len() - 8), ".trace"};
    read_trace_file(trace_path, ok);
    check(ok, {"read ", trace_path});
    if (!ok) return;
    power_up(ok);
    if (!ok) return;
    mark_pins();
    load_case(ok);
    $display("%0d set-up writes, %0d refused, loaded at %0.1f us", load_address.size(), write_refusals, $realtime / 1.0e6);
    check(write_refusals == 0, "set-up writes served");

    // the SDRAM is set up 200 us after the host reset
    foreach (load_address[k])
      if (load_address[k] == global_register(2)) trace_channel = int'(load_data[k][1:0]);
    while (dut.readback_ready !== 1'b1) @(negedge dut.host_clk);
    capture_command(1'b1, code);
    check(code == CODE_OK, "capture started");

    // a packet that capture has not completed is refused
    read_status_block(block, ok);
    check(ok && field(block, 2, 2) & 32'h4, "status block shows capture running");
    read_packets(0, 1, refused, ok);
    check(refused, "packet 0 refused before capture completes it");
    if (!refused && ok) trace_packets_read = 1;
    start_case(base);

    trace_reading = 1'b1;
    fork
      trace_reader();
      begin
        finish_case(base, "trace");
        trace_reading = 1'b0;
      end
    join
    capture_command(1'b0, code);
    check(code == CODE_OK, "capture stopped");
    for (int k = 0; k < 100; k++) begin
      read_status_block(block, ok);
      if (ok && !(field(block, 2, 2) & 32'h4)) break;
      #2.0e6;
    end
    check(ok && !(field(block, 2, 2) & 32'h4), "status block shows capture stopped");
    last_packet = int'(field(block, 8, 4));
    while (trace_packets_read < last_packet) begin
      int count;
      count = last_packet - trace_packets_read > 16 ? 16 : last_packet - trace_packets_read;
      read_packets(trace_packets_read, count, refused, ok);
      check(ok && !refused, $sformatf("packets %0d to %0d read after capture", trace_packets_read,
                                      trace_packets_read + count - 1));
      if (!ok || refused) break;
      trace_packets_read += count;
    end
    check_pins_clean("trace");

    // records up to the first one of all ones, which fills after the stop
    records = 0;
    while (records * 68 + 68 <= trace_words.size() * 32 && trace_record_at(records) !== '1) records++;
    $display("%0d packets, %0d read during capture, %0d records captured, %0d from the model",
             trace_packets_read, trace_packets_early, records, trace_expected.size());
    check(trace_packets_early >= 8, "readback ran during capture");
    check(records >= trace_expected.size(), "capture holds every record of the model");
    mismatches_seen = 0;
    for (int i = 0; i < trace_expected.size() && i < records; i++)
      if (trace_record_at(i) !== trace_expected[i]) begin
        mismatches_seen++;
        if (mismatches_seen <= 8)
          $display("MISMATCH trace record %0d: tag %h codes %016h, expected tag %h codes %016h", i,
                   trace_record_at(i)[67:64], trace_record_at(i)[63:0], trace_expected[i][67:64], trace_expected[i][63:0]);
      end
    check(mismatches_seen == 0, $sformatf("trace records match the model (%0d mismatches)", mismatches_seen));
    check(trace_dropped == 0, "no trace FIFO overflow");
    check(sdram.errors == 0, $sformatf("SDRAM model saw no timing error (%0d)", sdram.errors));
    check(bus_requests == bus_responses, "one response per request");
  endtask

  // 9: host-port registers and the resets they give, over the host port
  task automatic port_expect(input bit write, input logic [19:0] address, input logic [63:0] data,
                             input logic [1:0] want_status, input logic [63:0] want_rdata, input string what);
    logic [1:0] status;
    logic [63:0] rdata;
    bit answered;
    bus_access(write, address, data, status, rdata, answered);
    check(answered && status === want_status && rdata === want_rdata,
          $sformatf("%s: answered %0d, status %0d, data %016h", what, answered, bus_code, rdata));
  endtask

  task automatic test_host_registers();
    bit ok, answered;
    logic [1:0] status;
    logic [63:0] rdata;
    logic [15:0] session;
    int cycles;
    power_up(ok);
    if (!ok) return;

    // reads and refusals, whatever the channel bits
    port_expect(1'b0, 20'h3_0083, '0, 2'd0, 64'h0000_0200_5741_0001, "station MAC");
    port_expect(1'b0, 20'hF_0084, '0, 2'd0, 64'h0000_0000_C0A8_4A02, "station IPv4 with channel bits 3");
    port_expect(1'b0, 20'h3_0081, '0, 2'd0,
                64'({dut.local_lock, 1'b1, 1'b0, dut.failure_count, dut.loss_count}), "reference register");
    port_expect(1'b0, 20'h3_0082, '0, 2'd0, 64'({dut.underflow_count_b, dut.underflow_count_a}), "underflow counts");
    port_expect(1'b0, 20'h3_0080, '0, 2'd0, 64'h4, "control shows the PHY reset of power-on");
    check(phy_rst_n === 1'b0, "PHY held in reset after power-on");
    port_expect(1'b0, 20'h3_0085, '0, 2'd2, 64'h0, "unused offset refused");
    check(bus_code == CODE_BAD_ADDRESS, "unused offset answered bad-address");
    port_expect(1'b1, 20'h3_0081, 64'h1, 2'd2, 64'h0, "write of a read-only register refused");
    port_expect(1'b0, 20'h3_0000, '0, 2'd0, IDENTITY, "identity from the engine through the split");
    port_expect(1'b1, 20'h3_0080, 64'h0, 2'd0, 64'h0, "control write of zero");
    check(dut.engine_rst_n === 1'b1 && dut.host_rst_n === 1'b1, "a write of zero resets nothing");

    // engine reset, and engine requests answered engine-in-reset until it runs again
    port_expect(1'b1, 20'h3_0080, 64'h1, 2'd0, 64'h0, "engine reset written");
    check(dut.engine_rst_n === 1'b0 || dut.engine_blocked === 1'b1, "engine in reset when the answer arrives");
    check(dut.host_port.engine_in_reset === 1'b1, "engine in reset shown to the loader");
    bus_access(1'b0, 20'h3_0000, '0, status, rdata, answered);
    check(answered && bus_code == CODE_ENGINE_IN_RESET, "engine request during its reset answered engine-in-reset");
    port_expect(1'b0, 20'h3_0083, '0, 2'd0, 64'h0000_0200_5741_0001, "host-port register served during the engine reset");
    ok = 1'b0;
    for (int k = 0; k < 200 && !ok; k++) begin
      bus_access(1'b0, 20'h3_0000, '0, status, rdata, answered);
      ok = answered && status === STATUS_OK && rdata === IDENTITY;
      if (!ok) repeat (64) @(negedge dut.host_clk);
    end
    check(ok, "engine answers again after its reset");
    check(dut.host_rst_n === 1'b1, "engine reset leaves the host port running");

    // host-port reset, the answer first
    session = host_session;
    port_expect(1'b1, 20'h3_0080, 64'h2, 2'd0, 64'h0, "host-port reset written");
    cycles = 0;
    while (dut.host_rst_n === 1'b1 && cycles < 5000) begin
      @(posedge dut.host_clk);
      cycles++;
    end
    $display("host reset %0d host cycles after the answer arrived", cycles);
    check(cycles >= 1 && cycles <= 4096, "host reset after its answer is out, within 4,096 cycles");
    phy_flush();
    @(posedge dut.host_rst_n);
    first_frame_after_host_reset("host-port reset", session);
    port_expect(1'b0, 20'h3_0083, '0, 2'd0, 64'h0000_0200_5741_0001, "station MAC in the new session");
    check(dut.engine_rst_n === 1'b1 && led[0] === 1'b1, "host-port reset leaves the engine and the ports running");

    // PHY reset, restarted after the delay
    port_expect(1'b1, 20'h3_0080, 64'h4, 2'd0, 64'h0, "PHY reset written");
    repeat (4100) @(posedge dut.host_clk);
    check(dut.host_port.phy_reset_count > 1_249_000 && phy_rst_n === 1'b0, "PHY reset started again after the delay");
  endtask

  // 10: reference loss with channels running, at a time base that one stay on
  // PLL_LOC passes, followed by eight relocks that fail their phase check.
  // Rows of the epoch that ran must never reach the pins, neither while the
  // reference is away nor in the stays after the failed relocks.
  task automatic restart_time_base(input string what, output bit ok);
    logic [2:0] epoch;
    epoch = dut.epoch;
    @(posedge `PORT_CLK);
    force `PORT_RESET = 1'b0;
    repeat (12) @(posedge `PORT_CLK);
    @(negedge dut.host_clk);
    release `PORT_RESET;
    #5.0e6;
    wait_on_reference(400.0e6, ok);
    check(ok && dut.epoch != epoch, {what, ": time base restarted by a synchronization"});
  endtask

  task automatic test_epoch_wrap(input string load_path, input string expect_path);
    bit ok;
    longint base, edge_count, sampled_time, last_edge, loss_time;
    int unsigned failures, underflows [2];
    int unsigned local_samples, local_same_epoch;
    int local_time_high;
    logic [2:0] epoch;
    realtime start;
    ecp5_sim::divider_fault_on = 1'b0;
    read_case(load_path, expect_path, ok);
    if (!ok) return;
    power_up(ok);
    if (!ok) return;
    tone_from_now(base);
    restart_time_base("epoch wrap", ok);
    if (!ok) return;
    trigger_on_reference(edge_count, sampled_time);

    // loss at a drawn time base, rows up to L beyond it in the bridge
    loss_time = 4000 + 4 * longint'(pick("tb.epoch", 0, 2500));
    while (time_a < sampled_time + 300 || 16'(`TIME_BASE) < 16'(loss_time)) @(negedge `PORT_CLK);
    check(last_nonzero[0] > longint'($realtime) - 100000 && last_nonzero[1] > longint'($realtime) - 100000,
          "epoch wrap: channels playing before the loss");
    epoch = dut.epoch;
    failures = dut.failure_count;
    underflows = '{dut.underflow_count_a, dut.underflow_count_b};
    $display("epoch wrap: reference lost at time base %0d in epoch %0d", `TIME_BASE, epoch);
    remove_reference(last_edge);
    ecp5_sim::divider_fault_on = 1'b1;

    // The reference stays away until the time base on PLL_LOC has passed the
    // rows left from the loss. With the engine clock stopped no row is
    // invalidated, so only the check held off on PLL_LOC keeps them out.
    start = $realtime;
    while (!(dut.clock_unit.select_local === 1'b1 && dut.port_rst_n === 1'b1
             && int'(`TIME_BASE) > int'(loss_time) + awg_pkg::LATENCY + 64) && $realtime - start < 200.0e6) #1.0e6;
    check(int'(`TIME_BASE) > int'(loss_time) + awg_pkg::LATENCY + 64,
          "epoch wrap: time base on PLL_LOC passed the loss before the reference returned");
    reference_on = 1'b1;

    // eight relocks given up, each followed by a stay on PLL_LOC
    local_samples = 0;
    local_same_epoch = 0;
    local_time_high = 0;
    start = $realtime;
    while (dut.failure_count - 8'(failures) < 8'd8 && $realtime - start < 2.0e9) begin
      #1.0e6;
      if (dut.clock_unit.select_local === 1'b1 && dut.port_rst_n === 1'b1) begin
        local_samples++;
        if (dut.epoch == epoch) local_same_epoch++;
        if (int'(`TIME_BASE) > local_time_high) local_time_high = int'(`TIME_BASE);
      end
    end
    $display("epoch wrap: %0d relocks given up in %0.1f us, time base up to %0d on PLL_LOC, %0d of %0d samples there in epoch %0d",
             dut.failure_count - 8'(failures), ($realtime - start) / 1.0e6, local_time_high, local_same_epoch,
             local_samples, epoch);
    check(dut.failure_count - 8'(failures) >= 8'd8, "epoch wrap: eight relocks given up");
    check(local_time_high > int'(loss_time) + awg_pkg::LATENCY, "epoch wrap: a stay on PLL_LOC passed the time base of the loss");
    check(last_nonzero[0] <= last_edge + 1000000 && last_nonzero[1] <= last_edge + 1000000,
          $sformatf("epoch wrap: zero at both ports throughout (last other sample %0d and %0d ns after the loss)",
                    (last_nonzero[0] - last_edge) / 1000, (last_nonzero[1] - last_edge) / 1000));
    check(dut.underflow_count_a == 16'(underflows[0]) && dut.underflow_count_b == 16'(underflows[1]),
          $sformatf("epoch wrap: no underflow counted (%0d, %0d)", dut.underflow_count_a - 16'(underflows[0]),
                    dut.underflow_count_b - 16'(underflows[1])));
    check(dut.epoch == epoch, "epoch wrap: epoch unchanged by relocks that release nothing");

    // a good divider again, and the next relock releases the engine in the next epoch
    ecp5_sim::divider_fault_on = 1'b0;
    wait_on_reference(400.0e6, ok);
    check(ok && dut.epoch == epoch + 3'd1, "epoch wrap: relock with a good divider advances the epoch once");
  endtask

  // 11: rows stopped for longer than a lap of the time base without a
  // synchronization, by an engine reset held for 68,096 port cycles. The rows
  // left in the bridge must not match their tags again.
  task automatic test_stale_rows(input string load_path, input string expect_path);
    bit ok;
    longint base, reset_time, reset_edge;
    int unsigned underflows [2];
    logic [2:0] epoch;
    read_case(load_path, expect_path, ok);
    if (!ok) return;
    power_up(ok);
    if (!ok) return;
    tone_from_now(base);
    #(3.0e6 + 2.0e6 * fraction("tb.stale", 0));
    check(last_nonzero[0] > longint'($realtime) - 100000 && last_nonzero[1] > longint'($realtime) - 100000,
          "stale rows: channels playing before the engine reset");
    epoch = dut.epoch;
    underflows = '{dut.underflow_count_a, dut.underflow_count_b};

    @(negedge dut.host_clk);
    force dut.host_port.engine_reset = 1'b1;
    reset_time = time_a;
    reset_edge = longint'($realtime);
    while (time_a < reset_time + 65536 + 2048 + 512) #100000;
    $display("stale rows: engine reset from time base %0d for %0d port cycles", 16'(reset_time), time_a - reset_time);
    @(negedge dut.host_clk);
    release dut.host_port.engine_reset;
    wait_engine("stale rows");
    #5.0e6;

    check(dut.epoch == epoch && led[0] === 1'b1, "stale rows: no synchronization during the reset");
    check(last_nonzero[0] <= reset_edge + 1000000 && last_nonzero[1] <= reset_edge + 1000000,
          $sformatf("stale rows: zero at both ports after the reset (last other sample %0d and %0d us after it)",
                    (last_nonzero[0] - reset_edge) / 1000000, (last_nonzero[1] - reset_edge) / 1000000));
    check(dut.underflow_count_a - 16'(underflows[0]) <= 16'd1 && dut.underflow_count_b - 16'(underflows[1]) <= 16'd1,
          $sformatf("stale rows: one underflow at most where the rows stopped (%0d, %0d)",
                    dut.underflow_count_a - 16'(underflows[0]), dut.underflow_count_b - 16'(underflows[1])));
  endtask

  // 12: the port clock's insertion delay swept over one reference period with
  // the reference jittered against it, and relocks at every step. Within a
  // step every relock must pick the same divider phase or refuse, and a
  // picked phase must put the sample point in the reference's high half.
  localparam realtime REFERENCE_PERIOD = 6666.667;

  // Phase of the divider's output before insertion and jitter: 0 when it
  // rises on the edge-clock edge in the reference's high half
  task automatic divider_phase(output int phase, output realtime offset);
    @(posedge dut.clock_unit.tree.divider.divided);
    offset = $realtime - realtime'(reference_edge);
    while (offset >= REFERENCE_PERIOD) offset -= REFERENCE_PERIOD;
    phase = offset < REFERENCE_PERIOD / 2 ? 0 : 1;
  endtask

  // One synchronization on PLL_REF: -1 for a refusal or a given-up
  // synchronization, -2 for no outcome, else the divider phase
  task automatic relock_once(output int outcome, output realtime offset);
    int unsigned failures;
    realtime start;
    failures = dut.failure_count;
    offset = 0;
    if (led[0] === 1'b1) begin
      force dut.resync_request = 1'b1;
      start = $realtime;
      while (dut.clock_unit.sequencer.state.name() == "RUN" && $realtime - start < 10.0e6) #20000;
      release dut.resync_request;
    end
    start = $realtime;
    while (led[0] !== 1'b1 && dut.failure_count == failures && $realtime - start < 400.0e6) #50000;
    if (dut.failure_count != failures) outcome = -1;
    else if (led[0] === 1'b1) divider_phase(outcome, offset);
    else outcome = -2;
  endtask

  // reference samples taken by the phase check, and those of each check at
  // its less frequent level
  bit      phase_samples_on = 1'b0;
  longint  phase_samples = 0, phase_minority = 0;
  int      check_samples [2] = '{0, 0};

  always @(negedge dut.port_clk)
    if (phase_samples_on && dut.port_timing.check_request_sync
        && int'(dut.port_timing.check_count) < dut.port_timing.CHECK_SAMPLES) begin
      check_samples[dut.port_timing.reference_sample]++;
      phase_samples++;
      if (int'(dut.port_timing.check_count) == dut.port_timing.CHECK_SAMPLES - 1) begin
        phase_minority += check_samples[0] < check_samples[1] ? check_samples[0] : check_samples[1];
        check_samples = '{0, 0};
      end
    end

  task automatic test_phase_sweep();
    bit ok;
    int first, last, step, relocks, outcome, steps_refusing, steps_picking;
    int picks [2];
    int refusals, lost;
    realtime offset, sample_point, jitter;
    int mixed_limit, phase;
    realtime edge_offset, distance;
    if (!$value$plusargs("sweep_first_ps=%d", first)) first = 200;
    if (!$value$plusargs("sweep_last_ps=%d", last)) last = 6800;
    if (!$value$plusargs("sweep_step_ps=%d", step)) step = 200;
    if (!$value$plusargs("relocks=%d", relocks)) relocks = 10;
    if (!$value$plusargs("mixed_pass_limit=%d", mixed_limit)) mixed_limit = -1;
    power_up(ok);
    if (!ok) return;
    jitter = ecp5_sim::reference_jitter;
    steps_refusing = 0;
    steps_picking = 0;

    // Both divider phases sample the reference at the same distance from
    // its nearer edge, the divider's offset plus the insertion, modulo half
    // a period.
    divider_phase(phase, edge_offset);
    while (edge_offset >= REFERENCE_PERIOD / 2) edge_offset -= REFERENCE_PERIOD / 2;
    phase_samples_on = 1'b1;

    for (int insertion = first; insertion <= last; insertion += step) begin
      ecp5_sim::port_insertion = realtime'(insertion);
      picks = '{0, 0};
      refusals = 0;
      lost = 0;
      phase_samples = 0;
      phase_minority = 0;
      distance = edge_offset + realtime'(insertion);
      while (distance >= REFERENCE_PERIOD / 2) distance -= REFERENCE_PERIOD / 2;
      if (distance > REFERENCE_PERIOD / 4) distance = REFERENCE_PERIOD / 2 - distance;
      for (int relock = 0; relock < relocks; relock++) begin
        relock_once(outcome, offset);
        if (outcome >= 0) begin
          picks[outcome]++;
          sample_point = offset + realtime'(insertion);
          while (sample_point >= REFERENCE_PERIOD) sample_point -= REFERENCE_PERIOD;
          if (sample_point > REFERENCE_PERIOD - jitter) sample_point -= REFERENCE_PERIOD;
          check(sample_point > -jitter && sample_point < REFERENCE_PERIOD / 2 + jitter,
                $sformatf("insertion %0d ps: picked phase samples the reference high (%0.0f ps after its edge)",
                          insertion, sample_point));
        end else if (outcome == -1) refusals++;
        else lost++;
      end
      $display("insertion %0d ps: phase 0 %0d, phase 1 %0d, refused %0d, no outcome %0d",
               insertion, picks[0], picks[1], refusals, lost);
      $display("insertion %0d ps: sample point %0.0f ps from a reference edge, %0d of %0d samples at the minority level of their check",
               insertion, distance, phase_minority, phase_samples);

      // A pass at a sample point inside the jitter needs every sample on one
      // side, so the number of passes tells the check's sample count.
      if (mixed_limit >= 0 && distance < jitter)
        check(picks[0] + picks[1] <= mixed_limit,
              $sformatf("insertion %0d ps: %0d of %0d relocks pass %0.0f ps from a reference edge, at most %0d",
                        insertion, picks[0] + picks[1], relocks, distance, mixed_limit));
      check(lost == 0, $sformatf("insertion %0d ps: every relock has an outcome", insertion));
      check(picks[0] == 0 || picks[1] == 0,
            $sformatf("insertion %0d ps: every relock picks the same phase or refuses", insertion));
      if (refusals > 0) steps_refusing++;
      if (picks[0] + picks[1] > 0) steps_picking++;
    end
    $display("phase sweep: %0d steps with a picked phase, %0d with refusals, jitter %0.0f ps",
             steps_picking, steps_refusing, jitter);
    check(steps_picking > 0, "phase sweep: some step picks a phase");
  endtask

  // 13: relocks with channels 0 and 1 running and channels 2 and 3 waiting
  // after taking entries. A hold counts no missing entry and faults no channel
  // (the interface document, "Hold and entries" and "Where requests meet"), so
  // each relock must leave tick_misses at zero and every channel waiting at its
  // start with no fault cause or done bit, and led[3] must never rise.
  int unsigned fault_led_rises = 0;

  always @(posedge led[3]) fault_led_rises++;

  task automatic read_hold_state(input logic [63:0] want_status [4], input string what);
    logic [63:0] rdata;
    logic [1:0] status;
    bus_read(global_register(5), rdata, status);
    $display("%s: tick_misses %0d", what, rdata);
    check(status === STATUS_OK && rdata === 64'd0, $sformatf("%s: tick_misses reads 0 (status %0d, %0d)", what,
                                                             status, rdata));
    for (int channel = 0; channel < 4; channel++) begin
      bus_read(channel_register(channel, 1), rdata, status);
      $display("%s: channel %0d status %03h (state %0d, fault cause %0d, done %0d)", what, channel, rdata,
               rdata[1:0], rdata[6:4], rdata[8]);
      check(status === STATUS_OK && rdata === want_status[channel],
            $sformatf("%s: channel %0d status %03h, expected %03h", what, channel, rdata, want_status[channel]));
    end
    check(fault_led_rises == 0 && led[3] === 1'b0, $sformatf("%s: led[3] never rose (%0d rises)", what,
                                                             fault_led_rises));
  endtask

  task automatic test_hold_relock(input string load_path, input string expect_path);
    bit ok;
    longint base, last_edge;
    logic [1:0] status;
    int relocks;
    if (!$value$plusargs("relocks=%d", relocks)) relocks = 2;
    read_case(load_path, expect_path, ok);
    if (!ok) return;
    power_up(ok);
    if (!ok) return;

    for (int relock = 0; relock < relocks; relock++) begin
      string what;
      what = $sformatf("relock %0d", relock);
      if (relock > 0)
        for (int channel = 0; channel < 4; channel++) bus_write(channel_register(channel, 0), 64'd2, status);
      load_case(ok);
      check(write_refusals == 0, {what, ": set-up written"});
      start_case(base);
      finish_case(base, what);
      read_hold_state('{64'h002, 64'h002, 64'h001, 64'h001}, {what, ", before"});

      remove_reference(last_edge);
      #(2.0e6 + 3.0e6 * fraction("tb.hold_relock", relock));
      reference_on = 1'b1;
      wait_on_reference(400.0e6, ok);
      check(ok, {what, ": back on the reference"});
      if (!ok) return;
      wait_engine_ready(ok);
      read_hold_state('{64'h001, 64'h001, 64'h001, 64'h001}, {what, ", after"});
    end
    check(bus_requests == bus_responses, "one response per request");
  endtask

  // 14: reference losses that stop the engine clock. PLL_REF stops its
  // outputs when its coast ends, which can come before the hold has crossed
  // into the engine, and the port side meanwhile runs on PLL_LOC and fills the
  // trigger-stream FIFO from a cleared write pointer. Without +placed, the
  // model's own coast ends each loss. With it, each loss in turn stops the
  // engine clock at one of six placements along the hold's crossing. PLL_REF's
  // LOCK then falls with the reference, as the model allows after four missing
  // edges, the coast is lengthened to 4 us, and the loss is timed so that the
  // FIFO slot that the engine reads first after the restart has been written
  // on PLL_LOC (the read pointer below 8 at the stop, or 8 and above with
  // +read_half=1). Either way a hold counts no missing entry and faults no
  // channel (the interface document, "Hold and entries").
  realtime engine_edge_last = 0;
  realtime engine_period = 26666.667;
  longint  engine_edges = 0;

  always @(posedge dut.engine_clk) begin
    if (engine_edge_last > 0 && $realtime - engine_edge_last < 30000) engine_period = $realtime - engine_edge_last;
    engine_edge_last = $realtime;
    engine_edges++;
  end

  // Placements, each with the hold's state at the stop as hold at the
  // clocking unit, hold_sync's first stage and the engine's hold input
  localparam int PLACEMENTS = 6;
  localparam string PLACEMENT_NAME [PLACEMENTS] = '{
    "before hold rises", "as hold rises", "just before hold_sync takes hold",
    "after hold_sync takes hold", "just before the engine's hold rises", "after the engine's hold rises"};
  localparam logic [2:0] PLACEMENT_STATE [PLACEMENTS] = '{3'b000, 3'b100, 3'b100, 3'b110, 3'b110, 3'b111};

  // 3 ns ahead of the next engine edge, or at once when that is closer. The
  // first picosecond lets the edge watch above take an edge of this step.
  task automatic before_next_engine_edge();
    realtime wait_time;
    #1;
    wait_time = engine_edge_last + engine_period - 3000.0 - $realtime;
    if (wait_time > 0) #(wait_time);
  endtask

  // The reference goes in the engine cycle after the read pointer reaches
  // start_pointer, and the PLL stops at the placement.
  task automatic place_clock_stop(input int placement, input logic [3:0] start_pointer, output longint last_edge);
    do begin
      @(posedge dut.engine_clk);
      #1;
    end while (dut.trigger_stream.read_pointer !== start_pointer);
    before_next_engine_edge();
    force dut.clock_unit.tree.pll_ref.coast_limit = 4.0e6;
    force dut.clock_unit.tree.pll_ref.locked = 1'b0;
    reference_on = 1'b0;
    case (placement)
      0: ;
      1: @(posedge dut.hold);
      2: begin
        @(posedge dut.hold);
        before_next_engine_edge();
      end
      3: begin
        @(posedge dut.hold);
        @(posedge dut.engine_clk);
        #(REFERENCE_PERIOD);
      end
      4: begin
        @(posedge dut.hold);
        @(posedge dut.engine_clk);
        before_next_engine_edge();
      end
      default: begin
        @(posedge dut.engine_hold);
        #(REFERENCE_PERIOD);
      end
    endcase
    force dut.clock_unit.tree.pll_ref.clocks = 4'b0000;
    last_edge = reference_last_edge;
  endtask

  // Channel status, and tick_misses and led[3] unchanged since the marks, so
  // that each loss is judged alone
  task automatic read_loss_state(input logic [63:0] want_status [4], input logic [63:0] misses_mark,
                                 input int unsigned rises_mark, input string what, output logic [63:0] misses);
    logic [63:0] rdata;
    logic [1:0] status;
    bus_read(global_register(5), misses, status);
    $display("%s: tick_misses %0d", what, misses);
    check(status === STATUS_OK && misses === misses_mark,
          $sformatf("%s: tick_misses reads %0d (status %0d), %0d before", what, misses, status, misses_mark));
    for (int channel = 0; channel < 4; channel++) begin
      bus_read(channel_register(channel, 1), rdata, status);
      check(status === STATUS_OK && rdata === want_status[channel],
            $sformatf("%s: channel %0d status %03h, expected %03h", what, channel, rdata, want_status[channel]));
    end
    check(fault_led_rises == rises_mark && led[3] === 1'b0,
          $sformatf("%s: led[3] did not rise (%0d rises)", what, fault_led_rises - rises_mark));
  endtask

  task automatic test_reference_stops(input string load_path, input string expect_path);
    bit ok, placed;
    longint base, last_edge, edges_at_stop;
    logic [1:0] status;
    logic [2:0] state;
    logic [3:0] read_pointer;
    logic [63:0] misses;
    int unsigned rises;
    int losses, read_half, in_flight;
    realtime stopped_at, off_time;
    placed = $test$plusargs("placed");
    if (!$value$plusargs("losses=%d", losses)) losses = placed ? PLACEMENTS : 6;
    if (!$value$plusargs("read_half=%d", read_half)) read_half = 0;
    read_case(load_path, expect_path, ok);
    if (!ok) return;
    power_up(ok);
    if (!ok) return;
    misses = '0;
    in_flight = 0;

    for (int loss = 0; loss < losses; loss++) begin
      string what;
      int placement;
      placement = loss % PLACEMENTS;
      what = placed ? $sformatf("loss %0d, %s", loss, PLACEMENT_NAME[placement]) : $sformatf("loss %0d", loss);
      if (loss > 0)
        for (int channel = 0; channel < 4; channel++) bus_write(channel_register(channel, 0), 64'd2, status);
      load_case(ok);
      check(write_refusals == 0, {what, ": set-up written"});
      start_case(base);
      finish_case(base, what);
      rises = fault_led_rises;
      read_loss_state('{64'h002, 64'h002, 64'h002, 64'h002}, misses, rises, {what, ", before"}, misses);

      off_time = 8.0e6 + 8.0e6 * fraction("tb.reference_stops", loss);
      if (placed) begin
        place_clock_stop(placement, read_half ? 4'd9 : 4'd1, last_edge);
        stopped_at = $realtime;
        edges_at_stop = engine_edges;
        state = {dut.hold, dut.hold_sync.meta, dut.engine_hold};
        read_pointer = dut.trigger_stream.read_pointer;
        $display("%0t %s: engine clock stopped %0.1f ns after its last edge, state %03b, read pointer %0d",
                 stopped_at, what, (stopped_at - engine_edge_last) / 1000.0, state, read_pointer);
        check(state === PLACEMENT_STATE[placement],
              $sformatf("%s: hold, hold_sync and the engine's hold read %03b at the stop, %03b placed", what, state,
                        PLACEMENT_STATE[placement]));
        check(read_pointer[3] == 1'(read_half), $sformatf("%s: read pointer %0d at the stop", what, read_pointer));

        // The model has ended the coast by now and holds its outputs and LOCK low
        #(realtime'(last_edge) + 4.5e6 - $realtime);
        release dut.clock_unit.tree.pll_ref.coast_limit;
        release dut.clock_unit.tree.pll_ref.clocks;
        release dut.clock_unit.tree.pll_ref.locked;
        #(realtime'(last_edge) + off_time - $realtime);
        check(engine_edges == edges_at_stop, $sformatf("%s: no engine edge while stopped (%0d)", what,
                                                       engine_edges - edges_at_stop));
      end else begin
        remove_reference(last_edge);
        #(realtime'(last_edge) + off_time - $realtime);
      end
      reference_on = 1'b1;
      if (dut.engine_hold !== 1'b1) in_flight++;
      $display("%0t %s: reference back after %0.1f us, engine clock stopped %0.1f us before with the engine's hold at %b",
               $realtime, what, ($realtime - realtime'(last_edge)) / 1.0e6, ($realtime - engine_edge_last) / 1.0e6,
               dut.engine_hold);
      wait_on_reference(400.0e6, ok);
      check(ok, {what, ": back on the reference"});
      if (!ok) return;
      wait_engine_ready(ok);
      read_loss_state('{64'h001, 64'h001, 64'h001, 64'h001}, misses, rises, {what, ", after"}, misses);
    end
    $display("%0d of %0d losses stopped the engine clock before the hold had crossed", in_flight, losses);
    check(misses === 64'd0, $sformatf("tick_misses %0d after %0d losses", misses, losses));
    check(bus_requests == bus_responses, "one response per request");
  endtask
