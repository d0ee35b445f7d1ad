// Behavioural ECP5 EBR models for simulation, written from the primitives' documented behaviour

// The models keep every port and parameter of the primitives, and are
// behavioural: blocking assignments in clocked processes, start values and
// byte lanes wider than some of the modes use.
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off BLKSEQ */
`timescale 1ns / 1ps

// Dual-port 16 kbit block in every data width from 1 to 36 bits. The array is
// 2,048 bytes of 9 bits. A 9-bit word is one byte, an 18- or 36-bit word is
// two or four bytes, lowest first, and the 1-, 2- and 4-bit modes pack bits
// 7:0 of each byte from the low end. In 36-bit mode port A writes {DIB, DIA}
// and port B reads onto {DOB, DOA}.
module DP16KD #(
  parameter integer DATA_WIDTH_A = 18,
  parameter integer DATA_WIDTH_B = 18,
  parameter REGMODE_A = "NOREG",
  parameter REGMODE_B = "NOREG",
  parameter RESETMODE = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter WRITEMODE_A = "NORMAL",
  parameter WRITEMODE_B = "NORMAL",
  parameter CSDECODE_A = "0b000",
  parameter CSDECODE_B = "0b000",
  parameter GSR = "ENABLED",
  parameter INIT_DATA = "STATIC",
  parameter integer WID = 0,
  parameter CLKAMUX = "CLKA",
  parameter CLKBMUX = "CLKB",
  parameter ADA0MUX = "ADA0", ADA1MUX = "ADA1", ADA2MUX = "ADA2", ADA3MUX = "ADA3",
  parameter ADA4MUX = "ADA4", ADA5MUX = "ADA5", ADA6MUX = "ADA6", ADA7MUX = "ADA7",
  parameter ADA8MUX = "ADA8", ADA9MUX = "ADA9", ADA10MUX = "ADA10", ADA11MUX = "ADA11",
  parameter ADA12MUX = "ADA12", ADA13MUX = "ADA13",
  parameter ADB0MUX = "ADB0", ADB1MUX = "ADB1", ADB2MUX = "ADB2", ADB3MUX = "ADB3",
  parameter ADB4MUX = "ADB4", ADB5MUX = "ADB5", ADB6MUX = "ADB6", ADB7MUX = "ADB7",
  parameter ADB8MUX = "ADB8", ADB9MUX = "ADB9", ADB10MUX = "ADB10", ADB11MUX = "ADB11",
  parameter ADB12MUX = "ADB12", ADB13MUX = "ADB13",
  parameter DIA0MUX = "DIA0", DIA1MUX = "DIA1", DIA2MUX = "DIA2", DIA3MUX = "DIA3",
  parameter DIA4MUX = "DIA4", DIA5MUX = "DIA5", DIA6MUX = "DIA6", DIA7MUX = "DIA7",
  parameter DIA8MUX = "DIA8", DIA9MUX = "DIA9", DIA10MUX = "DIA10", DIA11MUX = "DIA11",
  parameter DIA12MUX = "DIA12", DIA13MUX = "DIA13", DIA14MUX = "DIA14", DIA15MUX = "DIA15",
  parameter DIA16MUX = "DIA16", DIA17MUX = "DIA17",
  parameter DIB0MUX = "DIB0", DIB1MUX = "DIB1", DIB2MUX = "DIB2", DIB3MUX = "DIB3",
  parameter DIB4MUX = "DIB4", DIB5MUX = "DIB5", DIB6MUX = "DIB6", DIB7MUX = "DIB7",
  parameter DIB8MUX = "DIB8", DIB9MUX = "DIB9", DIB10MUX = "DIB10", DIB11MUX = "DIB11",
  parameter DIB12MUX = "DIB12", DIB13MUX = "DIB13", DIB14MUX = "DIB14", DIB15MUX = "DIB15",
  parameter DIB16MUX = "DIB16", DIB17MUX = "DIB17",
  parameter DOA0MUX = "DOA0", DOA1MUX = "DOA1", DOA2MUX = "DOA2", DOA3MUX = "DOA3",
  parameter DOA4MUX = "DOA4", DOA5MUX = "DOA5", DOA6MUX = "DOA6", DOA7MUX = "DOA7",
  parameter DOA8MUX = "DOA8", DOA9MUX = "DOA9", DOA10MUX = "DOA10", DOA11MUX = "DOA11",
  parameter DOA12MUX = "DOA12", DOA13MUX = "DOA13", DOA14MUX = "DOA14", DOA15MUX = "DOA15",
  parameter DOA16MUX = "DOA16", DOA17MUX = "DOA17",
  parameter DOB0MUX = "DOB0", DOB1MUX = "DOB1", DOB2MUX = "DOB2", DOB3MUX = "DOB3",
  parameter DOB4MUX = "DOB4", DOB5MUX = "DOB5", DOB6MUX = "DOB6", DOB7MUX = "DOB7",
  parameter DOB8MUX = "DOB8", DOB9MUX = "DOB9", DOB10MUX = "DOB10", DOB11MUX = "DOB11",
  parameter DOB12MUX = "DOB12", DOB13MUX = "DOB13", DOB14MUX = "DOB14", DOB15MUX = "DOB15",
  parameter DOB16MUX = "DOB16", DOB17MUX = "DOB17",
  parameter CEAMUX = "CEA", OCEAMUX = "OCEA", WEAMUX = "WEA", RSTAMUX = "RSTA",
  parameter CSA0MUX = "CSA0", CSA1MUX = "CSA1", CSA2MUX = "CSA2",
  parameter CEBMUX = "CEB", OCEBMUX = "OCEB", WEBMUX = "WEB", RSTBMUX = "RSTB",
  parameter CSB0MUX = "CSB0", CSB1MUX = "CSB1", CSB2MUX = "CSB2",
  parameter INITVAL_00 = 320'h0, INITVAL_01 = 320'h0, INITVAL_02 = 320'h0, INITVAL_03 = 320'h0,
  parameter INITVAL_04 = 320'h0, INITVAL_05 = 320'h0, INITVAL_06 = 320'h0, INITVAL_07 = 320'h0,
  parameter INITVAL_08 = 320'h0, INITVAL_09 = 320'h0, INITVAL_0A = 320'h0, INITVAL_0B = 320'h0,
  parameter INITVAL_0C = 320'h0, INITVAL_0D = 320'h0, INITVAL_0E = 320'h0, INITVAL_0F = 320'h0,
  parameter INITVAL_10 = 320'h0, INITVAL_11 = 320'h0, INITVAL_12 = 320'h0, INITVAL_13 = 320'h0,
  parameter INITVAL_14 = 320'h0, INITVAL_15 = 320'h0, INITVAL_16 = 320'h0, INITVAL_17 = 320'h0,
  parameter INITVAL_18 = 320'h0, INITVAL_19 = 320'h0, INITVAL_1A = 320'h0, INITVAL_1B = 320'h0,
  parameter INITVAL_1C = 320'h0, INITVAL_1D = 320'h0, INITVAL_1E = 320'h0, INITVAL_1F = 320'h0,
  parameter INITVAL_20 = 320'h0, INITVAL_21 = 320'h0, INITVAL_22 = 320'h0, INITVAL_23 = 320'h0,
  parameter INITVAL_24 = 320'h0, INITVAL_25 = 320'h0, INITVAL_26 = 320'h0, INITVAL_27 = 320'h0,
  parameter INITVAL_28 = 320'h0, INITVAL_29 = 320'h0, INITVAL_2A = 320'h0, INITVAL_2B = 320'h0,
  parameter INITVAL_2C = 320'h0, INITVAL_2D = 320'h0, INITVAL_2E = 320'h0, INITVAL_2F = 320'h0,
  parameter INITVAL_30 = 320'h0, INITVAL_31 = 320'h0, INITVAL_32 = 320'h0, INITVAL_33 = 320'h0,
  parameter INITVAL_34 = 320'h0, INITVAL_35 = 320'h0, INITVAL_36 = 320'h0, INITVAL_37 = 320'h0,
  parameter INITVAL_38 = 320'h0, INITVAL_39 = 320'h0, INITVAL_3A = 320'h0, INITVAL_3B = 320'h0,
  parameter INITVAL_3C = 320'h0, INITVAL_3D = 320'h0, INITVAL_3E = 320'h0, INITVAL_3F = 320'h0
) (
  input  DIA0, DIA1, DIA2, DIA3, DIA4, DIA5, DIA6, DIA7, DIA8,
  input  DIA9, DIA10, DIA11, DIA12, DIA13, DIA14, DIA15, DIA16, DIA17,
  input  ADA0, ADA1, ADA2, ADA3, ADA4, ADA5, ADA6, ADA7, ADA8, ADA9, ADA10, ADA11, ADA12, ADA13,
  input  CEA, OCEA, CLKA, WEA, CSA0, CSA1, CSA2, RSTA,
  input  DIB0, DIB1, DIB2, DIB3, DIB4, DIB5, DIB6, DIB7, DIB8,
  input  DIB9, DIB10, DIB11, DIB12, DIB13, DIB14, DIB15, DIB16, DIB17,
  input  ADB0, ADB1, ADB2, ADB3, ADB4, ADB5, ADB6, ADB7, ADB8, ADB9, ADB10, ADB11, ADB12, ADB13,
  input  CEB, OCEB, CLKB, WEB, CSB0, CSB1, CSB2, RSTB,
  output DOA0, DOA1, DOA2, DOA3, DOA4, DOA5, DOA6, DOA7, DOA8,
  output DOA9, DOA10, DOA11, DOA12, DOA13, DOA14, DOA15, DOA16, DOA17,
  output DOB0, DOB1, DOB2, DOB3, DOB4, DOB5, DOB6, DOB7, DOB8,
  output DOB9, DOB10, DOB11, DOB12, DOB13, DOB14, DOB15, DOB16, DOB17
);

  function automatic bit legal_width(input integer width);
    return width == 1 || width == 2 || width == 4 || width == 9 || width == 18 || width == 36;
  endfunction

  initial
    if (!legal_width(DATA_WIDTH_A) || !legal_width(DATA_WIDTH_B))
      $fatal(1, "DP16KD model: data widths are 1, 2, 4, 9, 18 or 36, not %0d and %0d",
             DATA_WIDTH_A, DATA_WIDTH_B);

  // Pin inversions
  localparam logic [13:0] ADA_INVERT = {
    ADA13MUX == "INV", ADA12MUX == "INV", ADA11MUX == "INV", ADA10MUX == "INV",
    ADA9MUX == "INV", ADA8MUX == "INV", ADA7MUX == "INV", ADA6MUX == "INV",
    ADA5MUX == "INV", ADA4MUX == "INV", ADA3MUX == "INV", ADA2MUX == "INV",
    ADA1MUX == "INV", ADA0MUX == "INV"};
  localparam logic [13:0] ADB_INVERT = {
    ADB13MUX == "INV", ADB12MUX == "INV", ADB11MUX == "INV", ADB10MUX == "INV",
    ADB9MUX == "INV", ADB8MUX == "INV", ADB7MUX == "INV", ADB6MUX == "INV",
    ADB5MUX == "INV", ADB4MUX == "INV", ADB3MUX == "INV", ADB2MUX == "INV",
    ADB1MUX == "INV", ADB0MUX == "INV"};
  localparam logic [17:0] DIA_INVERT = {
    DIA17MUX == "INV", DIA16MUX == "INV", DIA15MUX == "INV", DIA14MUX == "INV",
    DIA13MUX == "INV", DIA12MUX == "INV", DIA11MUX == "INV", DIA10MUX == "INV",
    DIA9MUX == "INV", DIA8MUX == "INV", DIA7MUX == "INV", DIA6MUX == "INV",
    DIA5MUX == "INV", DIA4MUX == "INV", DIA3MUX == "INV", DIA2MUX == "INV",
    DIA1MUX == "INV", DIA0MUX == "INV"};
  localparam logic [17:0] DIB_INVERT = {
    DIB17MUX == "INV", DIB16MUX == "INV", DIB15MUX == "INV", DIB14MUX == "INV",
    DIB13MUX == "INV", DIB12MUX == "INV", DIB11MUX == "INV", DIB10MUX == "INV",
    DIB9MUX == "INV", DIB8MUX == "INV", DIB7MUX == "INV", DIB6MUX == "INV",
    DIB5MUX == "INV", DIB4MUX == "INV", DIB3MUX == "INV", DIB2MUX == "INV",
    DIB1MUX == "INV", DIB0MUX == "INV"};
  localparam logic [17:0] DOA_INVERT = {
    DOA17MUX == "INV", DOA16MUX == "INV", DOA15MUX == "INV", DOA14MUX == "INV",
    DOA13MUX == "INV", DOA12MUX == "INV", DOA11MUX == "INV", DOA10MUX == "INV",
    DOA9MUX == "INV", DOA8MUX == "INV", DOA7MUX == "INV", DOA6MUX == "INV",
    DOA5MUX == "INV", DOA4MUX == "INV", DOA3MUX == "INV", DOA2MUX == "INV",
    DOA1MUX == "INV", DOA0MUX == "INV"};
  localparam logic [17:0] DOB_INVERT = {
    DOB17MUX == "INV", DOB16MUX == "INV", DOB15MUX == "INV", DOB14MUX == "INV",
    DOB13MUX == "INV", DOB12MUX == "INV", DOB11MUX == "INV", DOB10MUX == "INV",
    DOB9MUX == "INV", DOB8MUX == "INV", DOB7MUX == "INV", DOB6MUX == "INV",
    DOB5MUX == "INV", DOB4MUX == "INV", DOB3MUX == "INV", DOB2MUX == "INV",
    DOB1MUX == "INV", DOB0MUX == "INV"};
  localparam logic [2:0]  CSA_INVERT = {CSA2MUX == "INV", CSA1MUX == "INV", CSA0MUX == "INV"};
  localparam logic [2:0]  CSB_INVERT = {CSB2MUX == "INV", CSB1MUX == "INV", CSB0MUX == "INV"};

  wire clock_a         = CLKA ^ (CLKAMUX == "INV");
  wire clock_b         = CLKB ^ (CLKBMUX == "INV");
  wire enable_a        = CEA ^ (CEAMUX == "INV");
  wire enable_b        = CEB ^ (CEBMUX == "INV");
  wire output_enable_a = OCEA ^ (OCEAMUX == "INV");
  wire output_enable_b = OCEB ^ (OCEBMUX == "INV");
  wire write_a         = WEA ^ (WEAMUX == "INV");
  wire write_b         = WEB ^ (WEBMUX == "INV");
  wire reset_a         = RSTA ^ (RSTAMUX == "INV");
  wire reset_b         = RSTB ^ (RSTBMUX == "INV");
  wire async_reset_a   = RESETMODE == "ASYNC" && reset_a;
  wire async_reset_b   = RESETMODE == "ASYNC" && reset_b;
  wire sync_reset_a    = RESETMODE == "SYNC" && reset_a;
  wire sync_reset_b    = RESETMODE == "SYNC" && reset_b;

  wire [2:0]  select_a = {CSA2, CSA1, CSA0} ^ CSA_INVERT;
  wire [2:0]  select_b = {CSB2, CSB1, CSB0} ^ CSB_INVERT;
  wire [13:0] ada = {
    ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5,
    ADA4, ADA3, ADA2, ADA1, ADA0} ^ ADA_INVERT;
  wire [13:0] adb = {
    ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5,
    ADB4, ADB3, ADB2, ADB1, ADB0} ^ ADB_INVERT;
  wire [17:0] dia = {
    DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
    DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0} ^ DIA_INVERT;
  wire [17:0] dib = {
    DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
    DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0} ^ DIB_INVERT;

  // chip-select decode string such as "0b101"
  function automatic logic [2:0] decode(input logic [39:0] text);
    return {text[23:16] == "1", text[15:8] == "1", text[7:0] == "1"};
  endfunction

  // Contents after configuration. Both ports write this one array, as the
  // block's two ports do, each on its own clock.
  /* verilator lint_off MULTIDRIVEN */
  logic [8:0] memory [2048];
  /* verilator lint_on MULTIDRIVEN */

  function automatic logic [319:0] initval(input logic [5:0] row);
    case (row)
      6'h00: return INITVAL_00; 6'h01: return INITVAL_01; 6'h02: return INITVAL_02; 6'h03: return INITVAL_03;
      6'h04: return INITVAL_04; 6'h05: return INITVAL_05; 6'h06: return INITVAL_06; 6'h07: return INITVAL_07;
      6'h08: return INITVAL_08; 6'h09: return INITVAL_09; 6'h0A: return INITVAL_0A; 6'h0B: return INITVAL_0B;
      6'h0C: return INITVAL_0C; 6'h0D: return INITVAL_0D; 6'h0E: return INITVAL_0E; 6'h0F: return INITVAL_0F;
      6'h10: return INITVAL_10; 6'h11: return INITVAL_11; 6'h12: return INITVAL_12; 6'h13: return INITVAL_13;
      6'h14: return INITVAL_14; 6'h15: return INITVAL_15; 6'h16: return INITVAL_16; 6'h17: return INITVAL_17;
      6'h18: return INITVAL_18; 6'h19: return INITVAL_19; 6'h1A: return INITVAL_1A; 6'h1B: return INITVAL_1B;
      6'h1C: return INITVAL_1C; 6'h1D: return INITVAL_1D; 6'h1E: return INITVAL_1E; 6'h1F: return INITVAL_1F;
      6'h20: return INITVAL_20; 6'h21: return INITVAL_21; 6'h22: return INITVAL_22; 6'h23: return INITVAL_23;
      6'h24: return INITVAL_24; 6'h25: return INITVAL_25; 6'h26: return INITVAL_26; 6'h27: return INITVAL_27;
      6'h28: return INITVAL_28; 6'h29: return INITVAL_29; 6'h2A: return INITVAL_2A; 6'h2B: return INITVAL_2B;
      6'h2C: return INITVAL_2C; 6'h2D: return INITVAL_2D; 6'h2E: return INITVAL_2E; 6'h2F: return INITVAL_2F;
      6'h30: return INITVAL_30; 6'h31: return INITVAL_31; 6'h32: return INITVAL_32; 6'h33: return INITVAL_33;
      6'h34: return INITVAL_34; 6'h35: return INITVAL_35; 6'h36: return INITVAL_36; 6'h37: return INITVAL_37;
      6'h38: return INITVAL_38; 6'h39: return INITVAL_39; 6'h3A: return INITVAL_3A; 6'h3B: return INITVAL_3B;
      6'h3C: return INITVAL_3C; 6'h3D: return INITVAL_3D; 6'h3E: return INITVAL_3E; 6'h3F: return INITVAL_3F;
      default: return '0;
    endcase
  endfunction

  // Each INITVAL row holds sixteen 18-bit words in 20-bit fields, which is
  // the layout yosys writes for inferred contents.
  initial begin
    logic [319:0] line;
    for (int row = 0; row < 64; row++) begin
      line = initval(6'(row));
      for (int slot = 0; slot < 16; slot++) begin
        memory[32 * row + 2 * slot]     = line[20 * slot +: 9];
        memory[32 * row + 2 * slot + 1] = line[20 * slot + 9 +: 9];
      end
    end
  end

  // Word addressing
  function automatic int word_address(input logic [13:0] pins, input int width);
    case (width)
      1:       return int'(pins);
      2:       return int'(pins[13:1]);
      4:       return int'(pins[13:2]);
      9:       return int'(pins[13:3]);
      18:      return int'(pins[13:4]);
      default: return int'(pins[13:5]);
    endcase
  endfunction

  // byte enables, on the low address pins in 18- and 36-bit mode
  function automatic logic [3:0] byte_enables(input logic [13:0] pins, input int width);
    if (width == 36) return pins[3:0];
    if (width == 18) return {2'b00, pins[1:0]};
    return 4'b0001;
  endfunction

  // position of a word's bit 0, counting nine bits to the byte
  function automatic int first_bit(input int address, input int width);
    if (width >= 9) return address * width;
    return 9 * (address / (8 / width)) + width * (address % (8 / width));
  endfunction

  // A cycle with every byte enable low writes nothing and collides with nothing.
  function automatic bit writes_bits(input logic [3:0] enables, input int width);
    if (width == 36) return enables != 4'b0000;
    if (width == 18) return enables[1:0] != 2'b00;
    return 1'b1;
  endfunction

  function automatic bit overlaps(input int first, input int width, input int other_first,
                                  input int other_width);
    return first < other_first + other_width && other_first < first + width;
  endfunction

  function automatic logic [35:0] read_word(input int address, input int width);
    logic [35:0] value;
    int          first;
    value = '0;
    first = first_bit(address, width);
    if (width >= 9)
      for (int i = 0; i < width / 9; i++) value[9 * i +: 9] = memory[first / 9 + i];
    else
      for (int i = 0; i < width; i++) value[i] = memory[first / 9][first % 9 + i];
    return value;
  endfunction

  task automatic write_word(input int address, input int width, input logic [35:0] data,
                            input logic [3:0] enables);
    int first;
    first = first_bit(address, width);
    if (width >= 9) begin
      for (int i = 0; i < width / 9; i++)
        if (enables[i]) memory[first / 9 + i] <= data[9 * i +: 9];
    end else begin
      for (int i = 0; i < width; i++) memory[first / 9][first % 9 + i] <= data[i];
    end
  endtask

  // read data of a write cycle in WRITETHROUGH mode
  function automatic logic [35:0] merged(input logic [35:0] old_word, input logic [35:0] new_word,
                                         input int width, input logic [3:0] enables);
    logic [35:0] value;
    value = new_word;
    if (width >= 18)
      for (int i = 0; i < width / 9; i++)
        if (!enables[i]) value[9 * i +: 9] = old_word[9 * i +: 9];
    return value;
  endfunction

  // Each side notes its own collisions, a reader the write it came after and
  // a writer the read it landed on, so no flag has two drivers. A read of
  // bits that the other port writes at the same edge is unknown, which is what
  // we assume the silicon gives.
  logic [35:0] latch_a, latch_b, out_a, out_b;
  logic        late_a, late_b;
  realtime     write_time_a = -1, write_time_b = -1, read_time_a = -1, read_time_b = -1;
  realtime     spoilt_a = -2, spoilt_b = -2;
  int          write_first_a, write_first_b, read_first_a, read_first_b;
  wire         unknown_a = late_a || spoilt_a == read_time_a;
  wire         unknown_b = late_b || spoilt_b == read_time_b;

  initial begin
    latch_a = '0; latch_b = '0; out_a = '0; out_b = '0;
    late_a = 1'b0; late_b = 1'b0;
  end

  // Port A, write only in 36-bit mode
  always @(posedge clock_a or posedge async_reset_a) begin
    int          address, first;
    logic [3:0]  enables;
    logic [35:0] old_word, data;
    if (async_reset_a) begin
      latch_a <= '0;
      late_a  <= 1'b0;
    end else begin
      if (enable_a && select_a == decode(CSDECODE_A)) begin
        address  = word_address(ada, DATA_WIDTH_A);
        first    = first_bit(address, DATA_WIDTH_A);
        old_word = read_word(address, DATA_WIDTH_A);
        if (write_a) begin
          enables = byte_enables(ada, DATA_WIDTH_A);
          data    = DATA_WIDTH_A == 36 ? {dib, dia} : {18'd0, dia};
          write_word(address, DATA_WIDTH_A, data, enables);
          if (writes_bits(enables, DATA_WIDTH_A)) begin
            write_time_a  = $realtime;
            write_first_a = first;
            if (read_time_b == $realtime && overlaps(first, DATA_WIDTH_A, read_first_b, DATA_WIDTH_B))
              spoilt_b = $realtime;
          end
        end
        if (DATA_WIDTH_A != 36 && (!write_a || WRITEMODE_A != "NORMAL")) begin
          if (!write_a || WRITEMODE_A == "READBEFOREWRITE") latch_a <= old_word;
          else latch_a <= merged(old_word, data, DATA_WIDTH_A, enables);
          late_a <= write_time_b == $realtime && overlaps(first, DATA_WIDTH_A, write_first_b, DATA_WIDTH_B);
          read_time_a  = $realtime;
          read_first_a = first;
        end
      end
      if (sync_reset_a) begin
        latch_a <= '0;
        late_a  <= 1'b0;
      end
    end
  end

  // Port B, read only in 36-bit mode and unable to write while port A is
  // 36 bits wide, because port A then takes DIB
  always @(posedge clock_b or posedge async_reset_b) begin
    int          address, first;
    logic [3:0]  enables;
    logic [35:0] old_word, data;
    logic        writing;
    if (async_reset_b) begin
      latch_b <= '0;
      late_b  <= 1'b0;
    end else begin
      writing = write_b && DATA_WIDTH_A != 36 && DATA_WIDTH_B != 36;
      if (enable_b && select_b == decode(CSDECODE_B)) begin
        address  = word_address(adb, DATA_WIDTH_B);
        first    = first_bit(address, DATA_WIDTH_B);
        old_word = read_word(address, DATA_WIDTH_B);
        if (writing) begin
          enables = byte_enables(adb, DATA_WIDTH_B);
          data    = {18'd0, dib};
          write_word(address, DATA_WIDTH_B, data, enables);
          if (writes_bits(enables, DATA_WIDTH_B)) begin
            write_time_b  = $realtime;
            write_first_b = first;
            if (read_time_a == $realtime && overlaps(first, DATA_WIDTH_B, read_first_a, DATA_WIDTH_A))
              spoilt_a = $realtime;
          end
        end
        if (!writing || WRITEMODE_B != "NORMAL") begin
          if (!writing || WRITEMODE_B == "READBEFOREWRITE") latch_b <= old_word;
          else latch_b <= merged(old_word, data, DATA_WIDTH_B, enables);
          late_b <= write_time_a == $realtime && overlaps(first, DATA_WIDTH_B, write_first_a, DATA_WIDTH_A);
          read_time_b  = $realtime;
          read_first_b = first;
        end
      end
      if (sync_reset_b) begin
        latch_b <= '0;
        late_b  <= 1'b0;
      end
    end
  end

  // Output registers
  always @(posedge clock_a or posedge async_reset_a)
    if (async_reset_a || sync_reset_a) out_a <= '0;
    else if (output_enable_a) out_a <= unknown_a ? 'x : latch_a;

  always @(posedge clock_b or posedge async_reset_b)
    if (async_reset_b || sync_reset_b) out_b <= '0;
    else if (output_enable_b) out_b <= unknown_b ? 'x : latch_b;

  wire [35:0] result_a = REGMODE_A == "OUTREG" ? out_a : unknown_a ? 36'bx : latch_a;
  wire [35:0] result_b = REGMODE_B == "OUTREG" ? out_b : unknown_b ? 36'bx : latch_b;
  wire [17:0] doa = (DATA_WIDTH_B == 36 ? result_b[17:0] : result_a[17:0]) ^ DOA_INVERT;
  wire [17:0] dob = (DATA_WIDTH_B == 36 ? result_b[35:18] : result_b[17:0]) ^ DOB_INVERT;

  assign {
    DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
    DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = doa;
  assign {
    DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
    DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = dob;

endmodule

// Pseudo dual-port 16 kbit block, 512 x 36 on both sides, which is the 36-bit
// mode of DP16KD under other pin names. The write address is on ADW8:0 with a
// write enable per byte on BE3:0, and the read address on ADR13:5.
module PDPW16KD #(
  parameter integer DATA_WIDTH_W = 36,
  parameter integer DATA_WIDTH_R = 36,
  parameter REGMODE = "NOREG",
  parameter RESETMODE = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_W = "0b000",
  parameter CSDECODE_R = "0b000",
  parameter GSR = "ENABLED",
  parameter INIT_DATA = "STATIC",
  parameter CLKWMUX = "CLKW",
  parameter CLKRMUX = "CLKR",
  parameter INITVAL_00 = 320'h0, INITVAL_01 = 320'h0, INITVAL_02 = 320'h0, INITVAL_03 = 320'h0,
  parameter INITVAL_04 = 320'h0, INITVAL_05 = 320'h0, INITVAL_06 = 320'h0, INITVAL_07 = 320'h0,
  parameter INITVAL_08 = 320'h0, INITVAL_09 = 320'h0, INITVAL_0A = 320'h0, INITVAL_0B = 320'h0,
  parameter INITVAL_0C = 320'h0, INITVAL_0D = 320'h0, INITVAL_0E = 320'h0, INITVAL_0F = 320'h0,
  parameter INITVAL_10 = 320'h0, INITVAL_11 = 320'h0, INITVAL_12 = 320'h0, INITVAL_13 = 320'h0,
  parameter INITVAL_14 = 320'h0, INITVAL_15 = 320'h0, INITVAL_16 = 320'h0, INITVAL_17 = 320'h0,
  parameter INITVAL_18 = 320'h0, INITVAL_19 = 320'h0, INITVAL_1A = 320'h0, INITVAL_1B = 320'h0,
  parameter INITVAL_1C = 320'h0, INITVAL_1D = 320'h0, INITVAL_1E = 320'h0, INITVAL_1F = 320'h0,
  parameter INITVAL_20 = 320'h0, INITVAL_21 = 320'h0, INITVAL_22 = 320'h0, INITVAL_23 = 320'h0,
  parameter INITVAL_24 = 320'h0, INITVAL_25 = 320'h0, INITVAL_26 = 320'h0, INITVAL_27 = 320'h0,
  parameter INITVAL_28 = 320'h0, INITVAL_29 = 320'h0, INITVAL_2A = 320'h0, INITVAL_2B = 320'h0,
  parameter INITVAL_2C = 320'h0, INITVAL_2D = 320'h0, INITVAL_2E = 320'h0, INITVAL_2F = 320'h0,
  parameter INITVAL_30 = 320'h0, INITVAL_31 = 320'h0, INITVAL_32 = 320'h0, INITVAL_33 = 320'h0,
  parameter INITVAL_34 = 320'h0, INITVAL_35 = 320'h0, INITVAL_36 = 320'h0, INITVAL_37 = 320'h0,
  parameter INITVAL_38 = 320'h0, INITVAL_39 = 320'h0, INITVAL_3A = 320'h0, INITVAL_3B = 320'h0,
  parameter INITVAL_3C = 320'h0, INITVAL_3D = 320'h0, INITVAL_3E = 320'h0, INITVAL_3F = 320'h0
) (
  input  DI0, DI1, DI2, DI3, DI4, DI5, DI6, DI7, DI8, DI9, DI10, DI11,
  input  DI12, DI13, DI14, DI15, DI16, DI17, DI18, DI19, DI20, DI21, DI22, DI23,
  input  DI24, DI25, DI26, DI27, DI28, DI29, DI30, DI31, DI32, DI33, DI34, DI35,
  input  ADW0, ADW1, ADW2, ADW3, ADW4, ADW5, ADW6, ADW7, ADW8,
  input  BE0, BE1, BE2, BE3, CEW, CLKW, CSW0, CSW1, CSW2,
  input  ADR0, ADR1, ADR2, ADR3, ADR4, ADR5, ADR6, ADR7, ADR8, ADR9, ADR10, ADR11, ADR12, ADR13,
  input  CER, OCER, CLKR, CSR0, CSR1, CSR2, RST,
  output DO0, DO1, DO2, DO3, DO4, DO5, DO6, DO7, DO8, DO9, DO10, DO11,
  output DO12, DO13, DO14, DO15, DO16, DO17, DO18, DO19, DO20, DO21, DO22, DO23,
  output DO24, DO25, DO26, DO27, DO28, DO29, DO30, DO31, DO32, DO33, DO34, DO35
);

  initial
    if (DATA_WIDTH_W != 36 || DATA_WIDTH_R != 36)
      $fatal(1, "PDPW16KD model: only the 36-bit mode is modelled");

  DP16KD #(
    .INITVAL_00(INITVAL_00), .INITVAL_01(INITVAL_01), .INITVAL_02(INITVAL_02), .INITVAL_03(INITVAL_03),
    .INITVAL_04(INITVAL_04), .INITVAL_05(INITVAL_05), .INITVAL_06(INITVAL_06), .INITVAL_07(INITVAL_07),
    .INITVAL_08(INITVAL_08), .INITVAL_09(INITVAL_09), .INITVAL_0A(INITVAL_0A), .INITVAL_0B(INITVAL_0B),
    .INITVAL_0C(INITVAL_0C), .INITVAL_0D(INITVAL_0D), .INITVAL_0E(INITVAL_0E), .INITVAL_0F(INITVAL_0F),
    .INITVAL_10(INITVAL_10), .INITVAL_11(INITVAL_11), .INITVAL_12(INITVAL_12), .INITVAL_13(INITVAL_13),
    .INITVAL_14(INITVAL_14), .INITVAL_15(INITVAL_15), .INITVAL_16(INITVAL_16), .INITVAL_17(INITVAL_17),
    .INITVAL_18(INITVAL_18), .INITVAL_19(INITVAL_19), .INITVAL_1A(INITVAL_1A), .INITVAL_1B(INITVAL_1B),
    .INITVAL_1C(INITVAL_1C), .INITVAL_1D(INITVAL_1D), .INITVAL_1E(INITVAL_1E), .INITVAL_1F(INITVAL_1F),
    .INITVAL_20(INITVAL_20), .INITVAL_21(INITVAL_21), .INITVAL_22(INITVAL_22), .INITVAL_23(INITVAL_23),
    .INITVAL_24(INITVAL_24), .INITVAL_25(INITVAL_25), .INITVAL_26(INITVAL_26), .INITVAL_27(INITVAL_27),
    .INITVAL_28(INITVAL_28), .INITVAL_29(INITVAL_29), .INITVAL_2A(INITVAL_2A), .INITVAL_2B(INITVAL_2B),
    .INITVAL_2C(INITVAL_2C), .INITVAL_2D(INITVAL_2D), .INITVAL_2E(INITVAL_2E), .INITVAL_2F(INITVAL_2F),
    .INITVAL_30(INITVAL_30), .INITVAL_31(INITVAL_31), .INITVAL_32(INITVAL_32), .INITVAL_33(INITVAL_33),
    .INITVAL_34(INITVAL_34), .INITVAL_35(INITVAL_35), .INITVAL_36(INITVAL_36), .INITVAL_37(INITVAL_37),
    .INITVAL_38(INITVAL_38), .INITVAL_39(INITVAL_39), .INITVAL_3A(INITVAL_3A), .INITVAL_3B(INITVAL_3B),
    .INITVAL_3C(INITVAL_3C), .INITVAL_3D(INITVAL_3D), .INITVAL_3E(INITVAL_3E), .INITVAL_3F(INITVAL_3F),
    .DATA_WIDTH_A        (36),
    .DATA_WIDTH_B        (36),
    .REGMODE_B           (REGMODE),
    .RESETMODE           (RESETMODE),
    .ASYNC_RESET_RELEASE (ASYNC_RESET_RELEASE),
    .CSDECODE_A          (CSDECODE_W),
    .CSDECODE_B          (CSDECODE_R),
    .GSR                 (GSR),
    .INIT_DATA           (INIT_DATA),
    .CLKAMUX             (CLKWMUX == "INV" ? "INV" : "CLKA"),
    .CLKBMUX             (CLKRMUX == "INV" ? "INV" : "CLKB")
  ) block (
    .CLKA (CLKW), .CEA (CEW), .OCEA (1'b0), .WEA (1'b1), .RSTA (1'b0),
    .CSA0 (CSW0), .CSA1 (CSW1), .CSA2 (CSW2),
    .ADA0 (BE0), .ADA1 (BE1), .ADA2 (BE2), .ADA3 (BE3), .ADA4 (1'b0),
    .ADA5 (ADW0), .ADA6 (ADW1), .ADA7 (ADW2), .ADA8 (ADW3), .ADA9 (ADW4),
    .ADA10 (ADW5), .ADA11 (ADW6), .ADA12 (ADW7), .ADA13 (ADW8),
    .DIA0 (DI0), .DIA1 (DI1), .DIA2 (DI2), .DIA3 (DI3), .DIA4 (DI4), .DIA5 (DI5),
    .DIA6 (DI6), .DIA7 (DI7), .DIA8 (DI8), .DIA9 (DI9), .DIA10 (DI10), .DIA11 (DI11),
    .DIA12 (DI12), .DIA13 (DI13), .DIA14 (DI14), .DIA15 (DI15), .DIA16 (DI16), .DIA17 (DI17),
    .DIB0 (DI18), .DIB1 (DI19), .DIB2 (DI20), .DIB3 (DI21), .DIB4 (DI22), .DIB5 (DI23),
    .DIB6 (DI24), .DIB7 (DI25), .DIB8 (DI26), .DIB9 (DI27), .DIB10 (DI28), .DIB11 (DI29),
    .DIB12 (DI30), .DIB13 (DI31), .DIB14 (DI32), .DIB15 (DI33), .DIB16 (DI34), .DIB17 (DI35),
    .DOA0 (DO0), .DOA1 (DO1), .DOA2 (DO2), .DOA3 (DO3), .DOA4 (DO4), .DOA5 (DO5),
    .DOA6 (DO6), .DOA7 (DO7), .DOA8 (DO8), .DOA9 (DO9), .DOA10 (DO10), .DOA11 (DO11),
    .DOA12 (DO12), .DOA13 (DO13), .DOA14 (DO14), .DOA15 (DO15), .DOA16 (DO16), .DOA17 (DO17),
    .DOB0 (DO18), .DOB1 (DO19), .DOB2 (DO20), .DOB3 (DO21), .DOB4 (DO22), .DOB5 (DO23),
    .DOB6 (DO24), .DOB7 (DO25), .DOB8 (DO26), .DOB9 (DO27), .DOB10 (DO28), .DOB11 (DO29),
    .DOB12 (DO30), .DOB13 (DO31), .DOB14 (DO32), .DOB15 (DO33), .DOB16 (DO34), .DOB17 (DO35),
    .CLKB (CLKR), .CEB (CER), .OCEB (OCER), .WEB (1'b0), .RSTB (RST),
    .CSB0 (CSR0), .CSB1 (CSR1), .CSB2 (CSR2),
    .ADB0 (ADR0), .ADB1 (ADR1), .ADB2 (ADR2), .ADB3 (ADR3), .ADB4 (ADR4), .ADB5 (ADR5), .ADB6 (ADR6),
    .ADB7 (ADR7), .ADB8 (ADR8), .ADB9 (ADR9), .ADB10 (ADR10), .ADB11 (ADR11), .ADB12 (ADR12), .ADB13 (ADR13)
  );

endmodule

/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on WIDTHEXPAND */
/* verilator lint_on PROCASSINIT */
/* verilator lint_on BLKSEQ */
