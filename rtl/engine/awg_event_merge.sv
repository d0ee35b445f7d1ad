// Two event streams into one pulse a cycle, with a backlog for collisions
module awg_event_merge #(
  parameter int BACKLOG_BITS = 16
) (
  input  logic clk,
  input  logic rst_n,
  input  logic first,
  input  logic second,
  output logic pulse
);

  logic [BACKLOG_BITS-1:0] backlog;
  logic                    owed;

  assign owed = first || second || backlog != '0;

  // The backlog grows only while both streams fire, and it saturates rather
  // than wrap, because a lost count is better than a burst of false ones.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      backlog <= '0;
      pulse   <= 1'b0;
    end else begin
      pulse <= owed;
      if (first && second) begin
        if (backlog != '1) backlog <= backlog + 1'b1;
      end else if (!first && !second && backlog != '0) begin
        backlog <= backlog - 1'b1;
      end
    end

endmodule
