// Trace records from the engine clock to the host clock, 512 entries of 72 bits
//
// The memory is read on the rising host edge through its output register, so
// a word arrives two cycles after its fetch. Words are fetched ahead into a
// buffer of four entries in fabric, and the read port serves that buffer with
// data one cycle after a read. A fetch depends only on registers of this
// module, so the packer's combinational read never reaches the block RAM.
module awg_trace_fifo (
  input  logic        engine_clk,
  input  logic        engine_rst_n,
  input  logic        trace_valid,
  input  logic [67:0] trace_record,
  output logic        trace_dropped,

  input  logic        host_clk,
  input  logic        host_rst_n,
  input  logic        read,
  output logic        read_valid,
  output logic [71:0] read_data,
  output logic        empty
);

  localparam int ADDR_WIDTH = 9;
  localparam int PREFETCH   = 4;

  function automatic logic [ADDR_WIDTH:0] to_gray(input logic [ADDR_WIDTH:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [ADDR_WIDTH:0] to_binary(input logic [ADDR_WIDTH:0] gray);
    logic [ADDR_WIDTH:0] binary;
    binary[ADDR_WIDTH] = gray[ADDR_WIDTH];
    for (int i = ADDR_WIDTH - 1; i >= 0; i--) binary[i] = binary[i + 1] ^ gray[i];
    return binary;
  endfunction

  logic [ADDR_WIDTH:0] write_pointer, write_gray, write_gray_sync;
  logic [ADDR_WIDTH:0] read_pointer, read_gray, read_gray_sync;
  logic                full, write_enable;

  // The write side also takes the host reset, synchronized. A host reset that
  // cleared the read pointer alone would leave the old entries ahead of it,
  // and the trace store would take them as new records.
  logic host_sync_rst_n, write_rst_n;

  awg_reset_sync host_reset_sync (.clk(engine_clk), .arst_n(host_rst_n), .rst_n(host_sync_rst_n));

  assign write_rst_n = engine_rst_n && host_sync_rst_n;

  awg_sync_bit #(.WIDTH(ADDR_WIDTH + 1)) write_sync (.clk(host_clk),   .rst_n(host_rst_n),  .d(write_gray), .q(write_gray_sync));
  awg_sync_bit #(.WIDTH(ADDR_WIDTH + 1)) read_sync  (.clk(engine_clk), .rst_n(write_rst_n), .d(read_gray),  .q(read_gray_sync));

  // write side
  assign full         = (ADDR_WIDTH + 1)'(write_pointer - to_binary(read_gray_sync)) == (ADDR_WIDTH + 1)'(1 << ADDR_WIDTH);
  assign write_enable = trace_valid && !full;

  always_ff @(posedge engine_clk or negedge write_rst_n)
    if (!write_rst_n) begin
      write_pointer <= '0;
      write_gray    <= '0;
      trace_dropped <= 1'b0;
    end else begin
      trace_dropped <= trace_valid && full;
      if (write_enable) begin
        write_pointer <= write_pointer + 1'b1;
        write_gray    <= to_gray(write_pointer + 1'b1);
      end
    end

  // Fetch while the buffer has room for every word still in the memory
  // pipeline. The read pointer moves on the fetch, which frees the entry for
  // the write side once the block has latched it.
  logic                memory_empty, fetch;
  logic [1:0]          in_flight;
  logic [2:0]          claimed;
  logic [ADDR_WIDTH:0] read_pointer_next;
  logic [71:0]         memory_data;

  assign fetch             = !memory_empty && claimed != 3'(PREFETCH);
  assign read_pointer_next = read_pointer + (ADDR_WIDTH + 1)'(fetch);

  always_ff @(posedge host_clk or negedge host_rst_n)
    if (!host_rst_n) begin
      read_pointer <= '0;
      read_gray    <= '0;
      memory_empty <= 1'b1;
      in_flight    <= '0;
    end else begin
      read_pointer <= read_pointer_next;
      read_gray    <= to_gray(read_pointer_next);
      memory_empty <= to_binary(write_gray_sync) == read_pointer_next;
      in_flight    <= {in_flight[0], fetch};
    end

  awg_cell_sram_1r1w_2clk #(.ADDR_WIDTH(ADDR_WIDTH), .DATA_WIDTH(72), .READ_LATENCY(2)) storage (
    .write_clk    (engine_clk),
    .write_enable (write_enable),
    .write_address(write_pointer[ADDR_WIDTH-1:0]),
    .write_data   ({4'b0, trace_record}),
    .read_clk     (host_clk),
    .read_enable  (fetch),
    .read_address (read_pointer[ADDR_WIDTH-1:0]),
    .read_data    (memory_data)
  );

  // prefetch buffer
  logic [71:0] buffer [PREFETCH];
  logic [1:0]  buffer_head, buffer_tail;
  logic [2:0]  buffered, buffered_next;
  logic        arrive, read_enable;

  assign arrive        = in_flight[1];
  assign read_enable   = read && !empty;
  assign buffered_next = buffered + 3'(arrive) - 3'(read_enable);

  always_ff @(posedge host_clk)
    if (arrive) buffer[buffer_tail] <= memory_data;

  always_ff @(posedge host_clk or negedge host_rst_n)
    if (!host_rst_n) begin
      buffer_head <= '0;
      buffer_tail <= '0;
      buffered    <= '0;
      claimed     <= '0;
      empty       <= 1'b1;
      read_valid  <= 1'b0;
    end else begin
      if (arrive)      buffer_tail <= buffer_tail + 1'b1;
      if (read_enable) buffer_head <= buffer_head + 1'b1;
      buffered   <= buffered_next;
      claimed    <= claimed + 3'(fetch) - 3'(read_enable);
      empty      <= buffered_next == '0;
      read_valid <= read_enable;
    end

  // read port
  always_ff @(posedge host_clk)
    if (read_enable) read_data <= buffer[buffer_head];

endmodule
