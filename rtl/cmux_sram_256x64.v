// Frame buffer bank SRAM wrapper

module cmux_sram_256x64 (
    input  wire        clk,
    input  wire        test_enable,
    input  wire        ce,
    input  wire        we,
    input  wire [7:0]  addr,
    input  wire [63:0] wdata,
    output wire [63:0] rdata
);

    wire gated_clk;

    // Clock the macro only in cycles that access it
    // The macro's clock pin draws its energy on every edge, enabled or not, and most cycles
    // access no bank. In shift mode the test enable opens the gate.
    cmux_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (ce),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
    );

    fakeram_256x64 u_macro (
        .rd_out  (rdata),
        .addr_in (addr),
        .we_in   (we),
        .wd_in   (wdata),
        .clk     (gated_clk),
        .ce_in   (ce)
    );

endmodule
