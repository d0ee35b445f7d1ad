// Two register ranks on a clock left in fabric routing, pins spread over the die
module hold_skew (
    input  wire osc_25m,
    input  wire [15:0] din,
    output wire [15:0] dout
);

    // Short names kept: the hold failure on seed 1 depends on the placement they give.
    reg [15:0] a = 16'd0;
    reg [15:0] b = 16'd0;
    always @(posedge osc_25m) begin
        a <= din;
        b <= a;
    end

    assign dout = b;

endmodule
