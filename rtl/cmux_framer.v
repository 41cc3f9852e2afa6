// Output framer

module cmux_framer (
    input  wire         clk,
    input  wire         scan_en,
    input  wire         rst_n,
    input  wire         strobe,
    input  wire         align_strobe,
    input  wire         realign_request,
    output reg          timer_running,
    output reg  [8:0]   frame_cycle,
    output reg  [7:0]   frame_x,
    output reg  [7:0]   frame_z,
    output reg          write_issue,
    output reg          write_phase,
    output reg  [11:0]  bfn,
    output reg          align_armed,
    output reg          align_loaded,
    output reg          realign_pending,
    output reg          strobe_moved,
    input  wire         cm_wr_en,
    input  wire [7:0]   cm_wr_addr,
    input  wire [127:0] cm_wr_data,
    input  wire         master_up,
    input  wire         iq_valid,
    input  wire [6:0]   iq_word,
    input  wire [63:0]  iq_data,
    output reg          fifo_wr_en,
    output reg  [64:0]  fifo_wr_data,
    input  wire         fifo_wr_ready
);

    reg           strobe_window;
    reg  [1:0]    arm_hold;
    reg  [2:0]    phase;
    reg           fresh;
    reg           silent;
    reg           emitting;
    reg  [6:0]    next_word;
    reg           cm_read;
    reg           cm_capture;
    reg           cm_valid;
    reg           cm_hit;
    reg  [255:0]  cm_written;
    reg  [127:0]  master_word;
    reg  [7:0]    cw_byte;
    reg           cw_hyperframe_frame;
    wire [127:0]  cm_rdata;

    // Classify the strobe
    // A strobe one cycle either side of the expected cycle counts as on time, because the
    // toggle synchroniser can resolve the same tx edge in either of two core cycles.
    // Only a strobe that the tx side claimed is taken for alignment, so the timer and the tx
    // frame counter align to the same strobe. Any other strobe is checked as usual.
    wire strobe_taken = align_strobe & (~timer_running | realign_pending);
    wire timer_load = align_strobe & (~timer_running | (realign_pending & ~strobe_window));
    wire strobe_off = strobe & timer_running & ~strobe_taken & ~strobe_window;
    wire pending_next = (realign_pending & ~strobe_taken) | realign_request;

    // Decode frame boundaries
    wire last_cycle = (frame_cycle == 9'd279);
    wire last_frame = (frame_x == 8'd255);
    wire last_hyperframe = (frame_z == 8'd149);
    wire frame_end = timer_running & last_cycle;
    wire hyperframe_end = frame_end & last_frame;
    wire radio_frame_end = hyperframe_end & last_hyperframe;
    wire window_next = timer_load | (timer_running & last_hyperframe & last_frame & (frame_cycle >= 9'd277));

    // Count cycles, basic frames, hyperframes and radio frames
    always @(posedge clk) begin
        if (!rst_n) begin
            timer_running <= 1'b0;
            frame_cycle <= 9'd0;
            frame_x <= 8'd0;
            frame_z <= 8'd0;
            bfn <= 12'd0;
        end else if (timer_load) begin
            timer_running <= 1'b1;
            frame_cycle <= 9'd0;
            frame_x <= 8'd0;
            frame_z <= 8'd0;
            bfn <= 12'd0;
        end else if (timer_running) begin
            frame_cycle <= last_cycle ? 9'd0 : frame_cycle + 9'd1;
            if (frame_end)
                frame_x <= frame_x + 8'd1;
            if (hyperframe_end)
                frame_z <= last_hyperframe ? 8'd0 : frame_z + 8'd1;
            if (radio_frame_end)
                bfn <= bfn + 12'd1;
        end
    end

    // Run the write phase from reset release, restart it with the timer
    wire [2:0] phase_next = (timer_load || phase == 3'd6) ? 3'd0 : phase + 3'd1;

    always @(posedge clk) begin
        if (!rst_n) begin
            phase <= 3'd0;
            write_issue <= 1'b0;
            write_phase <= 1'b0;
        end else begin
            phase <= phase_next;
            write_issue <= (phase_next == 3'd4);
            write_phase <= (phase_next == 3'd5);
        end
    end

    // Track alignment requests and strobe alarms
    // The arm stays down for four cycles after every take, longer than a tx cycle, so the tx
    // side sees it fall even when a request arms it again at once. align_loaded tells the tx
    // side whether the take reloaded the timer, and holds until the next take.
    always @(posedge clk) begin
        if (!rst_n) begin
            strobe_window <= 1'b0;
            realign_pending <= 1'b0;
            align_armed <= 1'b1;
            align_loaded <= 1'b1;
            arm_hold <= 2'd0;
            strobe_moved <= 1'b0;
        end else begin
            strobe_window <= window_next;
            realign_pending <= pending_next;
            align_armed <= (~(timer_running | timer_load) | pending_next) & ~strobe_taken & (arm_hold == 2'd0);
            if (strobe_taken)
                align_loaded <= timer_load;
            arm_hold <= strobe_taken ? 2'd3 : arm_hold - {1'b0, arm_hold != 2'd0};
            strobe_moved <= strobe_off;
        end
    end

    // Mark C&M entries written since reset while the master lane is up
    always @(posedge clk) begin
        if (!rst_n || !master_up)
            cm_written <= 256'd0;
        else if (write_phase && cm_wr_en)
            cm_written[cm_wr_addr] <= 1'b1;
    end

    // Share the C&M buffer pins between ingest writes and one read a frame
    // The read is driven in cycle 2, never a write phase, and its data is captured at the
    // end of cycle 3 because the macro output is unknown after an edge without ce.
    wire         cm_ce = write_phase ? cm_wr_en : cm_read;
    wire         cm_we = write_phase & cm_wr_en;
    wire [7:0]   cm_addr = write_phase ? cm_wr_addr : frame_x;

    cmux_sram_256x128 u_cm_buffer (
        .clk         (clk),
        .test_enable (scan_en),
        .ce          (cm_ce),
        .we          (cm_we),
        .addr        (cm_addr),
        .wdata       (cm_wr_data),
        .rdata       (cm_rdata)
    );

    // Look up the written mark a cycle before the read
    // No C&M write lands in cycle 1, so the mark taken then, cleared with the master lane, is
    // the one that cycle 2 would see.
    always @(posedge clk) begin
        if (!rst_n) begin
            cm_read <= 1'b0;
            cm_capture <= 1'b0;
            cm_hit <= 1'b0;
            cm_valid <= 1'b0;
        end else begin
            cm_read <= timer_running & ~timer_load & (frame_cycle == 9'd1);
            cm_capture <= cm_read;
            cm_hit <= cm_written[frame_x] & master_up;
            if (cm_read)
                cm_valid <= cm_hit;
        end
    end

    always @(posedge clk) begin
        if (cm_capture)
            master_word <= cm_valid ? cm_rdata : 128'd0;
    end

    // Keep frame N's sync byte and hyperframe flag for its control word in frame N + 1
    // Option 10 is 64B/66B coded, so the hyperframe sync byte is 50h and not K28.5.
    wire [7:0] sync_byte = (frame_x == 8'd0)   ? 8'h50 :
                           (frame_x == 8'd64)  ? frame_z :
                           (frame_x == 8'd128) ? bfn[7:0] :
                           (frame_x == 8'd192) ? {4'd0, bfn[11:8]} :
                           master_word[7:0];

    always @(posedge clk) begin
        if (frame_end)
            cw_byte <= sync_byte;
    end

    always @(posedge clk) begin
        if (!rst_n)
            cw_hyperframe_frame <= 1'b0;
        else if (frame_end)
            cw_hyperframe_frame <= (frame_x == 8'd0);
    end

    // Build the control word of the previous frame
    // Words 0 to 5 go out in cycles 0, 2, 5, 8, 11 and 14. The master word of frame N is
    // replaced at the end of cycle 3 of frame N + 1, after words 0 and 1 have used it.
    wire cycle_zero = timer_running & (frame_cycle == 9'd0);
    wire cycle_two = timer_running & (frame_cycle == 9'd2);
    wire cw_slot = cycle_zero | cycle_two |
                   (timer_running & ((frame_cycle == 9'd5) | (frame_cycle == 9'd8) |
                   (frame_cycle == 9'd11) | (frame_cycle == 9'd14)));
    wire [63:0] cw_data = cycle_zero ? {master_word[63:8], cw_byte} :
                          cycle_two ? master_word[127:64] :
                          64'd0;
    wire cw_hyperframe = cycle_zero & cw_hyperframe_frame;

    // Decide which word goes to the FIFO
    // A stream starts only at control word 0 of a frame with X = 0, sent in cycle 0 of the
    // frame with X = 1, after a whole hyperframe of timer run and 280 cycles without writes,
    // so the tx side finds the FIFO drained.
    // An IQ word out of order ends the stream, which the tx side then sees as an underflow.
    wire stream_start = cw_hyperframe & ~fresh & silent & ~emitting;
    wire iq_expected = iq_valid & ~cw_slot & (iq_word == next_word);
    wire order_fault = emitting & ((cw_slot & (next_word != 7'd0)) | (iq_valid & ~iq_expected));
    wire stream_on = fifo_wr_ready & (emitting | stream_start) & ~order_fault;
    wire cw_write = stream_on & cw_slot;
    wire iq_write = stream_on & iq_expected;
    wire word_write = cw_write | iq_write;

    always @(posedge clk) begin
        if (!rst_n) begin
            fresh <= 1'b1;
            silent <= 1'b1;
            emitting <= 1'b0;
            next_word <= 7'd0;
        end else begin
            fresh <= timer_load | (fresh & ~hyperframe_end);
            silent <= (silent | cycle_zero) & ~word_write;
            emitting <= stream_on & ~timer_load;
            if (!stream_on)
                next_word <= 7'd0;
            else if (iq_write)
                next_word <= (next_word == 7'd89) ? 7'd0 : next_word + 7'd1;
        end
    end

    // Register the FIFO write
    always @(posedge clk) begin
        if (!rst_n)
            fifo_wr_en <= 1'b0;
        else
            fifo_wr_en <= word_write;
    end

    always @(posedge clk) begin
        fifo_wr_data <= cw_slot ? {cw_hyperframe, cw_data} : {1'b0, iq_data};
    end

endmodule
