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
    for (int i = 0; i <= ADDR_WIDTH; i++) binary[i] = ^(gray >> i);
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
  // the write side once the block has latched it. The write pointer is
  // decoded from gray into a register of its own, a cycle later than it could
  // be, which only makes the memory look empty for longer.
  logic                memory_empty, fetch;
  logic [1:0]          in_flight;
  logic [2:0]          claimed;
  logic [ADDR_WIDTH:0] read_pointer_next, read_pointer_ahead, write_seen;
  logic [71:0]         memory_data;

  assign fetch             = !memory_empty && claimed != 3'(PREFETCH);
  assign read_pointer_next = fetch ? read_pointer_ahead : read_pointer;

  always_ff @(posedge host_clk or negedge host_rst_n)
    if (!host_rst_n) begin
      read_pointer       <= '0;
      read_pointer_ahead <= (ADDR_WIDTH + 1)'(1);
      read_gray          <= '0;
      write_seen         <= '0;
      memory_empty       <= 1'b1;
      in_flight          <= '0;
    end else begin
      read_pointer       <= read_pointer_next;
      read_pointer_ahead <= read_pointer_next + 1'b1;
      read_gray          <= to_gray(read_pointer_next);
      write_seen         <= to_binary(write_gray_sync);
      memory_empty       <= fetch ? write_seen == read_pointer_ahead : write_seen == read_pointer;
      in_flight          <= {in_flight[0], fetch};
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
  logic [2:0]  buffered, buffered_arrived, claimed_fetched;
  logic        arrive, read_enable;

  // The packer's read comes late in the cycle, so it only selects between
  // counts that are already formed.
  assign arrive           = in_flight[1];
  assign read_enable      = read && !empty;
  assign buffered_arrived = buffered + 3'(arrive);
  assign claimed_fetched  = claimed + 3'(fetch);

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
      buffered   <= read_enable ? buffered_arrived - 1'b1 : buffered_arrived;
      claimed    <= read_enable ? claimed_fetched - 1'b1 : claimed_fetched;
      empty      <= !arrive && (buffered == '0 || (buffered == 3'd1 && read_enable));
      read_valid <= read_enable;
    end

  // read port
  always_ff @(posedge host_clk)
    if (read_enable) read_data <= buffer[buffer_head];

endmodule
