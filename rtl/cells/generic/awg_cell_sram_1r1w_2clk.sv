// Generic SRAM with a write port and a read port on separate clocks
module awg_cell_sram_1r1w_2clk #(
  parameter int ADDR_WIDTH = 9,
  parameter int DATA_WIDTH = 144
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

  logic [DATA_WIDTH-1:0] memory [1 << ADDR_WIDTH];

  always_ff @(posedge write_clk)
    if (write_enable) memory[write_address] <= write_data;

  always_ff @(posedge read_clk)
    if (read_enable) read_data <= memory[read_address];

endmodule
