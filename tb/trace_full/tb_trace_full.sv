// Full-depth trace run: the model's records through the trace store and back over UDP
`timescale 1ns / 1ps
module tb_trace_full;

  // clocks, the engine and PHY clocks unrelated to the host clock
  logic host_clk = 1'b0, host_clk_90 = 1'b0, engine_clk = 1'b0, rgmii_rxc = 1'b0;

  always #4.0 host_clk = !host_clk;
  always @(host_clk) host_clk_90 <= #2.0 host_clk;
  always #13.333 engine_clk = !engine_clk;

  initial begin
    #1.3;
    forever #4.0 rgmii_rxc = !rgmii_rxc;
  end

  // resets
  logic power_on_n = 1'b0;
  logic host_reset, host_rst_n, monitor_rst_n, engine_por_n;

  awg_reset_sync monitor_reset (.clk(host_clk), .arst_n(power_on_n), .rst_n(monitor_rst_n));
  awg_reset_sync host_reset_sync (.clk(host_clk), .arst_n(power_on_n && !host_reset), .rst_n(host_rst_n));
  awg_reset_sync engine_reset (.clk(engine_clk), .arst_n(power_on_n), .rst_n(engine_por_n));

  // failures
  int failures = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 20) $display("ERROR at %.1f ns: %s", $realtime, message);
  endfunction

  // Engine stand-in. It sends the model's records for the selected channel,
  // one per engine cycle from the write that enables capture, as the engine
  // does from the first run-start row. +flip_record=N and +skip_record=N
  // plant a fault in the path, a flipped bit in record N or record N lost,
  // which the comparison must catch.
  int          records_file;
  bit          capture_enabled = 1'b0;
  logic [1:0]  capture_channel = '0;
  longint      records_sent = 0;
  bit          records_exhausted = 1'b0;
  logic        trace_valid = 1'b0;
  logic [67:0] trace_record = '0;
  logic [3:0]  record_tag;
  logic [63:0] record_codes;
  longint      flip_record = -1;
  longint      skip_record = -1;

  initial begin
    void'($value$plusargs("flip_record=%d", flip_record));
    void'($value$plusargs("skip_record=%d", skip_record));
  end

  always @(posedge engine_clk) begin
    trace_valid <= 1'b0;
    if (capture_enabled && !records_exhausted) begin
      if ($fscanf(records_file, "%*d %h %h", record_tag, record_codes) == 2) begin
        if (records_sent == skip_record) void'($fscanf(records_file, "%*d %h %h", record_tag, record_codes));
        if (records_sent == flip_record) record_codes[17] = !record_codes[17];
        trace_valid  <= 1'b1;
        trace_record <= {record_tag, record_codes};
        records_sent++;
      end else begin
        records_exhausted = 1'b1;
      end
    end
  end

  // Register bus stand-in, answering every request with ok after six cycles
  logic        bus_valid, bus_write, bus_ready, bus_response;
  logic [19:0] bus_address;
  logic [63:0] bus_wdata;
  logic [63:0] bus_rdata = '0;
  logic [1:0]  bus_status = '0;
  bit          bus_pending = 1'b0;
  int          bus_countdown = 0;
  int          trace_register_writes = 0;

  assign bus_ready = !bus_pending;

  // only the trace register is decoded
  logic unused_bus;
  assign unused_bus = ^{bus_address[19:18], bus_address[15:8], bus_wdata[63:9], bus_wdata[7:2]};

  always @(posedge host_clk) begin
    bus_response <= 1'b0;
    if (bus_pending) begin
      bus_countdown--;
      if (bus_countdown == 0) begin
        bus_pending = 1'b0;
        bus_response <= 1'b1;
      end
    end else if (bus_valid) begin
      bus_pending   = 1'b1;
      bus_countdown = 6;
      if (bus_write && bus_address[17:16] == 2'd3 && bus_address[7:0] == 8'h02) begin
        capture_enabled = bus_wdata[8];
        capture_channel = bus_wdata[1:0];
        trace_register_writes++;
      end
    end
  end

  // trace FIFO, with the engine's power-on reset on its write side as in the top
  logic        trace_read, trace_empty, trace_dropped;
  logic [71:0] trace_data;

  awg_trace_fifo trace_fifo (
    .engine_clk, .engine_rst_n(engine_por_n), .trace_valid, .trace_record, .trace_dropped,
    .host_clk, .host_rst_n, .read(trace_read),
    .read_valid(), .read_data(trace_data), .empty(trace_empty)
  );

  // trace store and its pins
  logic        readback_request, readback_ready, readback_valid, readback_last, readback_refused;
  logic [15:0] readback_packet;
  logic [31:0] readback_data;
  logic        capture_start, capture_stop, capture_running, capture_full;
  logic [23:0] capture_packets;

  logic        cke, cs_n, ras_n, cas_n, we_n, dq_oe;
  logic [1:0]  ba;
  logic [12:0] a;
  logic [3:0]  dqm;
  logic [31:0] dq_out, dq_in;

  awg_trace trace_store (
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

  awg_sdram_pins trace_pins (
    .host_clk, .host_clk_90,
    .cke, .cs_n, .ras_n, .cas_n, .we_n, .ba, .a, .dqm, .dq_out, .dq_oe, .dq_in,
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq
  );

  sdram_model sdram (
    .clk(sdram_clk), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n), .cas_n(sdram_cas_n),
    .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a), .dqm(sdram_dqm), .dq(sdram_dq),
    .controller_drives(trace_pins.drive)
  );

  // host port
  logic       rgmii_rx_ctl = 1'b0;
  logic [3:0] rgmii_rxd = '0;
  logic       rgmii_txc, rgmii_tx_ctl;
  logic [3:0] rgmii_txd;

  awg_host_port host_port (
    .host_clk, .host_clk_90, .host_rst_n, .monitor_rst_n,
    .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd, .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd,
    .bus_valid, .bus_write, .bus_address, .bus_wdata,
    .bus_ready, .bus_response, .bus_status, .bus_rdata,
    .engine_reset(), .host_reset, .phy_reset_n(),
    .reference_lost(1'b0), .on_reference(1'b1), .local_lock(1'b1), .loss_count(8'd0), .failure_count(8'd0),
    .underflow_count_a(16'd0), .underflow_count_b(16'd0), .engine_in_reset(1'b0), .channel_running(4'b0010),
    .readback_request, .readback_packet, .readback_ready, .readback_valid, .readback_data,
    .readback_last, .readback_refused,
    .capture_start, .capture_stop, .capture_running, .capture_full, .capture_packets
  );

  // records dropped by the FIFO before the memory is full
  longint fifo_drops = 0;

  always @(posedge engine_clk)
    if (trace_dropped && !capture_full) fifo_drops++;

  // Ethernet and CRC-32
  localparam logic [47:0] STATION_MAC = 48'h02_00_57_41_00_01;
  localparam logic [47:0] HOST_MAC = 48'h02_00_00_00_00_0A;
  localparam logic [31:0] STATION_IP = {8'd192, 8'd168, 8'd74, 8'd2};
  localparam logic [31:0] HOST_IP = {8'd192, 8'd168, 8'd74, 8'd10};
  localparam logic [15:0] HOST_PORT = 16'd50000;
  localparam logic [15:0] COMMAND_PORT = 16'd7400;
  localparam logic [15:0] BROADCAST_PORT = 16'd7401;

  function automatic logic [31:0] crc_byte(logic [31:0] crc, logic [7:0] data);
    crc ^= 32'(data);
    for (int i = 0; i < 8; i++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    return crc;
  endfunction

  // PHY receive side, bytes onto the RGMII receive pins centred on rxc edges
  logic [8:0] rx_queue [$];
  logic [8:0] rx_current = '0;

  always @(negedge rgmii_rxc) begin
    #2.0;
    rx_current   = rx_queue.size() != 0 ? rx_queue.pop_front() : 9'h000;
    rgmii_rx_ctl = rx_current[8];
    rgmii_rxd    = rx_current[3:0];
  end

  always @(posedge rgmii_rxc) begin
    #2.0;
    rgmii_rx_ctl = rx_current[8];
    rgmii_rxd    = rx_current[7:4];
  end

  // command frames, built from a packet in request_bytes
  logic [7:0] request_bytes [$];
  logic [7:0] frame_bytes [$];

  function automatic void push_bytes(int count, logic [63:0] value);
    for (int i = count - 1; i >= 0; i--) frame_bytes.push_back(value[8 * i +: 8]);
  endfunction

  function automatic logic [15:0] ones_complement(int first, int count);
    logic [31:0] sum = '0;
    for (int i = 0; i < count; i += 2) sum += {16'd0, frame_bytes[first + i], frame_bytes[first + i + 1]};
    while (sum[31:16] != 0) sum = {16'd0, sum[15:0]} + {16'd0, sum[31:16]};
    return ~sum[15:0];
  endfunction

  function automatic void send_request();
    logic [15:0] checksum;
    logic [31:0] crc = '1;
    frame_bytes.delete();
    push_bytes(6, 64'(STATION_MAC));
    push_bytes(6, 64'(HOST_MAC));
    push_bytes(2, 64'h0800);

    // IPv4 header, its checksum filled in afterwards, and UDP without a checksum
    push_bytes(4, {32'd0, 8'h45, 8'h00, 16'(28 + request_bytes.size())});
    push_bytes(4, 64'h1234_4000);
    push_bytes(4, 64'h4011_0000);
    push_bytes(4, 64'(HOST_IP));
    push_bytes(4, 64'(STATION_IP));
    checksum = ones_complement(14, 20);
    frame_bytes[24] = checksum[15:8];
    frame_bytes[25] = checksum[7:0];
    push_bytes(4, {32'd0, HOST_PORT, COMMAND_PORT});
    push_bytes(4, {32'd0, 16'(8 + request_bytes.size()), 16'd0});
    foreach (request_bytes[i]) frame_bytes.push_back(request_bytes[i]);
    while (frame_bytes.size() < 60) frame_bytes.push_back(8'h00);

    foreach (frame_bytes[i]) crc = crc_byte(crc, frame_bytes[i]);
    crc = ~crc;
    for (int i = 0; i < 4; i++) frame_bytes.push_back(crc[8 * i +: 8]);

    repeat (7) rx_queue.push_back(9'h155);
    rx_queue.push_back(9'h1D5);
    foreach (frame_bytes[i]) rx_queue.push_back({1'b1, frame_bytes[i]});
    repeat (12) rx_queue.push_back(9'h000);
  endfunction

  // protocol header and payload into request_bytes
  logic [15:0] session = '0;
  logic [31:0] next_sequence = '0;

  function automatic void build_request(logic [7:0] command, logic [63:0] payload, int payload_bytes);
    request_bytes.delete();
    for (int i = 1; i >= 0; i--) request_bytes.push_back(8'(16'h5741 >> (8 * i)));
    request_bytes.push_back(8'd1);
    request_bytes.push_back(command);
    for (int i = 1; i >= 0; i--) request_bytes.push_back(session[8 * i +: 8]);
    request_bytes.push_back(8'd0);
    request_bytes.push_back(8'd0);
    for (int i = 3; i >= 0; i--) request_bytes.push_back(next_sequence[8 * i +: 8]);
    request_bytes.push_back(8'd0);
    request_bytes.push_back(8'(payload_bytes));
    request_bytes.push_back(8'd0);
    request_bytes.push_back(8'd0);
    for (int i = payload_bytes - 1; i >= 0; i--) request_bytes.push_back(payload[8 * i +: 8]);
  endfunction

  // Expected stream. A second reader of the model's records packs them into
  // 32-bit words the way the trace store lays them out.
  int           expect_file;
  logic [135:0] expect_buffer = '0;
  int           expect_bits = 0;
  longint       expect_records = 0;
  bit           expect_exhausted = 1'b0;
  longint       expect_time;
  longint       expect_last_time = -1;
  logic [3:0]   expect_tag;
  logic [63:0]  expect_codes;

  function automatic logic [31:0] next_expected_word();
    logic [31:0] word;
    while (expect_bits < 32 && !expect_exhausted) begin
      if ($fscanf(expect_file, "%d %h %h", expect_time, expect_tag, expect_codes) == 3) begin
        if (expect_last_time >= 0 && expect_time != expect_last_time + 4)
          fail($sformatf("model record at %0d follows one at %0d", expect_time, expect_last_time));
        expect_last_time = expect_time;
        expect_buffer |= 136'({expect_tag, expect_codes}) << expect_bits;
        expect_bits += 68;
        expect_records++;
      end else begin
        expect_exhausted = 1'b1;
      end
    end
    word = expect_buffer[31:0];
    expect_buffer >>= 32;
    expect_bits -= 32;
    return word;
  endfunction

  // PHY transmit side: frames from the RGMII transmit pins
  logic [3:0] tx_low;
  logic       tx_enable = 1'b0;
  logic [7:0] tx_bytes [$];
  bit         tx_in_frame = 1'b0;

  always @(posedge rgmii_txc) begin
    tx_low    <= rgmii_txd;
    tx_enable <= rgmii_tx_ctl;
  end

  always @(negedge rgmii_txc) begin
    if (tx_enable) begin
      tx_in_frame = 1'b1;
      tx_bytes.push_back({rgmii_txd, tx_low});
    end else if (tx_in_frame) begin
      tx_in_frame = 1'b0;
      take_frame();
      tx_bytes.delete();
    end
  end

  // received traffic
  longint frames = 0, broadcasts = 0, trace_packets = 0, end_packets = 0, words_compared = 0, words_wrong = 0;
  longint next_packet = 0;
  realtime first_trace_packet = 0, last_trace_packet = 0;
  longint end_first = -1;
  bit          response_seen = 1'b0;
  logic [7:0]  response_command;
  logic [15:0] response_status, response_session;
  logic [31:0] response_sequence;
  logic [7:0]  response_payload [$];
  logic [7:0]  status_block [32];

  function automatic logic [31:0] big_endian(int first, int count);
    logic [31:0] value = '0;
    for (int i = 0; i < count; i++) value = {value[23:0], tx_bytes[first + i]};
    return value;
  endfunction

  function automatic void take_frame();
    logic [31:0] crc = '1;
    int          length, udp_port;
    logic [7:0]  command;
    frames++;
    if (tx_bytes.size() < 72 || big_endian(0, 4) != 32'h5555_5555 || big_endian(4, 4) != 32'h5555_55D5) begin
      fail($sformatf("frame %0d: %0d bytes, bad preamble", frames, tx_bytes.size()));
      return;
    end
    for (int i = 8; i < tx_bytes.size(); i++) crc = crc_byte(crc, tx_bytes[i]);
    if (crc != 32'hDEBB_20E3) begin
      fail($sformatf("frame %0d: bad FCS", frames));
      return;
    end
    if (big_endian(20, 2) != 32'h0800 || big_endian(31, 1) != 32'd17) begin
      fail($sformatf("frame %0d: not IPv4 and UDP", frames));
      return;
    end

    // UDP payload from byte 50 of the raw frame, after preamble, MAC, IPv4 and UDP headers
    udp_port = int'(big_endian(44, 2));
    if (big_endian(50, 2) != 32'h5741) begin
      fail($sformatf("frame %0d: bad packet magic", frames));
      return;
    end
    command = tx_bytes[53];
    length  = int'(big_endian(62, 2));

    if (udp_port == int'(BROADCAST_PORT)) begin
      broadcasts++;
      for (int i = 0; i < 32; i++) status_block[i] = tx_bytes[66 + i];
    end else if (command == 8'h86 && length == 1032) begin
      take_trace_packet();
    end else if (command == 8'h86 && length == 8) begin
      end_packets++;
      end_first = longint'(big_endian(66, 4));
      if (big_endian(56, 2) != 0) fail($sformatf("end packet with status %0d", big_endian(56, 2)));
    end else begin
      response_command  = command;
      response_session  = 16'(big_endian(54, 2));
      response_status   = 16'(big_endian(56, 2));
      response_sequence = big_endian(58, 4);
      response_payload.delete();
      for (int i = 0; i < length; i++) response_payload.push_back(tx_bytes[66 + i]);
      if (command == 8'h83)
        for (int i = 0; i < 32; i++) status_block[i] = tx_bytes[66 + i];
      response_seen = 1'b1;
    end
  endfunction

  // A trace packet must be the next one and match the model word for word.
  function automatic void take_trace_packet();
    longint number = longint'(big_endian(66, 4));
    int     wrong = 0;
    trace_packets++;
    if (trace_packets == 1) first_trace_packet = $realtime;
    last_trace_packet = $realtime;
    if (number != next_packet) fail($sformatf("trace packet %0d arrived where %0d was due", number, next_packet));
    for (int w = 0; w < 256; w++) begin
      logic [31:0] expected = next_expected_word();
      logic [31:0] read = {tx_bytes[74 + 4 * w + 3], tx_bytes[74 + 4 * w + 2],
                           tx_bytes[74 + 4 * w + 1], tx_bytes[74 + 4 * w]};
      words_compared++;
      if (expect_exhausted) begin
        fail($sformatf("packet %0d word %0d: the model has no more records", number, w));
        break;
      end
      if (read !== expected) begin
        wrong++;
        words_wrong++;
        if (wrong <= 2) fail($sformatf("packet %0d word %0d: read %h, model %h", number, w, read, expected));
      end
    end
    next_packet = number + 1;
  endfunction

  // requests and their responses
  task automatic exchange(input logic [7:0] command, input logic [63:0] payload, input int payload_bytes,
                          input string what, output bit ok);
    realtime start = $realtime;
    response_seen = 1'b0;
    build_request(command, payload, payload_bytes);
    send_request();
    while (!response_seen && $realtime - start < 1.0e6) #1000.0;
    ok = response_seen && response_command == (command | 8'h80) && response_status == 0
         && (command == 8'h00 || command == 8'h03
             || response_sequence == next_sequence && response_session == session);
    if (!ok) begin
      fail($sformatf("%s: %s", what, response_seen
                     ? $sformatf("response %h status %0d sequence %0d", response_command, response_status, response_sequence)
                     : "no response within 1 ms"));
      return;
    end
    if (command != 8'h00 && command != 8'h03) next_sequence++;
  endtask

  function automatic logic [31:0] status_field(int offset, int count);
    logic [31:0] value = '0;
    for (int i = 0; i < count; i++) value = {value[23:0], status_block[offset + i]};
    return value;
  endfunction

  task automatic read_status(output bit ok);
    exchange(8'h03, '0, 0, "read status", ok);
  endtask

  // run
  longint packets = 65536;
  longint chunk = 4096;
  realtime capture_began, capture_ended, readback_began, readback_ended;

  task automatic run();
    string records_path;
    bit    ok;
    bit    full;
    longint captured;
    realtime start;

    if (!$value$plusargs("records=%s", records_path)) begin
      fail("no +records= file");
      return;
    end
    void'($value$plusargs("packets=%d", packets));
    void'($value$plusargs("chunk=%d", chunk));
    records_file = $fopen(records_path, "r");
    expect_file  = $fopen(records_path, "r");
    if (records_file == 0 || expect_file == 0) begin
      fail($sformatf("cannot open %s", records_path));
      return;
    end
    if (packets < 1 || packets > 65536) begin
      fail($sformatf("+packets=%0d outside 1 to 65536", packets));
      return;
    end

    // power-on, then the SDRAM set-up
    #100.0;
    power_on_n = 1'b1;
    start = $realtime;
    while (readback_ready !== 1'b1 && $realtime - start < 400.0e3) #1000.0;
    if (readback_ready !== 1'b1) begin
      fail("trace store not ready 400 us after power-on");
      return;
    end

    // session from a ping
    exchange(8'h00, '0, 0, "ping", ok);
    if (!ok) return;
    session       = {response_payload[0], response_payload[1]};
    next_sequence = {response_payload[4], response_payload[5], response_payload[6], response_payload[7]};
    $display("session %0d, next sequence %0d", session, next_sequence);

    // capture of channel 1
    exchange(8'h04, {32'd0, 8'd1, 8'd1, 16'd0}, 4, "capture start", ok);
    if (!ok) return;
    capture_began = $realtime;
    if (capture_channel != 2'd1 || !capture_enabled) fail("capture start did not enable channel 1");

    // Wait until the packets are captured, or the memory is full for a whole
    // run. Capture fills a packet every 3.2 us, and the limit allows 4.5 us.
    full = 1'b0;
    captured = 0;
    while (!(packets == 65536 ? full : captured >= packets)) begin
      #1.0e6;
      read_status(ok);
      if (!ok) return;
      full     = (status_field(2, 2) & 32'h0008) != 0;
      captured = longint'(status_field(8, 4));
      if ($realtime - capture_began > real'(packets) * 4.5e3 + 5.0e6) begin
        fail($sformatf("%0d packets captured after %.1f ms, full %0d", captured,
                       ($realtime - capture_began) / 1.0e6, full));
        return;
      end
    end
    capture_ended = $realtime;
    $display("capture: %0d packets in %.3f ms (by status polls every 1 ms), %0d records sent",
             captured, (capture_ended - capture_began) / 1.0e6, records_sent);

    // readback in bursts
    readback_began = $realtime;
    for (longint first = 0; first < packets; first += chunk) begin
      longint count = packets - first < chunk ? packets - first : chunk;
      end_first = -1;
      exchange(8'h05, {32'(first), 32'(count)}, 8, $sformatf("trace read of %0d from %0d", count, first), ok);
      if (!ok) return;
      start = $realtime;
      while (end_first < 0 && $realtime - start < real'(count) * 12.0e3 + 1.0e6) #1000.0;
      if (end_first != first + count || next_packet != first + count) begin
        fail($sformatf("burst from %0d: end packet gives %0d, %0d packets received in order",
                       first, end_first, next_packet));
        return;
      end
      if (failures > 0) return;
      $display("readback: %0d packets at %.3f ms", next_packet, $realtime / 1.0e6);
    end
    readback_ended = $realtime;
  endtask

  task automatic finish();
    bit ok;
    read_status(ok);
    if (ok && packets < 65536) exchange(8'h04, {32'd0, 8'd0, 8'd1, 16'd0}, 4, "capture stop", ok);
    if (sdram.errors != 0) fail($sformatf("%0d SDRAM timing or protocol errors", sdram.errors));
    if (fifo_drops != 0) fail($sformatf("%0d records dropped by the FIFO before the memory was full", fifo_drops));
    if (trace_packets != packets) fail($sformatf("%0d trace packets received, %0d asked for", trace_packets, packets));
    if (packets == 65536 && (sdram.rows_written != 32768 || sdram.rows_read != 32768))
      fail($sformatf("rows of all banks written %0d and read %0d, 32768 each expected", sdram.rows_written, sdram.rows_read));

    $display("status block: session %0d, flags %h, next sequence %0d, captured %0d, burst next %0d,",
             status_field(0, 2), status_field(2, 2), status_field(4, 4), status_field(8, 4), status_field(12, 4));
    $display("status block: reference losses %0d, frames dropped %0d, broadcast %0d, uptime %0d ms",
             status_field(16, 2), status_field(18, 2), status_field(20, 4), status_field(24, 4));
    $display("trace store: capture_packets %0d, full %0d, running %0d", capture_packets, capture_full, capture_running);
    $display("SDRAM: %0d activates, %0d writes, %0d reads, %0d refreshes, %0d of 32768 rows written, %0d read, %0d errors",
             sdram.count_active, sdram.count_write, sdram.count_read, sdram.count_refresh,
             sdram.rows_written, sdram.rows_read, sdram.errors);
    $display("host port: %0d frames, %0d trace packets, %0d end packets, %0d broadcasts",
             frames, trace_packets, end_packets, broadcasts);
    $display("records: %0d sent by the stand-in, %0d compared, %0d words compared, %0d wrong, %0d FIFO drops",
             records_sent, expect_records, words_compared, words_wrong, fifo_drops);
    if (readback_ended > readback_began)
      $display("times: capture %.3f ms, readback %.3f ms, end at %.3f ms simulated",
               (capture_ended - capture_began) / 1.0e6, (readback_ended - readback_began) / 1.0e6, $realtime / 1.0e6);
    if (trace_packets > 1)
      $display("readback rate: %.2f us a packet, %.0f Mb/s of trace data",
               (last_trace_packet - first_trace_packet) / 1.0e3 / real'(trace_packets - 1),
               real'(trace_packets - 1) * 8192.0 / ((last_trace_packet - first_trace_packet) / 1.0e3));
    $display("%s trace_full: %0d packets read back over UDP and compared", failures == 0 ? "PASS" : "FAIL", trace_packets);
    $finish;
  endtask

  // progress every 10 ms
  initial
    forever begin
      #10.0e6;
      $display("progress %.0f ms: %0d packets captured, %0d read back, %0d records sent",
               $realtime / 1.0e6, capture_packets, next_packet, records_sent);
      $fflush();
    end

  initial begin
    run();
    finish();
  end

  // Give up on a run that hangs: 1.2 s covers the full run with a third to spare.
  initial begin
    #1.2e9;
    fail("run limit of 1.2 s reached");
    finish();
  end

endmodule
