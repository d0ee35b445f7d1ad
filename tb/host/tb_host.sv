// Host port testbench: a PHY on the RGMII pins, the engine bus and the trace store
`timescale 1ps / 1ps

module tb_host;

  // -------------------------------------------------------------------------
  // clocks

  localparam int HOST_PERIOD = 8000;

  logic host_clk = 1'b0;
  logic host_clk_90 = 1'b0;
  logic rgmii_rxc = 1'b0;
  logic rxc_stopped = 1'b0;
  int   seed = 1;

  always #(HOST_PERIOD / 2) host_clk = !host_clk;
  always @(host_clk) host_clk_90 <= #(HOST_PERIOD / 4) host_clk;

  // The receive clock runs within 125 ppm of the host clock and wanders, so
  // its phase against host_clk drifts through every value during a run.
  int rxc_offset = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    #($urandom_range(7999, 1));
    forever begin
      repeat (500) begin
        #(HOST_PERIOD / 2);
        if (!rxc_stopped) rgmii_rxc = !rgmii_rxc;
        #(HOST_PERIOD / 2 + rxc_offset);
        if (!rxc_stopped) rgmii_rxc = !rgmii_rxc;
      end
      rxc_offset = int'($urandom_range(2, 0)) - 1;
    end
  end

  // -------------------------------------------------------------------------
  // device

  logic        host_rst_n = 1'b0;
  logic        rgmii_rx_ctl = 1'b0;
  logic [3:0]  rgmii_rxd = '0;
  logic        rgmii_txc, rgmii_tx_ctl;
  logic [3:0]  rgmii_txd;

  logic        bus_valid, bus_write, bus_ready, bus_response;
  logic [19:0] bus_address;
  logic [63:0] bus_wdata, bus_rdata;
  logic [1:0]  bus_status;

  logic        reference_lost = 1'b0;
  logic [15:0] reference_losses = '0;
  logic        engine_in_reset = 1'b0;
  logic [3:0]  channel_running = '0;

  logic        readback_request, readback_ready, readback_valid, readback_last, readback_refused;
  logic [15:0] readback_packet;
  logic [31:0] readback_data;
  logic        capture_start, capture_stop;
  logic        capture_running = 1'b0;
  logic        capture_full = 1'b0;
  logic [23:0] capture_packets = '0;
  logic        command_executed, command_replayed, transmit_underrun;

  awg_host dut (
    .host_clk, .host_clk_90, .host_rst_n,
    .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd, .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd,
    .bus_valid, .bus_write, .bus_address, .bus_wdata,
    .bus_ready, .bus_response, .bus_status, .bus_rdata,
    .reference_lost, .reference_losses, .engine_in_reset, .channel_running,
    .readback_request, .readback_packet, .readback_ready, .readback_valid, .readback_data,
    .readback_last, .readback_refused,
    .capture_start, .capture_stop, .capture_running, .capture_full, .capture_packets,
    .command_executed, .command_replayed, .transmit_underrun
  );

  // -------------------------------------------------------------------------
  // log

  int log_file;
  longint unsigned cycle = 0;

  always @(posedge host_clk) cycle <= cycle + 1;

  function automatic longint unsigned now_ns();
    return $time / 1000;
  endfunction

  always @(posedge host_clk) begin
    if (command_executed)  $fdisplay(log_file, "exec %0d", now_ns());
    if (command_replayed)  $fdisplay(log_file, "replay %0d", now_ns());
    if (transmit_underrun) $fdisplay(log_file, "underrun %0d", now_ns());
    if (readback_request)  $fdisplay(log_file, "readback %0d %0d", readback_packet, now_ns());
  end

  // -------------------------------------------------------------------------
  // PHY receive side: bytes onto the RGMII receive pins, centred on rxc edges

  logic [8:0] rx_queue [$];
  logic [8:0] rx_current = '0;
  longint     rx_sent = 0;
  longint     reset_at = -1;
  bit         reset_request = 1'b0;

  always @(negedge rgmii_rxc) begin
    #(HOST_PERIOD / 4);
    if (rx_queue.size() != 0) begin
      rx_current = rx_queue.pop_front();
      rx_sent++;
      if (rx_sent == reset_at) reset_request = 1'b1;
    end else begin
      rx_current = '0;
    end
    rgmii_rx_ctl = rx_current[8];
    rgmii_rxd    = rx_current[3:0];
  end

  always @(posedge rgmii_rxc) begin
    #(HOST_PERIOD / 4);
    rgmii_rx_ctl = rx_current[8];
    rgmii_rxd    = rx_current[7:4];
  end

  function automatic int hex_digit(byte character);
    if (character >= "0" && character <= "9") return int'(character) - int'("0");
    if (character >= "a" && character <= "f") return int'(character) - int'("a") + 10;
    if (character >= "A" && character <= "F") return int'(character) - int'("A") + 10;
    $fatal(1, "bad hex digit %c", character);
    return 0;
  endfunction

  task automatic queue_frame(string hex);
    repeat (7) rx_queue.push_back(9'h155);
    rx_queue.push_back(9'h1D5);
    for (int i = 0; i + 1 < hex.len(); i += 2)
      rx_queue.push_back({1'b1, 4'(hex_digit(hex[i])), 4'(hex_digit(hex[i + 1]))});
    repeat (12) rx_queue.push_back(9'h000);
  endtask

  // -------------------------------------------------------------------------
  // PHY transmit side: frames from the RGMII transmit pins

  logic [3:0]  tx_low;
  logic        tx_enable;
  byte         tx_bytes [$];
  bit          tx_in_frame = 1'b0;
  longint      tx_start = 0;
  int          tx_gap = 1000;
  longint      last_tx_activity = 0;
  bit          junk_frames = 1'b0;
  int          broadcasts_seen = 0;

  always @(posedge rgmii_txc) begin
    tx_low    <= rgmii_txd;
    tx_enable <= rgmii_tx_ctl;
  end

  always @(negedge rgmii_txc) begin
    if (tx_enable) begin
      if (!tx_in_frame) begin
        tx_in_frame = 1'b1;
        tx_start    = now_ns();
        tx_bytes.delete();
      end
      tx_bytes.push_back({rgmii_txd, tx_low});
      last_tx_activity = cycle;
    end else if (tx_in_frame) begin
      string text;
      text = "";
      tx_in_frame = 1'b0;
      foreach (tx_bytes[i]) text = {text, $sformatf("%02x", tx_bytes[i])};
      $fdisplay(log_file, "%s %0d %0d %s", junk_frames ? "junk" : "frame", tx_start, tx_gap, text);
      // broadcasts are counted by their UDP destination port, 7401
      if (tx_bytes.size() > 45 && tx_bytes[44] == 8'h1C && tx_bytes[45] == 8'hE9) broadcasts_seen++;
      tx_gap = 1;
    end else begin
      tx_gap++;
    end
  end

  // -------------------------------------------------------------------------
  // engine bus, standing in for the crossing and the engine

  logic [63:0] engine_memory [int];
  bit          engine_reset = 1'b0;
  bit          engine_error = 1'b0;
  bit          engine_silent = 1'b0;
  int          engine_reset_after = -1;
  int          engine_latency = 8;
  bit          bus_pending = 1'b0;
  int          bus_countdown = 0;
  logic [1:0]  answer_status;
  logic [63:0] answer_data;

  assign bus_ready = !bus_pending;

  always @(posedge host_clk) begin
    bus_response <= 1'b0;
    if (bus_pending) begin
      if (!engine_silent) begin
        bus_countdown--;
        if (bus_countdown <= 0) begin
          bus_pending  <= 1'b0;
          bus_response <= 1'b1;
          bus_status   <= answer_status;
          bus_rdata    <= answer_data;
        end
      end
    end else if (bus_valid) begin
      int channel, region;
      channel = int'(bus_address[19:18]);
      region  = int'(bus_address[17:16]);
      bus_pending   <= 1'b1;
      answer_data   = '0;
      bus_countdown <= engine_reset ? 1 : int'($urandom_range(engine_latency, 1));
      if (engine_reset)
        answer_status = 2'd1;
      else if (engine_error)
        answer_status = 2'd3;
      else if ((region == 1 || region == 2) && channel_running[channel])
        answer_status = 2'd1;
      else begin
        answer_status = 2'd0;
        if (bus_write) engine_memory[int'(bus_address)] = bus_wdata;
        else if (engine_memory.exists(int'(bus_address))) answer_data = engine_memory[int'(bus_address)];
        if (engine_reset_after > 0) begin
          engine_reset_after--;
          if (engine_reset_after == 0) begin
            engine_reset       = 1'b1;
            engine_reset_after = -1;
          end
        end
      end
    end
    engine_in_reset <= engine_reset;
  end

  // -------------------------------------------------------------------------
  // trace store

  int          grants = 0;
  bit          streaming = 1'b0;
  int          stream_packet = 0;
  int          stream_word = 0;
  int          stream_delay = 0;
  int          refuse_packet = -1;

  assign readback_ready = grants > 0 && !streaming;

  always @(posedge host_clk) begin
    readback_valid   <= 1'b0;
    readback_last    <= 1'b0;
    readback_refused <= 1'b0;
    if (readback_request) begin
      grants--;
      streaming     = 1'b1;
      stream_packet = int'(readback_packet);
      stream_word   = 0;
      stream_delay  = int'($urandom_range(6, 2));
    end else if (streaming) begin
      if (stream_delay > 0) stream_delay--;
      else if (stream_packet == refuse_packet) begin
        readback_valid   <= 1'b1;
        readback_last    <= 1'b1;
        readback_refused <= 1'b1;
        streaming = 1'b0;
      end else if ($urandom_range(9, 0) != 0) begin
        for (int i = 0; i < 4; i++) readback_data[8 * i +: 8] <= 8'(stream_packet + 4 * stream_word + i);
        readback_valid <= 1'b1;
        readback_last  <= stream_word == 255;
        stream_word++;
        if (stream_word == 256) streaming = 1'b0;
      end
    end

    if (capture_start) begin
      capture_running <= 1'b1;
      capture_full    <= 1'b0;
      capture_packets <= '0;
    end
    if (capture_stop) capture_running <= 1'b0;
  end

  // -------------------------------------------------------------------------
  // script

  // The reset moves on the falling edge, as it would after its synchronizer.
  task automatic host_reset_pulse();
    @(negedge host_clk) host_rst_n = 1'b0;
    repeat (2) @(negedge host_clk);
    host_rst_n = 1'b1;
  endtask

  // Quiet means nothing queued, sent, held or streaming for 200 cycles.
  function automatic bit busy();
    return rx_queue.size() != 0 || tx_in_frame || dut.core.record_valid
        || dut.core.loader.state != 0 || dut.core.loader.job != 0
        || dut.core.udp.prefix_active || dut.core.loader.send_request
        || streaming || (bus_pending && !engine_silent);
  endfunction

  task automatic wait_quiet();
    int quiet;
    quiet = 0;
    while (quiet < 200) begin
      @(posedge host_clk);
      quiet = busy() ? 0 : quiet + 1;
    end
  endtask

  string tokens [$];

  function automatic void split(string line);
    string word = "";
    tokens.delete();
    for (int i = 0; i < line.len(); i++) begin
      if (line[i] == " " || line[i] == "\n" || line[i] == "\t") begin
        if (word.len() != 0) tokens.push_back(word);
        word = "";
      end else begin
        word = {word, string'(line[i])};
      end
    end
    if (word.len() != 0) tokens.push_back(word);
  endfunction

  function automatic int number(int position);
    if (position >= tokens.size()) $fatal(1, "script line too short");
    return tokens[position].atoi();
  endfunction

  initial begin
    string script_name, log_name, line;
    int    script;

    if (!$value$plusargs("script=%s", script_name)) $fatal(1, "no +script=");
    if (!$value$plusargs("log=%s", log_name)) $fatal(1, "no +log=");
    script   = $fopen(script_name, "r");
    log_file = $fopen(log_name, "w");
    if (script == 0 || log_file == 0) $fatal(1, "cannot open script or log");

    // configuration, then the first release of the host-port reset
    repeat (20) @(negedge host_clk);
    host_rst_n = 1'b1;
    wait_quiet();

    while ($fgets(line, script) != 0) begin
      split(line);
      if (tokens.size() == 0) continue;
      $fdisplay(log_file, "step %s %0d", tokens[0], now_ns());

      case (tokens[1])
        "reset": begin
          int count;
          count = number(2);
          junk_frames = count > 1;
          for (int i = 0; i < count; i++) begin
            host_reset_pulse();
            if (i + 1 < count) repeat (3) @(posedge host_clk);
          end
          repeat (40) @(posedge host_clk);
          junk_frames = 1'b0;
          wait_quiet();
        end

        "frame": begin
          queue_frame(tokens[2]);
          wait_quiet();
        end

        // no wait, the next line follows at once
        "send": queue_frame(tokens[2]);

        "quiet": wait_quiet();

        // host-port reset when the given byte of the next frame is on the pins
        "reset-at": begin
          reset_at      = rx_sent + 8 + longint'(number(2));
          reset_request = 1'b0;
          queue_frame(tokens[3]);
          // the PHY ends the frame there, and the next line starts on the
          // first cycle after the release
          wait (reset_request);
          rx_queue.delete();
          junk_frames = 1'b1;
          host_reset_pulse();
          reset_at = -1;
          fork
            begin
              repeat (8) @(posedge host_clk);
              junk_frames = 1'b0;
            end
          join_none
        end

        // receive clock stopped for a while after the given byte
        "stall-at": begin
          reset_at      = rx_sent + 8 + longint'(number(2));
          reset_request = 1'b0;
          queue_frame(tokens[4]);
          wait (reset_request);
          rxc_stopped = 1'b1;
          repeat (number(3)) @(posedge host_clk);
          rxc_stopped = 1'b0;
          reset_at = -1;
          wait_quiet();
        end

        "engine": begin
          channel_running    = 4'(number(2));
          engine_reset       = number(3) != 0;
          engine_error       = number(4) != 0;
          engine_reset_after = number(5);
          engine_silent      = number(6) != 0;
          engine_latency     = number(7);
          repeat (4) @(posedge host_clk);
          wait_quiet();
        end

        "reference": begin
          reference_lost   = number(2) != 0;
          reference_losses = 16'(number(3));
          wait_quiet();
        end

        "progress": begin
          int packets;
          packets = number(2);
          if (capture_running) begin
            if (packets > 65536) packets = 65536;
            if (packets > int'(capture_packets)) capture_packets = 24'(packets);
            if (packets == 65536) begin
              capture_running = 1'b0;
              capture_full    = 1'b1;
            end
          end
          repeat (4) @(posedge host_clk);
          wait_quiet();
        end

        "refuse": refuse_packet = number(2);

        "transmit": begin
          grants = number(2);
          repeat (4) @(posedge host_clk);
          wait_quiet();
          grants = 0;
        end

        // take the latest broadcast, waiting for the periodic one if none came
        "broadcast": begin
          if (broadcasts_seen == 0) wait (broadcasts_seen != 0);
          broadcasts_seen = 0;
          wait_quiet();
        end

        "wait": begin
          repeat (number(2)) @(posedge host_clk);
          wait_quiet();
        end

        default: $fatal(1, "unknown script command %s", tokens[1]);
      endcase
    end

    $fdisplay(log_file, "end %0d", now_ns());
    $fclose(log_file);
    $finish;
  end

  // give up on a script that hangs
  initial begin
    longint unsigned limit_ns;
    limit_ns = 400_000_000;
    void'($value$plusargs("limit=%d", limit_ns));
    #(limit_ns * 1000);
    $fdisplay(log_file, "timeout %0d", now_ns());
    $fclose(log_file);
    $fatal(1, "simulation limit reached");
  end

endmodule
