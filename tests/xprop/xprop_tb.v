// Four-state reset testbench

`timescale 1ps/1fs

module xprop_tb;

    localparam real UNIT = 38.75;
    localparam real CORE_HALF = 12.0 * UNIT;
    localparam real TX_HALF = 35.0 * UNIT;
    localparam real RX_HALF = 52.5 * UNIT;
    localparam LANES = 6;
    localparam PHASES = 4 + LANES;
    localparam HYPERFRAME_EDGES = 256 * 128;
    localparam FRAME_CYCLES = 280;
    localparam ACK_TIMEOUT = 400;
    localparam WAIT_TIMEOUT = 80000;
    localparam REPORT_LIMIT = 4;

    parameter RESET_CYCLES = 200;
    parameter STRETCH_NS = 10000;

    reg  [5:0]  rx_clk;
    reg  [95:0] rx_data;
    reg  [5:0]  rx_start;
    reg  [5:0]  rx_rst_n;
    reg         tx_clk;
    reg         tx_rst_n;
    wire [63:0] tx_data;
    wire        tx_start;
    reg         tx_frame_strobe;
    reg         reg_req;
    reg         reg_write;
    reg  [11:0] reg_addr;
    reg  [31:0] reg_wdata;
    wire        reg_ack;
    wire [31:0] reg_rdata;
    wire [5:0]  lane_alarm;
    reg         core_clk;
    reg         core_rst_n;
    reg         scan_clk;
    reg         scan_mode;
    reg         scan_en;
    reg  [15:0] scan_in;
    wire [15:0] scan_out;

    cmux dut (
        .rx_clk          (rx_clk),
        .rx_data         (rx_data),
        .rx_start        (rx_start),
        .rx_rst_n        (rx_rst_n),
        .tx_clk          (tx_clk),
        .tx_rst_n        (tx_rst_n),
        .tx_data         (tx_data),
        .tx_start        (tx_start),
        .tx_frame_strobe (tx_frame_strobe),
        .reg_req         (reg_req),
        .reg_write       (reg_write),
        .reg_addr        (reg_addr),
        .reg_wdata       (reg_wdata),
        .reg_ack         (reg_ack),
        .reg_rdata       (reg_rdata),
        .lane_alarm      (lane_alarm),
        .core_clk        (core_clk),
        .core_rst_n      (core_rst_n),
        .scan_clk        (scan_clk),
        .scan_mode       (scan_mode),
        .scan_en         (scan_en),
        .scan_in         (scan_in),
        .scan_out        (scan_out)
    );

    // Clocks at the locked rates
    initial begin
        core_clk = 1'b0;
        forever #(CORE_HALF) core_clk = ~core_clk;
    end

    initial begin
        tx_clk = 1'b0;
        #(0.37 * TX_HALF);
        forever #(TX_HALF) tx_clk = ~tx_clk;
    end

    // Lane clocks with their own phases, DDR data changed between edges
    // rx_start marks the first half word of a hyperframe, so it comes once every 32,768 edges.
    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            integer edge_count;
            reg [31:0] lfsr;

            initial begin
                rx_clk[lane] = 1'b0;
                edge_count = 0;
                lfsr = 32'hace1 + 32'h1000 * lane;
                rx_data[16*lane +: 16] = 16'd0;
                rx_start[lane] = 1'b0;
                #((0.11 + 0.13 * lane) * RX_HALF);
                forever #(RX_HALF) rx_clk[lane] = ~rx_clk[lane];
            end

            always @(rx_clk[lane]) begin
                #(RX_HALF / 2.0);
                edge_count = edge_count + 1;
                lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
                rx_data[16*lane +: 16] = lfsr[15:0];
                rx_start[lane] = (edge_count % HYPERFRAME_EDGES) == 800 + 16 * lane;
            end
        end
    endgenerate

    // Unknown checks on the control outputs, each in its own domain
    reg          checking;
    integer      phase;
    integer      checks [0:PHASES-1];
    integer      misses [0:PHASES-1];
    integer      reported [0:PHASES-1];
    reg [8*24:1] phase_name [0:PHASES-1];

    task note_miss;
        input [8*16:1] signal;
        input [63:0] value;
        begin
            misses[phase] = misses[phase] + 1;
            if (reported[phase] < REPORT_LIMIT) begin
                $display("xprop: %0s unknown at %t in %0s: %h", signal, $realtime, phase_name[phase], value);
                reported[phase] = reported[phase] + 1;
            end
        end
    endtask

    always @(negedge core_clk) begin
        if (checking) begin
            checks[phase] = checks[phase] + 1;
            if (^reg_ack === 1'bx) begin
                note_miss("reg_ack", reg_ack);
            end
            if (^lane_alarm === 1'bx) begin
                note_miss("lane_alarm", lane_alarm);
            end
        end
    end

    integer frame_starts [0:PHASES-1];
    integer busy_words [0:PHASES-1];

    always @(negedge tx_clk) begin
        if (checking) begin
            checks[phase] = checks[phase] + 1;
            frame_starts[phase] = frame_starts[phase] + (tx_start === 1'b1);
            busy_words[phase] = busy_words[phase] + (|tx_data === 1'b1);
            if (^tx_start === 1'bx) begin
                note_miss("tx_start", tx_start);
            end
            if (^tx_data === 1'bx) begin
                note_miss("tx_data", tx_data);
            end
        end
    end

    // Register port access, four-phase
    reg [31:0] read_data;

    task register_access;
        input        write;
        input [11:0] address;
        input [31:0] data;
        integer      waited;
        begin
            @(negedge core_clk);
            reg_write = write;
            reg_addr = address;
            reg_wdata = data;
            reg_req = 1'b1;
            waited = 0;
            while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT) begin
                @(negedge core_clk);
                waited = waited + 1;
            end
            read_data = reg_rdata;
            if (reg_ack !== 1'b1) begin
                note_miss("reg_ack timeout", {52'd0, address});
            end else if (!write && ^read_data === 1'bx) begin
                note_miss("reg_rdata", {20'd0, address, read_data});
            end
            reg_req = 1'b0;
            waited = 0;
            while (reg_ack !== 1'b0 && waited < ACK_TIMEOUT) begin
                @(negedge core_clk);
                waited = waited + 1;
            end
            if (reg_ack !== 1'b0) begin
                note_miss("reg_ack stuck", {52'd0, address});
            end
        end
    endtask

    // Enable every lane at option 7 with a lead of 2 frames
    task configure_lanes;
        integer index;
        begin
            register_access(1'b1, 12'h001, 32'h0);
            for (index = 0; index < LANES; index = index + 1) begin
                register_access(1'b1, 12'h010 + index, 32'h0000_0212);
            end
        end
    endtask

    // Pulse the radio-frame strobe for four tx cycles
    task strobe_pulse;
        begin
            @(posedge tx_clk);
            #(TX_HALF);
            tx_frame_strobe = 1'b1;
            repeat (4) @(posedge tx_clk);
            #(TX_HALF);
            tx_frame_strobe = 1'b0;
        end
    endtask

    // Read status, alarms, frame and lane status
    task read_status;
        integer index;
        reg [31:0] status;
        reg [31:0] alarm;
        reg [31:0] frame;
        begin
            register_access(1'b0, 12'h002, 32'h0);
            status = read_data;
            register_access(1'b0, 12'h004, 32'h0);
            alarm = read_data;
            register_access(1'b0, 12'h006, 32'h0);
            frame = read_data;
            $display("xprop: %t: status %h, alarm %h, frame %h", $realtime, status, alarm, frame);
            for (index = 0; index < LANES; index = index + 1) begin
                register_access(1'b0, 12'h018 + index, 32'h0);
                $display("xprop: %t: lane %0d status %h", $realtime, index, read_data);
            end
        end
    endtask

    // Wait for a lane's next hyperframe start, at most a little over a hyperframe
    task wait_lane_start;
        input integer index;
        integer waited;
        begin
            waited = 0;
            while (rx_start[index] !== 1'b1 && waited < WAIT_TIMEOUT) begin
                @(negedge core_clk);
                waited = waited + 1;
            end
            if (rx_start[index] !== 1'b1) begin
                note_miss("no rx_start", index);
            end
            @(negedge core_clk);
        end
    endtask

    // Wait for the first output frame, which follows the next hyperframe start of the timer
    task wait_tx_start;
        integer waited;
        begin
            waited = 0;
            while (tx_start !== 1'b1 && waited < WAIT_TIMEOUT) begin
                @(negedge core_clk);
                waited = waited + 1;
            end
            if (tx_start !== 1'b1) begin
                note_miss("no tx_start", 64'd0);
            end
        end
    endtask

    task wait_frames;
        input integer count;
        begin
            repeat (count * FRAME_CYCLES) @(posedge core_clk);
        end
    endtask

    // Start the timer five frames after the lanes' hyperframe start, a lead of about four
    task start_timer;
        begin
            wait_lane_start(LANES - 1);
            wait_frames(5);
            strobe_pulse;
        end
    endtask

    // Clear every sticky alarm, so that the lane_alarm pins show new events only
    task clear_alarms;
        begin
            wait_frames(4);
            register_access(1'b1, 12'h004, 32'h0000_073f);
        end
    endtask

    task start_phase;
        input integer index;
        begin
            phase = index;
            $display("xprop: %t: %0s", $realtime, phase_name[index]);
        end
    endtask

    // Run a stretch of the given length
    task run_ns;
        input integer length;
        begin
            #(length * 1000.0);
        end
    endtask

    integer index;
    integer passed;
    integer failed;

    initial begin
        phase_name[0] = "reset held";
        phase_name[1] = "run after release";
        phase_name[2] = "core reset alone";
        phase_name[3] = "tx reset alone";
        for (index = 0; index < LANES; index = index + 1) begin
            phase_name[4 + index] = "rx reset of lane 0";
            phase_name[4 + index][8:1] = "0" + index;
        end
        for (index = 0; index < PHASES; index = index + 1) begin
            checks[index] = 0;
            misses[index] = 0;
            frame_starts[index] = 0;
            busy_words[index] = 0;
            reported[index] = 0;
        end
        checking = 1'b0;
        $timeformat(-9, 1, " ns", 10);
        phase = 0;

        // Defined inputs, every reset asserted
        core_rst_n = 1'b0;
        tx_rst_n = 1'b0;
        rx_rst_n = 6'b0;
        tx_frame_strobe = 1'b0;
        reg_req = 1'b0;
        reg_write = 1'b0;
        reg_addr = 12'd0;
        reg_wdata = 32'd0;
        scan_clk = 1'b0;
        scan_mode = 1'b0;
        scan_en = 1'b0;
        scan_in = 16'd0;

        // Check the second half of the reset
        start_phase(0);
        repeat (RESET_CYCLES / 2) @(posedge core_clk);
        checking = 1'b1;
        repeat (RESET_CYCLES / 2) @(posedge core_clk);

        // Release every reset, configure, start the timer with a strobe
        start_phase(1);
        #(0.3 * CORE_HALF);
        core_rst_n = 1'b1;
        tx_rst_n = 1'b1;
        rx_rst_n = 6'h3f;
        configure_lanes;
        read_status;
        start_timer;
        clear_alarms;
        wait_tx_start;
        run_ns(STRETCH_NS);
        read_status;

        // Core reset alone, then a mapping table, a swap and a new strobe
        start_phase(2);
        core_rst_n = 1'b0;
        repeat (50) @(posedge core_clk);
        #(0.3 * CORE_HALF);
        core_rst_n = 1'b1;
        register_access(1'b1, 12'h005, 32'h0);
        register_access(1'b1, 12'h100, {2'd0, 11'd0, 6'd63, 13'd0});
        register_access(1'b1, 12'h005, 32'h2);
        register_access(1'b1, 12'h101, {2'd1, 11'd64, 6'd63, 13'd64});
        register_access(1'b1, 12'h003, 32'h1);
        configure_lanes;
        start_timer;
        clear_alarms;
        wait_tx_start;
        run_ns(STRETCH_NS);
        read_status;

        // tx reset alone
        start_phase(3);
        @(posedge tx_clk);
        #(0.4 * TX_HALF);
        tx_rst_n = 1'b0;
        repeat (20) @(posedge tx_clk);
        #(0.4 * TX_HALF);
        tx_rst_n = 1'b1;
        wait_tx_start;
        clear_alarms;
        run_ns(STRETCH_NS);
        read_status;

        // Each lane reset alone
        for (index = 0; index < LANES; index = index + 1) begin
            start_phase(4 + index);
            rx_rst_n[index] = 1'b0;
            repeat (20) @(posedge core_clk);
            rx_rst_n[index] = 1'b1;
            wait_lane_start(index);
            clear_alarms;
            run_ns(STRETCH_NS);
            read_status;
        end
        checking = 1'b0;

        // Report each phase
        passed = 0;
        failed = 0;
        $display("%8s %7s %7s %7s  %6s  %0s", "checks", "misses", "starts", "words", "result", "phase");
        for (index = 0; index < PHASES; index = index + 1) begin
            if (misses[index] == 0 && checks[index] > 0) begin
                passed = passed + 1;
                $display("%8d %7d %7d %7d  %6s  %0s", checks[index], misses[index], frame_starts[index],
                         busy_words[index], "pass", phase_name[index]);
            end else begin
                failed = failed + 1;
                $display("%8d %7d %7d %7d  %6s  %0s", checks[index], misses[index], frame_starts[index],
                         busy_words[index], "FAIL", phase_name[index]);
            end
        end
        $display("xprop result: %0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $error("xprop: unknown control outputs in %0d phases", failed);
        end
        $finish;
    end

endmodule
