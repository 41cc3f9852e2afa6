// Remapper

module cmux_remapper (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         timer_running,
    input  wire [8:0]   frame_cycle,
    input  wire [7:0]   frame_x,
    input  wire         write_issue,
    input  wire         page_valid,
    output wire [7:0]   lookahead_addr,
    input  wire [33:0]  lookahead_entry,
    output wire         frame_restart,
    output wire [7:0]   next_x,
    output wire [7:0]   check_x,
    input  wire [5:0]   frame_ready,
    output wire [5:0]   rd_en,
    output wire [7:0]   rd_addr_even,
    output wire [7:0]   rd_addr_odd,
    input  wire [383:0] rd_data_even,
    input  wire [383:0] rd_data_odd,
    output wire         iq_valid,
    output wire [6:0]   iq_word,
    output wire [63:0]  iq_data,
    output wire         table_late,
    output wire [5:0]   lane_late
);

    integer i;
    integer j;
    integer k;

    // Timer tracking
    reg  [8:0]   cycle_expected_q;
    reg          frame_end_q;
    reg  [7:0]   check_x_q;
    reg  [7:0]   next_x_q;
    reg  [7:0]   bank_base_q;
    reg  [9:0]   due_limit_q;
    reg  [9:0]   late_limit_q;
    wire         timer_jump;
    wire         timer_steady;
    wire         frame_end;
    wire         frame_turn;

    // Lookahead and issue
    reg  [7:0]   head_addr_q;
    reg          waiting_q;
    reg          table_late_q;
    reg  [5:0]   lane_late_q;
    wire         entry_last;
    wire [2:0]   entry_lane;
    wire [10:0]  entry_source;
    wire [5:0]   entry_length;
    wire [12:0]  entry_output;
    wire [5:0]   entry_select;
    wire [7:0]   source_pair;
    wire         slot_open;
    wire         entry_due;
    wire         entry_late;
    wire         issue;
    wire         drop;
    wire         consume;
    wire         table_end;
    wire         restart;

    // Bank address stage, loaded one edge after issue
    reg  [5:0]   rd_en_q;
    reg  [7:0]   rd_addr_even_q;
    reg  [7:0]   rd_addr_odd_q;
    reg  [5:0]   address_take_q;
    reg          address_odd_first_q;
    reg  [5:0]   address_shift_q;
    reg  [5:0]   address_length_q;
    reg  [5:0]   address_place_q;
    reg  [6:0]   address_word_q;

    // Bank read stage
    reg  [5:0]   read_low_even_q;
    reg  [5:0]   read_low_odd_q;
    reg          read_ok_q;
    reg  [5:0]   read_shift_q;
    reg  [5:0]   read_length_q;
    reg  [5:0]   read_place_q;
    reg  [3:0]   read_slot_q;
    reg          read_spill_q;

    // Fetch stage
    reg  [126:0] fetch_q;
    reg          fetch_ok_q;
    reg  [5:0]   fetch_shift_q;
    reg  [5:0]   fetch_length_q;
    reg  [5:0]   fetch_place_q;
    reg  [3:0]   fetch_slot_q;
    reg          fetch_spill_q;
    reg  [63:0]  fetch_low;
    reg  [62:0]  fetch_high;

    // Field stage
    reg  [63:0]  field_q;
    reg  [5:0]   field_place_q;
    reg  [9:0]   field_low_q;
    reg  [9:0]   field_high_q;
    wire [94:0]  funnel_32;
    wire [78:0]  funnel_16;
    wire [70:0]  funnel_8;
    wire [66:0]  funnel_4;
    wire [64:0]  funnel_2;
    wire [63:0]  funnel_1;
    wire [63:0]  length_mask;
    wire [3:0]   fetch_next_slot;

    // Merge window
    reg  [63:0]  window_q [0:9];
    wire [64:0]  place_1;
    wire [66:0]  place_2;
    wire [70:0]  place_4;
    wire [78:0]  place_8;
    wire [94:0]  place_16;
    wire [126:0] place_32;
    wire [9:0]   window_clear;
    wire [9:0]   merge_low;
    wire [9:0]   merge_high;
    wire         flush;

    // Emission
    reg  [6:0]   emit_word_q;
    reg  [9:0]   emit_slot_q;
    reg  [8:0]   emit_lead_q;
    reg          iq_valid_q;
    reg  [6:0]   iq_word_q;
    reg  [9:0]   iq_slot_q;
    reg  [63:0]  iq_data_value;
    wire         emit;
    wire [6:0]   following_word;

    // Cycle before the emission cycle of each IQ word (modulo 280)
    function [8:0] emit_lead;
        input [6:0] word;
        begin
            case (word)
                7'd0: emit_lead = 9'd24;
                7'd1: emit_lead = 9'd27;
                7'd2: emit_lead = 9'd30;
                7'd3: emit_lead = 9'd33;
                7'd4: emit_lead = 9'd37;
                7'd5: emit_lead = 9'd39;
                7'd6: emit_lead = 9'd42;
                7'd7: emit_lead = 9'd46;
                7'd8: emit_lead = 9'd48;
                7'd9: emit_lead = 9'd52;
                7'd10: emit_lead = 9'd55;
                7'd11: emit_lead = 9'd58;
                7'd12: emit_lead = 9'd61;
                7'd13: emit_lead = 9'd65;
                7'd14: emit_lead = 9'd67;
                7'd15: emit_lead = 9'd70;
                7'd16: emit_lead = 9'd74;
                7'd17: emit_lead = 9'd76;
                7'd18: emit_lead = 9'd80;
                7'd19: emit_lead = 9'd83;
                7'd20: emit_lead = 9'd86;
                7'd21: emit_lead = 9'd89;
                7'd22: emit_lead = 9'd93;
                7'd23: emit_lead = 9'd95;
                7'd24: emit_lead = 9'd98;
                7'd25: emit_lead = 9'd102;
                7'd26: emit_lead = 9'd104;
                7'd27: emit_lead = 9'd108;
                7'd28: emit_lead = 9'd111;
                7'd29: emit_lead = 9'd114;
                7'd30: emit_lead = 9'd117;
                7'd31: emit_lead = 9'd121;
                7'd32: emit_lead = 9'd123;
                7'd33: emit_lead = 9'd126;
                7'd34: emit_lead = 9'd130;
                7'd35: emit_lead = 9'd132;
                7'd36: emit_lead = 9'd136;
                7'd37: emit_lead = 9'd139;
                7'd38: emit_lead = 9'd142;
                7'd39: emit_lead = 9'd145;
                7'd40: emit_lead = 9'd149;
                7'd41: emit_lead = 9'd151;
                7'd42: emit_lead = 9'd154;
                7'd43: emit_lead = 9'd158;
                7'd44: emit_lead = 9'd160;
                7'd45: emit_lead = 9'd164;
                7'd46: emit_lead = 9'd167;
                7'd47: emit_lead = 9'd170;
                7'd48: emit_lead = 9'd173;
                7'd49: emit_lead = 9'd177;
                7'd50: emit_lead = 9'd179;
                7'd51: emit_lead = 9'd182;
                7'd52: emit_lead = 9'd186;
                7'd53: emit_lead = 9'd188;
                7'd54: emit_lead = 9'd192;
                7'd55: emit_lead = 9'd195;
                7'd56: emit_lead = 9'd198;
                7'd57: emit_lead = 9'd201;
                7'd58: emit_lead = 9'd205;
                7'd59: emit_lead = 9'd207;
                7'd60: emit_lead = 9'd210;
                7'd61: emit_lead = 9'd214;
                7'd62: emit_lead = 9'd216;
                7'd63: emit_lead = 9'd220;
                7'd64: emit_lead = 9'd223;
                7'd65: emit_lead = 9'd226;
                7'd66: emit_lead = 9'd229;
                7'd67: emit_lead = 9'd233;
                7'd68: emit_lead = 9'd235;
                7'd69: emit_lead = 9'd238;
                7'd70: emit_lead = 9'd242;
                7'd71: emit_lead = 9'd244;
                7'd72: emit_lead = 9'd248;
                7'd73: emit_lead = 9'd251;
                7'd74: emit_lead = 9'd254;
                7'd75: emit_lead = 9'd257;
                7'd76: emit_lead = 9'd261;
                7'd77: emit_lead = 9'd263;
                7'd78: emit_lead = 9'd266;
                7'd79: emit_lead = 9'd270;
                7'd80: emit_lead = 9'd272;
                7'd81: emit_lead = 9'd276;
                7'd82: emit_lead = 9'd279;
                7'd83: emit_lead = 9'd2;
                7'd84: emit_lead = 9'd3;
                7'd85: emit_lead = 9'd4;
                7'd86: emit_lead = 9'd5;
                7'd87: emit_lead = 9'd6;
                7'd88: emit_lead = 9'd7;
                7'd89: emit_lead = 9'd8;
                default: emit_lead = 9'd24;
            endcase
        end
    endfunction

    // Output word modulo the window size
    function [3:0] window_slot;
        input [6:0] word;
        begin
            case (word)
                7'd0, 7'd10, 7'd20, 7'd30, 7'd40, 7'd50, 7'd60, 7'd70, 7'd80: window_slot = 4'd0;
                7'd1, 7'd11, 7'd21, 7'd31, 7'd41, 7'd51, 7'd61, 7'd71, 7'd81: window_slot = 4'd1;
                7'd2, 7'd12, 7'd22, 7'd32, 7'd42, 7'd52, 7'd62, 7'd72, 7'd82: window_slot = 4'd2;
                7'd3, 7'd13, 7'd23, 7'd33, 7'd43, 7'd53, 7'd63, 7'd73, 7'd83: window_slot = 4'd3;
                7'd4, 7'd14, 7'd24, 7'd34, 7'd44, 7'd54, 7'd64, 7'd74, 7'd84: window_slot = 4'd4;
                7'd5, 7'd15, 7'd25, 7'd35, 7'd45, 7'd55, 7'd65, 7'd75, 7'd85: window_slot = 4'd5;
                7'd6, 7'd16, 7'd26, 7'd36, 7'd46, 7'd56, 7'd66, 7'd76, 7'd86: window_slot = 4'd6;
                7'd7, 7'd17, 7'd27, 7'd37, 7'd47, 7'd57, 7'd67, 7'd77, 7'd87: window_slot = 4'd7;
                7'd8, 7'd18, 7'd28, 7'd38, 7'd48, 7'd58, 7'd68, 7'd78, 7'd88: window_slot = 4'd8;
                7'd9, 7'd19, 7'd29, 7'd39, 7'd49, 7'd59, 7'd69, 7'd79, 7'd89: window_slot = 4'd9;
                default: window_slot = 4'd0;
            endcase
        end
    endfunction

    // Follow the timer
    // The remapper predicts the next frame_cycle. A mismatch means the timer was started
    // elsewhere or realigned; the pipeline is then flushed and the lookahead waits for the next
    // frame start, because the slot counters are only set there.
    assign timer_jump = timer_running & (frame_cycle != cycle_expected_q);
    assign timer_steady = timer_running & ~timer_jump;
    assign frame_end = timer_steady & frame_end_q;
    assign flush = ~timer_steady;

    always @(posedge clk) begin
        if (!rst_n || !timer_running) begin
            cycle_expected_q <= 9'd0;
            frame_end_q <= 1'b0;
        end else begin
            cycle_expected_q <= (frame_cycle == 9'd279) ? 9'd0 : frame_cycle + 9'd1;
            frame_end_q <= (frame_cycle == 9'd278);
        end
    end

    // Register frame numbers one cycle ahead
    // check_x names the frame of the next cycle, so the frame_ready that the ingests register
    // from it belongs to the frame of the cycle that reads it.
    assign frame_turn = (frame_cycle == 9'd278) | (frame_cycle == 9'd279);

    always @(posedge clk) begin
        if (!rst_n || !timer_running) begin
            check_x_q <= 8'd0;
        end else begin
            check_x_q <= frame_turn ? frame_x + 8'd1 : frame_x;
        end
    end

    always @(posedge clk) begin
        next_x_q <= check_x_q + 8'd1;
        bank_base_q <= {check_x_q[3:0], 4'd0} - {4'd0, check_x_q[3:0]};
    end

    // Count issue slots as offset limits
    // In units of 8 output bits, due_limit is 3 (n + 1) and late_limit is 3 (n - 15) for slot n,
    // so the window compare needs no division of the output offset.
    always @(posedge clk) begin
        if (!rst_n || !timer_steady || frame_end) begin
            due_limit_q <= 10'd3;
            late_limit_q <= 10'd0;
        end else if (!write_issue) begin
            due_limit_q <= due_limit_q + 10'd3;
            if (due_limit_q >= 10'd48) begin
                late_limit_q <= late_limit_q + 10'd3;
            end
        end
    end

    // Decode the head entry
    assign entry_last = lookahead_entry[33];
    assign entry_lane = lookahead_entry[32:30];
    assign entry_source = lookahead_entry[29:19];
    assign entry_length = lookahead_entry[18:13];
    assign entry_output = lookahead_entry[12:0];
    assign entry_select = 6'd1 << entry_lane;
    assign source_pair = {4'd0, entry_source[10:7]};

    // Issue or drop the head entry
    assign slot_open = page_valid & timer_steady & ~write_issue & ~waiting_q;
    assign entry_due = entry_output[12:3] < due_limit_q;
    assign entry_late = entry_output[12:3] < late_limit_q;
    assign issue = slot_open & entry_due & ~entry_late;
    assign drop = slot_open & entry_late;
    assign consume = issue | drop;
    assign table_end = consume & entry_last;

    // Move the lookahead
    // The page address is held until the head is consumed. After the last entry, the end of the
    // frame or a timer jump it goes to entry 0 of the next frame and stays there until that frame.
    assign restart = ~timer_steady | waiting_q | frame_end | table_end;
    assign lookahead_addr = restart ? 8'd0 : (consume ? head_addr_q + 8'd1 : head_addr_q);

    always @(posedge clk) begin
        if (!rst_n) begin
            head_addr_q <= 8'd0;
            waiting_q <= 1'b0;
        end else begin
            head_addr_q <= lookahead_addr;
            waiting_q <= timer_running & (timer_jump | ((waiting_q | table_end) & ~frame_end));
        end
    end

    // Raise the alarms
    // Entries still waiting at the end of the frame are dropped with the alarm.
    always @(posedge clk) begin
        if (!rst_n) begin
            table_late_q <= 1'b0;
            lane_late_q <= 6'd0;
        end else begin
            table_late_q <= page_valid & (drop | (frame_end & ~waiting_q & ~table_end));
            lane_late_q <= {6{issue}} & entry_select & ~frame_ready;
        end
    end

    // Load the bank read
    always @(posedge clk) begin
        if (!rst_n) begin
            rd_en_q <= 6'd0;
            address_take_q <= 6'd0;
        end else begin
            rd_en_q <= {6{issue}} & entry_select;
            address_take_q <= {6{issue}} & entry_select & frame_ready;
        end
    end

    // Address the even and odd words of the field
    // The addresses hold while the page is not valid, because its words are unknown until the
    // first swap and would otherwise reach the bank pins.
    always @(posedge clk) begin
        if (!rst_n) begin
            rd_addr_even_q <= 8'd0;
            rd_addr_odd_q <= 8'd0;
        end else if (page_valid) begin
            rd_addr_even_q <= bank_base_q + source_pair + {7'd0, entry_source[6]};
            rd_addr_odd_q <= bank_base_q + source_pair;
        end
    end

    always @(posedge clk) begin
        address_odd_first_q <= entry_source[6];
        address_shift_q <= entry_source[5:0];
        address_length_q <= entry_length;
        address_place_q <= entry_output[5:0];
        address_word_q <= entry_output[12:6];
    end

    // Pick the lane and the word order for the fetch
    always @(posedge clk) begin
        if (!rst_n || flush) begin
            read_low_even_q <= 6'd0;
            read_low_odd_q <= 6'd0;
            read_ok_q <= 1'b0;
        end else begin
            read_low_even_q <= address_take_q & {6{~address_odd_first_q}};
            read_low_odd_q <= address_take_q & {6{address_odd_first_q}};
            read_ok_q <= |address_take_q;
        end
    end

    always @(posedge clk) begin
        read_shift_q <= address_shift_q;
        read_length_q <= address_length_q;
        read_place_q <= address_place_q;
        read_slot_q <= window_slot(address_word_q);
        read_spill_q <= (address_word_q != 7'd89);
    end

    // Select the lane's two words, first word of the field in the low half
    // Bit 63 of the high half is never part of a field of 64 bits or less, so it is not fetched.
    always @(*) begin
        fetch_low = 64'd0;
        fetch_high = 63'd0;
        for (i = 0; i < 6; i = i + 1) begin
            fetch_low = fetch_low | ({64{read_low_even_q[i]}} & rd_data_even[64 * i +: 64]);
            fetch_low = fetch_low | ({64{read_low_odd_q[i]}} & rd_data_odd[64 * i +: 64]);
            fetch_high = fetch_high | ({63{read_low_odd_q[i]}} & rd_data_even[64 * i +: 63]);
            fetch_high = fetch_high | ({63{read_low_even_q[i]}} & rd_data_odd[64 * i +: 63]);
        end
    end

    always @(posedge clk) begin
        fetch_q <= {fetch_high, fetch_low};
        fetch_shift_q <= read_shift_q;
        fetch_length_q <= read_length_q;
        fetch_place_q <= read_place_q;
        fetch_slot_q <= read_slot_q;
        fetch_spill_q <= read_spill_q;
    end

    always @(posedge clk) begin
        if (!rst_n || flush) begin
            fetch_ok_q <= 1'b0;
        end else begin
            fetch_ok_q <= read_ok_q;
        end
    end

    // Shift the field down by its source offset
    assign funnel_32 = fetch_shift_q[5] ? fetch_q[126:32] : fetch_q[94:0];
    assign funnel_16 = fetch_shift_q[4] ? funnel_32[94:16] : funnel_32[78:0];
    assign funnel_8 = fetch_shift_q[3] ? funnel_16[78:8] : funnel_16[70:0];
    assign funnel_4 = fetch_shift_q[2] ? funnel_8[70:4] : funnel_8[66:0];
    assign funnel_2 = fetch_shift_q[1] ? funnel_4[66:2] : funnel_4[64:0];
    assign funnel_1 = fetch_shift_q[0] ? funnel_2[64:1] : funnel_2[63:0];

    // Keep the field's length
    assign length_mask = ~(64'hFFFF_FFFF_FFFF_FFFE << fetch_length_q);

    // Decode the window words that the field reaches
    assign fetch_next_slot = (fetch_slot_q == 4'd9) ? 4'd0 : fetch_slot_q + 4'd1;

    always @(posedge clk) begin
        field_q <= funnel_1 & length_mask;
        field_place_q <= fetch_place_q;
    end

    always @(posedge clk) begin
        if (!rst_n || flush) begin
            field_low_q <= 10'd0;
            field_high_q <= 10'd0;
        end else begin
            field_low_q <= {9'd0, fetch_ok_q} << fetch_slot_q;
            field_high_q <= {9'd0, fetch_ok_q & fetch_spill_q} << fetch_next_slot;
        end
    end

    // Place the field at its output offset
    assign place_1 = field_place_q[0] ? {field_q, 1'b0} : {1'b0, field_q};
    assign place_2 = field_place_q[1] ? {place_1, 2'd0} : {2'd0, place_1};
    assign place_4 = field_place_q[2] ? {place_2, 4'd0} : {4'd0, place_2};
    assign place_8 = field_place_q[3] ? {place_4, 8'd0} : {8'd0, place_4};
    assign place_16 = field_place_q[4] ? {place_8, 16'd0} : {16'd0, place_8};
    assign place_32 = field_place_q[5] ? {place_16, 32'd0} : {32'd0, place_16};

    // Merge into the window and clear the emitted word
    // A flush also stops the merge at its own edge, so that no entry from before a timer jump
    // reaches the cleared window.
    assign window_clear = iq_slot_q | {10{flush | ~rst_n}};
    assign merge_low = field_low_q & ~{10{flush}};
    assign merge_high = field_high_q & ~{10{flush}};

    always @(posedge clk) begin
        for (j = 0; j < 10; j = j + 1) begin
            window_q[j] <= ({64{~window_clear[j]}} & window_q[j])
                | ({64{merge_low[j]}} & place_32[63:0])
                | ({64{merge_high[j]}} & {1'b0, place_32[126:64]});
        end
    end

    // Schedule the emission
    assign emit = timer_steady & (frame_cycle == emit_lead_q);
    assign following_word = (emit_word_q == 7'd89) ? 7'd0 : emit_word_q + 7'd1;

    always @(posedge clk) begin
        if (!rst_n || !timer_steady) begin
            emit_word_q <= 7'd0;
            emit_slot_q <= 10'd1;
            emit_lead_q <= emit_lead(7'd0);
            iq_valid_q <= 1'b0;
            iq_word_q <= 7'd0;
            iq_slot_q <= 10'd0;
        end else begin
            iq_valid_q <= emit;
            iq_slot_q <= {10{emit}} & emit_slot_q;
            if (emit) begin
                iq_word_q <= emit_word_q;
                emit_word_q <= following_word;
                emit_slot_q <= {emit_slot_q[8:0], emit_slot_q[9]};
                emit_lead_q <= emit_lead(following_word);
            end
        end
    end

    // Read the emitted word
    always @(*) begin
        iq_data_value = 64'd0;
        for (k = 0; k < 10; k = k + 1) begin
            iq_data_value = iq_data_value | ({64{iq_slot_q[k]}} & window_q[k]);
        end
    end

    assign frame_restart = restart;
    assign next_x = next_x_q & {8{timer_running}};
    assign check_x = check_x_q;
    assign rd_en = rd_en_q;
    assign rd_addr_even = rd_addr_even_q;
    assign rd_addr_odd = rd_addr_odd_q;
    assign iq_valid = iq_valid_q;
    assign iq_word = iq_word_q;
    assign iq_data = iq_data_value;
    assign table_late = table_late_q;
    assign lane_late = lane_late_q;

endmodule
