// Two-flop synchroniser

module cmux_sync #(
    parameter WIDTH = 1
) (
    input  wire             clk,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    reg [WIDTH-1:0] sync_meta_q;
    reg [WIDTH-1:0] sync_q;

    always @(posedge clk) begin
        sync_meta_q <= d;
        sync_q <= sync_meta_q;
    end

    assign q = sync_q;

endmodule
