// RGMII, MDIO, PHY reset and SDRAM pins held idle
module awg_host_pins (
  input  logic        host_clk,
  input  logic        host_clk_90,
  input  logic        phy_reset_n,

  output logic [9:0]  receive_data,
  output logic        mdio_in,

  output logic        rgmii_txc,
  output logic        rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd,
  input  logic        rgmii_rxc,
  input  logic        rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxd,
  output logic        mdc,
  inout  wire         mdio,
  output logic        phy_rst_n,

  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq
);

  // RGMII transmit, clock forwarded from the 90 degree copy
  ODDRX1F transmit_clock (.SCLK(host_clk_90), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(rgmii_txc));
  ODDRX1F transmit_control (.SCLK(host_clk), .RST(1'b0), .D0(1'b0), .D1(1'b0), .Q(rgmii_tx_ctl));

  for (genvar i = 0; i < 4; i++) begin : transmit_data
    ODDRX1F serializer (.SCLK(host_clk), .RST(1'b0), .D0(1'b0), .D1(1'b0), .Q(rgmii_txd[i]));
  end

  // RGMII receive, both edges of rgmii_rxc
  IDDRX1F receive_control (.D(rgmii_rx_ctl), .SCLK(rgmii_rxc), .RST(1'b0), .Q0(receive_data[4]), .Q1(receive_data[9]));

  for (genvar i = 0; i < 4; i++) begin : receive_data_pins
    IDDRX1F deserializer (.D(rgmii_rxd[i]), .SCLK(rgmii_rxc), .RST(1'b0), .Q0(receive_data[i]), .Q1(receive_data[i + 5]));
  end

  // management idle, PHY reset from the host port
  assign mdc       = 1'b0;
  assign phy_rst_n = phy_reset_n;

  TRELLIS_IO #(.DIR("BIDIR")) mdio_buffer (.B(mdio), .I(1'b0), .T(1'b1), .O(mdio_in));

  // SDRAM held deselected with CKE low and DQ released
  ODDRX1F sdram_clock (.SCLK(host_clk_90), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(sdram_clk));

  assign sdram_cke   = 1'b0;
  assign sdram_cs_n  = 1'b1;
  assign sdram_ras_n = 1'b1;
  assign sdram_cas_n = 1'b1;
  assign sdram_we_n  = 1'b1;
  assign sdram_ba    = '0;
  assign sdram_a     = '0;
  assign sdram_dqm   = '1;

  for (genvar i = 0; i < 32; i++) begin : data_buffer
    TRELLIS_IO #(.DIR("BIDIR")) buffer (.B(sdram_dq[i]), .I(1'b0), .T(1'b1), .O());
  end

endmodule
