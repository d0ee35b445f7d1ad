// Bus crossing testbench: holds and host resets at every host-cycle offset of engine accesses
`timescale 1ps/1ps

module tb_bus_crossing;

  localparam int HOST_HALF      = 4_000;
  localparam int ENGINE_HALF    = 13_333;
  localparam int HOLD_CYCLES    = 64;
  localparam int ANSWER_LIMIT   = 400;
  localparam int FIRST_OFFSET   = -3;
  localparam int LAST_OFFSET    = 48;
  localparam int PHASES         = 3;

  localparam logic [1:0] STATUS_OK   = 2'd0;
  localparam logic [1:0] STATUS_BUSY = 2'd1;

  // clocks, the engine's drifting by up to 0.3 % so its edges pass every host phase
  logic host_clk = 1'b0, engine_clk = 1'b0;
  int   engine_half = ENGINE_HALF;

  initial forever #(HOST_HALF) host_clk = !host_clk;

  initial begin
    #1_700;
    forever begin
      #(engine_half) engine_clk = 1'b1;
      #(engine_half) engine_clk = 1'b0;
    end
  end

  int unsigned random_state = 7;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  initial forever begin
    #997_000;
    engine_half = ENGINE_HALF + int'(next_random() % 81) - 40;
  end

  // resets and hold as the top makes them
  logic monitor_rst_n = 1'b0, host_rst_n = 1'b0, hold = 1'b1, engine_reset_request = 1'b0;
  logic engine_reset_granted, engine_blocked;
  logic engine_arst_n, engine_rst_n, engine_por_n, engine_hold;

  assign engine_arst_n = monitor_rst_n && !engine_reset_granted;

  awg_reset_sync engine_reset_sync (.clk(engine_clk), .arst_n(engine_arst_n), .rst_n(engine_rst_n));
  awg_reset_sync engine_por_sync   (.clk(engine_clk), .arst_n(monitor_rst_n), .rst_n(engine_por_n));

  awg_sync_bit #(.RESET_VALUE(1'b1)) hold_sync (.clk(engine_clk), .rst_n(engine_por_n), .d(hold), .q(engine_hold));

  // crossing and engine
  logic        bus_valid = 1'b0, bus_write = 1'b0;
  logic [19:0] bus_address = '0;
  logic [63:0] bus_wdata = '0;
  logic        bus_ready, bus_response;
  logic [1:0]  bus_status;
  logic [63:0] bus_rdata;

  logic        engine_valid, engine_ready, engine_write, engine_response;
  logic [19:0] engine_address;
  logic [63:0] engine_wdata, engine_rdata;
  logic [1:0]  engine_status;

  awg_bus_crossing dut (
    .host_clk, .host_rst_n, .monitor_rst_n, .engine_reset_request, .hold, .engine_reset_granted,
    .engine_blocked,
    .bus_valid, .bus_write, .bus_address, .bus_wdata,
    .bus_ready, .bus_response, .bus_status, .bus_rdata,
    .engine_clk, .engine_por_n, .engine_rst_n, .engine_hold,
    .engine_valid, .engine_ready, .engine_write, .engine_address, .engine_wdata,
    .engine_response, .engine_status, .engine_rdata
  );

  awg_engine engine (
    .clk(engine_clk), .rst_n(engine_rst_n), .hold(engine_hold),
    .bus_valid(engine_valid), .bus_ready(engine_ready), .bus_write(engine_write),
    .bus_address(engine_address), .bus_wdata(engine_wdata),
    .bus_response(engine_response), .bus_status(engine_status), .bus_rdata(engine_rdata),
    .tick_valid(1'b0), .tick_time('0), .tick_epoch('0), .tick_trigger('0),
    .row_valid(), .row_time(), .row_epoch(), .row_samples(),
    .trace_valid(), .trace_record(), .channel_state()
  );

  // results
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      if (failed <= 40) $display("FAIL %s at %0t ps", what, $realtime);
    end
  endtask

  // The engine's bus inputs are synchronous to its clock, so they may only
  // move at its rising edge, and a presented request must stay until taken.
  realtime     engine_edge = 0;
  int unsigned engine_cycle = 0;
  bit          engine_hold_last = 1'b1;
  int unsigned early_moves = 0;
  int unsigned withdrawals = 0;

  typedef struct {
    realtime     at;
    bit          write;
    logic [19:0] address;
    logic [63:0] data;
    bit          hold_now;
    bit          hold_before;
  } accept_t;

  accept_t accepts [$];
  logic    valid_before = 1'b0, ready_before = 1'b0;

  always @(posedge engine_clk) begin
    engine_edge = $realtime;
    engine_cycle++;
    if (engine_valid === 1'b1 && engine_ready === 1'b1)
      accepts.push_back('{$realtime, engine_write, engine_address, engine_wdata, engine_hold, engine_hold_last});
    engine_hold_last = engine_hold;
    valid_before = engine_valid;
    ready_before = engine_ready;
  end

  bit          valid_level = 1'b0;
  logic [19:0] presented_address = '0;
  string       current_access = "set-up";

  always @(engine_valid or engine_write or engine_address or engine_wdata) begin
    if (engine_por_n === 1'b1 && $realtime != engine_edge && (engine_valid === 1'b1 || valid_level)) begin
      early_moves++;
      check(1'b0, $sformatf("%s: engine request %05h moved %0d ps after an engine clock edge", current_access,
                            presented_address, longint'($realtime - engine_edge)));
    end
    valid_level = engine_valid === 1'b1;
    if (engine_valid === 1'b1) presented_address = engine_address;
  end

  always @(negedge engine_valid)
    if (engine_rst_n === 1'b1 && !(valid_before === 1'b1 && ready_before === 1'b1 && $realtime == engine_edge)) begin
      withdrawals++;
      check(1'b0, $sformatf("%s: engine request %05h withdrawn before the engine took it", current_access,
                            presented_address));
    end

  // responses at the host side
  int unsigned responses = 0;

  always @(posedge host_clk)
    if (bus_response === 1'b1) responses++;

  // One request, answered within the limit or not at all. With aligned set
  // the caller has just seen a rising edge, and the request is taken at the next.
  task automatic request(input bit write, input logic [19:0] address, input logic [63:0] data,
                         output logic [1:0] status, output logic [63:0] rdata, output bit answered,
                         output realtime taken_at, output realtime answer_at, input bit aligned = 1'b0);
    int unsigned responses_before;
    @(negedge host_clk);
    if (!aligned) while (bus_ready !== 1'b1) @(negedge host_clk);
    check(bus_ready === 1'b1, $sformatf("crossing ready for the request for %05h", address));
    responses_before = responses;
    bus_valid = 1'b1;
    bus_write = write;
    bus_address = address;
    bus_wdata = data;
    @(posedge host_clk);
    taken_at = $realtime;
    @(negedge host_clk);
    bus_valid = 1'b0;
    answered = 1'b0;
    status = 2'bxx;
    rdata = 'x;
    answer_at = 0;
    for (int cycle = 0; cycle < ANSWER_LIMIT + HOLD_CYCLES; cycle++) begin
      if (responses != responses_before) begin
        answered = 1'b1;
        answer_at = $realtime;
        status = bus_status;
        rdata = bus_rdata;
        break;
      end
      @(negedge host_clk);
    end
    repeat (2) @(negedge host_clk);
    check(responses - responses_before == (answered ? 1 : 0), $sformatf("one response to the request for %05h", address));
  endtask

  // Served after a hold or reset: the crossing answers busy until the engine side is alive again
  task automatic served(input bit write, input logic [19:0] address, input logic [63:0] data,
                        output logic [63:0] rdata, input string what);
    logic [1:0] status;
    bit answered;
    realtime taken_at, answer_at;
    for (int attempt = 0; attempt < 400; attempt++) begin
      request(write, address, data, status, rdata, answered, taken_at, answer_at);
      if (!answered || status !== STATUS_BUSY) break;
      repeat (16) @(negedge host_clk);
    end
    check(answered && status === STATUS_OK, $sformatf("%s: served (answered %0b, status %0d)", what, answered, status));
  endtask

  function automatic logic [19:0] channel_register(input int channel, input int offset);
    return {2'(channel), 2'd0, 8'd0, 8'(offset)};
  endfunction

  function automatic logic [19:0] wave_address(input int channel, input int word);
    return {2'(channel), 2'd2, 3'd0, 13'(word)};
  endfunction

  // Engine cycle of the access in which hold rises, counted from the one in
  // which the engine side presents it
  bit step_seen [string][int];
  int presented_cycle = -1;
  bit tracking = 1'b0;

  always @(posedge engine_valid)
    if (tracking && presented_cycle < 0) presented_cycle = int'(engine_cycle);

  // accesses
  typedef enum int {ARM, WAVE_WRITE, WAVE_READ, REGISTER_WRITE, REGISTER_READ} kind_t;

  int answered_ok [kind_t];
  int answered_busy [kind_t];
  int executed_busy [kind_t];
  int serial = 0;

  task automatic access(input kind_t kind, input int offset, input int phase);
    string       what;
    int          channel, step, executions, late_executions;
    logic [19:0] address, readback;
    logic [63:0] old_value, new_value, data, rdata, value, later, wanted;
    logic [1:0]  status;
    bit          write, answered, ok, executed;
    realtime     taken_at, answer_at, hold_at, release_at;

    what = $sformatf("%s offset %0d phase %0d", kind.name(), offset, phase);
    current_access = what;
    channel = serial % 4;
    serial++;

    // set-up, with no hold
    case (kind)
      ARM: begin
        address = channel_register(channel, 0);
        readback = channel_register(channel, 1);
        write = 1'b1;
        data = 64'd1;
        old_value = 64'd0;
        new_value = 64'd1;
      end
      WAVE_WRITE, WAVE_READ: begin
        address = wave_address(channel, serial % 6144);
        readback = address;
        old_value = {32'h0BAD_0000, 32'(serial)};
        new_value = {32'h600D_0000, 32'(serial)};
        served(1'b1, address, old_value, rdata, {what, " set-up write"});
        write = kind == WAVE_WRITE;
        data = write ? new_value : '0;
      end
      default: begin
        address = channel_register(channel, 4);
        readback = address;
        old_value = 64'(16'(2 * serial));
        new_value = 64'(16'(2 * serial + 1));
        served(1'b1, address, old_value, rdata, {what, " set-up write"});
        write = kind == REGISTER_WRITE;
        data = write ? new_value : '0;
      end
    endcase

    // Taken at host edge T and hold raised at edge T + offset, T coming a
    // given number of host edges after an engine edge
    @(posedge engine_clk);
    repeat (phase + 1) @(posedge host_clk);
    accepts.delete();
    presented_cycle = -1;
    tracking = 1'b1;
    step = -1;
    fork
      begin
        repeat (offset < 0 ? -offset : 0) @(posedge host_clk);
        request(write, address, data, status, rdata, answered, taken_at, answer_at, 1'b1);
      end
      begin
        repeat (offset < 0 ? 1 : offset + 1) @(posedge host_clk);
        hold <= 1'b1;
        hold_at = $realtime;
        if (presented_cycle >= 0) step = int'(engine_cycle) - presented_cycle;
        repeat (HOLD_CYCLES) @(posedge host_clk);
        hold <= 1'b0;
        release_at = $realtime;
      end
    join
    tracking = 1'b0;
    if (step >= 0) step_seen[kind.name()][step] = 1'b1;

    // One answer, ok or busy, and busy whenever the hold came first. Verilator
    // has no unknown value, so the status of a missing answer is not looked at.
    ok = answered && status === STATUS_OK;
    check(answered, {what, ": answered"});
    check(!answered || status === STATUS_OK || status === STATUS_BUSY,
          $sformatf("%s: status %0d is ok or busy", what, status));
    if (answered && hold_at >= answer_at) check(ok, {what, ": ok before the hold"});
    if (answered && hold_at <= taken_at) check(status === STATUS_BUSY, {what, ": busy when the hold came first"});
    if (ok) answered_ok[kind]++;
    else if (answered) answered_busy[kind]++;

    // executions of this request, each before the engine saw the hold
    executions = 0;
    late_executions = 0;
    foreach (accepts[i])
      if (accepts[i].write == write && accepts[i].address == address && accepts[i].data == engine_data(write, data)) begin
        executions++;
        if ((accepts[i].hold_now && accepts[i].hold_before) || accepts[i].at > release_at) late_executions++;
      end
    executed = executions > 0;
    check(executions <= 1, $sformatf("%s: executed at most once (%0d)", what, executions));
    if (ok) check(executions == 1, {what, ": an ok answer was executed"});
    check(late_executions == 0, {what, ": not taken after the engine saw the hold"});
    if (answered && !ok && executed) executed_busy[kind]++;
    if (!write && ok) check(rdata === old_value, $sformatf("%s: answer data %016h", what, rdata));

    // a free bus once the engine side is back, and no later execution
    served(1'b0, readback, '0, value, {what, " read back"});
    wanted = write && executed ? new_value : old_value;
    check(value[1:0] === wanted[1:0] && (kind == ARM || value === wanted),
          $sformatf("%s: read back %016h, expected %016h", what, value, wanted));
    repeat (40) @(negedge host_clk);
    served(1'b0, readback, '0, later, {what, " second read back"});
    check(later === value, {what, ": no later execution"});
    check(dut.outstanding === 1'b0 && engine_valid === 1'b0 && engine_ready === 1'b1,
          {what, ": crossing and engine bus idle at the end"});
    if (kind == ARM) served(1'b1, address, 64'd2, rdata, {what, " stop"});
  endtask

  // A host reset a given number of host cycles after the crossing took a
  // write, and another write in the first cycle after the reset ends. The
  // first write executes at most once and with its own words, and the second
  // exactly once.
  int host_reset_executed = 0;

  task automatic host_reset_access(input int offset, input int phase);
    string       what;
    logic [19:0] first_address, second_address;
    logic [63:0] first_old, first_new, second_old, second_new, rdata, value;
    int          first_runs, second_runs, strays;

    what = $sformatf("host reset offset %0d phase %0d", offset, phase);
    current_access = what;
    first_address = wave_address(serial % 4, 6100 + offset);
    second_address = wave_address((serial + 1) % 4, 6120 + offset);
    serial++;
    first_old = {32'h0BAD_0001, 32'(offset)};
    first_new = {32'h600D_0001, 32'(offset)};
    second_old = {32'h0BAD_0002, 32'(offset)};
    second_new = {32'h600D_0002, 32'(offset)};
    served(1'b1, first_address, first_old, rdata, {what, " set-up write"});
    served(1'b1, second_address, second_old, rdata, {what, " second set-up write"});

    @(posedge engine_clk);
    repeat (phase + 1) @(posedge host_clk);
    accepts.delete();
    @(negedge host_clk);
    check(bus_ready === 1'b1, {what, ": crossing ready for the first write"});
    bus_valid = 1'b1;
    bus_write = 1'b1;
    bus_address = first_address;
    bus_wdata = first_new;
    @(negedge host_clk);
    bus_valid = 1'b0;
    repeat (offset) @(negedge host_clk);
    host_rst_n = 1'b0;
    @(negedge host_clk);
    host_rst_n = 1'b1;
    served(1'b1, second_address, second_new, rdata, {what, " second write"});
    repeat (40) @(negedge host_clk);

    first_runs = 0;
    second_runs = 0;
    strays = 0;
    foreach (accepts[i])
      if (accepts[i].write && accepts[i].address == first_address && accepts[i].data == first_new) first_runs++;
      else if (accepts[i].write && accepts[i].address == second_address && accepts[i].data == second_new) second_runs++;
      else strays++;
    check(first_runs <= 1, $sformatf("%s: first write executed at most once (%0d)", what, first_runs));
    check(second_runs == 1, $sformatf("%s: second write executed once (%0d)", what, second_runs));
    check(strays == 0, $sformatf("%s: %0d accesses with mixed or stale words", what, strays));
    if (first_runs > 0) host_reset_executed++;

    served(1'b0, first_address, '0, value, {what, " first read back"});
    check(value === (first_runs > 0 ? first_new : first_old), $sformatf("%s: first read back %016h", what, value));
    served(1'b0, second_address, '0, value, {what, " second read back"});
    check(value === second_new, $sformatf("%s: second read back %016h", what, value));
    check(dut.outstanding === 1'b0 && engine_valid === 1'b0 && engine_ready === 1'b1,
          {what, ": crossing and engine bus idle at the end"});
  endtask

  // a read passes zero data to the engine
  function automatic logic [63:0] engine_data(input bit write, input logic [63:0] data);
    return write ? data : 64'd0;
  endfunction

  // the access steps each kind must have met a hold in
  function automatic int steps_of(input kind_t kind);
    case (kind)
      ARM:                        return 5;
      WAVE_WRITE, WAVE_READ:      return 7;
      default:                    return 3;
    endcase
  endfunction

  initial begin
    logic [63:0] rdata;
    #100_000 monitor_rst_n = 1'b1;
    #50_000 host_rst_n = 1'b1;
    @(posedge host_clk);
    hold <= 1'b0;
    served(1'b0, {2'd0, 2'd3, 16'd0}, '0, rdata, "identity");
    check(rdata === 64'h5741_4C44_0001_0000, "identity read");

    for (int k = 0; k < 5; k++) begin
      kind_t kind;
      kind = kind_t'(k);
      answered_ok[kind] = 0;
      answered_busy[kind] = 0;
      executed_busy[kind] = 0;
      for (int phase = 0; phase < PHASES; phase++)
        for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) access(kind, offset, phase);
      $display("%s: %0d ok, %0d busy, %0d of them executed", kind.name(), answered_ok[kind], answered_busy[kind],
               executed_busy[kind]);
      check(answered_ok[kind] > 0 && answered_busy[kind] > 0, {kind.name(), ": both answers seen"});
      for (int step = 0; step < steps_of(kind); step++)
        check(step_seen[kind.name()].exists(step), $sformatf("%s: hold rose in engine cycle %0d of the access",
                                                             kind.name(), step));
    end

    for (int phase = 0; phase < PHASES; phase++)
      for (int offset = 0; offset <= 12; offset++) host_reset_access(offset, phase);
    $display("host resets: %0d accesses, first write executed in %0d", PHASES * 13, host_reset_executed);
    check(host_reset_executed > 0 && host_reset_executed < PHASES * 13, "host resets: both outcomes seen");

    $display("%0d early moves, %0d withdrawals", early_moves, withdrawals);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) $fatal(1, "bus crossing failed");
    $finish;
  end

  initial begin
    #40_000_000_000;
    $display("FAIL watchdog");
    $fatal(1, "watchdog");
  end

endmodule
