// Reset synchroniser

module cmux_reset_sync (
    input  wire clk,
    input  wire arst_n,
    input  wire scan_mode,
    output wire rst_n
);

    reg reset_meta_q;
    reg reset_q;

    // Assert at once, release after two edges
    always @(posedge clk or negedge arst_n) begin
        if (!arst_n) begin
            reset_meta_q <= 1'b0;
            reset_q <= 1'b0;
        end else begin
            reset_meta_q <= 1'b1;
            reset_q <= reset_meta_q;
        end
    end

    assign rst_n = reset_q | scan_mode;

endmodule
