// Trace packer: 68-bit records end to end into 32-bit words
//
// Records from the trace FIFO are laid end to end in a buffer of nibbles, so
// record i of a group of eight starts at bit 68 i and a group fills exactly 17
// words. A word leaves whenever eight nibbles are held, and a record is read
// only when the buffer will have room for it one cycle later. A flush fills the
// open word with one bits and then gives words of one bits up to the next
// 1,024-byte packet boundary.
module awg_trace_packer (
  input  logic        clk,
  input  logic        rst_n,

  // capture control
  input  logic        enable,
  input  logic        discard,
  input  logic        restart,
  input  logic        flush,
  output logic        flushed,

  // trace FIFO read side
  output logic        fifo_read,
  input  logic [71:0] fifo_data,
  input  logic        fifo_empty,

  // words to the SDRAM write buffer
  input  logic        word_room,
  output logic        word_valid,
  output logic [31:0] word_data
);

  logic [95:0] buffer;
  logic [4:0]  held;
  logic [7:0]  word_count;
  logic        boundary;
  logic        packing;

  logic        full_word, pad_word, emit, held_none;
  logic [4:0]  held_next;
  logic [95:0] shifted, record_placed;

  // Words out, through a register. The tests on held are written on its top
  // bits and a flag, because as compares they were mapped to carry chains in
  // front of the FIFO's read.
  assign full_word = held[4:3] != 2'b00;
  assign pad_word  = flush && !full_word && !packing && word_room && (!held_none || !boundary);
  assign emit      = full_word || pad_word;
  assign flushed   = flush && !packing && !word_valid && held_none && boundary;

  // Next record goes in behind what is left. A word leaving takes eight
  // nibbles and no pad comes with a record, so the shift is the low bits of
  // held. Every sum is formed from held alone, ahead of the selection.
  assign shifted       = full_word ? buffer >> 32 : pad_word ? 96'd0 : buffer;
  assign record_placed = 96'(fifo_data[67:0]) << {held[2:0], 2'b00};
  assign held_next     = full_word ? (packing ? held + 5'd9 : held - 5'd8)
                       : pad_word  ? (packing ? 5'd17 : 5'd0)
                       :             (packing ? held + 5'd17 : held);

  // Read while enabled only if the record fits behind next cycle's word, that
  // is when no record arrives now and at most 23 nibbles are held. The FIFO
  // returns a record one cycle after the read.
  assign fifo_read = !fifo_empty && !restart && (enable ? !packing && held[4:3] != 2'b11 && word_room : discard);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      buffer     <= '0;
      held       <= '0;
      held_none  <= 1'b1;
      word_count <= '0;
      boundary   <= 1'b1;
      packing    <= 1'b0;
      word_valid <= 1'b0;
      word_data  <= '0;
    end else if (restart) begin
      buffer     <= '0;
      held       <= '0;
      held_none  <= 1'b1;
      word_count <= '0;
      boundary   <= 1'b1;
      packing    <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      buffer     <= packing ? shifted | record_placed : shifted;
      held       <= held_next;
      held_none  <= !packing && (pad_word || (full_word ? held == 5'd8 : held_none));
      if (emit) word_count <= word_count + 1'b1;
      boundary   <= emit ? word_count == 8'hFF : boundary;
      packing    <= fifo_read && enable;
      word_valid <= emit;
      word_data  <= full_word ? buffer[31:0] : buffer[31:0] | ~((32'd1 << {held[2:0], 2'b00}) - 32'd1);
    end

  logic unused;
  assign unused = ^fifo_data[71:68];

endmodule
