// Every planned top-level port of the prototype, tied to a counter, for the pin check
module pin_top (
    input  wire ref_clk_p,
    input  wire trig_p,
    input  wire [1:0] readout_state_p,
    input  wire readout_strobe_p,
    input  wire osc_25m,
    input  wire rst_n,
    output wire [7:0] dac_a_d_p,
    output wire dac_a_clk_p,
    output wire dac_a_frame_p,
    output wire [7:0] dac_b_d_p,
    output wire dac_b_clk_p,
    output wire dac_b_frame_p,
    output wire rgmii_txc,
    output wire rgmii_tx_ctl,
    output wire [3:0] rgmii_txd,
    input  wire rgmii_rxc,
    input  wire rgmii_rx_ctl,
    input  wire [3:0] rgmii_rxd,
    output wire mdc,
    inout  wire mdio,
    output wire phy_rst_n,
    output wire [3:0] led,
    output wire sdram_clk,
    output wire sdram_cke,
    output wire sdram_cs_n,
    output wire sdram_ras_n,
    output wire sdram_cas_n,
    output wire sdram_we_n,
    output wire [1:0] sdram_ba,
    output wire [12:0] sdram_a,
    output wire [3:0] sdram_dqm,
    inout  wire [31:0] sdram_dq
);

    // reference side
    reg [31:0] reference_count = 32'd0;
    reg trigger_seen = 1'b0;
    always @(posedge ref_clk_p) begin
        reference_count <= reference_count + 32'd1;
        trigger_seen <= trig_p ^ readout_strobe_p ^ (^readout_state_p);
    end

    assign dac_a_d_p = reference_count[7:0];
    assign dac_a_clk_p = reference_count[0];
    assign dac_a_frame_p = trigger_seen;
    assign dac_b_d_p = reference_count[15:8];
    assign dac_b_clk_p = reference_count[1];
    assign dac_b_frame_p = reference_count[2];

    // host side
    reg [31:0] host_count = 32'd0;
    always @(posedge osc_25m or negedge rst_n)
        if (!rst_n)
            host_count <= 32'd0;
        else
            host_count <= host_count + 32'd1;

    reg [5:0] receive_word = 6'd0;
    always @(posedge rgmii_rxc) receive_word <= {rgmii_rx_ctl, rgmii_rxd, mdio};

    assign rgmii_txc = host_count[0];
    assign rgmii_tx_ctl = host_count[1];
    assign rgmii_txd = host_count[5:2] ^ receive_word[3:0];
    assign mdc = host_count[6];
    assign mdio = host_count[7] ? host_count[8] : 1'bz;
    assign phy_rst_n = rst_n;
    reg [1:0] data_sample = 2'd0;
    always @(posedge osc_25m) data_sample <= {sdram_dq[31], sdram_dq[0]};
    assign led = host_count[27:24] ^ {receive_word[5:4], data_sample};

    assign sdram_clk = host_count[0];
    assign sdram_cke = host_count[9];
    assign sdram_cs_n = host_count[10];
    assign sdram_ras_n = host_count[11];
    assign sdram_cas_n = host_count[12];
    assign sdram_we_n = host_count[13];
    assign sdram_ba = host_count[15:14];
    assign sdram_a = host_count[28:16];
    assign sdram_dqm = host_count[31:28];
    assign sdram_dq = host_count[8] ? host_count : 32'bz;

endmodule
