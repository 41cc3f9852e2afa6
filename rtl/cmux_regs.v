// Register port and control registers

module cmux_regs (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        reg_req,
    input  wire        reg_write,
    input  wire [11:0] reg_addr,
    input  wire [31:0] reg_wdata,
    output reg         reg_ack,
    output reg  [31:0] reg_rdata,
    output reg  [2:0]  master_lane,
    output reg  [11:0] lane_option,
    output reg  [5:0]  lane_enable,
    output reg  [23:0] lane_delay,
    output reg         swap_request,
    output reg         realign_request,
    output reg         map_wr_en,
    output wire [7:0]  map_wr_addr,
    output wire [33:0] map_wr_data,
    input  wire        map_wr_ready,
    output reg         map_rd_en,
    output wire [7:0]  map_rd_addr,
    input  wire [33:0] map_rd_data,
    input  wire        timer_running,
    input  wire        page_valid,
    input  wire        swap_pending,
    input  wire        realign_pending,
    input  wire        tx_running,
    input  wire [7:0]  frame_x,
    input  wire [7:0]  frame_z,
    input  wire [11:0] bfn,
    input  wire [5:0]  lane_up,
    input  wire [5:0]  lane_dead,
    input  wire [5:0]  lane_in_reset,
    input  wire [47:0] lane_lead,
    input  wire [47:0] lane_last_x,
    input  wire [5:0]  lane_events,
    input  wire [5:0]  lane_lead_alarm,
    input  wire [5:0]  lane_overflow,
    input  wire [8:0]  frame_cycle,
    input  wire        table_error,
    input  wire        strobe_moved,
    input  wire        fifo_error,
    output wire [5:0]  lane_alarm
);

    localparam [31:0] ID_VALUE = 32'h434D0001;

    localparam [3:0] STATE_IDLE      = 4'd0;
    localparam [3:0] STATE_DECODE    = 4'd1;
    localparam [3:0] STATE_REGISTER  = 4'd2;
    localparam [3:0] STATE_MAP_WAIT  = 4'd3;
    localparam [3:0] STATE_MAP_READ  = 4'd4;
    localparam [3:0] STATE_MAP_WRITE = 4'd5;
    localparam [3:0] STATE_ACK       = 4'd6;
    localparam [3:0] STATE_CAPTURE   = 4'd7;
    localparam [3:0] STATE_HOLD      = 4'd8;

    integer i;

    reg  [3:0]  state;
    reg  [1:0]  read_count;

    reg  [11:0] addr_q;
    reg         write_q;
    reg  [31:0] wdata_q;

    reg         sel_id;
    reg         sel_control;
    reg         sel_status;
    reg         sel_swap;
    reg         sel_alarm;
    reg         sel_entry_high;
    reg         sel_frame;
    reg  [5:0]  sel_lane_config;
    reg  [5:0]  sel_lane_status;

    reg  [1:0]  entry_high;
    reg  [5:0]  lane_sticky;
    reg         table_error_sticky;
    reg         strobe_moved_sticky;
    reg         fifo_error_sticky;

    reg  [47:0] error_count;
    reg  [5:0]  error_counted;

    reg  [31:0] read_value;
    reg  [7:0]  map_rd_addr_q;

    wire        req_sync;
    wire        capture;
    wire        map_access;
    wire        register_write;
    wire [5:0]  lane_select;
    wire        alarm_write;
    wire [5:0]  lane_held;
    wire [33:0] entry;
    wire [2:0]  entry_lane;
    wire [13:0] entry_output_last;
    wire [11:0] entry_source_last;
    wire [13:0] previous_last;
    reg  [1:0]  entry_option;
    wire        entry_index_free;
    wire        entry_output_fits;
    wire        entry_source_fits;
    wire        entry_follows;
    reg         entry_fits_q;
    wire        entry_accepted;
    wire        entry_check;

    // Synchronise the request
    cmux_sync u_req_sync (
        .clk (clk),
        .d   (reg_req),
        .q   (req_sync)
    );

    // Capture address and data a cycle after the request is seen
    // The pins reach only these flops. They load at least three core periods after reg_req
    // reaches its synchroniser, one period more than the bound on the bus inside the block.
    assign capture = (state == STATE_CAPTURE);

    always @(posedge clk) begin
        if (capture) begin
            addr_q <= reg_addr;
            write_q <= reg_write;
            wdata_q <= reg_wdata;
        end
    end

    // Decode the address one cycle ahead of the access
    assign map_access = (addr_q[11:8] == 4'h1);
    assign lane_select = 6'd1 << addr_q[2:0];

    always @(posedge clk) begin
        sel_id <= (addr_q == 12'h000);
        sel_control <= (addr_q == 12'h001);
        sel_status <= (addr_q == 12'h002);
        sel_swap <= (addr_q == 12'h003);
        sel_alarm <= (addr_q == 12'h004);
        sel_entry_high <= (addr_q == 12'h005);
        sel_frame <= (addr_q == 12'h006);
        sel_lane_config <= {6{addr_q[11:3] == 9'h002}} & lane_select;
        sel_lane_status <= {6{addr_q[11:3] == 9'h003}} & lane_select;
    end

    // Select the read value
    always @* begin
        read_value = 32'd0;
        read_value = read_value | ({32{sel_id}} & ID_VALUE);
        read_value = read_value | ({32{sel_control}} & {23'd0, realign_pending, 5'd0, master_lane});
        read_value = read_value | ({32{sel_status}} & {27'd0, tx_running, realign_pending, swap_pending, page_valid, timer_running});
        read_value = read_value | ({32{sel_swap}} & {31'd0, swap_pending});
        read_value = read_value | ({32{sel_alarm}} & {21'd0, fifo_error_sticky, strobe_moved_sticky, table_error_sticky, 2'd0, lane_sticky});
        read_value = read_value | ({32{sel_entry_high}} & {30'd0, entry_high});
        read_value = read_value | ({32{sel_frame}} & {4'd0, bfn, frame_z, frame_x});
        for (i = 0; i < 6; i = i + 1) begin
            read_value = read_value | ({32{sel_lane_config[i]}} & {20'd0, lane_delay[4*i +: 4], 3'd0, lane_enable[i], 2'd0, lane_option[2*i +: 2]});
            read_value = read_value | ({32{sel_lane_status[i]}} & {error_count[8*i +: 8], lane_last_x[8*i +: 8], lane_lead[8*i +: 8], 5'd0, lane_in_reset[i], lane_dead[i], lane_up[i]});
        end
    end

    // Sequence the access
    // A request that is still high when reset ends is served once after the reset, because
    // the requester has seen no acknowledge for it.
    always @(posedge clk) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
            reg_ack <= 1'b0;
            reg_rdata <= 32'd0;
            map_wr_en <= 1'b0;
            map_rd_en <= 1'b0;
            read_count <= 2'd0;
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (req_sync) begin
                        state <= STATE_CAPTURE;
                    end
                end
                STATE_CAPTURE: begin
                    state <= STATE_DECODE;
                end
                STATE_DECODE: begin
                    if (map_access & write_q) begin
                        state <= STATE_MAP_WAIT;
                    end else if (map_access) begin
                        state <= STATE_MAP_READ;
                        map_rd_en <= 1'b1;
                        read_count <= 2'd0;
                    end else begin
                        state <= STATE_REGISTER;
                    end
                end
                STATE_REGISTER: begin
                    state <= STATE_HOLD;
                    read_count <= 2'd0;
                    reg_rdata <= write_q ? 32'd0 : read_value;
                end
                STATE_MAP_WAIT: begin
                    // Read entry k - 1 and write only after ready was seen high, so that the check
                    // and the write meet the same shadow page. Ready cannot fall meanwhile because
                    // only this unit requests swaps.
                    if (map_wr_ready) begin
                        state <= STATE_MAP_READ;
                        map_rd_en <= 1'b1;
                        read_count <= 2'd0;
                    end
                end
                STATE_MAP_READ: begin
                    // Hold the read enable until the data, two cycles on, is taken
                    read_count <= read_count + 2'd1;
                    if (read_count == 2'd2) begin
                        map_rd_en <= 1'b0;
                        if (write_q) begin
                            state <= STATE_MAP_WRITE;
                            map_wr_en <= entry_accepted;
                        end else begin
                            state <= STATE_HOLD;
                            read_count <= 2'd0;
                            reg_rdata <= map_rd_data[31:0];
                        end
                    end
                end
                STATE_MAP_WRITE: begin
                    state <= STATE_HOLD;
                    read_count <= 2'd0;
                    reg_rdata <= 32'd0;
                    map_wr_en <= 1'b0;
                end
                STATE_HOLD: begin
                    // Raise reg_ack two periods after reg_rdata, its bound on the port
                    read_count <= read_count + 2'd1;
                    if (read_count == 2'd1) begin
                        state <= STATE_ACK;
                        reg_ack <= 1'b1;
                    end
                end
                STATE_ACK: begin
                    if (!req_sync) begin
                        state <= STATE_IDLE;
                        reg_ack <= 1'b0;
                    end
                end
                default: begin
                    state <= STATE_IDLE;
                    reg_ack <= 1'b0;
                end
            endcase
        end
    end

    // Drive the shadow page from the captured access
    // A write reads entry k - 1 first, for the check below. The read address is registered
    // from the captured access, which holds for the whole access.
    always @(posedge clk) begin
        map_rd_addr_q <= addr_q[7:0] - {7'd0, write_q};
    end

    assign map_wr_addr = addr_q[7:0];
    assign map_wr_data = entry;
    assign map_rd_addr = map_rd_addr_q;

    // Check the entry against the table rules
    // The rules on the entry alone are registered early, since the entry holds for the whole
    // access. The last rule compares with entry k - 1 as the shadow page holds it.
    assign entry = {entry_high, wdata_q};
    assign entry_lane = entry[32:30];
    assign entry_output_last = {1'b0, entry[12:0]} + {8'd0, entry[18:13]};
    assign entry_source_last = {1'b0, entry[29:19]} + {6'd0, entry[18:13]};
    assign previous_last = {1'b0, map_rd_data[12:0]} + {8'd0, map_rd_data[18:13]};

    always @* begin
        case (entry_lane)
            3'd0: entry_option = lane_option[1:0];
            3'd1: entry_option = lane_option[3:2];
            3'd2: entry_option = lane_option[5:4];
            3'd3: entry_option = lane_option[7:6];
            3'd4: entry_option = lane_option[9:8];
            default: entry_option = lane_option[11:10];
        endcase
    end

    assign entry_index_free = (addr_q[7:4] != 4'hF);
    assign entry_output_fits = (entry_output_last < 14'd5760);
    assign entry_source_fits = entry_lane[2] & entry_lane[1]
        | ((entry_option == 2'd0) & (entry_source_last < 12'd480))
        | ((entry_option == 2'd1) & (entry_source_last < 12'd960))
        | (entry_option[1] & (entry_source_last < 12'd1920));
    assign entry_follows = (addr_q[7:0] == 8'd0) | ({1'b0, entry[12:0]} > previous_last);

    always @(posedge clk) begin
        entry_fits_q <= entry_index_free & entry_output_fits & entry_source_fits;
    end

    assign entry_accepted = entry_fits_q & entry_follows;
    assign entry_check = (state == STATE_MAP_READ) & (read_count == 2'd2) & write_q;

    // Write configuration and request pulses
    assign register_write = (state == STATE_REGISTER) & write_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            master_lane <= 3'd0;
            entry_high <= 2'd0;
            lane_option <= 12'd0;
            lane_enable <= 6'd0;
            lane_delay <= {6{4'd2}};
            swap_request <= 1'b0;
            realign_request <= 1'b0;
        end else begin
            swap_request <= register_write & sel_swap & wdata_q[0];
            realign_request <= register_write & sel_control & wdata_q[8];
            if (register_write & sel_control) begin
                master_lane <= wdata_q[2:0];
            end
            if (register_write & sel_entry_high) begin
                entry_high <= wdata_q[1:0];
            end
            for (i = 0; i < 6; i = i + 1) begin
                if (register_write & sel_lane_config[i]) begin
                    lane_option[2*i +: 2] <= wdata_q[1:0];
                    lane_enable[i] <= wdata_q[4];
                    lane_delay[4*i +: 4] <= wdata_q[11:8];
                end
            end
        end
    end

    // Keep sticky alarms, a set wins over a clear in the same cycle
    assign alarm_write = register_write & sel_alarm;
    assign lane_held = lane_enable & (lane_dead | lane_in_reset);

    always @(posedge clk) begin
        if (!rst_n) begin
            lane_sticky <= 6'd0;
            table_error_sticky <= 1'b0;
            strobe_moved_sticky <= 1'b0;
            fifo_error_sticky <= 1'b0;
        end else begin
            lane_sticky <= (lane_sticky & ~({6{alarm_write}} & wdata_q[5:0])) | lane_events | lane_held;
            table_error_sticky <= (table_error_sticky & ~(alarm_write & wdata_q[8])) | table_error | (entry_check & ~entry_accepted);
            strobe_moved_sticky <= (strobe_moved_sticky & ~(alarm_write & wdata_q[9])) | strobe_moved;
            fifo_error_sticky <= (fifo_error_sticky & ~(alarm_write & wdata_q[10])) | fifo_error;
        end
    end

    assign lane_alarm = lane_sticky;

    // Count output basic frames with a lead error or an overflow, once per frame
    // A clear re-arms the frame in progress, so an error in its cycle or later in the frame
    // counts 1. Not-ready reads are left out, or one late frame would count once per entry.
    wire        frame_start = (frame_cycle == 9'd0);
    wire [5:0]  lane_error = {6{timer_running}} & (lane_lead_alarm | lane_overflow);
    wire [5:0]  error_clear = {6{alarm_write}} & wdata_q[5:0];

    always @(posedge clk) begin
        if (!rst_n) begin
            error_count <= 48'd0;
            error_counted <= 6'd0;
        end else begin
            for (i = 0; i < 6; i = i + 1) begin
                if (error_clear[i]) begin
                    error_count[8*i +: 8] <= {7'd0, lane_error[i]};
                    error_counted[i] <= lane_error[i];
                end else begin
                    if (lane_error[i] & (frame_start | ~error_counted[i]) & (error_count[8*i +: 8] != 8'd255)) begin
                        error_count[8*i +: 8] <= error_count[8*i +: 8] + 8'd1;
                    end
                    error_counted[i] <= lane_error[i] | (error_counted[i] & ~frame_start);
                end
            end
        end
    end

endmodule
