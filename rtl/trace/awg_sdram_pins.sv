// SDRAM pins: I/O registers, DQ buffers and the forwarded clock
module awg_sdram_pins (
  input  logic        host_clk,
  input  logic        host_clk_90,

  // from the controller
  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [12:0] a,
  input  logic [3:0]  dqm,
  input  logic [31:0] dq_out,
  input  logic        dq_oe,
  output logic [31:0] dq_in,

  // pins
  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq
);

  // The clock pin rises in the low half of the 90 degree copy, 6 ns after the
  // host clock, which centres the command window and puts the returning read
  // data on the falling host clock edge.
  ODDRX1F clock_out (.SCLK(host_clk_90), .RST(1'b0), .D0(1'b0), .D1(1'b1), .Q(sdram_clk));

  // command, address and mask registers
  logic [23:0] control, control_pins;

  assign control = {cke, cs_n, ras_n, cas_n, we_n, ba, a, dqm};
  assign {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a, sdram_dqm} = control_pins;

  for (genvar i = 0; i < 24; i++) begin : control_register
    ODDRX1F register (.SCLK(host_clk), .RST(1'b0), .D0(control[i]), .D1(control[i]), .Q(control_pins[i]));
  end

  // The DQ enable is a fabric register that follows the controller by one
  // cycle to line up with the data registers in the I/O.
  logic drive;

  initial drive = 1'b0;

  always_ff @(posedge host_clk) drive <= dq_oe;

  // data, read on the falling edge
  logic [31:0] dq_rising;

  for (genvar i = 0; i < 32; i++) begin : data_pin
    logic pad_out, pad_in;

    ODDRX1F out_register (.SCLK(host_clk), .RST(1'b0), .D0(dq_out[i]), .D1(dq_out[i]), .Q(pad_out));
    TRELLIS_IO #(.DIR("BIDIR")) buffer (.B(sdram_dq[i]), .I(pad_out), .T(!drive), .O(pad_in));
    IDDRX1F in_register (.D(pad_in), .SCLK(host_clk), .RST(1'b0), .Q0(dq_rising[i]), .Q1(dq_in[i]));
  end

  logic unused;
  assign unused = ^dq_rising;

endmodule
