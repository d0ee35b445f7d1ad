// Host port behind its pin registers: MAC, ARP, IPv4 and UDP, frame FIFO and loader
module awg_host_core #(
  parameter logic [47:0] STATION_MAC        = 48'h02_00_57_41_00_01,
  parameter logic [31:0] STATION_IP         = {8'd192, 8'd168, 8'd74, 8'd2},
  parameter int          BROADCAST_CYCLES   = 1_250_000,
  parameter int          MILLISECOND_CYCLES = 125_000,
  parameter int          BUS_TIMEOUT_CYCLES = 1024
) (
  input  logic        host_clk,
  input  logic        host_rst_n,

  // receive bytes on rgmii_rxc
  input  logic        receive_clk,
  input  logic        receive_valid,
  input  logic        receive_error,
  input  logic [7:0]  receive_data,

  // transmit bytes on host_clk
  output logic        transmit_valid,
  output logic [7:0]  transmit_data,
  output logic        transmit_underrun,

  // register bus
  output logic        bus_valid,
  output logic        bus_write,
  output logic [19:0] bus_address,
  output logic [63:0] bus_wdata,
  input  logic        bus_ready,
  input  logic        bus_response,
  input  logic [1:0]  bus_status,
  input  logic [63:0] bus_rdata,

  // status
  input  logic        reference_lost,
  input  logic [15:0] reference_losses,
  input  logic        engine_in_reset,
  input  logic [3:0]  channel_running,

  // trace store
  output logic        readback_request,
  output logic [15:0] readback_packet,
  input  logic        readback_ready,
  input  logic        readback_valid,
  input  logic [31:0] readback_data,
  input  logic        readback_last,
  input  logic        readback_refused,
  output logic        capture_start,
  output logic        capture_stop,
  input  logic        capture_running,
  input  logic        capture_full,
  input  logic [23:0] capture_packets,

  output logic        command_executed,
  output logic        command_replayed
);

  localparam int FIFO_ADDRESS_WIDTH = 12;

  // receive clock monitor
  logic receive_toggle;

  initial receive_toggle = 1'b0;

  always_ff @(posedge receive_clk) receive_toggle <= !receive_toggle;

  (* async_reg = "true" *) logic [1:0] toggle_meta;
  logic       toggle_last, receive_clock_present;
  logic [5:0] quiet_cycles;

  always_ff @(posedge host_clk or negedge host_rst_n)
    if (!host_rst_n) begin
      toggle_meta           <= '0;
      toggle_last           <= 1'b0;
      quiet_cycles          <= '0;
      receive_clock_present <= 1'b1;
    end else begin
      toggle_meta <= {toggle_meta[0], receive_toggle};
      toggle_last <= toggle_meta[1];
      if (toggle_last != toggle_meta[1]) begin
        quiet_cycles          <= '0;
        receive_clock_present <= 1'b1;
      end else if (quiet_cycles != '1) begin
        quiet_cycles <= quiet_cycles + 1'b1;
      end else begin
        receive_clock_present <= 1'b0;
      end
    end

  // receive resets: the FIFO pointers follow the host reset alone, so a lost
  // receive clock drops only the frame in flight
  (* async_reg = "true" *) logic [1:0] receive_reset_meta, pointer_reset_meta;
  logic receive_arst_n, receive_rst_n, pointer_rst_n;

  assign receive_arst_n = host_rst_n && receive_clock_present;

  always_ff @(posedge receive_clk or negedge host_rst_n)
    if (!host_rst_n) pointer_reset_meta <= '0;
    else             pointer_reset_meta <= {pointer_reset_meta[0], 1'b1};

  always_ff @(posedge receive_clk or negedge receive_arst_n)
    if (!receive_arst_n) receive_reset_meta <= '0;
    else                 receive_reset_meta <= {receive_reset_meta[0], 1'b1};

  assign receive_rst_n  = receive_reset_meta[1];
  assign pointer_rst_n  = pointer_reset_meta[1];

  // MAC
  logic       frame_valid, frame_end, frame_good;
  logic [7:0] frame_data;
  logic       mac_valid, mac_last, mac_ready, mac_underrun;
  logic [7:0] mac_data;

  awg_mac mac (
    .receive_clk, .receive_rst_n, .receive_valid, .receive_error, .receive_data,
    .frame_valid, .frame_data, .frame_end, .frame_good,
    .host_clk, .host_rst_n,
    .send_valid(mac_valid), .send_data(mac_data), .send_last(mac_last), .send_ready(mac_ready),
    .send_underrun(mac_underrun),
    .transmit_valid, .transmit_data
  );

  // ARP, IPv4 and UDP
  logic                          fifo_write_enable, fifo_commit, full_drop_toggle;
  logic [FIFO_ADDRESS_WIDTH-1:0] fifo_write_offset, fifo_commit_length;
  logic [7:0]                    fifo_write_data;
  logic [FIFO_ADDRESS_WIDTH:0]   fifo_write_space;

  logic        send_request, send_arp, send_accept;
  logic [47:0] send_mac;
  logic [31:0] send_ip;
  logic [15:0] send_port;
  logic [10:0] send_length;
  logic        payload_valid, payload_ready, payload_underrun;
  logic [31:0] payload_data;

  awg_udp #(
    .STATION_MAC(STATION_MAC), .STATION_IP(STATION_IP), .ADDRESS_WIDTH(FIFO_ADDRESS_WIDTH)
  ) udp (
    .receive_clk, .receive_rst_n, .pointer_rst_n,
    .frame_valid, .frame_data, .frame_end, .frame_good,
    .fifo_write_enable, .fifo_write_offset, .fifo_write_data,
    .fifo_commit, .fifo_commit_length, .fifo_write_space, .full_drop_toggle,
    .host_clk, .host_rst_n,
    .send_request, .send_arp, .send_mac, .send_ip, .send_port, .send_length, .send_accept,
    .payload_valid, .payload_data, .payload_ready, .payload_underrun,
    .mac_valid, .mac_data, .mac_last, .mac_ready
  );

  assign transmit_underrun = mac_underrun || payload_underrun;

  // frame FIFO into the host clock
  logic       fifo_valid, fifo_ready;
  logic [7:0] fifo_data;

  awg_frame_fifo #(.ADDRESS_WIDTH(FIFO_ADDRESS_WIDTH)) frame_fifo (
    .write_clk(receive_clk), .write_rst_n(pointer_rst_n),
    .write_enable(fifo_write_enable), .write_offset(fifo_write_offset), .write_data(fifo_write_data),
    .commit(fifo_commit), .commit_length(fifo_commit_length), .write_space(fifo_write_space),
    .read_clk(host_clk), .read_rst_n(host_rst_n),
    .read_valid(fifo_valid), .read_data(fifo_data), .read_ready(fifo_ready)
  );

  // Records reach the loader through a register with a skid entry, and the
  // FIFO sees only the skid flag as its ready. Without it the loader's state
  // ran through the FIFO's take, placed by its block RAM, and back into the
  // loader, two long routes in one cycle on the full device.
  logic       record_valid, record_ready, skid_valid;
  logic [7:0] record_data, skid_data;

  assign fifo_ready = !skid_valid;

  always_ff @(posedge host_clk or negedge host_rst_n)
    if (!host_rst_n) begin
      record_valid <= 1'b0;
      record_data  <= '0;
      skid_valid   <= 1'b0;
      skid_data    <= '0;
    end else if (!record_valid || record_ready) begin
      record_valid <= skid_valid || fifo_valid;
      record_data  <= skid_valid ? skid_data : fifo_data;
      skid_valid   <= 1'b0;
    end else if (fifo_valid && !skid_valid) begin
      skid_valid <= 1'b1;
      skid_data  <= fifo_data;
    end

  // records dropped for room
  (* async_reg = "true" *) logic [1:0] drop_meta;
  logic drop_last, full_drop;

  always_ff @(posedge host_clk or negedge host_rst_n)
    if (!host_rst_n) begin
      drop_meta <= '0;
      drop_last <= 1'b0;
    end else begin
      drop_meta <= {drop_meta[0], full_drop_toggle};
      drop_last <= drop_meta[1];
    end

  assign full_drop = drop_meta[1] != drop_last;

  // loader
  awg_loader #(
    .BROADCAST_CYCLES(BROADCAST_CYCLES), .MILLISECOND_CYCLES(MILLISECOND_CYCLES),
    .BUS_TIMEOUT_CYCLES(BUS_TIMEOUT_CYCLES)
  ) loader (
    .host_clk, .host_rst_n,
    .record_valid, .record_data, .record_ready, .full_drop,
    .send_request, .send_arp, .send_mac, .send_ip, .send_port, .send_length, .send_accept,
    .payload_valid, .payload_data, .payload_ready,
    .bus_valid, .bus_write, .bus_address, .bus_wdata,
    .bus_ready, .bus_response, .bus_status, .bus_rdata,
    .reference_lost, .reference_losses, .engine_in_reset, .channel_running,
    .readback_request, .readback_packet, .readback_ready, .readback_valid, .readback_data,
    .readback_last, .readback_refused,
    .capture_start, .capture_stop, .capture_running, .capture_full, .capture_packets,
    .command_executed, .command_replayed
  );

endmodule
