// Behavioural ECP5 EBR models for simulation, in the widths the wrappers use
`timescale 1ns / 1ps

// Dual-port 16 kbit block. Ports run in 9- or 18-bit mode. In 18-bit mode
// the word address is on AD13:4 and AD1:0 are byte write enables, in 9-bit
// mode the address is on AD13:3. A read and a write of one word on the two
// ports at the same edge give an unknown read, which is what we assume the
// silicon gives.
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
  parameter CLKAMUX = "CLKA",
  parameter CLKBMUX = "CLKB"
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

  initial begin
    if ((DATA_WIDTH_A != 9 && DATA_WIDTH_A != 18) || (DATA_WIDTH_B != 9 && DATA_WIDTH_B != 18))
      $fatal(1, "DP16KD model: only 9- and 18-bit ports are modelled");
  end

  wire clock_a = CLKAMUX == "INV" ? !CLKA : CLKA;
  wire clock_b = CLKBMUX == "INV" ? !CLKB : CLKB;

  // 2,048 bytes of 9 bits, zero after configuration
  logic [8:0] memory [2048];

  initial
    for (int i = 0; i < 2048; i++) memory[i] = '0;

  wire [17:0] dia = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                     DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] dib = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                     DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] ada = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4,
                     ADA3, ADA2, ADA1, ADA0};
  wire [13:0] adb = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4,
                     ADB3, ADB2, ADB1, ADB0};

  // Byte addresses and write masks of each port
  function automatic logic [10:0] byte_address(input logic [13:0] address, input integer width);
    return width == 18 ? {address[13:4], 1'b0} : address[13:3];
  endfunction

  function automatic logic [1:0] byte_mask(input logic [13:0] address, input integer width);
    return width == 18 ? address[1:0] : 2'b01;
  endfunction

  // chip-select decode string such as "0b101"
  function automatic logic [2:0] decode(input logic [39:0] text);
    return {text[23:16] == "1", text[15:8] == "1", text[7:0] == "1"};
  endfunction

  // Each side notes its own collisions, a reader the write it came after and a
  // writer the read it landed on, so no flag has two drivers.
  logic [17:0] latch_a, latch_b, out_a, out_b;
  logic        late_a, late_b;
  realtime     write_time_a = -1, write_time_b = -1, read_time_a = -1, read_time_b = -1;
  realtime     spoilt_a = -2, spoilt_b = -2;
  logic [10:0] write_byte_a, write_byte_b, read_byte_a, read_byte_b;
  wire         unknown_a = late_a || spoilt_a == read_time_a;
  wire         unknown_b = late_b || spoilt_b == read_time_b;

  initial begin
    latch_a = '0; latch_b = '0; out_a = '0; out_b = '0;
    late_a = 1'b0; late_b = 1'b0;
  end

  function automatic logic [17:0] read_word(input logic [10:0] address, input integer width);
    if (width == 18) return {memory[{address[10:1], 1'b1}], memory[{address[10:1], 1'b0}]};
    return {9'd0, memory[address]};
  endfunction

  // port A
  always @(posedge clock_a) begin
    logic [10:0] address;
    address = byte_address(ada, DATA_WIDTH_A);
    if (RSTA && RESETMODE == "SYNC") begin
      latch_a <= '0;
      late_a  <= 1'b0;
    end else if (CEA && {CSA2, CSA1, CSA0} == decode(CSDECODE_A)) begin
      if (WEA) begin
        logic [1:0] mask;
        mask = byte_mask(ada, DATA_WIDTH_A);
        if (WRITEMODE_A == "READBEFOREWRITE") latch_a <= read_word(address, DATA_WIDTH_A);
        if (WRITEMODE_A == "WRITETHROUGH")    latch_a <= dia;
        if (mask[0]) memory[address]               <= dia[8:0];
        if (mask[1]) memory[address | 11'd1]       <= dia[17:9];
        write_time_a = $realtime;
        write_byte_a = address;
        if (read_time_b == $realtime && read_byte_b[10:1] == address[10:1]) spoilt_b = $realtime;
      end else begin
        latch_a   <= read_word(address, DATA_WIDTH_A);
        late_a    <= write_time_b == $realtime && write_byte_b[10:1] == address[10:1];
        read_time_a = $realtime;
        read_byte_a = address;
      end
    end
  end

  // port B
  always @(posedge clock_b) begin
    logic [10:0] address;
    address = byte_address(adb, DATA_WIDTH_B);
    if (RSTB && RESETMODE == "SYNC") begin
      latch_b <= '0;
      late_b  <= 1'b0;
    end else if (CEB && {CSB2, CSB1, CSB0} == decode(CSDECODE_B)) begin
      if (WEB) begin
        logic [1:0] mask;
        mask = byte_mask(adb, DATA_WIDTH_B);
        if (WRITEMODE_B == "READBEFOREWRITE") latch_b <= read_word(address, DATA_WIDTH_B);
        if (WRITEMODE_B == "WRITETHROUGH")    latch_b <= dib;
        if (mask[0]) memory[address]               <= dib[8:0];
        if (mask[1]) memory[address | 11'd1]       <= dib[17:9];
        write_time_b = $realtime;
        write_byte_b = address;
        if (read_time_a == $realtime && read_byte_a[10:1] == address[10:1]) spoilt_a = $realtime;
      end else begin
        latch_b   <= read_word(address, DATA_WIDTH_B);
        late_b    <= write_time_a == $realtime && write_byte_a[10:1] == address[10:1];
        read_time_b = $realtime;
        read_byte_b = address;
      end
    end
  end

  // output registers
  always @(posedge clock_a)
    if (RSTA && RESETMODE == "SYNC") out_a <= '0;
    else if (OCEA) out_a <= unknown_a ? 'x : latch_a;

  always @(posedge clock_b)
    if (RSTB && RESETMODE == "SYNC") out_b <= '0;
    else if (OCEB) out_b <= unknown_b ? 'x : latch_b;

  wire [17:0] doa = REGMODE_A == "OUTREG" ? out_a : unknown_a ? 18'bx : latch_a;
  wire [17:0] dob = REGMODE_B == "OUTREG" ? out_b : unknown_b ? 18'bx : latch_b;

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
          DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = doa;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
          DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = dob;

endmodule

// Pseudo dual-port 16 kbit block, 512 x 36 on both sides. The write address
// is on ADW8:0 with a write enable per 9-bit byte on BE3:0, and the read
// address on ADR13:5. Writes and reads run on their own clocks.
module PDPW16KD #(
  parameter integer DATA_WIDTH_W = 36,
  parameter integer DATA_WIDTH_R = 36,
  parameter REGMODE = "NOREG",
  parameter RESETMODE = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_W = "0b000",
  parameter CSDECODE_R = "0b000",
  parameter GSR = "ENABLED",
  parameter CLKWMUX = "CLKW",
  parameter CLKRMUX = "CLKR"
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

  initial begin
    if (DATA_WIDTH_W != 36 || DATA_WIDTH_R != 36)
      $fatal(1, "PDPW16KD model: only 36-bit reads are modelled");
    if (CLKWMUX != "CLKW")
      $fatal(1, "PDPW16KD model: write clock inversion is not modelled");
  end

  logic [35:0] memory [512];

  initial
    for (int i = 0; i < 512; i++) memory[i] = '0;

  wire [35:0] di = {DI35, DI34, DI33, DI32, DI31, DI30, DI29, DI28, DI27, DI26, DI25, DI24,
                    DI23, DI22, DI21, DI20, DI19, DI18, DI17, DI16, DI15, DI14, DI13, DI12,
                    DI11, DI10, DI9, DI8, DI7, DI6, DI5, DI4, DI3, DI2, DI1, DI0};
  wire [8:0]  adw = {ADW8, ADW7, ADW6, ADW5, ADW4, ADW3, ADW2, ADW1, ADW0};
  wire [8:0]  adr = {ADR13, ADR12, ADR11, ADR10, ADR9, ADR8, ADR7, ADR6, ADR5};
  wire [3:0]  be  = {BE3, BE2, BE1, BE0};

  // chip-select decode string such as "0b101"
  function automatic logic [2:0] decode(input logic [39:0] text);
    return {text[23:16] == "1", text[15:8] == "1", text[7:0] == "1"};
  endfunction

  wire read_clock = CLKRMUX == "INV" ? !CLKR : CLKR;

  // A read of the word written at the same edge is unknown.
  realtime     write_time = -1, read_time = -1, spoilt = -2;
  logic [8:0]  write_word, read_word;
  logic        late;
  logic [35:0] latch, out;
  wire         unknown = late || spoilt == read_time;

  initial begin
    latch = '0; out = '0; late = 1'b0;
  end

  always @(posedge CLKW)
    if (CEW && {CSW2, CSW1, CSW0} == decode(CSDECODE_W)) begin
      for (int b = 0; b < 4; b++)
        if (be[b]) memory[adw][9*b +: 9] <= di[9*b +: 9];
      write_time = $realtime;
      write_word = adw;
      if (read_time == $realtime && read_word == adw) spoilt = $realtime;
    end

  always @(posedge read_clock)
    if (RST && RESETMODE == "SYNC") begin
      latch <= '0;
      late  <= 1'b0;
    end else if (CER && {CSR2, CSR1, CSR0} == decode(CSDECODE_R)) begin
      latch     <= memory[adr];
      late      <= write_time == $realtime && write_word == adr;
      read_time = $realtime;
      read_word = adr;
    end

  always @(posedge read_clock)
    if (RST && RESETMODE == "SYNC") out <= '0;
    else if (OCER) out <= unknown ? 'x : latch;

  wire [35:0] q = REGMODE == "OUTREG" ? out : unknown ? 36'bx : latch;

  assign {DO35, DO34, DO33, DO32, DO31, DO30, DO29, DO28, DO27, DO26, DO25, DO24,
          DO23, DO22, DO21, DO20, DO19, DO18, DO17, DO16, DO15, DO14, DO13, DO12,
          DO11, DO10, DO9, DO8, DO7, DO6, DO5, DO4, DO3, DO2, DO1, DO0} = q;

endmodule
