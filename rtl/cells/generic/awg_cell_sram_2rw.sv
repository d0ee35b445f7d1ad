// Generic true dual-port SRAM, one clock, registered read
module awg_cell_sram_2rw #(
  parameter int ADDR_WIDTH = 10,
  parameter int DATA_WIDTH = 72
) (
  input  logic                  clk,
  input  logic                  a_enable,
  input  logic                  a_write,
  input  logic [ADDR_WIDTH-1:0] a_address,
  input  logic [DATA_WIDTH-1:0] a_wdata,
  output logic [DATA_WIDTH-1:0] a_rdata,
  input  logic                  b_enable,
  input  logic                  b_write,
  input  logic [ADDR_WIDTH-1:0] b_address,
  input  logic [DATA_WIDTH-1:0] b_wdata,
  output logic [DATA_WIDTH-1:0] b_rdata
);

  logic [DATA_WIDTH-1:0] memory [1 << ADDR_WIDTH];

  // A write keeps the port's read data, and a read of a word written in the
  // same cycle on the other port returns the old word.
  always_ff @(posedge clk) begin
    if (a_enable) begin
      if (a_write) memory[a_address] <= a_wdata;
      else         a_rdata <= memory[a_address];
    end
    if (b_enable) begin
      if (b_write) memory[b_address] <= b_wdata;
      else         b_rdata <= memory[b_address];
    end
  end

endmodule
