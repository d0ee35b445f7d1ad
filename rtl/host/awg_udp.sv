// ARP, IPv4 and UDP of the host port. The receive half runs on rgmii_rxc and
// checks every header and checksum while the frame arrives, writing the UDP
// payload after a 15-byte prefix (kind, source MAC, IP and port, payload
// length) into the frame FIFO. It commits the record only once the FCS and the
// checksums are known to be good, so the loader never sees a bad frame. The
// transmit half builds the headers of an ARP reply or of a UDP datagram around
// the loader's payload words on host_clk.
module awg_udp #(
  parameter logic [47:0] STATION_MAC    = 48'h02_00_57_41_00_01,
  parameter logic [31:0] STATION_IP     = {8'd192, 8'd168, 8'd74, 8'd2},
  parameter logic [15:0] COMMAND_PORT   = 16'd7400,
  parameter int          ADDRESS_WIDTH  = 12
) (
  // receive on rgmii_rxc
  input  logic                     receive_clk,
  input  logic                     receive_rst_n,
  input  logic                     pointer_rst_n,
  input  logic                     frame_valid,
  input  logic [7:0]               frame_data,
  input  logic                     frame_end,
  input  logic                     frame_good,

  output logic                     fifo_write_enable,
  output logic [ADDRESS_WIDTH-1:0] fifo_write_offset,
  output logic [7:0]               fifo_write_data,
  output logic                     fifo_commit,
  output logic [ADDRESS_WIDTH-1:0] fifo_commit_length,
  input  logic [ADDRESS_WIDTH:0]   fifo_write_space,
  output logic                     full_drop_toggle,

  // transmit on host_clk
  input  logic                     host_clk,
  input  logic                     host_rst_n,

  input  logic                     send_request,
  input  logic                     send_arp,
  input  logic [47:0]              send_mac,
  input  logic [31:0]              send_ip,
  input  logic [15:0]              send_port,
  input  logic [10:0]              send_length,
  output logic                     send_accept,

  input  logic                     payload_valid,
  input  logic [31:0]              payload_data,
  output logic                     payload_ready,
  output logic                     payload_underrun,

  output logic                     mac_valid,
  output logic [7:0]               mac_data,
  output logic                     mac_last,
  input  logic                     mac_ready
);

  localparam int PREFIX_BYTES = 15;

  function automatic logic [15:0] fold(input logic [25:0] sum);
    logic [16:0] once;
    once = 17'(sum[15:0]) + 17'(sum[25:16]);
    return once[15:0] + 16'(once[16]);
  endfunction

  // -------------------------------------------------------------------------
  // receive filter

  logic [10:0] index;
  logic        is_udp, is_arp, to_station, to_broadcast, mismatch;
  logic [47:0] source_mac;
  logic [31:0] source_ip;
  logic [15:0] source_port, total_length, udp_length, udp_checksum, ip_datagram_length;
  logic [19:0] ip_sum;
  logic [25:0] udp_sum;
  logic        overflow;
  logic [7:0]  byte_value;

  assign byte_value = frame_data;

  // byte of a multi-byte constant at a frame offset
  function automatic logic [7:0] ip_byte(input logic [31:0] value, input logic [1:0] position);
    return value[31 - 8 * position -: 8];
  endfunction

  function automatic logic [7:0] mac_byte(input logic [47:0] value, input logic [2:0] position);
    return value[47 - 8 * position -: 8];
  endfunction

  // Header bytes checked against a constant, by position: value and mask
  function automatic logic [15:0] udp_expected(input int position);
    case (position)
      12: return {8'h08, 8'hFF};
      14: return {8'h45, 8'hFF};
      20: return {8'h00, 8'h3F};
      21: return {8'h00, 8'hFF};
      23: return {8'd17, 8'hFF};
      30, 31, 32, 33: return {STATION_IP[31 - 8 * (position - 30) -: 8], 8'hFF};
      36: return {COMMAND_PORT[15:8], 8'hFF};
      37: return {COMMAND_PORT[7:0], 8'hFF};
      default: return 16'h0000;
    endcase
  endfunction

  function automatic logic [15:0] arp_expected(input int position);
    case (position)
      12: return {8'h08, 8'hFF};
      14, 17, 20: return {8'h00, 8'hFF};
      15, 21: return {8'h01, 8'hFF};
      16: return {8'h08, 8'hFF};
      18: return {8'h06, 8'hFF};
      19: return {8'h04, 8'hFF};
      38, 39, 40, 41: return {STATION_IP[31 - 8 * (position - 38) -: 8], 8'hFF};
      default: return 16'h0000;
    endcase
  endfunction

  // one-hot position within the first 42 bytes, all zero beyond
  logic [41:0] slot;
  logic        in_ip_header, in_udp_header, in_udp_range, in_payload, odd;
  logic [15:0] payload_length, frame_needed;
  logic        length_match;
  logic [25:0] pseudo_extra;
  logic [ADDRESS_WIDTH-1:0] payload_offset;

  // UDP bytes left, counted down from byte 40 once the length is known
  logic [15:0] udp_left;
  logic        udp_more, past_header;

  assign odd          = index[0];
  assign in_udp_range = in_udp_header || (past_header && udp_more);
  assign in_payload   = is_udp && past_header && udp_more;

  // expected header byte, compared a cycle later
  logic [15:0] udp_check, arp_check;
  logic [7:0]  checked_byte;
  logic        checked_valid;

  always_comb begin
    udp_check = '0;
    arp_check = '0;
    for (int k = 12; k < 42; k++)
      if (slot[k]) begin
        udp_check = udp_check | udp_expected(k);
        arp_check = arp_check | arp_expected(k);
      end
  end

  logic [15:0] udp_check_held, arp_check_held;

  always_ff @(posedge receive_clk or negedge receive_rst_n)
    if (!receive_rst_n) begin
      index          <= '0;
      slot           <= 42'd1;
      is_udp         <= 1'b0;
      is_arp         <= 1'b0;
      to_station     <= 1'b1;
      to_broadcast   <= 1'b1;
      mismatch       <= 1'b0;
      source_mac     <= '0;
      source_ip      <= '0;
      source_port    <= '0;
      total_length   <= '0;
      udp_length     <= '0;
      ip_datagram_length <= '0;
      udp_checksum   <= '0;
      ip_sum         <= '0;
      udp_sum        <= '0;
      overflow       <= 1'b0;
      in_ip_header   <= 1'b0;
      in_udp_header  <= 1'b0;
      udp_left       <= '0;
      udp_more       <= 1'b0;
      past_header    <= 1'b0;
      payload_length <= '0;
      frame_needed   <= '0;
      length_match   <= 1'b0;
      pseudo_extra   <= '0;
      payload_offset <= ADDRESS_WIDTH'(PREFIX_BYTES);
      checked_valid  <= 1'b0;
      checked_byte   <= '0;
      udp_check_held <= '0;
      arp_check_held <= '0;
    end else if (frame_end) begin
      index          <= '0;
      slot           <= 42'd1;
      is_udp         <= 1'b0;
      is_arp         <= 1'b0;
      to_station     <= 1'b1;
      to_broadcast   <= 1'b1;
      mismatch       <= 1'b0;
      ip_sum         <= '0;
      udp_sum        <= '0;
      overflow       <= 1'b0;
      in_ip_header   <= 1'b0;
      in_udp_header  <= 1'b0;
      past_header    <= 1'b0;
      payload_offset <= ADDRESS_WIDTH'(PREFIX_BYTES);
      checked_valid  <= 1'b0;
    end else begin
      checked_valid <= frame_valid;
      if (checked_valid
          && ((is_udp && (checked_byte & udp_check_held[7:0]) != udp_check_held[15:8])
              || (is_arp && (checked_byte & arp_check_held[7:0]) != arp_check_held[15:8])))
        mismatch <= 1'b1;

      if (frame_valid) begin
        if (index != '1) index <= index + 1'b1;
        slot           <= slot << 1;
        checked_byte   <= byte_value;
        udp_check_held <= udp_check;
        arp_check_held <= arp_check;

        // destination and source
        if (|slot[5:0]) begin
          if (byte_value != mac_byte(STATION_MAC, index[2:0])) to_station <= 1'b0;
          if (byte_value != 8'hFF) to_broadcast <= 1'b0;
        end
        if (|slot[11:6]) source_mac <= {source_mac[39:0], byte_value};

        if (slot[13]) begin
          is_udp <= byte_value == 8'h00;
          is_arp <= byte_value == 8'h06;
          if (byte_value != 8'h00 && byte_value != 8'h06) mismatch <= 1'b1;
        end

        // checksums
        if (slot[13]) in_ip_header <= 1'b1;
        if (slot[33]) in_ip_header <= 1'b0;
        if (slot[25]) in_udp_header <= 1'b1;
        if (slot[41]) in_udp_header <= 1'b0;
        if (in_ip_header)
          ip_sum <= ip_sum + (odd ? 20'(byte_value) : 20'({byte_value, 8'h00}));
        if (in_udp_range)
          udp_sum <= udp_sum + (odd ? 26'(byte_value) : 26'({byte_value, 8'h00}));

        // payload after the prefix slots
        if (slot[41]) past_header <= 1'b1;
        if (past_header && udp_more) begin
          udp_left <= udp_left - 1'b1;
          udp_more <= udp_left != 16'd1;
        end
        // the datagram length the IP header implies, long before the UDP header gives its own
        if (slot[30]) ip_datagram_length <= total_length - 16'd20;
        if (slot[40]) begin
          udp_left       <= udp_length - 16'd8;
          udp_more       <= udp_length != 16'd8;
          payload_length <= udp_length - 16'd8;
          frame_needed   <= total_length + 16'd18;
          length_match   <= ip_datagram_length == udp_length && udp_length[15:3] != '0;
          pseudo_extra   <= 26'd17 + 26'(udp_length);
        end
        if (in_payload) begin
          payload_offset <= payload_offset + 1'b1;
          if (13'(payload_offset) >= 13'(fifo_write_space)) overflow <= 1'b1;
        end

        // fields
        if (is_udp) begin
          if (slot[16]) total_length[15:8] <= byte_value;
          if (slot[17]) total_length[7:0] <= byte_value;
          if (|slot[29:26]) source_ip <= {source_ip[23:0], byte_value};
          if (slot[34]) source_port[15:8] <= byte_value;
          if (slot[35]) source_port[7:0] <= byte_value;
          if (slot[38]) udp_length[15:8] <= byte_value;
          if (slot[39]) udp_length[7:0] <= byte_value;
          if (slot[40]) udp_checksum[15:8] <= byte_value;
          if (slot[41]) udp_checksum[7:0] <= byte_value;
        end
        if (is_arp) begin
          if (|slot[27:22]) source_mac <= {source_mac[39:0], byte_value};
          if (|slot[31:28]) source_ip <= {source_ip[23:0], byte_value};
        end
      end
    end

  // payload write, one cycle behind the byte
  logic                     payload_write;
  logic [ADDRESS_WIDTH-1:0] payload_write_offset;
  logic [7:0]               payload_write_data;

  always_ff @(posedge receive_clk or negedge receive_rst_n)
    if (!receive_rst_n) begin
      payload_write        <= 1'b0;
      payload_write_offset <= '0;
      payload_write_data   <= '0;
    end else begin
      payload_write        <= frame_valid && in_payload && !overflow
                           && 13'(payload_offset) < 13'(fifo_write_space);
      payload_write_offset <= payload_offset;
      payload_write_data   <= byte_value;
    end

  // prefix, checksum verdict and commit after the frame
  logic [8*PREFIX_BYTES-1:0] prefix;
  logic [4:0]                prefix_count;
  logic                      prefix_active, candidate, check_udp, is_arp_record, dropped_overflow;
  logic [19:0]               ip_total;
  logic [25:0]               udp_total;
  logic [15:0]               ip_folded, udp_folded;
  logic                      checksums_good, record_good, record_fits;
  logic [ADDRESS_WIDTH-1:0]  record_length;


  always_ff @(posedge receive_clk or negedge receive_rst_n)
    if (!receive_rst_n) begin
      prefix           <= '0;
      prefix_count     <= '0;
      prefix_active    <= 1'b0;
      candidate        <= 1'b0;
      check_udp        <= 1'b0;
      is_arp_record    <= 1'b0;
      dropped_overflow <= 1'b0;
      ip_total         <= '0;
      udp_total        <= '0;
      ip_folded        <= '0;
      udp_folded       <= '0;
      checksums_good   <= 1'b0;
      record_fits      <= 1'b0;
      record_length    <= '0;
      fifo_commit      <= 1'b0;
    end else begin
      fifo_commit <= 1'b0;

      if (frame_end) begin
        prefix_active    <= 1'b1;
        prefix_count     <= '0;
        is_arp_record    <= is_arp;
        prefix           <= {7'd0, is_arp, source_mac, source_ip,
                             is_arp ? 16'd0 : source_port, is_arp ? 16'd0 : payload_length};
        candidate        <= frame_good && !mismatch
                         && (is_arp ? (to_station || to_broadcast)
                                    : is_udp && to_station && length_match
                                      && 16'(index) >= frame_needed);
        check_udp        <= udp_checksum != 16'd0;
        dropped_overflow <= overflow;
        ip_total         <= ip_sum;
        udp_total        <= udp_sum + pseudo_extra;
        record_length    <= ADDRESS_WIDTH'(PREFIX_BYTES) + (is_arp ? '0 : ADDRESS_WIDTH'(payload_length));
      end else if (prefix_active) begin
        prefix       <= {prefix[8*PREFIX_BYTES-9:0], 8'h00};
        prefix_count <= prefix_count + 1'b1;

        record_fits    <= !dropped_overflow && 13'(record_length) <= 13'(fifo_write_space);
        ip_folded      <= fold(26'(ip_total));
        udp_folded     <= fold(udp_total);
        checksums_good <= is_arp_record
                       || (ip_folded == 16'hFFFF && (!check_udp || udp_folded == 16'hFFFF));

        if (prefix_count == 5'(PREFIX_BYTES)) begin
          prefix_active <= 1'b0;
          fifo_commit   <= record_good && record_fits;
        end
      end
    end

  // A good record without room is counted by the loader through this toggle.
  assign record_good = candidate && checksums_good;

  always_ff @(posedge receive_clk or negedge pointer_rst_n)
    if (!pointer_rst_n)
      full_drop_toggle <= 1'b0;
    else if (prefix_active && !frame_end && prefix_count == 5'(PREFIX_BYTES) && record_good && !record_fits)
      full_drop_toggle <= !full_drop_toggle;

  // write port, prefix first
  always_comb begin
    fifo_write_enable  = payload_write;
    fifo_write_offset  = payload_write_offset;
    fifo_write_data    = payload_write_data;
    fifo_commit_length = record_length;
    if (prefix_active && !frame_end && prefix_count < 5'(PREFIX_BYTES)) begin
      fifo_write_enable = 1'b1;
      fifo_write_offset = ADDRESS_WIDTH'(prefix_count);
      fifo_write_data   = prefix[8*PREFIX_BYTES-1 -: 8];
    end
  end

  // -------------------------------------------------------------------------
  // transmit

  localparam logic [19:0] HEADER_CONSTANT = 20'h4500 + 20'h4000 + 20'h4011
                                          + 20'(STATION_IP[31:16]) + 20'(STATION_IP[15:0]);

  typedef enum logic [1:0] {X_IDLE, X_HEADER, X_PAYLOAD} transmit_state_t;

  transmit_state_t transmit_state;
  logic            arp;
  logic [47:0]     destination_mac;
  logic [31:0]     destination_ip;
  logic [15:0]     destination_port, ip_length, datagram_length, header_checksum;
  logic [19:0]     header_sum;
  logic [10:0]     last_index;
  logic [23:0]     word_rest;
  logic            advance, word_start, word_due;
  logic [7:0]      header_byte;
  logic [10:0]     next_index;
  logic            in_header;

  assign send_accept = transmit_state == X_IDLE && send_request;
  assign advance     = mac_valid && mac_ready;
  assign word_start  = word_due;

  assign payload_ready = advance && !arp && !mac_last && word_start;

  // Header bytes are looked up a cycle ahead, both for this position and the
  // one after, and the MAC's handshake only picks between the two. The
  // position is also kept one-hot, so each lookup is an AND-OR of the bytes
  // with no decode in front.
  function automatic logic [7:0] header_at(input logic [5:0] at);
    logic [7:0] value;
    value = 8'h00;
    if (at < 6'd6)
      value = mac_byte(destination_mac, at[2:0]);
    else if (at < 6'd12)
      value = mac_byte(STATION_MAC, 3'(at - 6'd6));
    else if (arp)
      case (at)
        6'd12: value = 8'h08;
        6'd13: value = 8'h06;
        6'd15: value = 8'h01;
        6'd16: value = 8'h08;
        6'd18: value = 8'h06;
        6'd19: value = 8'h04;
        6'd21: value = 8'h02;
        6'd22, 6'd23, 6'd24, 6'd25, 6'd26, 6'd27:
          value = mac_byte(STATION_MAC, 3'(at - 6'd22));
        6'd28, 6'd29, 6'd30, 6'd31: value = ip_byte(STATION_IP, 2'(at - 6'd28));
        6'd32, 6'd33, 6'd34, 6'd35, 6'd36, 6'd37:
          value = mac_byte(destination_mac, 3'(at - 6'd32));
        6'd38, 6'd39, 6'd40, 6'd41: value = ip_byte(destination_ip, 2'(at - 6'd38));
        default: value = 8'h00;
      endcase
    else
      case (at)
        6'd12: value = 8'h08;
        6'd14: value = 8'h45;
        6'd16: value = ip_length[15:8];
        6'd17: value = ip_length[7:0];
        6'd20: value = 8'h40;
        6'd22: value = 8'd64;
        6'd23: value = 8'd17;
        6'd24: value = header_checksum[15:8];
        6'd25: value = header_checksum[7:0];
        6'd26, 6'd27, 6'd28, 6'd29: value = ip_byte(STATION_IP, 2'(at - 6'd26));
        6'd30, 6'd31, 6'd32, 6'd33: value = ip_byte(destination_ip, 2'(at - 6'd30));
        6'd34: value = COMMAND_PORT[15:8];
        6'd35: value = COMMAND_PORT[7:0];
        6'd36: value = destination_port[15:8];
        6'd37: value = destination_port[7:0];
        6'd38: value = datagram_length[15:8];
        6'd39: value = datagram_length[7:0];
        default: value = 8'h00;
      endcase
    return value;
  endfunction

  localparam int HEADER_BYTES = 42;

  function automatic logic [7:0] header_lookup(input logic [HEADER_BYTES-1:0] hot);
    logic [7:0] value;
    value = 8'h00;
    for (int i = 0; i < HEADER_BYTES; i++)
      if (hot[i]) value = value | header_at(6'(i));
    return value;
  endfunction

  logic [HEADER_BYTES-1:0] position_hot;
  logic [7:0]              header_here, header_after;
  logic                    advanced;

  always_ff @(posedge host_clk) begin
    header_here  <= header_lookup(position_hot);
    header_after <= header_lookup(position_hot << 1);
    advanced     <= advance;
  end

  assign header_byte = advanced ? header_after : header_here;

  always_ff @(posedge host_clk or negedge host_rst_n)
    if (!host_rst_n) begin
      transmit_state   <= X_IDLE;
      arp              <= 1'b0;
      destination_mac  <= '0;
      destination_ip   <= '0;
      destination_port <= '0;
      ip_length        <= '0;
      datagram_length  <= '0;
      header_sum       <= '0;
      header_checksum  <= '0;
      next_index       <= 11'd1;
      position_hot     <= HEADER_BYTES'(2);
      in_header        <= 1'b1;
      word_due         <= 1'b0;
      last_index       <= '0;
      word_rest        <= '0;
      mac_valid        <= 1'b0;
      mac_data         <= '0;
      mac_last         <= 1'b0;
      payload_underrun <= 1'b0;
    end else begin
      payload_underrun <= 1'b0;

      // checksum settles long before byte 24 leaves
      header_sum      <= HEADER_CONSTANT + 20'(ip_length) + 20'(destination_ip[31:16]) + 20'(destination_ip[15:0]);
      header_checksum <= ~fold(26'(header_sum));

      case (transmit_state)
        X_IDLE:
          if (send_request) begin
            transmit_state   <= X_HEADER;
            arp              <= send_arp;
            destination_mac  <= send_mac;
            destination_ip   <= send_ip;
            destination_port <= send_port;
            ip_length        <= 16'd28 + 16'(send_length);
            datagram_length  <= 16'd8 + 16'(send_length);
            last_index       <= send_arp ? 11'd41 : 11'd41 + send_length;
            next_index       <= 11'd1;
            position_hot     <= HEADER_BYTES'(2);
            in_header        <= 1'b1;
            word_due         <= 1'b0;
            mac_valid        <= 1'b1;
            mac_data         <= mac_byte(send_mac, 3'd0);
            mac_last         <= 1'b0;
          end

        X_HEADER, X_PAYLOAD:
          if (advance) begin
            next_index     <= next_index + 1'b1;
            position_hot   <= position_hot << 1;
            in_header      <= next_index < 11'd41;
            // a payload word starts at every index 2 modulo 4 after the header
            word_due       <= next_index >= 11'd41 && next_index[1:0] == 2'b01;
            mac_last   <= next_index == last_index;
            if (mac_last) begin
              transmit_state <= X_IDLE;
              mac_valid      <= 1'b0;
            end else if (in_header) begin
              mac_data <= header_byte;
            end else if (word_start) begin
              transmit_state   <= X_PAYLOAD;
              mac_data         <= payload_data[31:24];
              word_rest        <= payload_data[23:0];
              payload_underrun <= !payload_valid;
            end else begin
              mac_data  <= word_rest[23:16];
              word_rest <= {word_rest[15:0], 8'h00};
            end
          end

        default: transmit_state <= X_IDLE;
      endcase
    end

endmodule
