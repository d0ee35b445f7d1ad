// Four-state run of the prototype top under Icarus, watching the outputs from each reset's release
`timescale 1ps / 1ps

module tb_xstate;

  import ecp5_sim::set_reference;

  // pins
  logic        ref_clk_p = 1'b0;
  logic        trig_p = 1'b0;
  logic [1:0]  readout_state_p = 2'b00;
  logic        readout_strobe_p = 1'b0;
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

  // the board's pull-up on the management data line
  pullup (mdio);

  awg_top dut (
    .dac_a_d_p, .dac_a_clk_p, .dac_a_frame_p, .ref_clk_p, .trig_p,
    .readout_state_p, .readout_strobe_p,
    .dac_b_d_p, .dac_b_clk_p, .dac_b_frame_p,
    .osc_25m, .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd, .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd,
    .mdc, .mdio, .phy_rst_n, .rst_n, .led,
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq
  );

  // Clocks free of drift: reference 150 MHz, oscillator 25 MHz, PHY 125 MHz.
  // The reference and the PHY clock can be stopped, and the reference is
  // absent at power-up, so the engine clock does not run until it comes.
  bit reference_on = 1'b0;
  bit receive_clock_on = 1'b1;

  always #3333 ref_clk_p = reference_on && !ref_clk_p;
  always #20000 osc_25m = !osc_25m;
  always #4000 rgmii_rxc = receive_clock_on && !rgmii_rxc;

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

  // Icarus 13 takes $isunknown of a concatenation of variables as unknown, so
  // we test the XOR reduction, which is X exactly when some bit is X or Z.
  function automatic bit unknown(input logic [63:0] bits);
    return (^bits) === 1'bx;
  endfunction

  // Watched outputs: every control pin, the LEDs and both output enables,
  // and apart from them the data buses, with DQ only while the FPGA drives it.
  // Not watched: the microsecond before the rst_n release and internal nets.
  wire [39:0] controls = {led, phy_rst_n, mdc, mdio, sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n,
                          sdram_we_n, sdram_ba, sdram_a, sdram_dqm, dac_a_clk_p, dac_a_frame_p, dac_b_clk_p,
                          dac_b_frame_p, rgmii_txc, rgmii_tx_ctl, dut.trace_pins.drive, dut.host_pins.mdio_buffer.T};
  wire [51:0] data = {dac_a_d_p, dac_b_d_p, rgmii_txd, dut.trace_pins.drive === 1'b0 ? 32'd0 : sdram_dq};

  function automatic string unknown_names();
    string names = "";
    if (unknown(64'(led)))                  names = {names, " led"};
    if (unknown(64'(phy_rst_n)))            names = {names, " phy_rst_n"};
    if (unknown(64'({mdc, mdio})))          names = {names, " mdc/mdio"};
    if (unknown(64'({sdram_clk, sdram_cke}))) names = {names, " sdram_clk/cke"};
    if (unknown(64'({sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n}))) names = {names, " sdram_command"};
    if (unknown(64'({sdram_ba, sdram_a, sdram_dqm}))) names = {names, " sdram_address/dqm"};
    if (unknown(64'({dac_a_clk_p, dac_a_frame_p}))) names = {names, " dac_a_clk/frame"};
    if (unknown(64'({dac_b_clk_p, dac_b_frame_p}))) names = {names, " dac_b_clk/frame"};
    if (unknown(64'({rgmii_txc, rgmii_tx_ctl}))) names = {names, " rgmii_txc/tx_ctl"};
    if (unknown(64'({dut.trace_pins.drive, dut.host_pins.mdio_buffer.T}))) names = {names, " enables"};
    return names;
  endfunction

  // Resets whose releases are counted, each with the window after it
  localparam int      RESETS = 10;
  localparam realtime WINDOW = 10.0e6;

  wire [RESETS-1:0] reset_levels = {rst_n, dut.monitor_rst_n, dut.host_rst_n, dut.engine_por_n, dut.engine_rst_n,
                                    dut.engine_rst_n && !dut.engine_hold, dut.port_por_n, dut.port_rst_n,
                                    dut.host_port.host.core.receive_rst_n, phy_rst_n};

  string   reset_names [RESETS];
  int      releases [RESETS];
  realtime released_at [RESETS];
  int      unknown_after [RESETS];

  initial begin
    reset_names = '{"rst_n pin", "reference monitor (PLL_HOST lock)", "host", "engine power-on", "engine",
                    "engine hold", "port power-on", "port", "RGMII receive", "PHY"};
    for (int i = 0; i < RESETS; i++) begin
      releases[i] = 0;
      unknown_after[i] = 0;
    end
  end

  bit watching = 1'b0;

  for (genvar i = 0; i < RESETS; i++) begin : release_watch
    localparam int INDEX = RESETS - 1 - i;
    always @(posedge reset_levels[i])
      if (watching) begin
        releases[INDEX]++;
        released_at[INDEX] = $realtime;
      end
  end

  // The watch runs on every change of a watched output, 1 ps later to let
  // the time step settle, and on a free-running sample every 997 ps, so no
  // design clock is needed for it.
  longint samples_taken = 0;
  longint unknown_controls = 0;
  longint unknown_data = 0;

  task automatic inspect();
    samples_taken++;
    if (unknown(64'(controls))) begin
      unknown_controls++;
      for (int i = 0; i < RESETS; i++)
        if (releases[i] > 0 && $realtime - released_at[i] < WINDOW) unknown_after[i]++;
      if (unknown_controls <= 8)
        $display("unknown control output at %0t ps:%s", $realtime, unknown_names());
    end
    if (unknown(64'(data))) begin
      unknown_data++;
      if (unknown_data <= 8)
        $display("unknown data output at %0t ps: dac_a %b dac_b %b rgmii_txd %b sdram_dq %h", $realtime,
                 dac_a_d_p, dac_b_d_p, rgmii_txd, sdram_dq);
    end
  endtask

  always @(controls or data)
    if (watching) begin
      #1;
      inspect();
    end

  always #997 if (watching) inspect();

  // host bus, forced on the crossing's request inputs
  int          responses = 0;
  logic        request_write;
  logic [19:0] request_address;
  logic [63:0] request_wdata;

  always @(posedge dut.host_clk)
    if (dut.bus_response === 1'b1) responses++;

  task automatic bus_access(input bit write, input logic [19:0] address, input logic [63:0] wdata,
                            output logic [1:0] status, output logic [63:0] rdata, output bit answered);
    int responses_before;
    responses_before = responses;
    answered = 1'b0;
    status = 2'bxx;
    rdata = 'x;
    request_write = write;
    request_address = address;
    request_wdata = wdata;
    @(negedge dut.host_clk);
    force dut.bus_crossing.bus_valid = 1'b1;
    force dut.bus_crossing.bus_write = request_write;
    force dut.bus_crossing.bus_address = request_address;
    force dut.bus_crossing.bus_wdata = request_wdata;
    @(negedge dut.host_clk);
    release dut.bus_crossing.bus_valid;
    // The words stay until the answer, as the host port's request registers do
    for (int cycle = 0; cycle < 4000 && !answered; cycle++) begin
      if (responses != responses_before) begin
        answered = 1'b1;
        status = dut.bus_status;
        rdata = dut.bus_rdata;
      end
      @(negedge dut.host_clk);
    end
    release dut.bus_crossing.bus_write;
    release dut.bus_crossing.bus_address;
    release dut.bus_crossing.bus_wdata;
  endtask

  // Resets of the host-port control register. Icarus cannot force the
  // loader's outputs, which are port connections, so the register's write
  // strobe is forced for one cycle instead.
  logic [2:0] control_bits;

  task automatic control_write(input logic [2:0] bits);
    control_bits = bits;
    @(negedge dut.host_clk);
    force dut.host_port.control_written = control_bits;
    @(negedge dut.host_clk);
    release dut.host_port.control_written;
  endtask

  // The PHY reset lasts 1,250,000 host cycles (10 ms), longer than the whole
  // run, so its count is cut to 1,250 once it runs. The release then comes
  // from the RTL's own count 10 us later.
  logic [20:0] phy_short_count = 21'd1250;

  task automatic shorten_phy_reset();
    @(negedge dut.host_clk);
    force dut.host_port.phy_reset_count = phy_short_count;
    @(negedge dut.host_clk);
    release dut.host_port.phy_reset_count;
  endtask

  // waits up to limit for a reset's release
  task automatic wait_for_release(input logic [3:0] index, input int count, input realtime limit, output bit ok);
    realtime start;
    start = $realtime;
    while (releases[index] < count && $realtime - start < limit) #10000;
    ok = releases[index] >= count;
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

  // closing checks, over whatever part of the run took place
  task automatic finish_run(input bit whole_run);
    watching = 1'b0;
    check(samples_taken > 0 && unknown_controls == 0,
          $sformatf("control outputs known at %0d samples from the rst_n release (%0d unknown)",
                    samples_taken, unknown_controls));
    for (int i = 0; i < RESETS; i++)
      if (whole_run || releases[i] > 0)
        check(releases[i] > 0 && unknown_after[i] == 0,
              $sformatf("%s reset released %0d times, control outputs known for 10 us after each (%0d unknown)",
                        reset_names[i], releases[i], unknown_after[i]));
    if (whole_run) begin
      check(unknown_data == 0, $sformatf("data outputs known from the rst_n release (%0d unknown)", unknown_data));
      $display("finished at %0.1f us", $realtime / 1.0e6);
    end else begin
      $display("finished after power-up at %0.1f us", $realtime / 1.0e6);
    end
    $finish;
  endtask

  // run
  initial begin
    string load_path;
    bit ok, answered;
    logic [1:0] status;
    logic [63:0] rdata;
    int refused, count;
    realtime start;

    if (!$value$plusargs("load=%s", load_path)) load_path = "";
    read_load(load_path, ok);
    check(ok, "case load file read");

    // Power-up without the reference. The reset pin is released before the
    // PLLs lock and before the engine clock runs, and the watch starts there.
    #1.0e6;
    watching = 1'b1;
    rst_n = 1'b1;
    $display("rst_n released at %0t ps", $realtime);
    wait_for_release(1, 1, 100.0e6, ok);
    check(ok, "PLL_HOST locked");

    // PHY reset from power-on
    shorten_phy_reset();
    wait_for_release(9, 1, 50.0e6, ok);
    check(ok && phy_rst_n === 1'b1, "PHY reset released after its power-on count");
    wait_for_release(7, 1, 20.0e6, ok);
    check(ok && led[1:0] === 2'b10, $sformatf("ports run on PLL_LOC without the reference (led %b)", led));

    // the reference arrives
    #5.0e6;
    reference_on = 1'b1;
    wait_for_release(3, 1, 20.0e6, ok);
    check(ok, "engine clock running once the reference comes");
    if ($test$plusargs("power_up_only")) begin
      #5.0e6;
      finish_run(1'b0);
    end

    // ports synchronized on the reference
    start = $realtime;
    while (led[0] !== 1'b1 && $realtime - start < 400.0e6) #100000;
    check(led[0] === 1'b1, "ports on the reference");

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

    // engine reset from the host-port register, then the engine answers again
    count = releases[4];
    control_write(3'b001);
    wait_for_release(4, count + 1, 20.0e6, ok);
    check(ok, "engine reset released");

    // busy while the descriptors clear, 520 engine cycles
    ok = 1'b0;
    for (int k = 0; k < 100 && !ok; k++) begin
      bus_access(1'b0, 20'h3_0000, '0, status, rdata, answered);
      ok = answered && status === 2'd0 && rdata === 64'h5741_4C44_0001_0000;
      if (!ok) repeat (64) @(negedge dut.host_clk);
    end
    check(ok, "engine answers after its reset");

    // host-port reset from its register, released about 33 us later
    count = releases[2];
    control_write(3'b010);
    wait_for_release(2, count + 1, 100.0e6, ok);
    check(ok, "host-port reset released");
    #10.0e6;

    // PHY reset from its register, which starts 4096 host cycles after the write
    count = releases[9];
    control_write(3'b100);
    start = $realtime;
    while (phy_rst_n !== 1'b0 && $realtime - start < 100.0e6) #10000;
    check(phy_rst_n === 1'b0, "PHY reset asserted from its register");
    shorten_phy_reset();
    wait_for_release(9, count + 1, 50.0e6, ok);
    check(ok, "PHY reset from its register released");
    #10.0e6;

    // reset pin in mid-run
    rst_n = 1'b0;
    #1.0e6;
    rst_n = 1'b1;
    wait_for_release(2, releases[2] + 1, 10.0e6, ok);
    check(ok, "host reset released after the rst_n pulse");
    #10.0e6;

    // PHY receive clock lost for 2 us
    count = releases[8];
    receive_clock_on = 1'b0;
    #2.0e6;
    receive_clock_on = 1'b1;
    wait_for_release(8, count + 1, 10.0e6, ok);
    check(ok, "RGMII receive reset released after the clock returns");
    #10.0e6;

    // reference lost while the ports run, until they send from PLL_LOC
    count = releases[7];
    reference_on = 1'b0;
    wait_for_release(7, count + 1, 20.0e6, ok);
    check(ok && led[1:0] === 2'b10, $sformatf("ports back on PLL_LOC after the loss (led %b)", led));
    #10.0e6;

    finish_run(1'b1);
  end

  // watchdog
  initial begin
    #2.0e9;
    check(1'b0, "finished within 2 ms");
    $finish;
  end

endmodule
