// Waveform banks of one channel with their fetch ports and SECDED correction.
// Port A of every bank reads the issued word. Port B reads the crossfade
// continuation while the channel runs and serves the host while it is idle.
// Both words come out corrected three cycles after the issue, and only words
// that are used count toward the error pulses.
module awg_fetch
  import awg_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 read_valid,
  input  logic [WORD_BITS-1:0] read_address,
  input  logic                 blend_valid,
  input  logic [WORD_BITS-1:0] blend_address,

  input  logic                 wave_valid,
  input  logic                 wave_write,
  input  logic [WORD_BITS-1:0] wave_address,
  input  logic [71:0]          wave_wdata,
  output logic                 wave_response,
  output logic [63:0]          wave_rdata,

  output logic [63:0]          primary,
  output logic [63:0]          continuation,
  output logic                 corrected,
  output logic                 uncorrectable
);

  localparam int BANK_WORDS = 1024;

  // port B arbitration
  logic                 b_host;
  logic [WORD_BITS-1:0] b_address;

  assign b_host    = wave_valid;
  assign b_address = b_host ? wave_address : blend_address;

  // banks
  logic [BANKS-1:0][71:0] a_rdata, b_rdata;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic a_select, b_select;

    assign a_select = read_valid && read_address[WORD_BITS-1:10] == 3'(bank);
    assign b_select = (b_host || blend_valid) && b_address[WORD_BITS-1:10] == 3'(bank);

    awg_cell_sram_2rw #(
      .ADDR_WIDTH ($clog2(BANK_WORDS)),
      .DATA_WIDTH (72)
    ) u_bank (
      .clk       (clk),
      .a_enable  (a_select),
      .a_write   (1'b0),
      .a_address (read_address[9:0]),
      .a_wdata   ('0),
      .a_rdata   (a_rdata[bank]),
      .b_enable  (b_select),
      .b_write   (b_host && wave_write),
      .b_address (b_address[9:0]),
      .b_wdata   (wave_wdata),
      .b_rdata   (b_rdata[bank])
    );
  end

  // read bookkeeping
  logic [2:0] a_bank_q, b_bank_q;
  logic       a_used_q, b_used_q, host_q, host_read_q;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      a_used_q    <= 1'b0;
      b_used_q    <= 1'b0;
      host_q      <= 1'b0;
      host_read_q <= 1'b0;
    end else begin
      a_used_q    <= read_valid;
      b_used_q    <= blend_valid && !b_host;
      host_q      <= b_host;
      host_read_q <= b_host && !wave_write;
    end

  always_ff @(posedge clk) begin
    a_bank_q <= read_address[WORD_BITS-1:10];
    b_bank_q <= b_address[WORD_BITS-1:10];
  end

  // bank select
  logic [71:0] a_word, b_word;
  logic        a_used_r, b_used_r, host_r, host_read_r;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      a_used_r    <= 1'b0;
      b_used_r    <= 1'b0;
      host_r      <= 1'b0;
      host_read_r <= 1'b0;
    end else begin
      a_used_r    <= a_used_q;
      b_used_r    <= b_used_q;
      host_r      <= host_q;
      host_read_r <= host_read_q;
    end

  always_ff @(posedge clk) begin
    a_word <= a_bank_q < 3'(BANKS) ? a_rdata[a_bank_q] : '0;
    b_word <= b_bank_q < 3'(BANKS) ? b_rdata[b_bank_q] : '0;
  end

  // correction
  secded_result_t a_result, b_result;
  logic           a_corrected, a_uncorrectable, b_corrected, b_uncorrectable;

  assign a_result = secded_decode(a_word);
  assign b_result = secded_decode(b_word);

  always_ff @(posedge clk) begin
    primary      <= a_result.data;
    continuation <= b_result.data;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      a_corrected     <= 1'b0;
      a_uncorrectable <= 1'b0;
      b_corrected     <= 1'b0;
      b_uncorrectable <= 1'b0;
      wave_response   <= 1'b0;
      wave_rdata      <= '0;
    end else begin
      a_corrected     <= a_used_r && a_result.corrected;
      a_uncorrectable <= a_used_r && a_result.uncorrectable;
      b_corrected     <= b_used_r && b_result.corrected;
      b_uncorrectable <= b_used_r && b_result.uncorrectable;
      wave_response   <= host_r;
      wave_rdata      <= host_read_r ? b_result.data : '0;
    end

  // Both ports can report an error in the same cycle, but each counter takes
  // one pulse a cycle. The second event waits in a backlog that drains on the
  // next cycles without one, so the counts stay exact and arrive late.
  awg_event_merge u_corrected (
    .clk    (clk),
    .rst_n  (rst_n),
    .first  (a_corrected),
    .second (b_corrected),
    .pulse  (corrected)
  );

  awg_event_merge u_uncorrectable (
    .clk    (clk),
    .rst_n  (rst_n),
    .first  (a_uncorrectable),
    .second (b_uncorrectable),
    .pulse  (uncorrectable)
  );

endmodule
