// RGMII pin registers of the host port
module awg_rgmii (
  input  logic       host_clk,
  input  logic       host_clk_90,

  // pins
  input  logic       rgmii_rxc,
  input  logic       rgmii_rx_ctl,
  input  logic [3:0] rgmii_rxd,
  output logic       rgmii_txc,
  output logic       rgmii_tx_ctl,
  output logic [3:0] rgmii_txd,

  // receive bytes on rgmii_rxc
  output logic       receive_valid,
  output logic       receive_error,
  output logic [7:0] receive_data,

  // transmit bytes on host_clk
  input  logic       transmit_valid,
  input  logic [7:0] transmit_data
);

  // receive, rising edge first
  logic [4:0] rise, fall;

  IDDRX1F receive_control (.D(rgmii_rx_ctl), .SCLK(rgmii_rxc), .RST(1'b0), .Q0(rise[4]), .Q1(fall[4]));

  for (genvar i = 0; i < 4; i++) begin : g_receive
    IDDRX1F deserializer (.D(rgmii_rxd[i]), .SCLK(rgmii_rxc), .RST(1'b0), .Q0(rise[i]), .Q1(fall[i]));
  end

  always_ff @(posedge rgmii_rxc) begin
    receive_valid <= rise[4];
    receive_error <= rise[4] ^ fall[4];
    receive_data  <= {fall[3:0], rise[3:0]};
  end

  // transmit, low nibble in the high phase of host_clk
  logic       transmit_enable;
  logic [7:0] transmit_byte;

  always_ff @(posedge host_clk) begin
    transmit_enable <= transmit_valid;
    transmit_byte   <= transmit_data;
  end

  ODDRX1F transmit_clock (.SCLK(host_clk_90), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(rgmii_txc));
  ODDRX1F transmit_control (.SCLK(host_clk), .RST(1'b0), .D0(transmit_enable), .D1(transmit_enable), .Q(rgmii_tx_ctl));

  for (genvar i = 0; i < 4; i++) begin : g_transmit
    ODDRX1F serializer (.SCLK(host_clk), .RST(1'b0), .D0(transmit_byte[i]), .D1(transmit_byte[i + 4]), .Q(rgmii_txd[i]));
  end

endmodule
