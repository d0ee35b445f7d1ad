// Four-state run of the prototype top under Icarus
`timescale 1ps / 1ps

module tb_xstate;

  import ecp5_sim::set_reference;

  // pins
  logic        ref_clk_p = 1'b0;
  logic        trig_p = 1'b0;
  logic        osc_25m = 1'b0;
  logic        rgmii_rxc = 1'b0;
  logic        rgmii_rx_ctl = 1'b0;
  logic [3:0]  rgmii_rxd = 4'd0;
  logic        rst_n = 1'b0;
  logic [7:0]  dac_a_d_p, dac_b_d_p;
  logic        dac_a_clk_p, dac_a_frame_p, dac_b_clk_p, dac_b_frame_p;
  logic        rgmii_txc, rgmii_tx_ctl, mdc, phy_rst_n;
  logic [3:0]  rgmii_txd, led;
  wire         mdio;
  logic        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0]  sdram_ba;
  logic [12:0] sdram_a;
  logic [3:0]  sdram_dqm;
  wire  [31:0] sdram_dq;

  awg_top dut (
    .dac_a_d_p, .dac_a_clk_p, .dac_a_frame_p, .ref_clk_p, .trig_p,
    .dac_b_d_p, .dac_b_clk_p, .dac_b_frame_p,
    .osc_25m, .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd, .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd,
    .mdc, .mdio, .phy_rst_n, .rst_n, .led,
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq
  );

  // clocks, free of drift: reference 150 MHz, oscillator 25 MHz, PHY 125 MHz
  always #3333 ref_clk_p = !ref_clk_p;
  always #20000 osc_25m = !osc_25m;
  always #4000 rgmii_rxc = !rgmii_rxc;

  always @(ref_clk_p) set_reference(ref_clk_p);

  // results
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
      $display("PASS %s", what);
    end else begin
      failed++;
      $display("FAIL %s at %0t ps", what, $realtime);
    end
  endtask

  // unknown watch, sampled on the host clock

  // Icarus 13 takes $isunknown of a concatenation of variables as unknown, so
  // we test the XOR reduction, which is X exactly when some bit is X or Z.
  function automatic bit unknown(input logic [63:0] bits);
    return (^bits) === 1'bx;
  endfunction

  bit watching_controls = 1'b0;
  bit watching_samples = 1'b0;
  int samples_taken = 0;
  int unknown_controls = 0;
  int unknown_samples = 0;
  int nonzero_samples = 0;

  always @(posedge dut.host_clk) begin
    if (watching_controls) begin
      samples_taken++;
      if (unknown({led, phy_rst_n, sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n,
                      dac_a_clk_p, dac_a_frame_p, dac_b_clk_p, dac_b_frame_p, rgmii_txc, rgmii_tx_ctl})) begin
        unknown_controls++;
        if (unknown_controls <= 8)
          $display("unknown control output at %0t ps: led %b phy_rst_n %b sdram %b %b%b%b%b%b dac_a %b%b dac_b %b%b rgmii %b%b",
                   $realtime, led, phy_rst_n, sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n,
                   dac_a_clk_p, dac_a_frame_p, dac_b_clk_p, dac_b_frame_p, rgmii_txc, rgmii_tx_ctl);
      end
    end
    if (watching_samples) begin
      if (unknown({dac_a_d_p, dac_b_d_p})) begin
        unknown_samples++;
        if (unknown_samples <= 8)
          $display("unknown DAC data at %0t ps: A %b B %b", $realtime, dac_a_d_p, dac_b_d_p);
      end
      if (dac_a_d_p != 8'd0 || dac_b_d_p != 8'd0) nonzero_samples++;
    end
  end

  // host bus, forced on the crossing's request inputs
  int          responses = 0;
  logic        request_write;
  logic [19:0] request_address;
  logic [63:0] request_wdata;

  always @(posedge dut.host_clk)
    if (dut.bus_response === 1'b1) responses++;

  task automatic bus_access(input bit write, input logic [19:0] address, input logic [63:0] data,
                            output logic [1:0] status, output logic [63:0] rdata, output bit answered);
    int responses_before;
    responses_before = responses;
    answered = 1'b0;
    status = 2'bxx;
    rdata = 'x;
    request_write = write;
    request_address = address;
    request_wdata = data;
    @(negedge dut.host_clk);
    force dut.bus_crossing.bus_valid = 1'b1;
    force dut.bus_crossing.bus_write = request_write;
    force dut.bus_crossing.bus_address = request_address;
    force dut.bus_crossing.bus_wdata = request_wdata;
    @(negedge dut.host_clk);
    release dut.bus_crossing.bus_valid;
    release dut.bus_crossing.bus_write;
    release dut.bus_crossing.bus_address;
    release dut.bus_crossing.bus_wdata;
    for (int cycle = 0; cycle < 4000 && !answered; cycle++) begin
      if (responses != responses_before) begin
        answered = 1'b1;
        status = dut.bus_status;
        rdata = dut.bus_rdata;
      end
      @(negedge dut.host_clk);
    end
  endtask

  // case file
  logic [19:0] load_address [0:4095];
  logic [63:0] load_data [0:4095];
  int          load_writes = 0;
  int          load_triggers [0:4095];
  int          trigger_count = 0;
  int          load_end = -1;

  task automatic read_load(input string path, output bit ok);
    int file, count;
    logic [8*8-1:0] kind;
    ok = 1'b1;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("cannot open %s", path);
      ok = 1'b0;
      return;
    end
    while (ok && $fscanf(file, "%s", kind) == 1) begin
      if (kind == "W" && load_writes < 4096) begin
        count = $fscanf(file, "%h %h", load_address[load_writes], load_data[load_writes]);
        load_writes++;
        ok = count == 2;
      end else if (kind == "T" && trigger_count < 4096) begin
        count = $fscanf(file, "%d", load_triggers[trigger_count]);
        trigger_count++;
        ok = count == 1;
      end else if (kind == "E") begin
        count = $fscanf(file, "%d", load_end);
        ok = count == 1;
      end else begin
        // stops need a write timed to one entry, which this bench does not place
        $display("unsupported statement %0s in %s", kind, path);
        ok = 1'b0;
      end
    end
    $fclose(file);
    if (load_end < 0 || load_writes == 0) ok = 1'b0;
  endtask

  // Triggers by port time base, driven after the falling port clock edge so
  // that the next rising edge samples them
  bit          triggering = 1'b0;
  logic [15:0] case_base = 16'd0;
  int          next_trigger = 0;
  int          triggers_driven = 0;

  always @(negedge dut.port_clk)
    if (triggering) begin
      if (next_trigger < trigger_count && 16'(dut.time_base - case_base) == 16'(load_triggers[next_trigger])) begin
        next_trigger++;
        triggers_driven++;
        #500 trig_p = 1'b1;
      end else begin
        #500 trig_p = 1'b0;
      end
    end

  // run
  initial begin
    string load_path;
    bit ok, answered;
    logic [1:0] status;
    logic [63:0] rdata;
    int refused;
    realtime start;

    if (!$value$plusargs("load=%s", load_path)) load_path = "";
    read_load(load_path, ok);
    check(ok, "case load file read");

    // Power-up. The reset pin is released before the PLLs lock, so every host
    // clock edge from the first one is watched.
    #1.0e6;
    rst_n = 1'b1;
    watching_controls = 1'b1;
    start = $realtime;
    while (dut.monitor_rst_n !== 1'b1 && $realtime - start < 100.0e6) #100000;
    check(dut.monitor_rst_n === 1'b1, "PLL_HOST locked");

    // ports synchronized on the reference
    start = $realtime;
    while (led[0] !== 1'b1 && $realtime - start < 400.0e6) #100000;
    check(led[0] === 1'b1, "ports on the reference");
    watching_samples = 1'b1;

    // The bus answers busy until the engine leaves hold, so poll the identity.
    ok = 1'b0;
    for (int k = 0; k < 100 && !ok; k++) begin
      bus_access(1'b0, 20'h3_0000, '0, status, rdata, answered);
      ok = answered && status === 2'd0 && rdata === 64'h5741_4C44_0001_0000;
    end
    check(ok, "identity read once the engine runs");

    refused = 0;
    for (int k = 0; k < load_writes; k++) begin
      bus_access(1'b1, load_address[k], load_data[k], status, rdata, answered);
      if (!answered || status !== 2'd0) refused++;
    end
    check(refused == 0, $sformatf("%0d set-up writes accepted (%0d refused or unanswered)", load_writes, refused));

    // case time 0 on a multiple of 4, well ahead of the port time base
    @(negedge dut.port_clk);
    case_base = (dut.time_base + 16'd512) & ~16'd3;
    triggering = 1'b1;
    while (16'(dut.time_base - case_base) != 16'(load_end + 256)) @(negedge dut.port_clk);
    triggering = 1'b0;
    check(triggers_driven == trigger_count, $sformatf("%0d of %0d triggers driven", triggers_driven, trigger_count));

    // every channel of the case ends through last
    for (int channel = 0; channel < 4; channel++) begin
      bus_access(1'b0, {2'(channel), 18'h0_0001}, '0, status, rdata, answered);
      check(answered && status === 2'd0 && rdata[8] === 1'b1 && rdata[1:0] === 2'd0,
            $sformatf("channel %0d done and idle (status %h)", channel, rdata));
    end

    watching_controls = 1'b0;
    watching_samples = 1'b0;
    check(samples_taken > 0 && unknown_controls == 0,
          $sformatf("control outputs known at %0d host clock samples (%0d unknown)", samples_taken, unknown_controls));
    check(unknown_samples == 0, $sformatf("DAC data known after synchronization (%0d unknown)", unknown_samples));
    check(nonzero_samples > 0, "the case reached the DAC pins");

    $display("finished at %0.1f us", $realtime / 1.0e6);
    $finish;
  end

  // watchdog
  initial begin
    #2.0e9;
    check(1'b0, "finished within 2 ms");
    $finish;
  end

endmodule
