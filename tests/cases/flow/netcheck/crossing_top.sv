// Two clocks with a module synchronizer, an attributed two-flop vector and a word read without either
module crossing_top (
  input  logic       launch_clk,
  input  logic       capture_clk,
  input  logic       rst_n,
  input  logic [3:0] data,
  output logic [3:0] captured,
  output logic       toggle_seen,
  output logic       flag_seen
);

  logic [3:0] word;
  logic       toggle, flag;

  always_ff @(posedge launch_clk or negedge rst_n)
    if (!rst_n) begin
      word   <= '0;
      toggle <= 1'b0;
      flag   <= 1'b0;
    end else begin
      word   <= data;
      toggle <= toggle ^ data[0];
      flag   <= data[1];
    end

  // first stage is toggle_meta[0], named as in the host core
  (* async_reg = "true" *) logic [1:0] toggle_meta;

  always_ff @(posedge capture_clk or negedge rst_n)
    if (!rst_n) toggle_meta <= '0;
    else        toggle_meta <= {toggle_meta[0], toggle};

  assign toggle_seen = toggle_meta[1];

  awg_sync_bit flag_sync (.clk(capture_clk), .rst_n(rst_n), .d(flag), .q(flag_seen));

  always_ff @(posedge capture_clk)
    captured <= word;

endmodule
