// Prototype SRAM with one read and one write port on one clock, on PDPW16KD
// blocks in 512 x 36 mode, or on DP16KD blocks in 1,024 x 18 mode for 1,024 words
module awg_cell_sram_1r1w #(
  parameter int ADDR_WIDTH = 9,
  parameter int DATA_WIDTH = 72
) (
  input  logic                  clk,
  input  logic                  read_enable,
  input  logic [ADDR_WIDTH-1:0] read_address,
  output logic [DATA_WIDTH-1:0] read_data,
  input  logic                  write_enable,
  input  logic [ADDR_WIDTH-1:0] write_address,
  input  logic [DATA_WIDTH-1:0] write_data
);

  localparam int BLOCK_WIDTH = ADDR_WIDTH <= 9 ? 36 : 18;
  localparam int SLICES      = (DATA_WIDTH + BLOCK_WIDTH - 1) / BLOCK_WIDTH;
  localparam int WIDE        = BLOCK_WIDTH * SLICES;

  if (ADDR_WIDTH > 10) begin : g_too_deep
    $error("awg_cell_sram_1r1w: the prototype set maps at most 1,024 words");
  end

  // The blocks' width is a multiple of 36, so the top bits of a narrower cell
  // are never read.
  logic [WIDE-1:0] data_in;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WIDE-1:0] data_out;
  /* verilator lint_on UNUSEDSIGNAL */

  assign data_in   = WIDE'(write_data);
  assign read_data = data_out[DATA_WIDTH-1:0];

  if (ADDR_WIDTH <= 9) begin : g_wide
    // The 36-bit read address sits on pins 13:5.
    logic [8:0]  write_pins;
    logic [13:0] read_pins;

    assign write_pins = 9'(write_address);
    assign read_pins  = {9'(read_address), 5'b00000};

    for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
      logic [35:0] d, q;

      assign d = data_in[36*slice +: 36];
      assign data_out[36*slice +: 36] = q;

      PDPW16KD #(
        .DATA_WIDTH_W (36),
        .DATA_WIDTH_R (36),
        .REGMODE      ("NOREG"),
        .CSDECODE_W   ("0b000"),
        .CSDECODE_R   ("0b000"),
        .RESETMODE    ("SYNC"),
        .GSR          ("DISABLED")
      ) u_block (
        .CLKW (clk), .CEW (write_enable),
        .CSW0 (1'b0), .CSW1 (1'b0), .CSW2 (1'b0),
        .BE0 (1'b1), .BE1 (1'b1), .BE2 (1'b1), .BE3 (1'b1),
        .ADW0 (write_pins[0]), .ADW1 (write_pins[1]), .ADW2 (write_pins[2]),
        .ADW3 (write_pins[3]), .ADW4 (write_pins[4]), .ADW5 (write_pins[5]),
        .ADW6 (write_pins[6]), .ADW7 (write_pins[7]), .ADW8 (write_pins[8]),
        .DI0  (d[0]),  .DI1  (d[1]),  .DI2  (d[2]),  .DI3  (d[3]),  .DI4  (d[4]),  .DI5  (d[5]),
        .DI6  (d[6]),  .DI7  (d[7]),  .DI8  (d[8]),  .DI9  (d[9]),  .DI10 (d[10]), .DI11 (d[11]),
        .DI12 (d[12]), .DI13 (d[13]), .DI14 (d[14]), .DI15 (d[15]), .DI16 (d[16]), .DI17 (d[17]),
        .DI18 (d[18]), .DI19 (d[19]), .DI20 (d[20]), .DI21 (d[21]), .DI22 (d[22]), .DI23 (d[23]),
        .DI24 (d[24]), .DI25 (d[25]), .DI26 (d[26]), .DI27 (d[27]), .DI28 (d[28]), .DI29 (d[29]),
        .DI30 (d[30]), .DI31 (d[31]), .DI32 (d[32]), .DI33 (d[33]), .DI34 (d[34]), .DI35 (d[35]),

        .CLKR (clk), .CER (read_enable), .OCER (1'b1), .RST (1'b0),
        .CSR0 (1'b0), .CSR1 (1'b0), .CSR2 (1'b0),
        .ADR0  (read_pins[0]),  .ADR1  (read_pins[1]),  .ADR2  (read_pins[2]),
        .ADR3  (read_pins[3]),  .ADR4  (read_pins[4]),  .ADR5  (read_pins[5]),
        .ADR6  (read_pins[6]),  .ADR7  (read_pins[7]),  .ADR8  (read_pins[8]),
        .ADR9  (read_pins[9]),  .ADR10 (read_pins[10]), .ADR11 (read_pins[11]),
        .ADR12 (read_pins[12]), .ADR13 (read_pins[13]),
        .DO0  (q[0]),  .DO1  (q[1]),  .DO2  (q[2]),  .DO3  (q[3]),  .DO4  (q[4]),  .DO5  (q[5]),
        .DO6  (q[6]),  .DO7  (q[7]),  .DO8  (q[8]),  .DO9  (q[9]),  .DO10 (q[10]), .DO11 (q[11]),
        .DO12 (q[12]), .DO13 (q[13]), .DO14 (q[14]), .DO15 (q[15]), .DO16 (q[16]), .DO17 (q[17]),
        .DO18 (q[18]), .DO19 (q[19]), .DO20 (q[20]), .DO21 (q[21]), .DO22 (q[22]), .DO23 (q[23]),
        .DO24 (q[24]), .DO25 (q[25]), .DO26 (q[26]), .DO27 (q[27]), .DO28 (q[28]), .DO29 (q[29]),
        .DO30 (q[30]), .DO31 (q[31]), .DO32 (q[32]), .DO33 (q[33]), .DO34 (q[34]), .DO35 (q[35])
      );
    end
  end else begin : g_deep
    // Port A writes and port B reads, 18-bit address on pins 13:4 and byte
    // write enables on pins 1:0.
    logic [13:0] write_pins, read_pins;

    assign write_pins = {10'(write_address), 2'b00, 2'b11};
    assign read_pins  = {10'(read_address), 4'b0000};

    for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
      logic [17:0] d, q, unused_q;

      assign d = data_in[18*slice +: 18];
      assign data_out[18*slice +: 18] = q;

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
        .CLKA (clk), .CEA (write_enable), .OCEA (1'b0), .WEA (1'b1), .RSTA (1'b0),
        .CSA0 (1'b0), .CSA1 (1'b0), .CSA2 (1'b0),
        .ADA0  (write_pins[0]),  .ADA1  (write_pins[1]),  .ADA2  (write_pins[2]),
        .ADA3  (write_pins[3]),  .ADA4  (write_pins[4]),  .ADA5  (write_pins[5]),
        .ADA6  (write_pins[6]),  .ADA7  (write_pins[7]),  .ADA8  (write_pins[8]),
        .ADA9  (write_pins[9]),  .ADA10 (write_pins[10]), .ADA11 (write_pins[11]),
        .ADA12 (write_pins[12]), .ADA13 (write_pins[13]),
        .DIA0  (d[0]),  .DIA1  (d[1]),  .DIA2  (d[2]),  .DIA3  (d[3]),  .DIA4  (d[4]),  .DIA5  (d[5]),
        .DIA6  (d[6]),  .DIA7  (d[7]),  .DIA8  (d[8]),  .DIA9  (d[9]),  .DIA10 (d[10]), .DIA11 (d[11]),
        .DIA12 (d[12]), .DIA13 (d[13]), .DIA14 (d[14]), .DIA15 (d[15]), .DIA16 (d[16]), .DIA17 (d[17]),
        .DOA0  (unused_q[0]),  .DOA1  (unused_q[1]),  .DOA2  (unused_q[2]),  .DOA3  (unused_q[3]),
        .DOA4  (unused_q[4]),  .DOA5  (unused_q[5]),  .DOA6  (unused_q[6]),  .DOA7  (unused_q[7]),
        .DOA8  (unused_q[8]),  .DOA9  (unused_q[9]),  .DOA10 (unused_q[10]), .DOA11 (unused_q[11]),
        .DOA12 (unused_q[12]), .DOA13 (unused_q[13]), .DOA14 (unused_q[14]), .DOA15 (unused_q[15]),
        .DOA16 (unused_q[16]), .DOA17 (unused_q[17]),

        .CLKB (clk), .CEB (read_enable), .OCEB (1'b1), .WEB (1'b0), .RSTB (1'b0),
        .CSB0 (1'b0), .CSB1 (1'b0), .CSB2 (1'b0),
        .ADB0  (read_pins[0]),  .ADB1  (read_pins[1]),  .ADB2  (read_pins[2]),
        .ADB3  (read_pins[3]),  .ADB4  (read_pins[4]),  .ADB5  (read_pins[5]),
        .ADB6  (read_pins[6]),  .ADB7  (read_pins[7]),  .ADB8  (read_pins[8]),
        .ADB9  (read_pins[9]),  .ADB10 (read_pins[10]), .ADB11 (read_pins[11]),
        .ADB12 (read_pins[12]), .ADB13 (read_pins[13]),
        .DIB0  (1'b0), .DIB1  (1'b0), .DIB2  (1'b0), .DIB3  (1'b0), .DIB4  (1'b0), .DIB5  (1'b0),
        .DIB6  (1'b0), .DIB7  (1'b0), .DIB8  (1'b0), .DIB9  (1'b0), .DIB10 (1'b0), .DIB11 (1'b0),
        .DIB12 (1'b0), .DIB13 (1'b0), .DIB14 (1'b0), .DIB15 (1'b0), .DIB16 (1'b0), .DIB17 (1'b0),
        .DOB0  (q[0]),  .DOB1  (q[1]),  .DOB2  (q[2]),  .DOB3  (q[3]),  .DOB4  (q[4]),  .DOB5  (q[5]),
        .DOB6  (q[6]),  .DOB7  (q[7]),  .DOB8  (q[8]),  .DOB9  (q[9]),  .DOB10 (q[10]), .DOB11 (q[11]),
        .DOB12 (q[12]), .DOB13 (q[13]), .DOB14 (q[14]), .DOB15 (q[15]), .DOB16 (q[16]), .DOB17 (q[17])
      );
    end
  end

endmodule
