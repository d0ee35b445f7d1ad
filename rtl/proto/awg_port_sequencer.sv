// Port synchronization sequencer and edge-clock select.
// We stop the edge clock, reset the port divider and restart it, then on
// PLL_REF check the port clock against the reference and slip a wrong divider
// with ALIGNWD. Reference loss moves the edge clock to PLL_LOC, where one
// synchronization without the check runs, and a settled relock moves it back.
// The engine stays on hold until a synchronization on PLL_REF has passed, and
// only such a synchronization advances the epoch.
module awg_port_sequencer #(
  parameter int ATTEMPTS = 3
) (
  input  logic       host_clk,
  input  logic       monitor_rst_n,

  input  logic       reference_lost,
  input  logic       reference_settled,

  // synchronized to host_clk
  input  logic       check_done,
  input  logic       check_pass,
  input  logic       check_refused,
  input  logic       resync_request,

  // clock tree
  output logic       select_local,
  output logic       edge_stop,
  output logic       divider_reset,
  output logic       align,

  // port domain and engine
  output logic       port_reset,
  output logic       check_request,
  output logic [2:0] epoch,
  output logic       hold,

  // monitor and status
  output logic       restart_settle,
  output logic       on_reference,
  output logic [7:0] loss_count,
  output logic [7:0] failure_count
);

  typedef enum logic [2:0] {
    STOP,
    DIVIDER_RELEASE,
    CLOCK_SETTLE,
    CHECK,
    CHECK_CLEAR,
    ALIGN,
    RELEASE,
    RUN
  } state_t;

  state_t                      state;
  logic                        target_local, passed, refused;
  logic [$clog2(ATTEMPTS)-1:0] attempt;
  logic [3:0]                  count;

  always_ff @(posedge host_clk or negedge monitor_rst_n)
    if (!monitor_rst_n) begin
      state          <= STOP;
      target_local   <= 1'b1;
      select_local   <= 1'b1;
      edge_stop      <= 1'b1;
      divider_reset  <= 1'b1;
      align          <= 1'b0;
      port_reset     <= 1'b1;
      check_request  <= 1'b0;
      epoch          <= '0;
      hold           <= 1'b1;
      restart_settle <= 1'b0;
      passed         <= 1'b0;
      refused        <= 1'b0;
      attempt        <= '0;
      count          <= '0;
      loss_count     <= '0;
      failure_count  <= '0;
    end else begin
      count          <= count + 1'b1;
      align          <= 1'b0;
      restart_settle <= 1'b0;

      case (state)
        STOP: begin
          edge_stop     <= 1'b1;
          divider_reset <= 1'b1;
          if (count == 4'd2) select_local <= target_local;
          if (count == 4'd7) begin
            divider_reset <= 1'b0;
            count         <= '0;
            state         <= DIVIDER_RELEASE;
          end
        end

        DIVIDER_RELEASE:
          if (count == 4'd3) begin
            edge_stop <= 1'b0;
            count     <= '0;
            if (target_local) begin
              port_reset <= 1'b0;
              state      <= RUN;
            end else begin
              state <= CLOCK_SETTLE;
            end
          end

        CLOCK_SETTLE, ALIGN:
          if (count == 4'd7) begin
            check_request <= 1'b1;
            state         <= CHECK;
          end

        CHECK:
          if (check_done) begin
            check_request <= 1'b0;
            count         <= '0;
            state         <= CHECK_CLEAR;
          end

        // The result is taken a cycle after done, because the bits cross
        // separately. A refusal or the last failed attempt gives up, which
        // counts as a loss and restarts the settling time, so the next try on
        // PLL_REF is 131 us later. The epoch moves a cycle ahead of the port
        // reset release, so it is steady before the port leaves reset.
        CHECK_CLEAR:
          if (count == 4'd0) begin
            passed  <= check_pass;
            refused <= check_refused;
          end else if (!check_done) begin
            count <= '0;
            if (passed) begin
              attempt <= '0;
              epoch   <= epoch + 1'b1;
              state   <= RELEASE;
            end else if (refused || attempt == $bits(attempt)'(ATTEMPTS - 1)) begin
              attempt        <= '0;
              failure_count  <= failure_count + 1'b1;
              loss_count     <= loss_count + 1'b1;
              restart_settle <= 1'b1;
              target_local   <= 1'b1;
              state          <= STOP;
            end else begin
              attempt <= attempt + 1'b1;
              align   <= 1'b1;
              state   <= ALIGN;
            end
          end

        RELEASE: begin
          port_reset <= 1'b0;
          hold       <= 1'b0;
          state      <= RUN;
        end

        RUN:
          if (target_local ? reference_settled : resync_request) begin
            target_local <= 1'b0;
            hold         <= 1'b1;
            port_reset   <= 1'b1;
            count        <= '0;
            state        <= STOP;
          end

        default: state <= STOP;
      endcase

      // loss is watched in every state while on the reference
      if (!target_local && reference_lost) begin
        target_local  <= 1'b1;
        hold          <= 1'b1;
        edge_stop     <= 1'b1;
        port_reset    <= 1'b1;
        check_request <= 1'b0;
        attempt       <= '0;
        count         <= '0;
        loss_count    <= loss_count + 1'b1;
        state         <= STOP;
      end
    end

  assign on_reference = !select_local && !hold;

endmodule
