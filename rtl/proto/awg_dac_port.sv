// DAC port: bridge read side, gearbox and LVDS outputs
module awg_dac_port (
  input  logic             port_clk,
  input  logic             edge_clk,
  // The ODDRX2F model reads its RST both as a reset and as a level.
  /* verilator lint_off SYNCASYNCNET */
  input  logic             divider_reset,
  /* verilator lint_on SYNCASYNCNET */
  input  logic             port_por_n,
  input  logic             port_rst_n,
  input  logic [15:0]      time_base,
  input  logic             time_running,
  input  logic [2:0]       epoch,
  input  logic             port_local,

  // engine rows
  input  logic             engine_clk,
  input  logic             engine_hold,
  input  logic             row_valid,
  input  logic [15:0]      row_time,
  input  logic [2:0]       row_epoch,
  input  logic [1:0][63:0] row_samples,

  output logic [15:0]      underflow_count_gray,

  output logic [7:0]       dac_d,
  output logic             dac_clk,
  output logic             dac_frame
);

  // bridge read side
  logic [1:0][15:0] sample;
  logic             underflow;

  awg_bridge bridge (
    .clk         (engine_clk),
    .hold        (engine_hold),
    .row_valid   (row_valid),
    .row_time    (row_time),
    .row_epoch   (row_epoch),
    .row_samples (row_samples),
    .port_clk    (port_clk),
    .port_rst_n  (port_rst_n),
    .time_base   (time_base),
    .epoch       (epoch),
    .time_running(time_running),
    .local_clock (port_local),
    .sample      (sample),
    .underflow   (underflow)
  );

  // underflow count, kept across synchronizations
  logic [15:0] underflow_count;

  always_ff @(posedge port_clk or negedge port_por_n)
    if (!port_por_n) begin
      underflow_count      <= '0;
      underflow_count_gray <= '0;
    end else begin
      if (underflow) underflow_count <= underflow_count + 1'b1;
      underflow_count_gray <= underflow_count ^ (underflow_count >> 1);
    end

  // gearbox, lower channel in bit times 0 and 1
  logic [7:0][3:0] gear;

  always_ff @(posedge port_clk or negedge port_rst_n)
    if (!port_rst_n) gear <= '0;
    else
      for (int i = 0; i < 8; i++)
        gear[i] <= {sample[1][i + 8], sample[1][i], sample[0][i + 8], sample[0][i]};

  // serializers
  for (genvar i = 0; i < 8; i++) begin : data_pair
    ODDRX2F serializer (
      .SCLK(port_clk), .ECLK(edge_clk), .RST(divider_reset),
      .D0(gear[i][0]), .D1(gear[i][1]), .D2(gear[i][2]), .D3(gear[i][3]),
      .Q(dac_d[i])
    );
  end

  ODDRX2F frame_serializer (
    .SCLK(port_clk), .ECLK(edge_clk), .RST(divider_reset),
    .D0(1'b1), .D1(1'b1), .D2(1'b0), .D3(1'b0), .Q(dac_frame)
  );

  ODDRX2F clock_serializer (
    .SCLK(port_clk), .ECLK(edge_clk), .RST(divider_reset),
    .D0(1'b1), .D1(1'b0), .D2(1'b1), .D3(1'b0), .Q(dac_clk)
  );

endmodule
