// A request loaded on a valid bit that a pin reset clears, and a row memory
// written every cycle from registers that the same reset partly clears
module torn_request (
  input  logic        host_clk,
  input  logic        engine_clk,
  input  logic        pin_rst_n,
  input  logic        power_on_n,
  input  logic        start,
  input  logic [15:0] data,
  output logic [15:0] engine_data,
  output logic [31:0] port_row
);

  // host side
  logic        valid, request_sequence;
  logic [15:0] request_data;

  always_ff @(posedge host_clk or negedge pin_rst_n)
    if (!pin_rst_n) valid <= 1'b0;
    else            valid <= start;

  always_ff @(posedge host_clk or negedge power_on_n)
    if (!power_on_n) begin
      request_sequence <= 1'b0;
      request_data     <= '0;
    end else if (valid) begin
      request_sequence <= !request_sequence;
      request_data     <= data;
    end

  // engine side
  (* async_reg = "true" *) logic [1:0] sequence_meta;
  logic sequence_last;

  always_ff @(posedge engine_clk or negedge power_on_n)
    if (!power_on_n) begin
      sequence_meta <= '0;
      sequence_last <= 1'b0;
      engine_data   <= '0;
    end else begin
      sequence_meta <= {sequence_meta[0], request_sequence};
      sequence_last <= sequence_meta[1];
      if (sequence_meta[1] != sequence_last) engine_data <= request_data;
    end

  // rows
  logic        row_valid;
  logic [15:0] row_samples, row_time;
  logic [31:0] rows [512];
  logic [8:0]  write_address, read_address;

  always_ff @(posedge host_clk or negedge pin_rst_n)
    if (!pin_rst_n) begin
      row_valid   <= 1'b0;
      row_samples <= '0;
    end else begin
      row_valid   <= start;
      row_samples <= data;
    end

  always_ff @(posedge host_clk) begin
    row_time      <= data + 16'd3;
    write_address <= write_address + 1'b1;
    rows[write_address] <= {row_valid, row_time[14:0], row_samples};
  end

  always_ff @(posedge engine_clk) begin
    read_address <= read_address + 1'b1;
    port_row     <= rows[read_address];
  end

endmodule
