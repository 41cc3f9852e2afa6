// Output FIFO and tx stage

module cmux_tx_fifo (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        core_rst_n_raw,
    input  wire        tx_clk_in,
    input  wire        scan_clk,
    input  wire        scan_mode,
    input  wire        scan_en,
    input  wire        tx_rst_n,
    input  wire        tx_frame_strobe,
    input  wire        wr_en,
    input  wire [64:0] wr_data,
    output reg         wr_ready,
    input  wire        align_armed,
    input  wire        align_loaded,
    output reg         strobe,
    output wire        align_strobe,
    output reg         tx_running,
    output reg         fifo_error,
    output reg  [63:0] tx_data,
    output reg         tx_start
);

    // First read of a hyperframe, in tx cycles after the tx counter's hyperframe start
    // Count 0 is the tx cycle after the strobe edge, and the timer's cycle 0 follows 3 to 5
    // core cycles later. The framer stores word k of frame N at core cycle 280 + W(k) + 2 of
    // frame N, with W(k) = floor(35k / 12), and tx sees a stored word two tx edges later,
    // three after a late synchroniser. The tightest words are those with W(k) = 35k / 12,
    // control word 0 among them. It is stored by 98.4 tx cycles after its frame's count 0
    // and seen by count 101, and is read at READ_START. At 102 that word has one tx cycle to
    // spare, and the FIFO holds at most 7 words.
    // The start falls in tx frame 1 of the hyperframe, at count 6.
    localparam [7:0] READ_START = 8'd102;
    localparam [6:0] START_COUNT = READ_START[6:0] - 7'd96;

    wire       tx_clk;
    wire       tx_side_rst_n;
    wire       write_side_rst_n;
    wire       fifo_arst_n = tx_rst_n & core_rst_n_raw;
    wire       write_rst_n = rst_n & write_side_rst_n;

    wire [4:0] wr_gray_tx;
    wire [4:0] rd_gray_core;
    wire       tx_up_core;
    wire       core_up_tx;
    wire       core_live_tx;
    wire       align_tx;
    wire       strobe_toggle_core;
    wire       underflow_toggle_core;
    wire       running_core;

    reg        core_up;
    reg  [4:0] wr_bin;
    reg  [4:0] wr_gray;
    reg        strobe_seen;
    reg        claimed_core;
    reg        underflow_seen;
    reg  [6:0] unread;

    reg        strobe_pin;
    reg        strobe_pin_last;
    reg        strobe_toggle;
    reg        strobe_claimed;
    reg        underflow_toggle;
    reg        claimed;
    reg        claim_stale;
    reg  [6:0] claim_count;
    reg  [7:0] claim_x;
    reg  [6:0] tx_count;
    reg  [7:0] tx_x;
    reg        align_last;
    reg  [1:0] tx_wait;
    reg        reading;
    reg        skip;
    reg  [4:0] rd_bin;
    reg  [4:0] rd_gray;
    reg  [64:0] head;

    reg  [64:0] entry0;
    reg  [64:0] entry1;
    reg  [64:0] entry2;
    reg  [64:0] entry3;
    reg  [64:0] entry4;
    reg  [64:0] entry5;
    reg  [64:0] entry6;
    reg  [64:0] entry7;
    reg  [64:0] entry8;
    reg  [64:0] entry9;
    reg  [64:0] entry10;
    reg  [64:0] entry11;
    reg  [64:0] entry12;
    reg  [64:0] entry13;
    reg  [64:0] entry14;
    reg  [64:0] entry15;
    wire [15:0] entry_clk;

    // Select the tx clock and synchronise the resets
    // Both sides take the same raw reset, so either pin resets the whole FIFO.
    cmux_clock_mux u_tx_clock_mux (
        .clk_in    (tx_clk_in),
        .scan_clk  (scan_clk),
        .scan_mode (scan_mode),
        .clk_out   (tx_clk)
    );

    cmux_reset_sync u_tx_reset_sync (
        .clk       (tx_clk),
        .arst_n    (fifo_arst_n),
        .scan_mode (scan_mode),
        .rst_n     (tx_side_rst_n)
    );

    cmux_reset_sync u_write_reset_sync (
        .clk       (clk),
        .arst_n    (fifo_arst_n),
        .scan_mode (scan_mode),
        .rst_n     (write_side_rst_n)
    );

    // Cross from tx to core
    cmux_sync #(.WIDTH(5)) u_rd_ptr_sync (
        .clk (clk),
        .d   (rd_gray),
        .q   (rd_gray_core)
    );

    cmux_sync #(.WIDTH(1)) u_tx_up_sync (
        .clk (clk),
        .d   (tx_side_rst_n),
        .q   (tx_up_core)
    );

    cmux_sync #(.WIDTH(1)) u_strobe_sync (
        .clk (clk),
        .d   (strobe_toggle),
        .q   (strobe_toggle_core)
    );

    cmux_sync #(.WIDTH(1)) u_underflow_sync (
        .clk (clk),
        .d   (underflow_toggle),
        .q   (underflow_toggle_core)
    );

    cmux_sync #(.WIDTH(1)) u_running_sync (
        .clk (clk),
        .d   (reading),
        .q   (running_core)
    );

    // Cross from core to tx
    cmux_sync #(.WIDTH(5)) u_wr_ptr_sync (
        .clk (tx_clk),
        .d   (wr_gray),
        .q   (wr_gray_tx)
    );

    cmux_sync #(.WIDTH(1)) u_core_up_sync (
        .clk (tx_clk),
        .d   (core_up),
        .q   (core_up_tx)
    );

    cmux_sync #(.WIDTH(1)) u_core_live_sync (
        .clk (tx_clk),
        .d   (rst_n),
        .q   (core_live_tx)
    );

    cmux_sync #(.WIDTH(1)) u_align_sync (
        .clk (tx_clk),
        .d   (align_armed),
        .q   (align_tx)
    );

    // Write into the FIFO
    wire        full = (wr_gray == {~rd_gray_core[4:3], rd_gray_core[2:0]});
    wire        accept = wr_en & wr_ready & ~full;
    wire        overflow = wr_en & wr_ready & full;
    wire [4:0]  wr_bin_next = wr_bin + {4'd0, accept};
    wire [15:0] entry_write = {15'd0, accept} << wr_bin[3:0];

    // Compare toggles only while tx is seen out of reset
    // A reset clears the tx toggles at least one tx cycle before the tx side leaves reset,
    // and the raw pins put the core side into reset at once, so the clearing never shows as
    // an edge. A strobe in the first tx cycle after the release is still seen.
    wire        strobe_edge_core = tx_up_core & (strobe_toggle_core ^ strobe_seen);
    wire        underflow_core = tx_up_core & (underflow_toggle_core ^ underflow_seen);

    // Restart the stream on overflow or after 96 unread writes
    // Every other stop begins in the core, so these two cover a tx side that stopped alone.
    wire        never_read = (unread == 7'd96);
    wire        restart = overflow | never_read;

    // Pass on the claim flag with the strobe
    // strobe_claimed changes only at a strobe edge, with the toggle, so it is stable when the
    // synchronised toggle shows that edge.
    assign align_strobe = strobe & claimed_core;

    always @(posedge clk) begin
        strobe_seen <= strobe_toggle_core;
        underflow_seen <= underflow_toggle_core;
    end

    always @(posedge clk) begin
        if (!write_rst_n) begin
            core_up <= 1'b0;
            wr_ready <= 1'b0;
            wr_bin <= 5'd0;
            wr_gray <= 5'd0;
            unread <= 7'd0;
            strobe <= 1'b0;
            claimed_core <= 1'b0;
            tx_running <= 1'b0;
            fifo_error <= 1'b0;
        end else begin
            core_up <= 1'b1;
            wr_ready <= core_up & tx_up_core & ~restart;
            wr_bin <= wr_bin_next;
            wr_gray <= wr_bin_next ^ {1'b0, wr_bin_next[4:1]};
            if (tx_running || restart)
                unread <= 7'd0;
            else if (accept)
                unread <= unread + 7'd1;
            strobe <= strobe_edge_core;
            if (strobe_edge_core)
                claimed_core <= strobe_claimed;
            tx_running <= running_core;
            fifo_error <= overflow | underflow_core;
        end
    end

    // Store words behind per-entry clock gates
    cmux_clock_gate u_entry0_gate (.clk(clk), .enable(entry_write[0]), .test_enable(scan_en), .gated_clk(entry_clk[0]));
    cmux_clock_gate u_entry1_gate (.clk(clk), .enable(entry_write[1]), .test_enable(scan_en), .gated_clk(entry_clk[1]));
    cmux_clock_gate u_entry2_gate (.clk(clk), .enable(entry_write[2]), .test_enable(scan_en), .gated_clk(entry_clk[2]));
    cmux_clock_gate u_entry3_gate (.clk(clk), .enable(entry_write[3]), .test_enable(scan_en), .gated_clk(entry_clk[3]));
    cmux_clock_gate u_entry4_gate (.clk(clk), .enable(entry_write[4]), .test_enable(scan_en), .gated_clk(entry_clk[4]));
    cmux_clock_gate u_entry5_gate (.clk(clk), .enable(entry_write[5]), .test_enable(scan_en), .gated_clk(entry_clk[5]));
    cmux_clock_gate u_entry6_gate (.clk(clk), .enable(entry_write[6]), .test_enable(scan_en), .gated_clk(entry_clk[6]));
    cmux_clock_gate u_entry7_gate (.clk(clk), .enable(entry_write[7]), .test_enable(scan_en), .gated_clk(entry_clk[7]));
    cmux_clock_gate u_entry8_gate (.clk(clk), .enable(entry_write[8]), .test_enable(scan_en), .gated_clk(entry_clk[8]));
    cmux_clock_gate u_entry9_gate (.clk(clk), .enable(entry_write[9]), .test_enable(scan_en), .gated_clk(entry_clk[9]));
    cmux_clock_gate u_entry10_gate (.clk(clk), .enable(entry_write[10]), .test_enable(scan_en), .gated_clk(entry_clk[10]));
    cmux_clock_gate u_entry11_gate (.clk(clk), .enable(entry_write[11]), .test_enable(scan_en), .gated_clk(entry_clk[11]));
    cmux_clock_gate u_entry12_gate (.clk(clk), .enable(entry_write[12]), .test_enable(scan_en), .gated_clk(entry_clk[12]));
    cmux_clock_gate u_entry13_gate (.clk(clk), .enable(entry_write[13]), .test_enable(scan_en), .gated_clk(entry_clk[13]));
    cmux_clock_gate u_entry14_gate (.clk(clk), .enable(entry_write[14]), .test_enable(scan_en), .gated_clk(entry_clk[14]));
    cmux_clock_gate u_entry15_gate (.clk(clk), .enable(entry_write[15]), .test_enable(scan_en), .gated_clk(entry_clk[15]));

    always @(posedge entry_clk[0])
        entry0 <= wr_data;

    always @(posedge entry_clk[1])
        entry1 <= wr_data;

    always @(posedge entry_clk[2])
        entry2 <= wr_data;

    always @(posedge entry_clk[3])
        entry3 <= wr_data;

    always @(posedge entry_clk[4])
        entry4 <= wr_data;

    always @(posedge entry_clk[5])
        entry5 <= wr_data;

    always @(posedge entry_clk[6])
        entry6 <= wr_data;

    always @(posedge entry_clk[7])
        entry7 <= wr_data;

    always @(posedge entry_clk[8])
        entry8 <= wr_data;

    always @(posedge entry_clk[9])
        entry9 <= wr_data;

    always @(posedge entry_clk[10])
        entry10 <= wr_data;

    always @(posedge entry_clk[11])
        entry11 <= wr_data;

    always @(posedge entry_clk[12])
        entry12 <= wr_data;

    always @(posedge entry_clk[13])
        entry13 <= wr_data;

    always @(posedge entry_clk[14])
        entry14 <= wr_data;

    always @(posedge entry_clk[15])
        entry15 <= wr_data;

    // Select the head word for tx
    always @(*) begin
        case (rd_bin[3:0])
            4'd0: head = entry0;
            4'd1: head = entry1;
            4'd2: head = entry2;
            4'd3: head = entry3;
            4'd4: head = entry4;
            4'd5: head = entry5;
            4'd6: head = entry6;
            4'd7: head = entry7;
            4'd8: head = entry8;
            4'd9: head = entry9;
            4'd10: head = entry10;
            4'd11: head = entry11;
            4'd12: head = entry12;
            4'd13: head = entry13;
            4'd14: head = entry14;
            default: head = entry15;
        endcase
    end

    // Capture the strobe pin and find its rising edge
    // These two flops take no reset so that a strobe already high at reset release is not
    // taken for an edge.
    wire strobe_edge = strobe_pin & ~strobe_pin_last;

    always @(posedge tx_clk) begin
        strobe_pin <= tx_frame_strobe;
        strobe_pin_last <= strobe_pin;
    end

    // Claim the aligning strobe
    // The first strobe edge seen while the core is armed is claimed, and no other until the arm
    // falls, so the timer and the tx frame counter take the same strobe however closely more
    // strobes follow. The core aligns only to a claimed strobe.
    // A tx reset can clear the toggle of a claimed strobe before the core sees it. Such a claim
    // is dropped in the second tx cycle after the release if the arm is still up, because by
    // then the synchronised arm shows every strobe that the core took before the reset.
    wire strobe_live = strobe_edge & tx_side_rst_n;
    wire claim = strobe_live & align_tx & ~claimed;
    wire claim_lost = claim_stale & (tx_wait == 2'd2) & align_tx;
    wire claimed_next = claim | (claimed & align_tx & ~claim_lost);

    // Count tx cycles since the claimed strobe and in the aligned frame
    // The aligned counter copies the claim count when the core drops align_armed, that is
    // when the core has taken the claimed strobe.
    // The counters clear only while a core reset holds the tx side too, so the read start
    // keeps its phase across a tx reset alone, and a strobe in the first tx cycle after a
    // core reset is counted from its own edge.
    wire       claim_frame_end = (claim_count == 7'd95);
    wire [6:0] claim_count_next = (claim || claim_frame_end) ? 7'd0 : claim_count + 7'd1;
    wire [7:0] claim_x_next = claim ? 8'd0 : claim_x + {7'd0, claim_frame_end};
    wire       tx_frame_end = (tx_count == 7'd95);
    wire [6:0] tx_count_step = tx_frame_end ? 7'd0 : tx_count + 7'd1;
    wire [7:0] tx_x_step = tx_x + {7'd0, tx_frame_end};
    wire       align_fall = align_last & ~align_tx;
    wire       hyperframe_end = tx_frame_end & (tx_x == 8'd255);
    wire       counter_clear = ~core_live_tx & ~tx_side_rst_n;

    always @(posedge tx_clk) begin
        if (counter_clear) begin
            claim_count <= 7'd0;
            claim_x <= 8'd0;
            tx_count <= 7'd0;
            tx_x <= 8'd0;
            align_last <= 1'b1;
        end else begin
            claim_count <= claim_count_next;
            claim_x <= claim_x_next;
            tx_count <= align_fall ? claim_count_next : tx_count_step;
            tx_x <= align_fall ? claim_x_next : tx_x_step;
            align_last <= align_tx;
        end
    end

    // Hold the claim until the arm falls
    always @(posedge tx_clk) begin
        if (counter_clear) begin
            claimed <= 1'b0;
            claim_stale <= 1'b0;
        end else begin
            claimed <= claimed_next;
            claim_stale <= claimed_next & (claim_stale | ~tx_side_rst_n);
        end
    end

    // Stop reading at a counter load that reloaded the timer
    // The framer writes nothing after a timer load. align_loaded is set at the take and held
    // until the next one, so it is stable when the arm fall has crossed.
    wire reload = align_fall & align_loaded;

    // Wait out the synchronisers after a tx reset
    // For three tx cycles after the release the synchronisers may still show the core
    // side as it was before the reset.
    wire core_ready_tx = core_up_tx & (tx_wait == 2'd0);

    // Read, start at READ_START of a hyperframe, or drain
    // Outside the start window, counts 0 to START_COUNT of tx frame 1, a stopped tx side
    // discards one word a cycle, so words of a stopped stream never reach tx_data and the
    // pointer crossing to the core still moves one Gray step at a time.
    wire empty = (rd_gray == wr_gray_tx);
    wire start_frame = (tx_x == 8'd1);
    wire start_window = start_frame & (tx_count <= START_COUNT) & ~skip;
    wire read_start = ~reading & ~skip & core_ready_tx & start_frame & (tx_count == START_COUNT) & ~empty & head[64];
    wire take = (reading | read_start) & ~empty & ~reload;
    wire discard = ~reading & core_ready_tx & ~empty & ~start_window;
    wire underflow = reading & empty;
    wire [4:0] rd_bin_next = rd_bin + {4'd0, take | discard};

    always @(posedge tx_clk) begin
        if (!tx_side_rst_n) begin
            tx_wait <= 2'd3;
            reading <= 1'b0;
            skip <= 1'b0;
            rd_bin <= 5'd0;
            rd_gray <= 5'd0;
            strobe_toggle <= 1'b0;
            strobe_claimed <= 1'b0;
            underflow_toggle <= 1'b0;
            tx_data <= 64'd0;
            tx_start <= 1'b0;
        end else begin
            if (tx_wait != 2'd0)
                tx_wait <= tx_wait - 2'd1;
            reading <= take;
            skip <= reload | underflow | (skip & ~hyperframe_end);
            rd_bin <= rd_bin_next;
            rd_gray <= rd_bin_next ^ {1'b0, rd_bin_next[4:1]};
            if (strobe_edge) begin
                strobe_toggle <= ~strobe_toggle;
                strobe_claimed <= claim;
            end
            if (underflow)
                underflow_toggle <= ~underflow_toggle;
            tx_data <= take ? head[63:0] : 64'd0;
            tx_start <= take & head[64];
        end
    end

endmodule
