// Host-to-engine bus crossing.
// A request is held in host registers and announced by a gray sequence number,
// and the engine side answers by echoing that number once its response is in
// its own registers. Every request carries the count of engine resets and
// holds, and the engine side drops one whose count is stale. While the engine
// is in reset or held the host side answers busy at once, so it never waits on
// an engine whose clock may have stopped. A reset request from the host port
// waits for the outstanding request's response, so only a hold can overtake a
// request that the engine may already have executed. The engine side sees the
// hold in the same cycle as the engine, starts nothing from then on and
// finishes an access it has presented, so the engine's bus is left idle.
module awg_bus_crossing (
  // host side
  input  logic        host_clk,
  input  logic        host_rst_n,
  input  logic        monitor_rst_n,
  input  logic        engine_reset_request,
  input  logic        hold,
  output logic        engine_reset_granted,
  output logic        engine_blocked,

  input  logic        bus_valid,
  input  logic        bus_write,
  input  logic [19:0] bus_address,
  input  logic [63:0] bus_wdata,
  output logic        bus_ready,
  output logic        bus_response,
  output logic [1:0]  bus_status,
  output logic [63:0] bus_rdata,

  // engine side
  input  logic        engine_clk,
  input  logic        engine_por_n,
  input  logic        engine_rst_n,
  input  logic        engine_hold,

  output logic        engine_valid,
  input  logic        engine_ready,
  output logic        engine_write,
  output logic [19:0] engine_address,
  output logic [63:0] engine_wdata,
  input  logic        engine_response,
  input  logic [1:0]  engine_status,
  input  logic [63:0] engine_rdata
);

  localparam logic [1:0] STATUS_BUSY = 2'd1;

  function automatic logic [3:0] gray_to_binary(input logic [3:0] gray);
    return gray ^ (gray >> 1) ^ (gray >> 2) ^ (gray >> 3);
  endfunction

  function automatic logic [3:0] binary_to_gray(input logic [3:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  // reset count, cleared by power-on only
  logic       blocking, stopping, stopping_last, outstanding;
  logic [3:0] reset_count;

  assign blocking = engine_reset_request || hold;
  assign stopping = engine_reset_granted || hold;

  always_ff @(posedge host_clk or negedge monitor_rst_n)
    if (!monitor_rst_n) begin
      engine_reset_granted <= 1'b0;
      stopping_last        <= 1'b1;
      reset_count          <= '0;
    end else begin
      engine_reset_granted <= engine_reset_request && (engine_reset_granted || !outstanding);
      stopping_last        <= stopping;
      if (stopping && !stopping_last)
        reset_count <= binary_to_gray(gray_to_binary(reset_count) + 1'b1);
    end

  // host request registers
  logic [1:0]  request_sequence, acknowledge_sync;
  logic [3:0]  request_count;
  logic        request_write;
  logic [19:0] request_address;
  logic [63:0] request_wdata;
  logic        engine_alive;

  logic [1:0]  acknowledge_sequence;
  logic [1:0]  response_status;
  logic [63:0] response_rdata;

  awg_sync_bit #(.WIDTH(2)) acknowledge_synchronizer (
    .clk(host_clk), .rst_n(monitor_rst_n), .d(acknowledge_sequence), .q(acknowledge_sync)
  );

  logic engine_running;

  // Not under the host reset, so a request in the first cycle after it sees the engine as it is
  awg_sync_bit alive_synchronizer (.clk(host_clk), .rst_n(monitor_rst_n), .d(engine_running), .q(engine_alive));

  assign bus_ready      = !outstanding;
  assign engine_blocked = blocking || !engine_alive;

  // The host reset clears bus_valid between host edges, so a request is taken
  // in two steps. The take sets outstanding and take_last, both under the host
  // reset, and the next edge announces the request from take_last alone, so a
  // reset at either edge leaves it announced whole or not at all. The words
  // follow the host port's registers, which no reset clears and which hold
  // from a take to its answer, for as long as the engine side has finished
  // with the previous request. A request is refused busy until then.
  logic free, take, take_last;

  assign free = acknowledge_sync == request_sequence;
  assign take = bus_valid && !outstanding && !blocking && engine_alive && free;

  // The sequence counts 0, 1, 3, 2, and each bit has its own load, so a
  // take moves exactly one flip-flop.
  always_ff @(posedge host_clk or negedge monitor_rst_n)
    if (!monitor_rst_n)
      request_sequence <= '0;
    else if (take_last) begin
      if (request_sequence[0] == request_sequence[1]) request_sequence[0] <= !request_sequence[0];
      else                                            request_sequence[1] <= !request_sequence[1];
    end

  always_ff @(posedge host_clk or negedge monitor_rst_n)
    if (!monitor_rst_n) begin
      request_count   <= '0;
      request_write   <= 1'b0;
      request_address <= '0;
      request_wdata   <= '0;
    end else if (free) begin
      request_count   <= reset_count;
      request_write   <= bus_write;
      request_address <= bus_address;
      request_wdata   <= bus_wdata;
    end

  always_ff @(posedge host_clk or negedge host_rst_n)
    if (!host_rst_n) begin
      take_last    <= 1'b0;
      outstanding  <= 1'b0;
      bus_response <= 1'b0;
      bus_status   <= '0;
      bus_rdata    <= '0;
    end else begin
      take_last    <= take;
      bus_response <= 1'b0;
      if (!outstanding) begin
        if (take) begin
          outstanding <= 1'b1;
        end else if (bus_valid) begin
          bus_response <= 1'b1;
          bus_status   <= STATUS_BUSY;
          bus_rdata    <= '0;
        end
      end else if (hold || !engine_alive) begin
        outstanding  <= 1'b0;
        bus_response <= 1'b1;
        bus_status   <= STATUS_BUSY;
        bus_rdata    <= '0;
      end else if (!take_last && free) begin
        // response registers were loaded a cycle before the echo changed
        outstanding  <= 1'b0;
        bus_response <= 1'b1;
        bus_status   <= response_status;
        bus_rdata    <= response_rdata;
      end
    end

  // engine side
  logic [1:0] request_sync, serving;
  logic [3:0] count_sync;
  logic       run;

  awg_sync_bit #(.WIDTH(2)) request_synchronizer (
    .clk(engine_clk), .rst_n(engine_por_n), .d(request_sequence), .q(request_sync)
  );
  awg_sync_bit #(.WIDTH(4)) count_synchronizer (
    .clk(engine_clk), .rst_n(engine_por_n), .d(reset_count), .q(count_sync)
  );

  // Low in engine reset and from the cycle after the engine sees the hold.
  // engine_rst_n falls at once with a reset, so it is retimed before use.
  always_ff @(posedge engine_clk or negedge engine_por_n)
    if (!engine_por_n) run <= 1'b0;
    else               run <= engine_rst_n && !engine_hold;

  // The engine clears its descriptors for 512 cycles after a reset, so the
  // host side keeps answering busy until then rather than wait 13.7 us on a
  // request that the loader would time out. A hold clears nothing.
  localparam logic [9:0] SETTLE_CYCLES = 10'(awg_pkg::DESCRIPTORS + 8);

  logic [9:0] settle;

  always_ff @(posedge engine_clk or negedge engine_rst_n)
    if (!engine_rst_n)                 settle <= '0;
    else if (settle != SETTLE_CYCLES)  settle <= settle + 1'b1;

  always_ff @(posedge engine_clk or negedge engine_rst_n)
    if (!engine_rst_n) engine_running <= 1'b0;
    else               engine_running <= run && !engine_hold && settle == SETTLE_CYCLES;

  typedef enum logic [1:0] {IDLE, PRESENT, WAIT, ACKNOWLEDGE} engine_state_t;

  engine_state_t engine_state;

  // An access that the engine side has presented is finished even under hold,
  // because the engine serves its bus while held and always answers.
  always_ff @(posedge engine_clk or negedge engine_rst_n)
    if (!engine_rst_n) begin
      engine_state   <= IDLE;
      engine_valid   <= 1'b0;
      engine_write   <= 1'b0;
      engine_address <= '0;
      engine_wdata   <= '0;
      serving        <= '0;
    end else
      case (engine_state)
        IDLE:
          if (run && !engine_hold && request_sync != acknowledge_sequence && request_count == count_sync) begin
            serving        <= request_sync;
            engine_valid   <= 1'b1;
            engine_write   <= request_write;
            engine_address <= request_address;
            engine_wdata   <= request_wdata;
            engine_state   <= PRESENT;
          end

        PRESENT:
          if (engine_ready) begin
            engine_valid <= 1'b0;
            engine_state <= WAIT;
          end

        WAIT:
          if (engine_response) engine_state <= ACKNOWLEDGE;

        ACKNOWLEDGE: engine_state <= IDLE;

        default: engine_state <= IDLE;
      endcase

  // The echo is not reset with the engine. While the engine is blocked it
  // follows the request number, which drops whatever was announced, and a stale
  // request is dropped the same way.
  always_ff @(posedge engine_clk or negedge engine_por_n)
    if (!engine_por_n) begin
      acknowledge_sequence <= '0;
      response_status      <= '0;
      response_rdata       <= '0;
    end else if (!run) begin
      acknowledge_sequence <= request_sync;
    end else if (engine_state == IDLE && request_sync != acknowledge_sequence && request_count != count_sync) begin
      acknowledge_sequence <= request_sync;
    end else if (engine_state == WAIT && engine_response) begin
      response_status <= engine_status;
      response_rdata  <= engine_rdata;
    end else if (engine_state == ACKNOWLEDGE) begin
      acknowledge_sequence <= serving;
    end

endmodule
