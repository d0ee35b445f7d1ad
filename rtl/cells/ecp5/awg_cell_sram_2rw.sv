// Prototype true dual-port SRAM on DP16KD blocks in 1,024 x 18 mode
module awg_cell_sram_2rw #(
  parameter int ADDR_WIDTH = 10,
  parameter int DATA_WIDTH = 72
) (
  input  logic                  clk,
  input  logic                  a_enable,
  input  logic                  a_write,
  input  logic [ADDR_WIDTH-1:0] a_address,
  input  logic [DATA_WIDTH-1:0] a_wdata,
  output logic [DATA_WIDTH-1:0] a_rdata,
  input  logic                  b_enable,
  input  logic                  b_write,
  input  logic [ADDR_WIDTH-1:0] b_address,
  input  logic [DATA_WIDTH-1:0] b_wdata,
  output logic [DATA_WIDTH-1:0] b_rdata
);

  localparam int SLICES = (DATA_WIDTH + 17) / 18;
  localparam int WIDE   = 18 * SLICES;

  if (ADDR_WIDTH > 10) begin : g_too_deep
    $error("awg_cell_sram_2rw: the prototype set maps at most 1,024 words");
  end

  // In 18-bit mode the word address sits on pins 13:4 and pins 1:0 are the
  // byte write enables, which we keep high.
  logic [13:0] a_pins, b_pins;

  assign a_pins = {10'(a_address), 2'b00, 2'b11};
  assign b_pins = {10'(b_address), 2'b00, 2'b11};

  logic [WIDE-1:0] a_in, b_in, a_out, b_out;

  assign a_in    = WIDE'(a_wdata);
  assign b_in    = WIDE'(b_wdata);
  assign a_rdata = a_out[DATA_WIDTH-1:0];
  assign b_rdata = b_out[DATA_WIDTH-1:0];

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    logic [17:0] a_data, b_data, a_q, b_q;

    assign a_data = a_in[18*slice +: 18];
    assign b_data = b_in[18*slice +: 18];
    assign a_out[18*slice +: 18] = a_q;
    assign b_out[18*slice +: 18] = b_q;

    DP16KD #(
      .DATA_WIDTH_A (18),
      .DATA_WIDTH_B (18),
      .REGMODE_A    ("NOREG"),
      .REGMODE_B    ("NOREG"),
      .WRITEMODE_A  ("NORMAL"),
      .WRITEMODE_B  ("NORMAL"),
      .CSDECODE_A   ("0b000"),
      .CSDECODE_B   ("0b000"),
      .RESETMODE    ("SYNC"),
      .GSR          ("DISABLED")
    ) u_block (
      .CLKA (clk), .CEA (a_enable), .OCEA (1'b1), .WEA (a_write), .RSTA (1'b0),
      .CSA0 (1'b0), .CSA1 (1'b0), .CSA2 (1'b0),
      .ADA0  (a_pins[0]),  .ADA1  (a_pins[1]),  .ADA2  (a_pins[2]),  .ADA3  (a_pins[3]),
      .ADA4  (a_pins[4]),  .ADA5  (a_pins[5]),  .ADA6  (a_pins[6]),  .ADA7  (a_pins[7]),
      .ADA8  (a_pins[8]),  .ADA9  (a_pins[9]),  .ADA10 (a_pins[10]), .ADA11 (a_pins[11]),
      .ADA12 (a_pins[12]), .ADA13 (a_pins[13]),
      .DIA0  (a_data[0]),  .DIA1  (a_data[1]),  .DIA2  (a_data[2]),  .DIA3  (a_data[3]),
      .DIA4  (a_data[4]),  .DIA5  (a_data[5]),  .DIA6  (a_data[6]),  .DIA7  (a_data[7]),
      .DIA8  (a_data[8]),  .DIA9  (a_data[9]),  .DIA10 (a_data[10]), .DIA11 (a_data[11]),
      .DIA12 (a_data[12]), .DIA13 (a_data[13]), .DIA14 (a_data[14]), .DIA15 (a_data[15]),
      .DIA16 (a_data[16]), .DIA17 (a_data[17]),
      .DOA0  (a_q[0]),  .DOA1  (a_q[1]),  .DOA2  (a_q[2]),  .DOA3  (a_q[3]),
      .DOA4  (a_q[4]),  .DOA5  (a_q[5]),  .DOA6  (a_q[6]),  .DOA7  (a_q[7]),
      .DOA8  (a_q[8]),  .DOA9  (a_q[9]),  .DOA10 (a_q[10]), .DOA11 (a_q[11]),
      .DOA12 (a_q[12]), .DOA13 (a_q[13]), .DOA14 (a_q[14]), .DOA15 (a_q[15]),
      .DOA16 (a_q[16]), .DOA17 (a_q[17]),

      .CLKB (clk), .CEB (b_enable), .OCEB (1'b1), .WEB (b_write), .RSTB (1'b0),
      .CSB0 (1'b0), .CSB1 (1'b0), .CSB2 (1'b0),
      .ADB0  (b_pins[0]),  .ADB1  (b_pins[1]),  .ADB2  (b_pins[2]),  .ADB3  (b_pins[3]),
      .ADB4  (b_pins[4]),  .ADB5  (b_pins[5]),  .ADB6  (b_pins[6]),  .ADB7  (b_pins[7]),
      .ADB8  (b_pins[8]),  .ADB9  (b_pins[9]),  .ADB10 (b_pins[10]), .ADB11 (b_pins[11]),
      .ADB12 (b_pins[12]), .ADB13 (b_pins[13]),
      .DIB0  (b_data[0]),  .DIB1  (b_data[1]),  .DIB2  (b_data[2]),  .DIB3  (b_data[3]),
      .DIB4  (b_data[4]),  .DIB5  (b_data[5]),  .DIB6  (b_data[6]),  .DIB7  (b_data[7]),
      .DIB8  (b_data[8]),  .DIB9  (b_data[9]),  .DIB10 (b_data[10]), .DIB11 (b_data[11]),
      .DIB12 (b_data[12]), .DIB13 (b_data[13]), .DIB14 (b_data[14]), .DIB15 (b_data[15]),
      .DIB16 (b_data[16]), .DIB17 (b_data[17]),
      .DOB0  (b_q[0]),  .DOB1  (b_q[1]),  .DOB2  (b_q[2]),  .DOB3  (b_q[3]),
      .DOB4  (b_q[4]),  .DOB5  (b_q[5]),  .DOB6  (b_q[6]),  .DOB7  (b_q[7]),
      .DOB8  (b_q[8]),  .DOB9  (b_q[9]),  .DOB10 (b_q[10]), .DOB11 (b_q[11]),
      .DOB12 (b_q[12]), .DOB13 (b_q[13]), .DOB14 (b_q[14]), .DOB15 (b_q[15]),
      .DOB16 (b_q[16]), .DOB17 (b_q[17])
    );
  end

endmodule
