// Lane frame buffer

module cmux_frame_buffer (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        write_phase,
    input  wire        wr_en,
    input  wire        wr_bank,
    input  wire [7:0]  wr_addr,
    input  wire [63:0] wr_data,
    input  wire        rd_en,
    input  wire [7:0]  rd_addr_even,
    input  wire [7:0]  rd_addr_odd,
    output wire [63:0] rd_data_even,
    output wire [63:0] rd_data_odd
);

    wire write_even;
    wire write_odd;

    // Split the write by bank
    assign write_even = wr_en & ~wr_bank;
    assign write_odd = wr_en & wr_bank;

    // Give the pins to the write registers in the write phase, else to the remapper
    cmux_sram_256x64 u_bank_even (
        .clk         (clk),
        .test_enable (scan_en),
        .ce          (write_phase ? write_even : rd_en),
        .we          (write_phase & write_even),
        .addr        (write_phase ? wr_addr : rd_addr_even),
        .wdata       (wr_data),
        .rdata       (rd_data_even)
    );

    cmux_sram_256x64 u_bank_odd (
        .clk         (clk),
        .test_enable (scan_en),
        .ce          (write_phase ? write_odd : rd_en),
        .we          (write_phase & write_odd),
        .addr        (write_phase ? wr_addr : rd_addr_odd),
        .wdata       (wr_data),
        .rdata       (rd_data_odd)
    );

endmodule
