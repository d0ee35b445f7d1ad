// Dual-clock FIFO of received records. The writer places bytes at offsets
// from the committed pointer, so a record can be dropped by not committing it
// and its prefix can be written after its payload. A commit moves the pointer
// by a whole record, which would break gray coding, so the pointer that
// crosses steps towards it one entry per write cycle.
module awg_frame_fifo #(
  parameter int ADDRESS_WIDTH = 12
) (
  // write side
  input  logic                     write_clk,
  input  logic                     write_rst_n,
  input  logic                     write_enable,
  input  logic [ADDRESS_WIDTH-1:0] write_offset,
  input  logic [7:0]               write_data,
  input  logic                     commit,
  input  logic [ADDRESS_WIDTH-1:0] commit_length,
  output logic [ADDRESS_WIDTH:0]   write_space,

  // read side, first word fall through
  input  logic                     read_clk,
  input  logic                     read_rst_n,
  output logic                     read_valid,
  output logic [7:0]               read_data,
  input  logic                     read_ready
);

  localparam int DEPTH = 1 << ADDRESS_WIDTH;

  typedef logic [ADDRESS_WIDTH:0] pointer_t;

  function automatic pointer_t to_gray(input pointer_t binary);
    return binary ^ (binary >> 1);
  endfunction

  // Each bit is its own reduction, so that mapping builds trees and not one
  // chain from the top bit down.
  function automatic pointer_t to_binary(input pointer_t gray);
    pointer_t binary;
    for (int i = 0; i <= ADDRESS_WIDTH; i++) binary[i] = ^(gray >> i);
    return binary;
  endfunction

  logic [7:0] memory [DEPTH];

  pointer_t committed, published, published_gray, read_seen;
  pointer_t read_pointer, read_gray, write_seen;

  // write side
  (* async_reg = "true" *) pointer_t read_meta, read_sync;

  // write address registered, a cycle ahead of any commit that follows
  logic                     write_pending;
  logic [ADDRESS_WIDTH-1:0] write_address;
  logic [7:0]               write_byte;

  always_ff @(posedge write_clk) begin
    write_pending <= write_enable;
    write_address <= committed[ADDRESS_WIDTH-1:0] + write_offset;
    write_byte    <= write_data;
    if (write_pending) memory[write_address] <= write_byte;
  end

  always_ff @(posedge write_clk or negedge write_rst_n)
    if (!write_rst_n) begin
      committed      <= '0;
      published      <= '0;
      published_gray <= '0;
      read_meta      <= '0;
      read_sync      <= '0;
      read_seen      <= '0;
    end else begin
      if (commit) committed <= committed + pointer_t'(commit_length);
      if (published != committed) begin
        published      <= published + 1'b1;
        published_gray <= to_gray(published + 1'b1);
      end
      read_meta <= read_gray;
      read_sync <= read_meta;
      read_seen <= to_binary(read_sync);
    end


  // Room lags a cycle, which is safe because only a commit takes room away
  // and the writer never writes in the cycle after one.
  always_ff @(posedge write_clk or negedge write_rst_n)
    if (!write_rst_n) write_space <= pointer_t'(DEPTH);
    else              write_space <= pointer_t'(DEPTH) - (committed - read_seen);

  // read side
  (* async_reg = "true" *) pointer_t write_meta, write_sync;
  logic     take;

  pointer_t read_next;

  assign take = read_valid && read_ready;

  // The RAM is read every cycle at the head, so read_data always shows it.
  always_ff @(posedge read_clk)
    read_data <= memory[take ? read_next[ADDRESS_WIDTH-1:0] : read_pointer[ADDRESS_WIDTH-1:0]];

  always_ff @(posedge read_clk or negedge read_rst_n)
    if (!read_rst_n) begin
      read_pointer <= '0;
      read_next    <= pointer_t'(1);
      read_gray    <= '0;
      write_meta   <= '0;
      write_sync   <= '0;
      write_seen   <= '0;
      read_valid   <= 1'b0;
    end else begin
      // against the last write pointer seen, which can only lag
      read_valid <= take ? read_next != write_seen : read_pointer != write_seen;
      if (take) begin
        read_pointer <= read_next;
        read_next    <= read_next + 1'b1;
        read_gray    <= to_gray(read_next);
      end
      write_meta <= published_gray;
      write_sync <= write_meta;
      write_seen <= to_binary(write_sync);
    end

endmodule
