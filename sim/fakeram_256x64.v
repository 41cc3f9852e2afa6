// Frame buffer bank SRAM model

module fakeram_256x64 (
    rd_out,
    addr_in,
    we_in,
    wd_in,
    clk,
    ce_in
);

    output reg [63:0] rd_out;
    input      [7:0]  addr_in;
    input             we_in;
    input      [63:0] wd_in;
    input             clk;
    input             ce_in;

    reg [63:0] mem [0:255];

    integer i;

    // Read the old word and replace it on a write
    // Unknown controls with the macro enabled spoil every word, so that a four-state run shows
    // the fault instead of writing one arbitrary word.
    always @(posedge clk) begin
        if (ce_in !== 1'b0 && (ce_in !== 1'b1 || ^we_in === 1'bx || ^addr_in === 1'bx)) begin
            for (i = 0; i < 256; i = i + 1) begin
                mem[i] <= {64{1'bx}};
            end
            rd_out <= {64{1'bx}};
        end else if (ce_in) begin
            rd_out <= mem[addr_in];
            if (we_in) begin
                mem[addr_in] <= wd_in;
            end
        end else begin
            rd_out <= {64{1'bx}};
        end
    end

endmodule
