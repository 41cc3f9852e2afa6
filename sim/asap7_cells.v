// Kit cell models for simulation

/* verilator lint_off DECLFILENAME */

module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
    output GCLK;
    input ENA;
    input SE;
    input CLK;

    reg enable_latch;

    // Hold the enable while the clock is high
    /* verilator lint_off LATCH */
    always @(CLK or ENA or SE) begin
        if (!CLK) begin
            enable_latch = ENA | SE;
        end
    end
    /* verilator lint_on LATCH */

    assign GCLK = CLK & enable_latch;

endmodule

module INVx1_ASAP7_75t_R (Y, A);
    output Y;
    input A;

    assign Y = ~A;

endmodule

module AO22x2_ASAP7_75t_R (Y, A1, A2, B1, B2);
    output Y;
    input A1;
    input A2;
    input B1;
    input B2;

    assign Y = (A1 & A2) | (B1 & B2);

endmodule

/* verilator lint_on DECLFILENAME */
