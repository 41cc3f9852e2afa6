// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

    localparam CHAINS = 16;
    localparam MAX_CYCLES = 8192;
    localparam PERIOD = 10.0;
    localparam WALK = 16;

    reg         scan_clk;
    reg         scan_mode;
    reg         scan_en;
    reg  [15:0] scan_in;
    wire [15:0] scan_out;

    wire        reg_ack;
    wire [31:0] reg_rdata;
    wire [5:0]  lane_alarm;
    wire [63:0] tx_data;
    wire        tx_start;

    // Functional inputs held still, resets asserted
    // Raw resets stay low to show that scan_mode alone releases every flop for shifting.
    cmux dut (
        .rx_clk          (6'b0),
        .rx_data         (96'b0),
        .rx_start        (6'b0),
        .rx_rst_n        (6'b0),
        .tx_clk          (1'b0),
        .tx_rst_n        (1'b0),
        .tx_data         (tx_data),
        .tx_start        (tx_start),
        .tx_frame_strobe (1'b0),
        .reg_req         (1'b0),
        .reg_write       (1'b0),
        .reg_addr        (12'b0),
        .reg_wdata       (32'b0),
        .reg_ack         (reg_ack),
        .reg_rdata       (reg_rdata),
        .lane_alarm      (lane_alarm),
        .core_clk        (1'b0),
        .core_rst_n      (1'b0),
        .scan_clk        (scan_clk),
        .scan_mode       (scan_mode),
        .scan_en         (scan_en),
        .scan_in         (scan_in),
        .scan_out        (scan_out)
    );

    // Chain table from the tracer
    // Word 0 is the shift length, word 1 the count of scan flops on no chain, then four
    // words a chain: traced, flops, latency in cycles, inversion.
    reg [31:0] table_words [0:2 + 4 * CHAINS - 1];
    reg [CHAINS-1:0] history [0:MAX_CYCLES-1];
    reg [31:0] lfsr [0:CHAINS-1];

    integer shift_cycles;
    integer cycle;
    integer chain;
    integer passed;
    integer failed;
    integer compared [0:CHAINS-1];
    integer misses [0:CHAINS-1];
    integer first_miss [0:CHAINS-1];
    reg [1023:0] table_file;

    // Walking one, walking zero, then pseudo-random bits
    function stream_bit;
        input integer chain_index;
        input integer at;
        begin
            if (at < 2 * WALK + 1) begin
                stream_bit = (at == WALK + (chain_index % WALK));
            end else if (at < 4 * WALK + 2) begin
                stream_bit = (at != 3 * WALK + 1 + (chain_index % WALK));
            end else begin
                stream_bit = lfsr[chain_index][0];
            end
        end
    endfunction

    initial begin
        scan_clk = 1'b0;
        scan_mode = 1'b1;
        scan_en = 1'b1;
        scan_in = {CHAINS{1'b0}};

        if (!$value$plusargs("table=%s", table_file)) begin
            $display("scan shift: no +table given");
            $fatal(1);
        end
        $readmemh(table_file, table_words);
        if (^table_words[0] === 1'bx || ^table_words[1] === 1'bx || ^table_words[2 + 4 * CHAINS - 1] === 1'bx
            || table_words[0] < 1 || table_words[0] > MAX_CYCLES) begin
            $display("scan shift: the chain table %0s is missing or short", table_file);
            $fatal(1);
        end
        shift_cycles = table_words[0];
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            lfsr[chain] = 32'h1 + 32'h9e3779b9 * (chain + 1);
            compared[chain] = 0;
            misses[chain] = 0;
            first_miss[chain] = -1;
        end
        $display("scan shift: %0d chains, %0d shift cycles", CHAINS, shift_cycles);

        for (cycle = 0; cycle < shift_cycles; cycle = cycle + 1) begin
            // Drive the next bit of every chain a quarter period before the rising edge
            #(PERIOD / 4);
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                scan_in[chain] = stream_bit(chain, cycle);
                lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
            end
            history[cycle] = scan_in;

            // Clock high in the second half of the cycle, sample after the rising edge
            #(PERIOD / 4);
            scan_clk = 1'b1;
            #(PERIOD / 4);
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                check_bit(chain);
            end
            #(PERIOD / 4);
            scan_clk = 1'b0;

            if ((cycle + 1) % 256 == 0) begin
                $display("scan shift: cycle %0d of %0d", cycle + 1, shift_cycles);
            end
        end

        report;
        $finish;
    end

    // Compare scan_out with the bit driven a chain's latency earlier
    task check_bit;
        input integer chain_index;
        integer latency;
        reg expected;
        begin
            latency = table_words[2 + 4 * chain_index + 2];
            if (table_words[2 + 4 * chain_index] == 1 && cycle >= latency) begin
                expected = history[cycle - latency][chain_index] ^ table_words[2 + 4 * chain_index + 3][0];
                compared[chain_index] = compared[chain_index] + 1;
                if (scan_out[chain_index] !== expected) begin
                    misses[chain_index] = misses[chain_index] + 1;
                    if (first_miss[chain_index] < 0) begin
                        first_miss[chain_index] = cycle;
                    end
                end
            end
        end
    endtask

    task report;
        begin
            passed = 0;
            failed = 0;
            $display("%5s %6s %8s %9s %7s %11s  %s", "chain", "flops", "latency", "compared", "misses",
                     "first miss", "result");
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (table_words[2 + 4 * chain] != 1) begin
                    $display("%5d %6s %8s %9s %7s %11s  FAIL (not traced)", chain, "-", "-", "-", "-", "-");
                    failed = failed + 1;
                end else if (misses[chain] != 0 || compared[chain] == 0) begin
                    $display("%5d %6d %8d %9d %7d %11d  FAIL", chain, table_words[2 + 4 * chain + 1],
                             table_words[2 + 4 * chain + 2], compared[chain], misses[chain], first_miss[chain]);
                    failed = failed + 1;
                end else begin
                    $display("%5d %6d %8d %9d %7d %11s  pass", chain, table_words[2 + 4 * chain + 1],
                             table_words[2 + 4 * chain + 2], compared[chain], misses[chain], "-");
                    passed = passed + 1;
                end
            end
            if (table_words[1] !== 0) begin
                $display("scan flops on no chain: %0d  FAIL", table_words[1]);
                failed = failed + 1;
            end else begin
                $display("scan flops on no chain: 0  pass");
                passed = passed + 1;
            end
            $display("scan shift result: %0d passed, %0d failed", passed, failed);
            if (failed != 0) begin
                $error("scan shift: %0d checks failed", failed);
            end
        end
    endtask

endmodule
