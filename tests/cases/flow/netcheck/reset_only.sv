// Clock enable register written only by its reset, which read_slang leaves undefined
module reset_only (
  input  logic clk,
  input  logic rst_n,
  input  logic command,
  output logic enable_pin,
  output logic command_pin
);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      enable_pin  <= 1'b1;
      command_pin <= 1'b0;
    end else begin
      command_pin <= command;
    end

endmodule
