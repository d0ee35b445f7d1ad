// Host and network on the RGMII pins of the top-level benches: the PHY's two
// halves, frame building and parsing, a prediction of every answer of the
// loader, and the host side of the command protocol with a faulty network.
// The including module declares the RGMII pins and check().

  localparam logic [47:0] STATION_MAC    = 48'h02_00_57_41_00_01;
  localparam logic [31:0] STATION_IP     = {8'd192, 8'd168, 8'd74, 8'd2};
  localparam logic [47:0] HOST_MAC       = 48'h02_00_00_00_00_0A;
  localparam logic [31:0] HOST_IP        = {8'd192, 8'd168, 8'd74, 8'd10};
  localparam logic [15:0] HOST_PORT      = 16'd50000;
  localparam logic [15:0] COMMAND_PORT   = 16'd7400;
  localparam logic [15:0] BROADCAST_PORT = 16'd7401;

  localparam logic [7:0] COMMAND_PING       = 8'h00;
  localparam logic [7:0] COMMAND_WRITE      = 8'h01;
  localparam logic [7:0] COMMAND_READ       = 8'h02;
  localparam logic [7:0] COMMAND_STATUS     = 8'h03;
  localparam logic [7:0] COMMAND_CAPTURE    = 8'h04;
  localparam logic [7:0] COMMAND_TRACE_READ = 8'h05;
  localparam logic [7:0] COMMAND_TRACE_DATA = 8'h86;
  localparam logic [7:0] COMMAND_BROADCAST  = 8'h87;

  localparam logic [15:0] CODE_OK              = 16'd0;
  localparam logic [15:0] CODE_BUSY            = 16'd1;
  localparam logic [15:0] CODE_BAD_ADDRESS     = 16'd2;
  localparam logic [15:0] CODE_BAD_LENGTH      = 16'd3;
  localparam logic [15:0] CODE_BAD_SESSION     = 16'd4;
  localparam logic [15:0] CODE_BAD_SEQUENCE    = 16'd5;
  localparam logic [15:0] CODE_ENGINE_IN_RESET = 16'd6;
  localparam logic [15:0] CODE_ENGINE_ERROR    = 16'd7;
  localparam logic [15:0] CODE_BAD_COMMAND     = 16'd8;

  localparam int WORDS_PER_COMMAND = 128;

  typedef logic [7:0] octets_t [$];

  typedef struct {
    logic [7:0]  command;
    logic [15:0] session;
    logic [15:0] status;
    logic [31:0] sequence_number;
    octets_t     payload;
    realtime     arrival;
  } reply_t;

  function automatic logic [31:0] field(input octets_t data, input int offset, input int size);
    logic [31:0] value = '0;
    for (int i = 0; i < size; i++) value = {value[23:0], offset + i < data.size() ? data[offset + i] : 8'h00};
    return value;
  endfunction

  function automatic logic [63:0] field64(input octets_t data, input int offset);
    return {field(data, offset, 4), field(data, offset + 4, 4)};
  endfunction

  function automatic void put(ref octets_t data, input logic [63:0] value, input int size);
    for (int i = size - 1; i >= 0; i--) data.push_back(value[8 * i +: 8]);
  endfunction

  function automatic logic [31:0] crc32(input octets_t data);
    logic [31:0] crc = 32'hFFFF_FFFF;
    foreach (data[i]) begin
      crc = crc ^ {24'd0, data[i]};
      repeat (8) crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return ~crc;
  endfunction

  function automatic logic [15:0] ones_sum(input octets_t data, input int first, input int last, input logic [31:0] start);
    logic [31:0] sum = start;
    for (int i = first; i < last; i += 2) sum += {16'd0, data[i], i + 1 < last ? data[i + 1] : 8'h00};
    sum = (sum & 32'hFFFF) + (sum >> 16);
    sum = (sum & 32'hFFFF) + (sum >> 16);
    return 16'(sum);
  endfunction

  // UDP checksum over the pseudo-header, with the frame's IP header at 14
  function automatic logic [15:0] udp_checksum(input octets_t frame);
    logic [31:0] pseudo;
    logic [15:0] sum;
    pseudo = field(frame, 26, 2) + field(frame, 28, 2) + field(frame, 30, 2) + field(frame, 32, 2)
             + 32'd17 + field(frame, 38, 2);
    sum = ~ones_sum(frame, 34, 34 + int'(field(frame, 38, 2)), pseudo);
    return sum == 16'h0000 ? 16'hFFFF : sum;
  endfunction

  // -------------------------------------------------------------------------
  // Frame faults. The first two are answered, the next two reach the loader
  // and are dropped and counted there, and the rest never pass the MAC or
  // the UDP checks.
  typedef enum int {
    FRAME_GOOD, FRAME_UDP_CHECKSUM,
    FRAME_SHORT, FRAME_BAD_MAGIC,
    FRAME_BAD_FCS, FRAME_OTHER_MAC, FRAME_OTHER_IP, FRAME_OTHER_PORT, FRAME_RUNT, FRAME_FRAGMENT,
    FRAME_BAD_IP_CHECKSUM, FRAME_BAD_UDP_CHECKSUM, FRAME_IP_OPTIONS, FRAME_PHY_ERROR
  } frame_fault_t;

  localparam int FRAME_FAULTS = 14;

  function automatic octets_t build_frame(input logic [7:0] command, input logic [15:0] session,
                                          input logic [31:0] sequence_number, input octets_t body,
                                          input frame_fault_t fault);
    octets_t udp, frame;
    logic [31:0] fcs;
    int ip_header;

    put(udp, fault == FRAME_BAD_MAGIC ? 16'h5742 : 16'h5741, 2);
    put(udp, 8'd1, 1);
    put(udp, command, 1);
    put(udp, session, 2);
    put(udp, 16'd0, 2);
    put(udp, sequence_number, 4);
    put(udp, 16'(body.size()), 2);
    put(udp, 16'd0, 2);
    foreach (body[i]) udp.push_back(body[i]);
    if (fault == FRAME_SHORT) udp = udp[0:9];

    ip_header = fault == FRAME_IP_OPTIONS ? 24 : 20;
    put(frame, fault == FRAME_OTHER_MAC ? 48'h02_00_57_41_00_02 : STATION_MAC, 6);
    put(frame, HOST_MAC, 6);
    put(frame, 16'h0800, 2);
    put(frame, fault == FRAME_IP_OPTIONS ? 16'h4600 : 16'h4500, 2);
    put(frame, 16'(ip_header + 8 + udp.size()), 2);
    put(frame, 32'h0000_4000, 4);
    put(frame, 16'h4011, 2);
    put(frame, 16'd0, 2);
    put(frame, HOST_IP, 4);
    put(frame, fault == FRAME_OTHER_IP ? STATION_IP + 32'd1 : STATION_IP, 4);
    if (fault == FRAME_IP_OPTIONS) put(frame, 32'h0101_0101, 4);
    begin
      logic [15:0] sum = ~ones_sum(frame, 14, 14 + ip_header, 0);
      if (fault == FRAME_BAD_IP_CHECKSUM) sum = sum ^ 16'h0100;
      frame[24] = sum[15:8];
      frame[25] = sum[7:0];
    end
    put(frame, HOST_PORT, 2);
    put(frame, fault == FRAME_OTHER_PORT ? COMMAND_PORT + 16'd2 : COMMAND_PORT, 2);
    put(frame, 16'(8 + udp.size()), 2);
    put(frame, 16'd0, 2);
    foreach (udp[i]) frame.push_back(udp[i]);
    if (fault == FRAME_UDP_CHECKSUM || fault == FRAME_BAD_UDP_CHECKSUM) begin
      logic [15:0] sum = udp_checksum(frame);
      if (fault == FRAME_BAD_UDP_CHECKSUM) sum = sum ^ 16'h0010;
      frame[14 + ip_header + 6] = sum[15:8];
      frame[14 + ip_header + 7] = sum[7:0];
    end
    if (fault != FRAME_RUNT) while (frame.size() < 60) frame.push_back(8'h00);
    else while (frame.size() > 56) void'(frame.pop_back());
    fcs = crc32(frame);
    if (fault == FRAME_BAD_FCS) fcs = fcs ^ 32'h0000_8000;
    put(frame, {fcs[7:0], fcs[15:8], fcs[23:16], fcs[31:24]}, 4);
    // a collision fragment stops in the middle of the header
    if (fault == FRAME_FRAGMENT) while (frame.size() > 40) void'(frame.pop_back());
    return frame;
  endfunction

  function automatic octets_t build_arp_request();
    octets_t frame;
    logic [31:0] fcs;
    put(frame, 48'hFFFF_FFFF_FFFF, 6);
    put(frame, HOST_MAC, 6);
    put(frame, 16'h0806, 2);
    put(frame, 64'h0001_0800_0604_0001, 8);
    put(frame, HOST_MAC, 6);
    put(frame, HOST_IP, 4);
    put(frame, 48'h0, 6);
    put(frame, STATION_IP, 4);
    while (frame.size() < 60) frame.push_back(8'h00);
    fcs = crc32(frame);
    put(frame, {fcs[7:0], fcs[15:8], fcs[23:16], fcs[31:24]}, 4);
    return frame;
  endfunction

  // -------------------------------------------------------------------------
  // PHY receive side. Symbols are {receive error, frame start, frame end,
  // control, byte}, driven 2 ns after each receive clock edge, low nibble
  // first.
  typedef struct {
    logic [7:0]   command;
    logic [15:0]  session;
    logic [31:0]  sequence_number;
    int unsigned  payload_bytes;
    frame_fault_t fault;
    bit           arp;
    bit           request;
    int           tag;
  } wire_frame_t;

  typedef struct packed {
    logic       error;
    logic       first;
    logic       last;
    logic       control;
    logic [7:0] data;
  } symbol_t;

  symbol_t     phy_queue [$];
  symbol_t     phy_current = '0;
  wire_frame_t wire_frames [$];
  wire_frame_t phy_frame;
  bit          phy_in_frame = 1'b0;
  bit          phy_frame_cut;
  int unsigned phy_frame_resets;
  realtime     phy_last_symbol = 0;
  realtime     phy_last_end = 0;
  int unsigned host_resets_seen = 0;
  int unsigned frames_cut = 0;

  // A frame is judged when its last byte is on the wire. A stop of the
  // receive clock for over 600 ns cuts it, because the receive side resets
  // after 504 ns without the clock, and so does a host-port reset at any
  // time during the frame. The benches stop the clock for longer than that.
  always @(negedge rgmii_rxc) begin
    #2000;
    if (phy_in_frame && $realtime - phy_last_symbol > 600000) phy_frame_cut = 1'b1;
    else if (phy_in_frame && $realtime - phy_last_symbol > 100000) begin
      phy_frame_cut = 1'b1;
      link_fail("receive clock stopped for 100 to 600 ns, where the frame's fate is open");
    end
    phy_last_symbol = $realtime;
    phy_current = phy_queue.size() != 0 ? phy_queue.pop_front() : '0;
    if (phy_current.first && wire_frames.size() != 0) begin
      phy_frame = wire_frames.pop_front();
      phy_in_frame = 1'b1;
      phy_frame_cut = 1'b0;
      phy_frame_resets = host_resets_seen;
    end
    if (phy_current.last && phy_in_frame) begin
      phy_in_frame = 1'b0;
      phy_last_end = $realtime;
      frame_on_wire(phy_frame, phy_frame_cut || model_in_reset || phy_frame_resets != host_resets_seen);
    end
    rgmii_rx_ctl = phy_current.control;
    rgmii_rxd    = phy_current.data[3:0];
  end

  // Queued frames are taken off the wire, and one in flight is cut short
  task automatic phy_flush();
    int pending = 0;
    foreach (phy_queue[i]) if (phy_queue[i].first) pending++;
    repeat (pending) void'(wire_frames.pop_back());
    phy_queue.delete();
    if (phy_in_frame) begin
      phy_in_frame = 1'b0;
      frames_cut++;
    end
  endtask

  // RX_CTL carries RX_DV xor RX_ER on the falling edge
  always @(posedge rgmii_rxc) begin
    #2000;
    rgmii_rx_ctl = phy_current.control ^ phy_current.error;
    rgmii_rxd    = phy_current.data[7:4];
  end

  // Idle of gap bytes, then the frame with its preamble. A PHY error flags
  // byte 30 with RX_ER.
  task automatic phy_send(input octets_t frame, input wire_frame_t meta, input int gap);
    repeat (gap) phy_queue.push_back('0);
    phy_queue.push_back('{error: 1'b0, first: 1'b1, last: 1'b0, control: 1'b1, data: 8'h55});
    repeat (6) phy_queue.push_back('{error: 1'b0, first: 1'b0, last: 1'b0, control: 1'b1, data: 8'h55});
    phy_queue.push_back('{error: 1'b0, first: 1'b0, last: 1'b0, control: 1'b1, data: 8'hD5});
    wire_frames.push_back(meta);
    foreach (frame[i])
      phy_queue.push_back('{error: meta.fault == FRAME_PHY_ERROR && i == 30, first: 1'b0,
                            last: i == frame.size() - 1, control: 1'b1, data: frame[i]});
  endtask

  task automatic phy_drain();
    while (phy_queue.size() != 0) #20000;
    #8000;
  endtask

  // -------------------------------------------------------------------------
  // Loader state as the bench predicts it, and what each frame must get
  typedef enum int {ANSWER_EXECUTE, ANSWER_REPLAY, ANSWER_REFUSAL, ANSWER_STATE, ANSWER_STATUS,
                    ANSWER_BAD_LENGTH} answer_t;

  typedef struct {
    answer_t     answer;
    logic [7:0]  command;
    logic [15:0] session;
    logic [31:0] sequence_number;
    logic [15:0] status;
    logic [15:0] state_session;
    logic [31:0] state_next;
    int unsigned dropped;
    int          replay_of;
    int          tag;
    bit          optional;
    realtime     sent;
  } expectation_t;

  logic [15:0] model_session = '0;
  logic [31:0] model_next = '0;
  bit          model_saved_valid = 1'b0;
  logic [7:0]  model_saved_command;
  int          model_saved_tag = -1;
  int unsigned model_dropped = 0;
  bit          model_known = 1'b0;
  bit          model_in_reset = 1'b0;
  realtime     model_release = 0;

  expectation_t expectations [$];
  reply_t       executed [int];
  int           next_tag = 0;
  int unsigned  arp_expected = 0;
  realtime      arp_owed [$];
  int unsigned  arp_dropped = 0;

  // Counts for the run log
  int unsigned frames_sent [FRAME_FAULTS];
  int unsigned answers_seen [6];
  int unsigned replies_unexpected = 0;
  int unsigned replies_wrong = 0;
  int unsigned frames_malformed = 0;
  int unsigned frames_from_port = 0;
  int unsigned arp_replies = 0;
  int unsigned optional_lost = 0;

  function automatic void link_fail(input string what);
    replies_wrong++;
    if (replies_wrong <= 10) $display("FAIL host link: %s at %0t ps", what, $realtime);
  endfunction

  // Frames that start while the receive side is in reset, or within a few
  // receive clock cycles of its release, may be lost whole.
  function automatic void frame_on_wire(input wire_frame_t meta, input bit cut);
    expectation_t expectation;
    frames_sent[meta.fault]++;
    if (cut) begin
      frames_cut++;
      return;
    end
    if (meta.arp) begin
      arp_expected++;
      arp_owed.push_back($realtime);
      return;
    end
    if (!meta.request || meta.fault > FRAME_BAD_MAGIC) return;
    if (meta.fault == FRAME_SHORT || meta.fault == FRAME_BAD_MAGIC) begin
      model_dropped++;
      return;
    end
    expectation.command = meta.command;
    expectation.session = meta.session;
    expectation.sequence_number = meta.sequence_number;
    expectation.tag = meta.tag;
    expectation.optional = !model_known;
    expectation.sent = $realtime;
    expectation.replay_of = -1;
    expectation.status = CODE_OK;
    expectation.dropped = model_dropped;
    if (meta.command == COMMAND_PING || meta.command == COMMAND_STATUS) begin
      expectation.answer = meta.payload_bytes != 0 ? ANSWER_BAD_LENGTH
                         : meta.command == COMMAND_PING ? ANSWER_STATE : ANSWER_STATUS;
      if (meta.payload_bytes != 0) expectation.status = CODE_BAD_LENGTH;
    end else if (meta.session != model_session) begin
      expectation.answer = ANSWER_REFUSAL;
      expectation.status = CODE_BAD_SESSION;
    end else if (meta.sequence_number == model_next) begin
      expectation.answer = ANSWER_EXECUTE;
      model_next++;
      model_saved_valid = 1'b1;
      model_saved_command = meta.command;
      model_saved_tag = meta.tag;
    end else if (model_saved_valid && meta.sequence_number == model_next - 32'd1
                 && meta.command == model_saved_command) begin
      expectation.answer = ANSWER_REPLAY;
      expectation.replay_of = model_saved_tag;
    end else begin
      expectation.answer = ANSWER_REFUSAL;
      expectation.status = CODE_BAD_SEQUENCE;
    end
    expectation.state_session = model_session;
    expectation.state_next = model_next;
    expectations.push_back(expectation);
  endfunction

  // A host-port reset drops what the loader holds. Answers still owed may
  // come before the reset takes the transmitter, or never.
  function automatic void link_reset_begin();
    model_in_reset = 1'b1;
    host_resets_seen++;
    foreach (expectations[i]) expectations[i].optional = 1'b1;

    // ARP replies still owed are lost with the receive FIFO. One owed for
    // over 100 us stays missing, so a port that never answers still fails.
    while (arp_owed.size() != 0)
      if ($realtime - arp_owed.pop_front() <= 100.0e6) arp_dropped++;
  endfunction

  // Nothing taken before the reset is answered after it, because the
  // receive FIFO, the loader and the transmitter all restart.
  function automatic void link_reset_end();
    optional_lost += expectations.size();
    expectations.delete();
    model_in_reset = 1'b0;
    model_release = $realtime;
    model_session = model_session == 16'hFFFF ? 16'd1 : model_session + 16'd1;
    model_next = '0;
    model_saved_valid = 1'b0;
    model_saved_tag = -1;
    model_dropped = 0;
    broadcast_expected_number = 0;
    session_broadcasts = 0;
  endfunction

  function automatic bit same_reply(input reply_t a, input reply_t b);
    if (a.command != b.command || a.session != b.session || a.status != b.status
        || a.sequence_number != b.sequence_number || a.payload.size() != b.payload.size())
      return 1'b0;
    foreach (a.payload[i]) if (a.payload[i] != b.payload[i]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit state_payload(input reply_t reply, input logic [15:0] state_session,
                                       input logic [31:0] state_next);
    return reply.payload.size() == 8 && field(reply.payload, 0, 2) == 32'(state_session)
           && field(reply.payload, 2, 2) == 0 && field(reply.payload, 4, 4) == state_next;
  endfunction

  reply_t inbox [$];
  reply_t reply_last;

  function automatic void match_reply(input reply_t reply);
    expectation_t expectation;
    bit found = 1'b0;
    // optional answers ahead of this one were lost
    while (expectations.size() != 0) begin
      expectation = expectations[0];
      if (reply.command == (expectation.command | 8'h80) && reply.session == expectation.session
          && reply.sequence_number == expectation.sequence_number) begin
        found = 1'b1;
        void'(expectations.pop_front());
        break;
      end
      if (!expectation.optional) break;
      optional_lost++;
      void'(expectations.pop_front());
    end
    if (!found) begin
      replies_unexpected++;
      link_fail($sformatf("reply %02h session %0d number %0d status %0d matches no frame sent", reply.command,
                          reply.session, reply.sequence_number, reply.status));
      return;
    end
    answers_seen[expectation.answer]++;
    case (expectation.answer)
      ANSWER_EXECUTE: begin
        executed[expectation.tag] = reply;
        if (reply.status == CODE_BAD_SESSION || reply.status == CODE_BAD_SEQUENCE) begin
          // a reset between the prediction and the loader's read
          if (!(expectation.optional && reply.status == CODE_BAD_SESSION))
            link_fail($sformatf("number %0d refused with %0d where it should execute", reply.sequence_number,
                                reply.status));
        end
      end
      ANSWER_REPLAY:
        if (!executed.exists(expectation.replay_of) || !same_reply(reply, executed[expectation.replay_of])) begin
          if (!(expectation.optional && reply.status == CODE_BAD_SESSION))
            link_fail($sformatf("repeat of number %0d not answered with the saved response", reply.sequence_number));
        end
      ANSWER_REFUSAL:
        if (reply.status != expectation.status
            || !(state_payload(reply, expectation.state_session, expectation.state_next) || expectation.optional))
          link_fail($sformatf("number %0d session %0d: status %0d, state %0h, expected status %0d with state %0d, %0d",
                              reply.sequence_number, reply.session, reply.status, field64(reply.payload, 0),
                              expectation.status, expectation.state_session, expectation.state_next));
      ANSWER_STATE:
        if (reply.status != CODE_OK
            || !(state_payload(reply, expectation.state_session, expectation.state_next) || expectation.optional))
          link_fail($sformatf("ping answered with status %0d, state %0h, expected %0d, %0d", reply.status,
                              field64(reply.payload, 0), expectation.state_session, expectation.state_next));
      ANSWER_STATUS:
        if (reply.status != CODE_OK || reply.payload.size() != 32
            || !expectation.optional && (field(reply.payload, 0, 2) != 32'(expectation.state_session)
                                         || field(reply.payload, 4, 4) != expectation.state_next
                                         || field(reply.payload, 18, 2) != 32'(expectation.dropped)))
          link_fail($sformatf("status block %0d bytes, session %0d, next %0d, dropped %0d, expected %0d, %0d, %0d",
                              reply.payload.size(), field(reply.payload, 0, 2), field(reply.payload, 4, 4),
                              field(reply.payload, 18, 2), expectation.state_session, expectation.state_next,
                              expectation.dropped));
      ANSWER_BAD_LENGTH:
        if (reply.status != CODE_BAD_LENGTH || reply.payload.size() != 0)
          link_fail($sformatf("unsequenced request with a payload answered with %0d", reply.status));
      default: ;
    endcase
    reply_last = reply;
    inbox.push_back(reply);
  endfunction

  // -------------------------------------------------------------------------
  // PHY transmit side: every frame from the port is checked, then sorted into
  // replies, broadcasts, trace packets and ARP replies
  reply_t      broadcasts [$];
  reply_t      trace_packets [$];
  int unsigned broadcast_expected_number = 0;
  int unsigned session_broadcasts = 0;
  int unsigned broadcasts_seen = 0;

  logic [3:0] transmit_low;
  logic       transmit_enable = 1'b0;
  octets_t    transmit_octets;

  always @(posedge rgmii_txc) begin
    transmit_low    <= rgmii_txd;
    transmit_enable <= rgmii_tx_ctl;
  end

  // A frame that a host-port reset cuts, or that leaves while the port is
  // in reset, is not judged.
  int unsigned transmit_resets;
  int unsigned frames_cut_by_reset = 0;

  always @(negedge rgmii_txc)
    if (transmit_enable === 1'b1) begin
      if (transmit_octets.size() == 0) transmit_resets = host_resets_seen;
      transmit_octets.push_back({rgmii_txd, transmit_low});
    end else if (transmit_octets.size() != 0) begin
      if (model_in_reset || transmit_resets != host_resets_seen) frames_cut_by_reset++;
      else take_frame(transmit_octets);
      transmit_octets.delete();
    end

  function automatic void malformed(input string what);
    frames_malformed++;
    if (frames_malformed <= 10) $display("FAIL frame from the port: %s at %0t ps", what, $realtime);
  endfunction

  function automatic void take_frame(input octets_t raw);
    octets_t frame;
    logic [31:0] fcs;
    reply_t reply;
    int start, udp_bytes;
    bit broadcast;
    frames_from_port++;
    start = 0;
    while (start < 7 && start < raw.size() && raw[start] == 8'h55) start++;
    if (start != 7 || raw.size() < 8 || raw[7] != 8'hD5) begin
      malformed("preamble");
      return;
    end
    for (int i = 8; i < raw.size(); i++) frame.push_back(raw[i]);
    if (frame.size() < 64) begin
      malformed($sformatf("%0d bytes, under the minimum", frame.size()));
      return;
    end
    fcs = {frame[$], frame[$ - 1], frame[$ - 2], frame[$ - 3]};
    repeat (4) void'(frame.pop_back());
    if (crc32(frame) != fcs) begin
      malformed("FCS");
      return;
    end
    if (field(frame, 6, 4) != STATION_MAC[47:16] || field(frame, 10, 2) != 32'(STATION_MAC[15:0])) begin
      malformed("source MAC");
      return;
    end

    // ARP reply to our request
    if (field(frame, 12, 2) == 32'h0806) begin
      if (field(frame, 0, 4) != HOST_MAC[47:16] || field(frame, 14, 4) != 32'h0001_0800
          || field(frame, 18, 4) != 32'h0604_0002 || field(frame, 22, 4) != STATION_MAC[47:16]
          || field(frame, 28, 4) != STATION_IP || field(frame, 32, 4) != HOST_MAC[47:16]
          || field(frame, 38, 4) != HOST_IP)
        malformed("ARP reply");
      else begin
        arp_replies++;
        if (arp_owed.size() != 0) void'(arp_owed.pop_front());
      end
      return;
    end

    // IPv4 and UDP
    if (field(frame, 12, 2) != 32'h0800 || frame[14] != 8'h45 || frame[23] != 8'd17) begin
      malformed("not IPv4 UDP without options");
      return;
    end
    if (ones_sum(frame, 14, 34, 0) != 16'hFFFF) malformed("IP header checksum");
    broadcast = field(frame, 30, 4) == 32'hFFFF_FFFF;
    if (field(frame, 26, 4) != STATION_IP || !broadcast && field(frame, 30, 4) != HOST_IP)
      malformed("IP addresses");
    if (broadcast ? field(frame, 0, 4) != 32'hFFFF_FFFF : field(frame, 0, 4) != HOST_MAC[47:16])
      malformed("destination MAC");
    udp_bytes = int'(field(frame, 38, 2));
    if (field(frame, 16, 2) != 32'(20 + udp_bytes) || 34 + udp_bytes > frame.size() || udp_bytes < 24) begin
      malformed($sformatf("lengths: IP %0d, UDP %0d, frame %0d", field(frame, 16, 2), udp_bytes, frame.size()));
      return;
    end
    if (field(frame, 40, 2) != 0 && field(frame, 40, 2) != 32'(udp_checksum(frame))) malformed("UDP checksum");
    if (field(frame, 34, 2) != 32'(COMMAND_PORT)
        || field(frame, 36, 2) != 32'(broadcast ? BROADCAST_PORT : HOST_PORT))
      malformed($sformatf("UDP ports %0d to %0d", field(frame, 34, 2), field(frame, 36, 2)));
    if (field(frame, 42, 2) != 32'h5741 || frame[44] != 8'd1 || field(frame, 56, 2) != 0
        || field(frame, 54, 2) != 32'(udp_bytes - 24)) begin
      malformed("packet header");
      return;
    end
    reply.command = frame[45];
    reply.session = 16'(field(frame, 46, 2));
    reply.status = 16'(field(frame, 48, 2));
    reply.sequence_number = field(frame, 50, 4);
    for (int i = 0; i < udp_bytes - 24; i++) reply.payload.push_back(frame[58 + i]);
    reply.arrival = $realtime;
    if ($test$plusargs("frame_trace"))
      $display("%0t reply %02h session %0d status %0d number %0d, %0d bytes", $realtime, reply.command,
               reply.session, reply.status, reply.sequence_number, reply.payload.size());

    if (broadcast) begin
      if (reply.command != COMMAND_BROADCAST) malformed("broadcast command code");
      else take_broadcast(reply);
    end else if (reply.command == COMMAND_TRACE_DATA)
      trace_packets.push_back(reply);
    else if (reply.command == COMMAND_BROADCAST)
      malformed("broadcast sent to the host's port");
    else
      match_reply(reply);
  endfunction

  // Numbers count up from 0 in each session; the first one after a reset may
  // be lost with the transmitter
  function automatic void take_broadcast(input reply_t reply);
    broadcasts_seen++;
    if (reply.status != CODE_OK || reply.payload.size() != 32
        || field(reply.payload, 0, 2) != 32'(reply.session) || field(reply.payload, 20, 4) != reply.sequence_number)
      malformed($sformatf("status broadcast %0d of session %0d", reply.sequence_number, reply.session));
    if (model_known && !model_in_reset) begin
      if (reply.session != model_session)
        link_fail($sformatf("broadcast of session %0d in session %0d", reply.session, model_session));
      else if (reply.sequence_number != broadcast_expected_number)
        link_fail($sformatf("broadcast number %0d where %0d was next", reply.sequence_number,
                            broadcast_expected_number));
      if (reply.session == model_session) begin
        broadcast_expected_number = reply.sequence_number + 1;
        session_broadcasts++;
      end
    end
    broadcasts.push_back(reply);
    if (broadcasts.size() > 64) void'(broadcasts.pop_front());
  endfunction

  // -------------------------------------------------------------------------
  // Host. One command outstanding, resent unchanged on its time-out. The
  // network in front of the port loses, repeats and reorders frames, sends
  // faulty ones and stale sessions, and pauses between frames, at rates set
  // by +network=N (faults per 100 attempts, 0 for a clean network).
  logic [15:0] host_session = '0;
  logic [31:0] host_next = '0;
  int unsigned network_rate = 0;
  int unsigned network_draws = 0;
  realtime     host_timeout = 150.0e6;
  int unsigned attempts_resent = 0;
  int unsigned attempts_lost = 0;
  int unsigned attempts_deaf = 0;
  int unsigned duplicates_sent = 0;
  int unsigned reorders_sent = 0;
  int unsigned stale_sent = 0;
  int unsigned stalls = 0;
  int unsigned junk_sent = 0;
  realtime     latency_worst = 0;
  realtime     host_session_time = 0;
  bit          link_abort = 1'b0;

  typedef struct {
    logic [7:0]  command;
    logic [15:0] session;
    logic [31:0] sequence_number;
    octets_t     body;
  } request_t;

  request_t history [$];

  initial begin
    if (!$value$plusargs("network=%d", network_rate)) network_rate = 0;
    foreach (frames_sent[i]) frames_sent[i] = 0;
    foreach (answers_seen[i]) answers_seen[i] = 0;
  end

  function automatic bit network_draw(input int unsigned rate);
    network_draws++;
    return network_rate != 0 && pick("tb.network", network_draws, 100 * 100) < network_rate * rate;
  endfunction

  function automatic int unsigned network_pick(input int unsigned range);
    network_draws++;
    return pick("tb.network", network_draws, range);
  endfunction

  // minimum gap of 12 bytes, stretched now and then, and a stall of 5 to 30 us
  function automatic int frame_gap();
    int gap = 12 + (network_rate != 0 ? int'(network_pick(40)) : 0);
    if (network_draw(10)) begin
      gap += 625 + int'(network_pick(3125));
      stalls++;
    end
    return gap;
  endfunction

  task automatic send_frame(input logic [7:0] command, input logic [15:0] session, input logic [31:0] sequence_number,
                            input octets_t body, input frame_fault_t fault, input int gap = -1);
    wire_frame_t meta;
    meta.command = command;
    meta.session = session;
    meta.sequence_number = sequence_number;
    meta.payload_bytes = body.size();
    meta.fault = fault;
    meta.arp = 1'b0;
    meta.request = 1'b1;
    meta.tag = next_tag++;
    if ($test$plusargs("frame_trace"))
      $display("%0t send %02h session %0d number %0d, %0d bytes, %s", $realtime, command, session, sequence_number,
               body.size(), fault.name());
    phy_send(build_frame(command, session, sequence_number, body, fault), meta, gap < 0 ? frame_gap() : gap);
  endtask

  task automatic send_arp();
    wire_frame_t meta;
    meta.arp = 1'b1;
    meta.request = 1'b0;
    meta.fault = FRAME_GOOD;
    phy_send(build_arp_request(), meta, frame_gap());
  endtask

  // Faults ahead of an attempt: a faulty copy of the request, a copy in a
  // stale session, an earlier request delayed in the network, a ping or an ARP
  task automatic network_ahead(input request_t request);
    if (network_draw(30)) begin
      frame_fault_t fault;
      fault = frame_fault_t'(FRAME_SHORT + int'(network_pick(FRAME_FAULTS - FRAME_SHORT)));
      send_frame(request.command, request.session, request.sequence_number, request.body, fault);
      junk_sent++;
    end
    if (network_draw(8)) begin
      logic [15:0] stale;
      stale = request.session - 16'(1 + network_pick(3));
      send_frame(request.command, stale, request.sequence_number, request.body, FRAME_GOOD);
      stale_sent++;
    end
    if (network_draw(8) && history.size() != 0) begin
      request_t old;
      int back;
      back = int'(network_pick(history.size() < 3 ? history.size() : 3));
      old = history[history.size() - 1 - back];
      if (old.session == request.session) begin
        send_frame(old.command, old.session, old.sequence_number, old.body, FRAME_GOOD);
        reorders_sent++;
      end
    end
    if (network_draw(5)) begin
      octets_t none;
      send_frame(network_pick(2) != 0 ? COMMAND_STATUS : COMMAND_PING, request.session, network_pick(1 << 16), none,
                 FRAME_GOOD);
    end
    if (network_draw(3)) send_arp();
  endtask

  // One command and its answer, matched by code, session and number. The
  // host runs in a process of its own and callers queue their commands for
  // it, because Verilator inlines a task wherever it is called.
  typedef struct {
    logic [7:0]  command;
    octets_t     body;
    int          attempts;
    bit          clean;
    int unsigned ticket;
  } host_job_t;

  host_job_t   host_jobs [$];
  int unsigned host_jobs_posted = 0;
  int unsigned host_jobs_done = 0;
  reply_t      host_replies [int unsigned];
  bit          host_answers [int unsigned];

  task automatic transact(input logic [7:0] command, input octets_t body, output reply_t reply, output bit answered,
                          input int attempts = 6, input bit clean = 1'b0);
    host_job_t job;
    job.command = command;
    job.body = body;
    job.attempts = attempts;
    job.clean = clean;
    job.ticket = ++host_jobs_posted;
    host_jobs.push_back(job);
    while (!host_answers.exists(job.ticket)) #20000;
    reply = host_replies[job.ticket];
    answered = host_answers[job.ticket];
    host_replies.delete(job.ticket);
    host_answers.delete(job.ticket);
  endtask

  initial forever begin
    host_job_t job;
    reply_t reply;
    bit answered;
    while (host_jobs.size() == 0) #20000;
    job = host_jobs.pop_front();
    run_command(job.command, job.body, reply, answered, job.attempts, job.clean);
    host_replies[job.ticket] = reply;
    host_answers[job.ticket] = answered;
  end

  task automatic run_command(input logic [7:0] command, input octets_t body, output reply_t reply, output bit answered,
                             input int attempts, input bit clean);
    request_t request;
    bit sequenced;
    realtime start, last_byte;
    sequenced = command != COMMAND_PING && command != COMMAND_STATUS;

    // a new session is learned from its first broadcast
    if (sequenced && broadcasts.size() != 0 && broadcasts[$].arrival > host_session_time
        && broadcasts[$].session != host_session) begin
      host_session = broadcasts[$].session;
      host_next = field(broadcasts[$].payload, 4, 4);
      host_session_time = $realtime;
    end

    request.command = command;
    request.session = host_session;
    request.sequence_number = sequenced ? host_next : 32'(network_pick(1 << 30));
    request.body = body;
    answered = 1'b0;
    inbox.delete();
    for (int attempt = 0; attempt < attempts && !answered && !link_abort; attempt++) begin
      bit lost, deaf, quiet;
      if (attempt > 0) attempts_resent++;
      quiet = phy_queue.size() == 0 && expectations.size() == 0;
      if (!clean) network_ahead(request);
      lost = !clean && network_draw(3);
      deaf = !clean && network_draw(3);
      if (lost) attempts_lost++;
      else begin
        send_frame(command, request.session, request.sequence_number, body,
                   !clean && network_draw(20) ? FRAME_UDP_CHECKSUM : FRAME_GOOD,
                   !clean ? -1 : phy_queue.size() == 0 ? 0 : 12);
        if (!clean && network_draw(8)) begin
          send_frame(command, request.session, request.sequence_number, body, FRAME_GOOD, 12);
          duplicates_sent++;
        end
      end
      if (deaf) attempts_deaf++;
      phy_drain();
      last_byte = phy_last_end;
      start = $realtime;
      while (!answered && !link_abort && $realtime - start < host_timeout) begin
        #20000;
        while (inbox.size() != 0) begin
          reply_t candidate;
          candidate = inbox.pop_front();
          if (!deaf && candidate.command == (command | 8'h80) && candidate.session == request.session
              && candidate.sequence_number == request.sequence_number) begin
            reply = candidate;
            answered = 1'b1;
          end
        end
      end
      if (answered && quiet && !lost && attempt == 0 && reply.arrival - last_byte > latency_worst)
        latency_worst = reply.arrival - last_byte;
    end
    if (sequenced) begin
      history.push_back(request);
      if (history.size() > 4) void'(history.pop_front());
    end
    if (!answered || !sequenced) return;
    if (reply.status == CODE_BAD_SESSION || reply.status == CODE_BAD_SEQUENCE) begin
      // the loader was reset under the command, which may have executed
      host_session = 16'(field(reply.payload, 0, 2));
      host_next = field(reply.payload, 4, 4);
      host_session_time = $realtime;
    end else
      host_next++;
  endtask

  function automatic octets_t access(input logic [19:0] address, input int count);
    octets_t body;
    put(body, 32'(address), 4);
    put(body, 16'(count), 2);
    put(body, 16'd0, 2);
    return body;
  endfunction

  // Start-up: the session and next number from a ping, which the bench's
  // prediction takes as its own
  task automatic learn_session(output bit ok);
    reply_t reply;
    octets_t none;
    bit answered;
    model_known = 1'b0;
    transact(COMMAND_PING, none, reply, answered, 6, 1'b1);
    ok = answered && reply.payload.size() == 8;
    if (ok) begin
      host_session = 16'(field(reply.payload, 0, 2));
      host_next = field(reply.payload, 4, 4);
      model_session = host_session;
      model_next = host_next;
      model_saved_valid = 1'b0;
      model_known = 1'b1;
      host_session_time = $realtime;
      broadcast_expected_number = broadcasts.size() != 0 && broadcasts[$].session == host_session
                                  ? broadcasts[$].sequence_number + 1 : 0;
    end
  endtask

  // Quiet network, and every answer owed has come
  task automatic link_settle(input realtime limit = 300.0e6);
    realtime start;
    phy_drain();
    start = $realtime;
    while ($realtime - start < limit) begin
      int owed = 0;
      foreach (expectations[i]) if (!expectations[i].optional) owed++;
      if (owed == 0) break;
      #1.0e6;
    end
  endtask

  function automatic void link_report();
    string mix = "";
    frame_fault_t fault;
    for (int i = 0; i < FRAME_FAULTS; i++) begin
      fault = frame_fault_t'(i);
      if (frames_sent[i] != 0) mix = {mix, $sformatf(" %s %0d", fault.name(), frames_sent[i])};
    end
    $display("frames to the port:%s", mix);
    $display("network: %0d resent, %0d lost, %0d answers lost, %0d duplicates, %0d reordered, %0d stale sessions, %0d faulty copies, %0d stalls",
             attempts_resent, attempts_lost, attempts_deaf, duplicates_sent, reorders_sent, stale_sent, junk_sent, stalls);
    $display("answers: %0d executed, %0d repeats, %0d refusals, %0d pings, %0d status blocks, %0d optional lost, %0d ARP of %0d, %0d dropped by resets",
             answers_seen[ANSWER_EXECUTE], answers_seen[ANSWER_REPLAY], answers_seen[ANSWER_REFUSAL],
             answers_seen[ANSWER_STATE], answers_seen[ANSWER_STATUS], optional_lost, arp_replies, arp_expected,
             arp_dropped);
    $display("frames from the port: %0d, %0d broadcasts, %0d cut by resets, worst answer %0.1f us after the last byte",
             frames_from_port, broadcasts_seen, frames_cut_by_reset, latency_worst / 1.0e6);
  endfunction

  // Checks of the whole run
  task automatic link_checks();
    int owed = 0;
    link_settle();
    foreach (expectations[i]) if (!expectations[i].optional) owed++;
    link_report();
    check(frames_malformed == 0, $sformatf("every frame from the port well formed (%0d not)", frames_malformed));
    check(replies_wrong == 0, $sformatf("every answer as the protocol gives it (%0d not)", replies_wrong));
    check(owed == 0, $sformatf("every answer owed has come (%0d missing)", owed));
    check(arp_replies + arp_dropped == arp_expected,
          $sformatf("ARP requests answered (%0d of %0d, %0d dropped by host resets)", arp_replies, arp_expected,
                    arp_dropped));
    check(latency_worst <= 100.0e6, $sformatf("answers within 100 us of the last byte (%0.1f us)", latency_worst / 1.0e6));
  endtask
