// Lane front end and clock-crossing FIFO

module cmux_lane #(
    parameter DEPTH = 8
) (
    input  wire        rx_clk_in,
    input  wire        scan_clk,
    input  wire        scan_mode,
    input  wire        scan_en,
    input  wire [15:0] rx_data,
    input  wire        rx_start,
    input  wire        rx_rst_n,
    input  wire        core_rst_n_raw,
    input  wire        clk,
    input  wire        rst_n,
    input  wire [1:0]  option,
    input  wire        enable,
    output wire        fifo_valid,
    output wire [63:0] fifo_data,
    output wire [15:0] fifo_tag,
    input  wire        fifo_pop,
    output wire        lane_up,
    output wire        lane_dead,
    output wire        lane_in_reset,
    output wire        overflow
);

    localparam ADDR_WIDTH = (DEPTH <= 4) ? 2 : (DEPTH <= 8) ? 3 : 4;
    localparam POINTER_WIDTH = ADDR_WIDTH + 1;
    localparam TAG_WIDTH = 15;
    localparam ENTRY_WIDTH = 64 + TAG_WIDTH;
    localparam DEAD_LIMIT = 6'd47;
    localparam ALIVE_LIMIT = 3'd3;

    // Lane clock root
    wire rx_clk;

    cmux_clock_mux u_rx_clock_mux (
        .clk_in(rx_clk_in),
        .scan_clk(scan_clk),
        .scan_mode(scan_mode),
        .clk_out(rx_clk)
    );

    // Resets of both sides
    reg  lane_dead_q;
    wire rx_reset_input_n = rx_rst_n & core_rst_n_raw & ~lane_dead_q;
    wire read_reset_input_n = rx_rst_n & core_rst_n_raw;
    wire rx_side_rst_n;
    wire monitor_rst_n;
    wire read_side_rst_n;

    cmux_reset_sync u_rx_reset_sync (
        .clk(rx_clk),
        .arst_n(rx_reset_input_n),
        .scan_mode(scan_mode),
        .rst_n(rx_side_rst_n)
    );

    // Keep the activity toggle out of the lane reset, so a dead lane can come back
    cmux_reset_sync u_monitor_reset_sync (
        .clk(rx_clk),
        .arst_n(core_rst_n_raw),
        .scan_mode(scan_mode),
        .rst_n(monitor_rst_n)
    );

    cmux_reset_sync u_read_reset_sync (
        .clk(clk),
        .arst_n(read_reset_input_n),
        .scan_mode(scan_mode),
        .rst_n(read_side_rst_n)
    );

    // DDR capture at the pins
    reg [15:0] rx_data_rise_q;
    reg        rx_start_rise_q;
    reg [15:0] rx_data_fall_q;
    reg        rx_start_fall_q;

    always @(posedge rx_clk) begin
        rx_data_rise_q <= rx_data;
        rx_start_rise_q <= rx_start;
    end

    always @(negedge rx_clk) begin
        rx_data_fall_q <= rx_data;
        rx_start_fall_q <= rx_start;
    end

    // Retime the falling half and keep the previous rising half
    reg [15:0] rise_held_q;
    reg        rise_start_held_q;
    reg [15:0] fall_held_q;
    reg        fall_start_held_q;

    always @(posedge rx_clk) begin
        rise_held_q <= rx_data_rise_q;
        rise_start_held_q <= rx_start_rise_q;
        fall_held_q <= rx_data_fall_q;
        fall_start_held_q <= rx_start_fall_q;
    end

    // Hold the lane configuration for the lane clock
    // A disable stays low until the rx side's enable, synchronised back, shows it, so even a
    // disable shorter than an rx_clk period reaches the rx side. The option moves only while both
    // sides show the lane disabled, and a core cycle ahead of the enable, so that the rx side
    // never sees the enable before the option.
    reg        enable_to_rx_q;
    reg  [1:0] option_to_rx_q;
    wire       enable_rx_core;
    wire       rx_disabled = ~enable_to_rx_q & ~enable_rx_core;

    always @(posedge clk) begin
        if (!rst_n) begin
            enable_to_rx_q <= 1'b0;
            option_to_rx_q <= 2'd0;
        end else begin
            if (rx_disabled) begin
                option_to_rx_q <= option;
            end
            enable_to_rx_q <= enable & (enable_to_rx_q | (rx_disabled & (option_to_rx_q == option)));
        end
    end

    // Bring option and enable over to the lane clock, and the enable back
    wire [2:0] config_rx;

    cmux_sync #(
        .WIDTH(3)
    ) u_config_sync (
        .clk(rx_clk),
        .d({enable_to_rx_q, option_to_rx_q}),
        .q(config_rx)
    );

    cmux_sync u_enable_back_sync (
        .clk(clk),
        .d(config_rx[2]),
        .q(enable_rx_core)
    );

    wire       enable_rx = config_rx[2];
    wire [1:0] option_rx = config_rx[1:0];
    wire       option7 = option_rx[1];
    wire       option5 = ~option_rx[1] & option_rx[0];
    wire       option3 = ~option_rx[1] & ~option_rx[0];

    // Hyperframe sync
    reg       synced_q;
    reg       falling_q;
    reg [5:0] word_count_q;
    reg [7:0] frame_x_q;
    reg       pending_q;

    // Align to the later of two starts one edge apart, and drop a word whose second half
    // carries a start, so that the frame it would end is never complete.
    wire       rx_active = rx_side_rst_n & enable_rx;
    wire       start_seen = rise_start_held_q | fall_start_held_q;
    wire       falling = start_seen ? fall_start_held_q : falling_q;
    wire       cut = falling & rx_start_rise_q;
    wire       word_valid = rx_active & (synced_q | start_seen) & ~cut;
    wire [5:0] word_index = start_seen ? 6'd0 : word_count_q;
    wire [7:0] frame_x = start_seen ? 8'd0 : frame_x_q;

    // Align the 32-bit word to the half that began the frame
    wire [31:0] word = falling ? {rx_data_rise_q, fall_held_q} : {fall_held_q, rise_held_q};

    // Place the word in the frame
    wire [4:0] pair_index = word_index[5:1];
    wire       first_word = word_index == 6'd0;
    wire       odd_word = word_index[0];
    wire       frame_end = option7 ? (word_index == 6'd63) : option5 ? (word_index == 6'd31) : (word_index == 6'd15);
    wire       low_half = option3 ? (odd_word | first_word) : ~odd_word;
    wire       high_half = option3 ? (~odd_word | frame_end) : odd_word;
    wire       zero_high = option3 & (first_word | frame_end);
    wire       control_word = option7 ? (word_index[5:2] == 4'd0) : option5 ? (word_index[5:1] == 5'd0) : first_word;
    wire [4:0] last_pair = option7 ? 5'd31 : option5 ? 5'd15 : 5'd7;
    wire [4:0] iq_offset = option7 ? 5'd2 : option5 ? 5'd1 : 5'd0;
    wire [4:0] entry_index = control_word ? pair_index : pair_index - iq_offset;
    wire       last_entry = pair_index == last_pair;

    wire [TAG_WIDTH-1:0] write_tag = {control_word, last_entry, entry_index, frame_x};
    wire [31:0]          high_word = zero_high ? 32'd0 : word;

    always @(posedge rx_clk) begin
        if (!rx_active) begin
            synced_q <= 1'b0;
            falling_q <= 1'b0;
            word_count_q <= 6'd0;
            frame_x_q <= 8'd0;
        end else if (word_valid) begin
            synced_q <= 1'b1;
            falling_q <= falling;
            word_count_q <= frame_end ? 6'd0 : word_index + 6'd1;
            frame_x_q <= frame_end ? frame_x + 8'd1 : frame_x;
        end
    end

    // Write side of the FIFO
    reg  [POINTER_WIDTH-1:0] write_binary_q;
    reg  [POINTER_WIDTH-1:0] write_gray_q;
    reg                      overflow_toggle_q;
    reg  [POINTER_WIDTH-1:0] read_gray_q;
    wire [POINTER_WIDTH-1:0] read_gray_rx;

    cmux_sync #(
        .WIDTH(POINTER_WIDTH)
    ) u_read_pointer_sync (
        .clk(rx_clk),
        .d(read_gray_q),
        .q(read_gray_rx)
    );

    wire                     full = write_gray_q == {~read_gray_rx[POINTER_WIDTH-1:POINTER_WIDTH-2], read_gray_rx[POINTER_WIDTH-3:0]};
    wire                     write_low = word_valid & low_half & ~full;
    wire                     write_high = word_valid & high_half & (low_half ? ~full : pending_q);
    wire                     entry_lost = word_valid & low_half & full;
    wire [POINTER_WIDTH-1:0] write_binary_next = write_binary_q + 1'b1;
    wire [ADDR_WIDTH-1:0]    write_addr = write_binary_q[ADDR_WIDTH-1:0];

    // Drop an entry whose low half found the FIFO full
    always @(posedge rx_clk) begin
        if (!rx_active) begin
            pending_q <= 1'b0;
        end else begin
            pending_q <= write_low & ~high_half;
        end
    end

    always @(posedge rx_clk) begin
        if (!rx_side_rst_n) begin
            write_binary_q <= {POINTER_WIDTH{1'b0}};
            write_gray_q <= {POINTER_WIDTH{1'b0}};
            overflow_toggle_q <= 1'b0;
        end else begin
            if (write_high) begin
                write_binary_q <= write_binary_next;
                write_gray_q <= write_binary_next ^ (write_binary_next >> 1);
            end
            if (entry_lost) begin
                overflow_toggle_q <= ~overflow_toggle_q;
            end
        end
    end

    // Storage, one gated clock per half entry
    reg  [DEPTH-1:0]       read_select_q;
    wire [ENTRY_WIDTH-1:0] entry_word [0:DEPTH-1];

    genvar i;
    generate
        for (i = 0; i < DEPTH; i = i + 1) begin : g_entry
            localparam [ADDR_WIDTH-1:0] ENTRY = i;

            wire low_clk;
            wire high_clk;
            wire selected = write_addr == ENTRY;

            reg [31:0]          low_q;
            reg [TAG_WIDTH-1:0] tag_q;
            reg [31:0]          high_q;

            cmux_clock_gate u_low_gate (
                .clk(rx_clk),
                .enable(write_low & selected),
                .test_enable(scan_en),
                .gated_clk(low_clk)
            );

            cmux_clock_gate u_high_gate (
                .clk(rx_clk),
                .enable(write_high & selected),
                .test_enable(scan_en),
                .gated_clk(high_clk)
            );

            always @(posedge low_clk) begin
                low_q <= word;
                tag_q <= write_tag;
            end

            always @(posedge high_clk) begin
                high_q <= high_word;
            end

            assign entry_word[i] = {tag_q, high_q, low_q};
        end
    endgenerate

    // Read side
    reg  [POINTER_WIDTH-1:0] read_binary_q;
    reg                      read_valid_q;
    reg                      read_active_q;
    wire [POINTER_WIDTH-1:0] write_gray_core;
    wire                     rx_released;

    cmux_sync #(
        .WIDTH(POINTER_WIDTH)
    ) u_write_pointer_sync (
        .clk(clk),
        .d(write_gray_q),
        .q(write_gray_core)
    );

    cmux_sync u_release_sync (
        .clk(clk),
        .d(rx_side_rst_n),
        .q(rx_released)
    );

    always @(posedge clk) begin
        read_active_q <= rst_n & read_side_rst_n & rx_released & ~lane_dead_q;
    end

    // Compute both next heads early and pick one with the pop
    wire                     pop = fifo_pop & read_valid_q;
    wire [POINTER_WIDTH-1:0] read_binary_next = read_binary_q + 1'b1;
    wire [POINTER_WIDTH-1:0] read_gray_next = read_binary_next ^ (read_binary_next >> 1);
    wire                     stay_valid = read_gray_q != write_gray_core;
    wire                     next_valid = read_gray_next != write_gray_core;
    wire                     valid_d = read_active_q & (pop ? next_valid : stay_valid);

    reg [DEPTH-1:0] select_stay;
    reg [DEPTH-1:0] select_next;
    integer k;

    always @(*) begin
        for (k = 0; k < DEPTH; k = k + 1) begin
            select_stay[k] = read_binary_q[ADDR_WIDTH-1:0] == k[ADDR_WIDTH-1:0];
            select_next[k] = read_binary_next[ADDR_WIDTH-1:0] == k[ADDR_WIDTH-1:0];
        end
    end

    always @(posedge clk) begin
        if (!read_active_q) begin
            read_binary_q <= {POINTER_WIDTH{1'b0}};
            read_gray_q <= {POINTER_WIDTH{1'b0}};
            read_valid_q <= 1'b0;
            read_select_q <= {DEPTH{1'b0}};
        end else begin
            if (pop) begin
                read_binary_q <= read_binary_next;
                read_gray_q <= read_gray_next;
            end
            read_valid_q <= valid_d;
            read_select_q <= valid_d ? (pop ? select_next : select_stay) : {DEPTH{1'b0}};
        end
    end

    // Select the head, zero while empty
    reg [ENTRY_WIDTH-1:0] head_word;

    always @(*) begin
        head_word = {ENTRY_WIDTH{1'b0}};
        for (k = 0; k < DEPTH; k = k + 1) begin
            head_word = head_word | ({ENTRY_WIDTH{read_select_q[k]}} & entry_word[k]);
        end
    end

    assign fifo_valid = read_valid_q;
    assign fifo_data = head_word[63:0];
    assign fifo_tag = {head_word[ENTRY_WIDTH-1:ENTRY_WIDTH-7], 1'b0, head_word[71:64]};

    // Activity monitor
    reg        activity_toggle_q;
    wire       activity_core;
    reg        activity_seen_q;
    reg  [5:0] quiet_count_q;
    reg  [2:0] alive_count_q;

    always @(posedge rx_clk) begin
        if (!monitor_rst_n) begin
            activity_toggle_q <= 1'b0;
        end else begin
            activity_toggle_q <= ~activity_toggle_q;
        end
    end

    cmux_sync u_activity_sync (
        .clk(clk),
        .d(activity_toggle_q),
        .q(activity_core)
    );

    wire activity_change = activity_core ^ activity_seen_q;

    // Start dead and come alive on four toggles in a row
    always @(posedge clk) begin
        activity_seen_q <= activity_core;
        if (!rst_n) begin
            quiet_count_q <= 6'd0;
            alive_count_q <= 3'd0;
            lane_dead_q <= 1'b1;
        end else if (activity_change) begin
            quiet_count_q <= 6'd0;
            if (lane_dead_q) begin
                if (alive_count_q == ALIVE_LIMIT) begin
                    alive_count_q <= 3'd0;
                    lane_dead_q <= 1'b0;
                end else begin
                    alive_count_q <= alive_count_q + 3'd1;
                end
            end
        end else if (quiet_count_q == DEAD_LIMIT) begin
            alive_count_q <= 3'd0;
            lane_dead_q <= 1'b1;
        end else begin
            quiet_count_q <= quiet_count_q + 6'd1;
        end
    end

    // Overflow events seen in the core
    wire overflow_core;
    reg  overflow_seen_q;
    reg  overflow_q;

    cmux_sync u_overflow_sync (
        .clk(clk),
        .d(overflow_toggle_q),
        .q(overflow_core)
    );

    always @(posedge clk) begin
        overflow_seen_q <= overflow_core;
        overflow_q <= read_active_q & (overflow_core ^ overflow_seen_q);
    end

    assign lane_up = read_active_q & enable;
    assign lane_dead = lane_dead_q;
    assign lane_in_reset = ~read_active_q;
    assign overflow = overflow_q;

endmodule
