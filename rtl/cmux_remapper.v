// Remapper

module cmux_remapper (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         timer_running,
    input  wire [8:0]   frame_cycle,
    input  wire [7:0]   frame_x,
    input  wire         write_issue,
    input  wire         page_valid,
    input  wire [11:0]  lane_option,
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
    output wire         even_write,
    output wire [6:0]   even_index,
    output wire         even_buffer,
    output wire [63:0]  even_data,
    output wire         odd_write,
    output wire [6:0]   odd_index,
    output wire         odd_buffer,
    output wire [63:0]  odd_data,
    output wire         table_error,
    output wire [5:0]   lane_late
);

    integer i;

    // Timer tracking
    reg  [8:0]   cycle_expected_q;
    reg          frame_end_q;
    reg  [7:0]   check_x_q;
    reg  [7:0]   next_x_q;
    reg  [7:0]   bank_base_q;
    wire         timer_jump;
    wire         timer_steady;
    wire         frame_end;
    wire         frame_turn;
    wire         flush;

    // Lookahead and issue
    reg  [7:0]   head_addr_q;
    reg  [7:0]   head_next_q;
    reg          waiting_q;
    reg          table_error_q;
    reg  [5:0]   lane_late_q;
    reg  [5:0]   lane_overrun;
    reg  [12:0]  previous_last_q;
    reg          written_q;
    wire         entry_last;
    wire [2:0]   entry_lane;
    wire [10:0]  entry_source;
    wire [5:0]   entry_length;
    wire [12:0]  entry_output;
    wire [5:0]   entry_select;
    wire         entry_first;
    wire [11:0]  source_last;
    wire         past_option_3;
    wire         past_option_5;
    wire         past_option_7;
    wire         entry_out_of_order;
    wire         entry_caught;
    wire [5:0]   entry_read;
    wire [7:0]   source_pair;
    wire         issue;
    wire         table_end;
    wire         restart;

    // Bank address stage, loaded one edge after issue
    reg  [5:0]   rd_en_q;
    reg  [7:0]   rd_addr_even_q;
    reg  [7:0]   rd_addr_odd_q;
    reg  [5:0]   address_take_q;
    reg          address_live_q;
    reg          address_odd_first_q;
    reg  [5:0]   address_shift_q;
    reg  [5:0]   address_length_q;
    reg  [5:0]   address_place_q;
    reg  [6:0]   address_word_q;
    reg          address_first_q;
    reg          address_buffer_q;
    reg          address_quiet_q;
    wire         address_spill;

    // Bank read stage
    reg  [5:0]   read_low_even_q;
    reg  [5:0]   read_low_odd_q;
    reg          read_live_q;
    reg  [5:0]   read_shift_q;
    reg  [5:0]   read_length_q;
    reg  [5:0]   read_place_q;
    reg  [6:0]   read_word_q;
    reg          read_first_q;
    reg          read_buffer_q;
    reg          read_quiet_q;
    reg          read_spill_q;

    // Fetch stage
    reg  [126:0] fetch_q;
    reg          fetch_live_q;
    reg  [5:0]   fetch_shift_q;
    reg  [5:0]   fetch_length_q;
    reg  [5:0]   fetch_place_q;
    reg  [6:0]   fetch_word_q;
    reg          fetch_first_q;
    reg          fetch_buffer_q;
    reg          fetch_quiet_q;
    reg          fetch_spill_q;
    reg  [63:0]  fetch_low;
    reg  [62:0]  fetch_high;

    // Field stage
    reg  [63:0]  field_q;
    reg          field_live_q;
    reg  [5:0]   field_place_q;
    reg  [6:0]   field_word_q;
    reg          field_first_q;
    reg          field_buffer_q;
    reg          field_quiet_q;
    reg          field_spill_q;
    wire [94:0]  funnel_32;
    wire [78:0]  funnel_16;
    wire [70:0]  funnel_8;
    wire [66:0]  funnel_4;
    wire [64:0]  funnel_2;
    wire [63:0]  funnel_1;
    wire [63:0]  length_mask;

    // Merge register, one even and one odd word
    reg  [63:0]  even_q;
    reg  [5:0]   even_pair_q;
    reg          even_buffer_q;
    reg          even_valid_q;
    reg          even_write_q;
    reg  [63:0]  odd_q;
    reg  [5:0]   odd_pair_q;
    reg          odd_buffer_q;
    reg          odd_valid_q;
    reg          odd_write_q;
    wire [64:0]  place_1;
    wire [66:0]  place_2;
    wire [70:0]  place_4;
    wire [78:0]  place_8;
    wire [94:0]  place_16;
    wire [126:0] place_32;
    wire [63:0]  place_low;
    wire [63:0]  place_high;
    wire         landing;
    wire         field_odd;
    wire [5:0]   field_even_pair;
    wire [5:0]   field_odd_pair;
    wire         touch_even;
    wire         touch_odd;
    wire         keep_even;
    wire         keep_odd;
    wire [63:0]  merged_even;
    wire [63:0]  merged_odd;
    wire         frame_opens;

    // Follow the timer
    // The remapper predicts the next frame_cycle. A mismatch means the timer was started
    // elsewhere or realigned; the pipeline is then flushed and the lookahead waits for the next
    // frame start, so that entry i always issues in slot i.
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

    // Decode the head entry
    assign entry_last = lookahead_entry[33];
    assign entry_lane = lookahead_entry[32:30];
    assign entry_source = lookahead_entry[29:19];
    assign entry_length = lookahead_entry[18:13];
    assign entry_output = lookahead_entry[12:0];
    assign entry_select = 6'd1 << entry_lane;
    assign entry_first = (head_addr_q == 8'd0);
    assign source_pair = {4'd0, entry_source[10:7]};

    // Check the source field against each lane's option
    assign source_last = {1'b0, entry_source} + {6'd0, entry_length};
    assign past_option_3 = (source_last >= 12'd480);
    assign past_option_5 = (source_last >= 12'd960);
    assign past_option_7 = (source_last >= 12'd1920);

    always @(*) begin
        for (i = 0; i < 6; i = i + 1) begin
            case (lane_option[2 * i +: 2])
                2'd0: lane_overrun[i] = past_option_3;
                2'd1: lane_overrun[i] = past_option_5;
                default: lane_overrun[i] = past_option_7;
            endcase
        end
    end

    // Check the output offset against the last bit written in the frame
    // A shadow entry rewritten out of order can overlap the one above it. Such an entry reads no
    // bank and writes no word, so two lanes are never ORed into the same bits. A caught entry
    // writes nothing, so it leaves the last bit as it was.
    assign entry_out_of_order = ~entry_first & written_q & (entry_output <= previous_last_q);
    assign entry_caught = entry_out_of_order | (|(entry_select & lane_overrun));
    assign entry_read = entry_select & ~lane_overrun & {6{~entry_out_of_order}};

    always @(posedge clk) begin
        if (issue) begin
            if (!entry_caught) begin
                previous_last_q <= entry_output + {7'd0, entry_length};
            end
            written_q <= ~entry_caught | (written_q & ~entry_first);
        end
    end

    // Issue the head entry in every issue slot
    // Entry 239 issues in cycle 279, so the frame end also closes a table without last.
    assign issue = page_valid & timer_steady & ~write_issue & ~waiting_q;
    assign table_end = issue & entry_last;

    // Move the lookahead
    // The page address is held until the head issues. After the last entry, the end of the
    // frame or a timer jump it goes to entry 0 of the next frame and stays there until that frame.
    // The following address is kept in a register of its own, so that no carry chain sits between
    // the timer compare and the page address pins.
    assign restart = ~timer_steady | waiting_q | frame_end | table_end;
    assign lookahead_addr = restart ? 8'd0 : (issue ? head_next_q : head_addr_q);

    always @(posedge clk) begin
        if (!rst_n) begin
            head_addr_q <= 8'd0;
            head_next_q <= 8'd1;
            waiting_q <= 1'b0;
        end else begin
            head_addr_q <= lookahead_addr;
            head_next_q <= restart ? 8'd1 : (issue ? head_next_q + 8'd1 : head_next_q);
            waiting_q <= timer_running & (timer_jump | ((waiting_q | table_end) & ~frame_end));
        end
    end

    // Raise the alarms
    always @(posedge clk) begin
        if (!rst_n) begin
            table_error_q <= 1'b0;
            lane_late_q <= 6'd0;
        end else begin
            table_error_q <= issue & entry_caught;
            lane_late_q <= {6{issue}} & entry_select & ~frame_ready;
        end
    end

    // Load the bank read
    // A caught entry keeps its slot but reads no bank and writes no word.
    always @(posedge clk) begin
        if (!rst_n) begin
            rd_en_q <= 6'd0;
            address_take_q <= 6'd0;
            address_live_q <= 1'b0;
        end else begin
            rd_en_q <= {6{issue}} & entry_read;
            address_take_q <= {6{issue}} & entry_read & frame_ready;
            address_live_q <= issue;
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
        address_first_q <= entry_first;
        address_buffer_q <= frame_x[0];
        address_quiet_q <= entry_caught;
    end

    // Pick the lane and the word order for the fetch
    assign address_spill = ({1'b0, address_place_q} + {1'b0, address_length_q}) > 7'd63;

    always @(posedge clk) begin
        if (!rst_n || flush) begin
            read_low_even_q <= 6'd0;
            read_low_odd_q <= 6'd0;
            read_live_q <= 1'b0;
        end else begin
            read_low_even_q <= address_take_q & {6{~address_odd_first_q}};
            read_low_odd_q <= address_take_q & {6{address_odd_first_q}};
            read_live_q <= address_live_q;
        end
    end

    always @(posedge clk) begin
        read_shift_q <= address_shift_q;
        read_length_q <= address_length_q;
        read_place_q <= address_place_q;
        read_word_q <= address_word_q;
        read_first_q <= address_first_q;
        read_buffer_q <= address_buffer_q;
        read_quiet_q <= address_quiet_q;
        read_spill_q <= address_spill;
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
        fetch_word_q <= read_word_q;
        fetch_first_q <= read_first_q;
        fetch_buffer_q <= read_buffer_q;
        fetch_quiet_q <= read_quiet_q;
        fetch_spill_q <= read_spill_q;
    end

    always @(posedge clk) begin
        if (!rst_n || flush) begin
            fetch_live_q <= 1'b0;
        end else begin
            fetch_live_q <= read_live_q;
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

    always @(posedge clk) begin
        field_q <= funnel_1 & length_mask;
        field_place_q <= fetch_place_q;
        field_word_q <= fetch_word_q;
        field_first_q <= fetch_first_q;
        field_buffer_q <= fetch_buffer_q;
        field_quiet_q <= fetch_quiet_q;
        field_spill_q <= fetch_spill_q;
    end

    always @(posedge clk) begin
        if (!rst_n || flush) begin
            field_live_q <= 1'b0;
        end else begin
            field_live_q <= fetch_live_q;
        end
    end

    // Place the field at its output offset
    assign place_1 = field_place_q[0] ? {field_q, 1'b0} : {1'b0, field_q};
    assign place_2 = field_place_q[1] ? {place_1, 2'd0} : {2'd0, place_1};
    assign place_4 = field_place_q[2] ? {place_2, 4'd0} : {4'd0, place_2};
    assign place_8 = field_place_q[3] ? {place_4, 8'd0} : {8'd0, place_4};
    assign place_16 = field_place_q[4] ? {place_8, 16'd0} : {16'd0, place_8};
    assign place_32 = field_place_q[5] ? {place_16, 32'd0} : {32'd0, place_16};
    assign place_low = place_32[63:0];
    assign place_high = {1'b0, place_32[126:64]};

    // Find the words that the field touches
    // The field starts in word a and spills into word a + 1, so the odd word is always pair
    // a / 2 and the even word is pair a / 2 or the next one.
    // A flush also stops the landing at its own edge, so that no entry from before a timer jump
    // reaches the buffers.
    assign landing = field_live_q & ~flush;
    assign field_odd = field_word_q[0];
    assign field_odd_pair = field_word_q[6:1];
    assign field_even_pair = field_word_q[6:1] + {5'd0, field_odd};
    assign touch_even = landing & ~field_quiet_q & (~field_odd | field_spill_q);
    assign touch_odd = landing & ~field_quiet_q & (field_odd | field_spill_q);

    // Merge into the open words of the frame
    // The first entry of a frame starts both words afresh. It also closes the word that it does
    // not touch, because a frame that touches no word of one parity would otherwise leave that
    // word open for a later frame in the same buffer.
    assign frame_opens = landing & field_first_q;
    assign keep_even = even_valid_q & ~field_first_q & (even_pair_q == field_even_pair);
    assign keep_odd = odd_valid_q & ~field_first_q & (odd_pair_q == field_odd_pair);
    assign merged_even = ({64{keep_even}} & even_q) | (field_odd ? place_high : place_low);
    assign merged_odd = ({64{keep_odd}} & odd_q) | (field_odd ? place_low : place_high);

    always @(posedge clk) begin
        if (touch_even) begin
            even_q <= merged_even;
            even_pair_q <= field_even_pair;
            even_buffer_q <= field_buffer_q;
        end
        if (touch_odd) begin
            odd_q <= merged_odd;
            odd_pair_q <= field_odd_pair;
            odd_buffer_q <= field_buffer_q;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            even_valid_q <= 1'b0;
            odd_valid_q <= 1'b0;
            even_write_q <= 1'b0;
            odd_write_q <= 1'b0;
        end else begin
            even_valid_q <= touch_even | (even_valid_q & ~frame_opens);
            odd_valid_q <= touch_odd | (odd_valid_q & ~frame_opens);
            even_write_q <= touch_even;
            odd_write_q <= touch_odd;
        end
    end

    assign frame_restart = restart;
    assign next_x = next_x_q & {8{timer_running}};
    assign check_x = check_x_q;
    assign rd_en = rd_en_q;
    assign rd_addr_even = rd_addr_even_q;
    assign rd_addr_odd = rd_addr_odd_q;
    assign even_write = even_write_q;
    assign even_index = {even_pair_q, 1'b0};
    assign even_buffer = even_buffer_q;
    assign even_data = even_q;
    assign odd_write = odd_write_q;
    assign odd_index = {odd_pair_q, 1'b1};
    assign odd_buffer = odd_buffer_q;
    assign odd_data = odd_q;
    assign table_error = table_error_q;
    assign lane_late = lane_late_q;

endmodule
