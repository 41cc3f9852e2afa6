// Mapping pages

module cmux_map_pages (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        rst_n,
    input  wire [7:0]  lookahead_addr,
    output wire [33:0] lookahead_entry,
    input  wire        frame_restart,
    input  wire [7:0]  next_x,
    input  wire        timer_running,
    input  wire        swap_request,
    output wire        swap_pending,
    output wire        page_valid,
    input  wire        map_wr_en,
    input  wire [7:0]  map_wr_addr,
    input  wire [33:0] map_wr_data,
    output wire        map_wr_ready,
    input  wire        map_rd_en,
    input  wire [7:0]  map_rd_addr,
    output wire [33:0] map_rd_data,
    output wire        swap_done
);

    reg         active_q;
    reg         swap_pending_q;
    reg         page_valid_q;
    reg         swap_done_q;
    reg         read_pending_q;
    reg         read_page_q;
    reg  [33:0] map_rd_data_q;

    wire        hyperframe_restart;
    wire        swap_now;
    wire        lookahead_page;
    wire        port_write;
    wire        port_enable;
    wire [7:0]  port_addr;
    wire [33:0] page0_data;
    wire [33:0] page1_data;

    // Swap before entry 0 of frame 0 is read, or at once while the timer is stopped
    assign hyperframe_restart = frame_restart & (next_x == 8'd0);
    assign swap_now = swap_pending_q & (hyperframe_restart | ~timer_running);

    // Steer the lookahead to the page that is active after this edge
    // In the swap cycle the new page already takes address 0, so its entry 0 is out in the next
    // cycle, and the old page is free for the register port as the new shadow.
    assign lookahead_page = active_q ^ swap_now;

    // Hold shadow writes while a swap is pending
    assign port_write = map_wr_en & ~swap_pending_q;
    assign port_enable = port_write | map_rd_en;
    assign port_addr = port_write ? map_wr_addr : map_rd_addr;

    cmux_sram_256x34 u_page0 (
        .clk         (clk),
        .test_enable (scan_en),
        .ce          (lookahead_page ? port_enable : 1'b1),
        .we          (lookahead_page & port_write),
        .addr        (lookahead_page ? port_addr : lookahead_addr),
        .wdata       (map_wr_data),
        .rdata       (page0_data)
    );

    cmux_sram_256x34 u_page1 (
        .clk         (clk),
        .test_enable (scan_en),
        .ce          (lookahead_page ? 1'b1 : port_enable),
        .we          (~lookahead_page & port_write),
        .addr        (lookahead_page ? lookahead_addr : port_addr),
        .wdata       (map_wr_data),
        .rdata       (page1_data)
    );

    assign lookahead_entry = active_q ? page1_data : page0_data;

    // Track the active page and the swap
    always @(posedge clk) begin
        if (!rst_n) begin
            active_q <= 1'b0;
            swap_pending_q <= 1'b0;
            page_valid_q <= 1'b0;
            swap_done_q <= 1'b0;
        end else begin
            active_q <= lookahead_page;
            swap_pending_q <= swap_request | (swap_pending_q & ~swap_now);
            page_valid_q <= page_valid_q | swap_now;
            swap_done_q <= swap_now;
        end
    end

    // Capture shadow reads from the page that served them
    always @(posedge clk) begin
        if (!rst_n) begin
            read_pending_q <= 1'b0;
            read_page_q <= 1'b0;
            map_rd_data_q <= 34'd0;
        end else begin
            read_pending_q <= map_rd_en & ~port_write;
            read_page_q <= ~lookahead_page;
            if (read_pending_q) begin
                map_rd_data_q <= read_page_q ? page1_data : page0_data;
            end
        end
    end

    assign swap_pending = swap_pending_q;
    assign page_valid = page_valid_q;
    assign map_wr_ready = ~swap_pending_q;
    assign map_rd_data = map_rd_data_q;
    assign swap_done = swap_done_q;

endmodule
