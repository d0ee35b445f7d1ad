// Ethernet MAC of the host port. The receive half strips the preamble, counts
// the frame and checks its FCS on rgmii_rxc. The transmit half adds preamble,
// padding to the minimum frame, FCS and the inter-frame gap on host_clk.
module awg_mac (
  // receive on rgmii_rxc
  input  logic       receive_clk,
  input  logic       receive_rst_n,
  input  logic       receive_valid,
  input  logic       receive_error,
  input  logic [7:0] receive_data,

  output logic       frame_valid,
  output logic [7:0] frame_data,
  output logic       frame_end,
  output logic       frame_good,

  // transmit on host_clk
  input  logic       host_clk,
  input  logic       host_rst_n,

  input  logic       send_valid,
  input  logic [7:0] send_data,
  input  logic       send_last,
  output logic       send_ready,
  output logic       send_underrun,

  output logic       transmit_valid,
  output logic [7:0] transmit_data
);

  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;

  function automatic logic [31:0] crc_serial(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] next;
    next = crc;
    for (int i = 0; i < 8; i++)
      next = (next >> 1) ^ ((next[0] ^ data[i]) ? 32'hEDB88320 : 32'h0);
    return next;
  endfunction

  // The update is linear, so each bit is the parity of the state and data
  // bits in a constant mask, found by running the serial form on single bits.
  // Written as parities it maps to a tree, where the serial form was mapped
  // to a chain of seven LUTs.
  function automatic logic [32*40-1:0] crc_masks();
    logic [32*40-1:0] masks;
    logic [39:0]      unit;
    logic [31:0]      next;
    masks = '0;
    for (int j = 0; j < 40; j++) begin
      unit = 40'd1 << j;
      next = crc_serial(unit[31:0], unit[39:32]);
      for (int i = 0; i < 32; i++) masks[40 * i + j] = next[i];
    end
    return masks;
  endfunction

  localparam logic [32*40-1:0] CRC_MASKS = crc_masks();

  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] next;
    for (int i = 0; i < 32; i++) next[i] = ^({data, crc} & CRC_MASKS[40 * i +: 40]);
    return next;
  endfunction

  // receive
  typedef enum logic [1:0] {R_IDLE, R_PREAMBLE, R_DATA, R_WAIT} receive_state_t;

  receive_state_t receive_state;
  logic [31:0]    receive_crc;
  logic [10:0]    receive_count;
  logic           receive_bad;

  always_ff @(posedge receive_clk or negedge receive_rst_n)
    if (!receive_rst_n) begin
      receive_state <= R_IDLE;
      receive_crc   <= '1;
      receive_count <= '0;
      receive_bad   <= 1'b0;
      frame_valid   <= 1'b0;
      frame_data    <= '0;
      frame_end     <= 1'b0;
      frame_good    <= 1'b0;
    end else begin
      frame_valid <= 1'b0;
      frame_end   <= 1'b0;

      case (receive_state)
        R_IDLE:
          if (receive_valid)
            receive_state <= receive_state_t'(receive_data == 8'h55 && !receive_error ? R_PREAMBLE : R_WAIT);

        R_PREAMBLE:
          if (!receive_valid)
            receive_state <= R_IDLE;
          else if (receive_error || (receive_data != 8'h55 && receive_data != 8'hD5))
            receive_state <= R_WAIT;
          else if (receive_data == 8'hD5) begin
            receive_state <= R_DATA;
            receive_crc   <= '1;
            receive_count <= '0;
            receive_bad   <= 1'b0;
          end

        R_DATA:
          if (receive_valid) begin
            frame_valid <= 1'b1;
            frame_data  <= receive_data;
            receive_crc <= crc_byte(receive_crc, receive_data);
            if (receive_count != '1) receive_count <= receive_count + 1'b1;
            if (receive_error) receive_bad <= 1'b1;
          end else begin
            // 64 to 1,522 bytes with the FCS
            frame_end     <= 1'b1;
            frame_good    <= !receive_bad && receive_crc == CRC_RESIDUE
                          && receive_count >= 11'd64 && receive_count <= 11'd1522;
            receive_state <= R_IDLE;
          end

        R_WAIT:
          if (!receive_valid) receive_state <= R_IDLE;

        default: receive_state <= R_IDLE;
      endcase
    end

  // transmit
  typedef enum logic [2:0] {T_IDLE, T_PREAMBLE, T_DATA, T_PAD, T_FCS, T_GAP} transmit_state_t;

  transmit_state_t transmit_state;
  logic [31:0]     transmit_crc;
  logic [5:0]      transmit_count;

  assign send_ready = transmit_state == T_DATA;

  always_ff @(posedge host_clk or negedge host_rst_n)
    if (!host_rst_n) begin
      transmit_state <= T_IDLE;
      transmit_crc   <= '1;
      transmit_count <= '0;
      transmit_valid <= 1'b0;
      transmit_data  <= '0;
      send_underrun  <= 1'b0;
    end else begin
      send_underrun <= 1'b0;

      case (transmit_state)
        T_IDLE: begin
          transmit_valid <= 1'b0;
          if (send_valid) begin
            transmit_state <= T_PREAMBLE;
            transmit_count <= '0;
          end
        end

        T_PREAMBLE: begin
          transmit_valid <= 1'b1;
          transmit_data  <= transmit_count == 6'd7 ? 8'hD5 : 8'h55;
          transmit_count <= transmit_count + 1'b1;
          if (transmit_count == 6'd7) begin
            transmit_state <= T_DATA;
            transmit_crc   <= '1;
            transmit_count <= '0;
          end
        end

        // A gap in send_valid here cannot be bridged, so the byte is sent
        // as it stands and flagged.
        T_DATA: begin
          transmit_data <= send_data;
          transmit_crc  <= crc_byte(transmit_crc, send_data);
          if (transmit_count != '1) transmit_count <= transmit_count + 1'b1;
          if (!send_valid) send_underrun <= 1'b1;
          if (send_last || !send_valid) begin
            transmit_state <= transmit_state_t'(transmit_count >= 6'd59 ? T_FCS : T_PAD);
            transmit_count <= transmit_count >= 6'd59 ? 6'd0 : transmit_count + 1'b1;
          end
        end

        T_PAD: begin
          transmit_data  <= 8'h00;
          transmit_crc   <= crc_byte(transmit_crc, 8'h00);
          transmit_count <= transmit_count + 1'b1;
          if (transmit_count == 6'd59) begin
            transmit_state <= T_FCS;
            transmit_count <= '0;
          end
        end

        T_FCS: begin
          transmit_data  <= ~transmit_crc[7:0];
          transmit_crc   <= {8'h00, transmit_crc[31:8]};
          transmit_count <= transmit_count + 1'b1;
          if (transmit_count == 6'd3) begin
            transmit_state <= T_GAP;
            transmit_count <= '0;
          end
        end

        T_GAP: begin
          transmit_valid <= 1'b0;
          transmit_count <= transmit_count + 1'b1;
          if (transmit_count == 6'd11) transmit_state <= T_IDLE;
        end

        default: transmit_state <= T_IDLE;
      endcase
    end

endmodule
