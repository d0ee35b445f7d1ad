// Host-port registers read and written through the register split, with the loader's bus forced
`timescale 1ps / 1ps

module tb_host_port;

  localparam logic [47:0] STATION_MAC = 48'h02_00_57_41_00_01;
  localparam logic [31:0] STATION_IP  = {8'd192, 8'd168, 8'd74, 8'd2};

  logic host_clk = 1'b0, host_clk_90 = 1'b0, host_rst_n = 1'b0, monitor_rst_n = 1'b0;

  always #4000 host_clk = !host_clk;
  initial begin
    #2000;
    forever #4000 host_clk_90 = !host_clk_90;
  end

  logic [3:0] rgmii_txd;
  logic       rgmii_txc, rgmii_tx_ctl;
  logic       bus_valid, bus_write, engine_reset, host_reset, phy_reset_n;
  logic [19:0] bus_address;
  logic [63:0] bus_wdata;
  logic        readback_request, capture_start, capture_stop;
  logic [15:0] readback_packet;

  awg_host_port #(.STATION_MAC(STATION_MAC), .STATION_IP(STATION_IP)) dut (
    .host_clk, .host_clk_90, .host_rst_n, .monitor_rst_n,
    .rgmii_rxc(host_clk), .rgmii_rx_ctl(1'b0), .rgmii_rxd(4'h0), .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd,
    .bus_valid, .bus_write, .bus_address, .bus_wdata,
    .bus_ready(1'b0), .bus_response(1'b0), .bus_status(2'd0), .bus_rdata(64'd0),
    .engine_reset, .host_reset, .phy_reset_n,
    .reference_lost(1'b1), .on_reference(1'b0), .local_lock(1'b1), .loss_count(8'h12), .failure_count(8'h34),
    .underflow_count_a(16'h5678), .underflow_count_b(16'h9ABC), .engine_in_reset(1'b0),
    .channel_running(4'h0),
    .readback_request, .readback_packet, .readback_ready(1'b0), .readback_valid(1'b0),
    .readback_data(32'd0), .readback_last(1'b0), .readback_refused(1'b0),
    .capture_start, .capture_stop, .capture_running(1'b0), .capture_full(1'b0), .capture_packets(24'd0)
  );

  int failures = 0;
  bit corrupt;

  // one request through the split, checked against its answer
  task automatic access(input bit write, input logic [7:0] register, input logic [63:0] wdata,
                        input logic [1:0] status, input logic [63:0] rdata);
    force dut.loader_valid   = 1'b1;
    force dut.loader_write   = write;
    force dut.loader_address = 20'h3_0000 | 20'(register);
    force dut.loader_wdata   = wdata;
    do @(posedge host_clk); while (!dut.loader_ready);
    #1;
    force dut.loader_valid = 1'b0;
    do @(posedge host_clk); while (!dut.loader_response);
    #1;
    if (dut.loader_status !== status || dut.loader_rdata !== rdata) begin
      $display("FAIL %s 0x%02h: status %0d data %h, expected %0d and %h", write ? "write" : "read", register,
               dut.loader_status, dut.loader_rdata, status, rdata);
      failures++;
    end else
      $display("PASS %s 0x%02h", write ? "write" : "read", register);
    repeat (2) @(posedge host_clk);
  endtask

  initial begin
    corrupt = $test$plusargs("corrupt");
    force dut.loader_valid = 1'b0;
    repeat (4) @(posedge host_clk);
    host_rst_n    = 1'b1;
    monitor_rst_n = 1'b1;
    repeat (4) @(posedge host_clk);

    // The PHY is held in reset after power-on, which the control register shows.
    access(1'b0, 8'h80, 64'd0, 2'd0, 64'h4);
    access(1'b0, 8'h81, 64'd0, 2'd0, corrupt ? 64'h5_3413 : 64'h5_3412);
    access(1'b0, 8'h82, 64'd0, 2'd0, 64'h9ABC_5678);
    access(1'b0, 8'h83, 64'd0, 2'd0, 64'(STATION_MAC));
    access(1'b0, 8'h84, 64'd0, 2'd0, 64'(STATION_IP));
    access(1'b0, 8'h85, 64'd0, 2'd2, 64'd0);
    access(1'b0, 8'hFF, 64'd0, 2'd2, 64'd0);
    access(1'b1, 8'h81, 64'd1, 2'd2, 64'd0);
    access(1'b1, 8'h80, 64'd0, 2'd0, 64'd0);

    // an engine reset pulse from a control write
    access(1'b1, 8'h80, 64'd1, 2'd0, 64'd0);
    access(1'b0, 8'h80, 64'd0, 2'd0, 64'h5);

    if (failures == 0) $display("host-port registers: 11 passed, 0 failed");
    else               $display("host-port registers: %0d failed", failures);
    $finish;
  end

endmodule
