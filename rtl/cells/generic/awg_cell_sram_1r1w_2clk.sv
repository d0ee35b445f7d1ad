// Generic SRAM with a write port and a read port on separate clocks
module awg_cell_sram_1r1w_2clk #(
  parameter int ADDR_WIDTH   = 9,
  parameter int DATA_WIDTH   = 144,
  parameter int READ_LATENCY = 1
) (
  input  logic                  write_clk,
  input  logic                  write_enable,
  input  logic [ADDR_WIDTH-1:0] write_address,
  input  logic [DATA_WIDTH-1:0] write_data,
  input  logic                  read_clk,
  input  logic                  read_enable,
  input  logic [ADDR_WIDTH-1:0] read_address,
  output logic [DATA_WIDTH-1:0] read_data
);

  if (READ_LATENCY != 1 && READ_LATENCY != 2) begin : g_bad_latency
    $error("awg_cell_sram_1r1w_2clk: READ_LATENCY must be 1 or 2");
  end

  logic [DATA_WIDTH-1:0] memory [1 << ADDR_WIDTH];
  logic [DATA_WIDTH-1:0] word;

  always_ff @(posedge write_clk)
    if (write_enable) memory[write_address] <= write_data;

  always_ff @(posedge read_clk)
    if (read_enable) word <= memory[read_address];

  // The output register loads every cycle, so read_enable holds the word
  // and not the pipeline.
  if (READ_LATENCY == 2) begin : g_output_register
    always_ff @(posedge read_clk)
      read_data <= word;
  end else begin : g_direct
    assign read_data = word;
  end

endmodule
