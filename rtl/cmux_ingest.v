// Lane ingest into the frame buffer

module cmux_ingest (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         write_issue,
    input  wire         write_phase,
    input  wire [7:0]   frame_x,
    input  wire         timer_running,
    input  wire [3:0]   delay,
    input  wire         is_master,
    input  wire         lane_up,
    input  wire         fifo_valid,
    input  wire [63:0]  fifo_data,
    input  wire [15:0]  fifo_tag,
    output wire         fifo_pop,
    output wire         wr_en,
    output wire         wr_bank,
    output wire [7:0]   wr_addr,
    output wire [63:0]  wr_data,
    output wire         cm_wr_en,
    output wire [7:0]   cm_wr_addr,
    output wire [127:0] cm_wr_data,
    input  wire [7:0]   check_x,
    output wire         frame_ready,
    output wire [7:0]   arrival_lead,
    output wire [7:0]   last_x,
    output wire         lead_alarm
);

    localparam [7:0] LEAD_LIMIT = 8'd14;

    // Pop only an entry that was at the head a cycle earlier, so the tag decode starts from a flop
    reg [14:0] head_tag_q;
    reg        head_ready_q;
    reg        wr_en_q;
    reg        cm_wr_en_q;

    wire write_pending = wr_en_q | cm_wr_en_q;

    assign fifo_pop = write_issue & head_ready_q & fifo_valid & ~write_pending;

    always @(posedge clk) begin
        head_tag_q <= {fifo_tag[15:9], fifo_tag[7:0]};
        if (!rst_n) begin
            head_ready_q <= 1'b0;
        end else begin
            head_ready_q <= fifo_valid & ~fifo_pop;
        end
    end

    // Leave the spare tag bit unread
    wire unused_tag_spare = fifo_tag[8];

    // Decode the popped entry
    wire       head_control = head_tag_q[14];
    wire       head_last = head_tag_q[13];
    wire [4:0] head_index = head_tag_q[12:8];
    wire [7:0] head_x = head_tag_q[7:0];
    wire [3:0] head_slot = head_x[3:0];

    wire accept = fifo_pop & lane_up;
    wire accept_iq = accept & ~head_control;
    wire accept_first_cw = accept & head_control & (head_index == 5'd0);
    wire accept_second_cw = accept & head_control & (head_index == 5'd1);

    // Follow the entries of one frame in order
    reg       track_ok_q;
    reg [7:0] track_x_q;
    reg [4:0] expect_q;

    wire in_sequence = track_ok_q & (head_x == track_x_q) & (head_index == expect_q);

    always @(posedge clk) begin
        if (!rst_n || !lane_up) begin
            track_ok_q <= 1'b0;
            track_x_q <= 8'd0;
            expect_q <= 5'd0;
        end else if (accept_first_cw) begin
            track_ok_q <= 1'b1;
            track_x_q <= head_x;
            expect_q <= 5'd0;
        end else if (accept_second_cw) begin
            track_ok_q <= track_ok_q & (head_x == track_x_q);
        end else if (accept_iq) begin
            track_ok_q <= in_sequence;
            expect_q <= head_index + 5'd1;
        end
    end

    // Bank write registers
    reg        wr_bank_q;
    reg [7:0]  wr_addr_q;
    reg [63:0] wr_data_q;
    reg [7:0]  wr_x_q;
    reg        wr_completes_q;

    wire [7:0] slot_base = {head_slot, 4'd0} - {4'd0, head_slot};
    wire [7:0] bank_addr = slot_base + {4'd0, head_index[4:1]};

    always @(posedge clk) begin
        if (!rst_n) begin
            wr_en_q <= 1'b0;
        end else if (accept_iq) begin
            wr_en_q <= 1'b1;
        end else if (write_phase) begin
            wr_en_q <= 1'b0;
        end
    end

    // Follow the head while idle, so the registers hold no unknown after reset
    always @(posedge clk) begin
        if (!wr_en_q) begin
            wr_bank_q <= head_index[0];
            wr_addr_q <= bank_addr;
            wr_x_q <= head_x;
            wr_completes_q <= accept_iq & head_last & in_sequence;
        end
    end

    // Hold the data for either write, because it also carries the upper control word half
    always @(posedge clk) begin
        if (!write_pending) begin
            wr_data_q <= fifo_data;
        end
    end

    // Control word into the C&M buffer
    reg         cm_part_q;
    reg         cm_upper_q;
    reg [7:0]   cm_addr_q;
    reg [63:0]  cm_low_q;

    wire cm_idle = ~cm_part_q & ~cm_wr_en_q;
    wire cm_match = cm_part_q & (head_x == cm_addr_q);
    wire cm_finish = cm_match & (accept_second_cw | (accept_iq & (head_index == 5'd0)));

    always @(posedge clk) begin
        if (!rst_n) begin
            cm_part_q <= 1'b0;
            cm_upper_q <= 1'b0;
            cm_wr_en_q <= 1'b0;
        end else begin
            if (!lane_up) begin
                cm_part_q <= 1'b0;
            end else if (accept) begin
                cm_part_q <= accept_first_cw & is_master;
            end
            if (cm_finish) begin
                cm_wr_en_q <= 1'b1;
                cm_upper_q <= accept_second_cw;
            end else if (write_phase) begin
                cm_wr_en_q <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (cm_idle || accept_first_cw) begin
            cm_addr_q <= head_x;
            cm_low_q <= fifo_data;
        end
    end

    // Slot state, cleared when a frame starts writing the slot
    reg [15:0] slot_complete_q;
    reg [63:0] slot_upper_q;

    wire       complete = write_phase & wr_en_q & wr_completes_q & lane_up;
    wire [3:0] complete_slot = wr_x_q[3:0];

    always @(posedge clk) begin
        if (!rst_n || !lane_up) begin
            slot_complete_q <= 16'd0;
        end else begin
            if (accept) begin
                slot_complete_q[head_slot] <= 1'b0;
            end
            if (complete) begin
                slot_complete_q[complete_slot] <= 1'b1;
            end
        end
    end

    // Decode the slot by compare, because a part select with a variable base came out of the
    // flattened netlist with a negative index that the simulator read as unknown.
    integer slot;

    always @(posedge clk) begin
        for (slot = 0; slot < 16; slot = slot + 1) begin
            if (complete && complete_slot == slot) begin
                slot_upper_q[4 * slot +: 4] <= wr_x_q[7:4];
            end
        end
    end

    // Check the frame the remapper is issuing for
    reg        frame_ready_q;
    wire [3:0] check_slot = check_x[3:0];
    wire [3:0] check_upper = slot_upper_q[4 * check_slot +: 4];

    always @(posedge clk) begin
        if (!rst_n) begin
            frame_ready_q <= 1'b0;
        end else begin
            frame_ready_q <= lane_up & slot_complete_q[check_slot] & (check_upper == check_x[7:4]);
        end
    end

    // Measure the lead of each completed frame
    reg  [7:0] arrival_lead_q;
    reg  [7:0] last_x_q;
    reg        lead_alarm_q;
    wire [7:0] lead = wr_x_q - frame_x;
    wire       lead_wrong = (lead < {4'd0, delay}) | (lead > LEAD_LIMIT);

    always @(posedge clk) begin
        if (!rst_n) begin
            arrival_lead_q <= 8'd0;
            last_x_q <= 8'd0;
            lead_alarm_q <= 1'b0;
        end else begin
            lead_alarm_q <= complete & timer_running & lead_wrong;
            if (complete) begin
                arrival_lead_q <= lead;
                last_x_q <= wr_x_q;
            end
        end
    end

    assign wr_en = wr_en_q;
    assign wr_bank = wr_bank_q;
    assign wr_addr = wr_addr_q;
    assign wr_data = wr_data_q;
    assign cm_wr_en = cm_wr_en_q;
    assign cm_wr_addr = cm_addr_q;
    assign cm_wr_data = {wr_data_q & {64{cm_upper_q}}, cm_low_q};
    assign frame_ready = frame_ready_q;
    assign arrival_lead = arrival_lead_q;
    assign last_x = last_x_q;
    assign lead_alarm = lead_alarm_q;

endmodule
