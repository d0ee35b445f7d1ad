// Generic SRAM with one read and one write port, one clock, registered read
module awg_cell_sram_1r1w #(
  parameter int ADDR_WIDTH = 9,
  parameter int DATA_WIDTH = 72
) (
  input  logic                  clk,
  input  logic                  read_enable,
  input  logic [ADDR_WIDTH-1:0] read_address,
  output logic [DATA_WIDTH-1:0] read_data,
  input  logic                  write_enable,
  input  logic [ADDR_WIDTH-1:0] write_address,
  input  logic [DATA_WIDTH-1:0] write_data
);

  logic [DATA_WIDTH-1:0] memory [1 << ADDR_WIDTH];

  // read of a word written in the same cycle returns the old word
  always_ff @(posedge clk) begin
    if (write_enable) memory[write_address] <= write_data;
    if (read_enable)  read_data <= memory[read_address];
  end

endmodule
