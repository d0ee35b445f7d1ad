// Host port placeholder: bus master, status inputs and trace read side, all idle.
// Synthesis reads this module on its own and keeps its hierarchy, so the idle
// request registers are not folded into the engine as constants.
(* keep_hierarchy *)
module awg_host_port (
  input  logic        host_clk,
  input  logic        host_rst_n,

  // engine bus master
  output logic        bus_valid,
  output logic        bus_write,
  output logic [19:0] bus_address,
  output logic [63:0] bus_wdata,
  input  logic        bus_ready,
  input  logic        bus_response,
  input  logic [1:0]  bus_status,
  input  logic [63:0] bus_rdata,

  // resets it owns
  output logic        engine_reset,
  output logic        host_reset,
  output logic        phy_reset_n,

  // status
  input  logic        reference_lost,
  input  logic        on_reference,
  input  logic        local_lock,
  input  logic [7:0]  loss_count,
  input  logic [7:0]  failure_count,
  input  logic [15:0] underflow_count_a,
  input  logic [15:0] underflow_count_b,

  // trace records
  output logic        trace_read,
  input  logic        trace_valid,
  input  logic [71:0] trace_data,
  input  logic        trace_empty,

  // RGMII receive samples, on rgmii_rxc
  input  logic [9:0]  receive_data,
  input  logic        mdio_in
);

  always_ff @(posedge host_clk or negedge host_rst_n)
    if (!host_rst_n) begin
      bus_valid    <= 1'b0;
      bus_write    <= 1'b0;
      bus_address  <= '0;
      bus_wdata    <= '0;
      engine_reset <= 1'b0;
      host_reset   <= 1'b0;
      phy_reset_n  <= 1'b0;
      trace_read   <= 1'b0;
    end else begin
      bus_valid    <= 1'b0;
      bus_write    <= 1'b0;
      bus_address  <= '0;
      bus_wdata    <= '0;
      engine_reset <= 1'b0;
      host_reset   <= 1'b0;
      phy_reset_n  <= 1'b0;
      trace_read   <= 1'b0;
    end

endmodule
