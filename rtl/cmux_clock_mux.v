// Scan clock mux

module cmux_clock_mux (
    input  wire clk_in,
    input  wire scan_clk,
    input  wire scan_mode,
    output wire clk_out
);

    wire functional_select;

    INVx1_ASAP7_75t_R u_select_inv (
        .Y(functional_select),
        .A(scan_mode)
    );

    // Keep the output on a named cell pin for the constraints
    AO22x2_ASAP7_75t_R u_and_or (
        .Y(clk_out),
        .A1(clk_in),
        .A2(functional_select),
        .B1(scan_clk),
        .B2(scan_mode)
    );

endmodule
