// Output-frame buffers

module cmux_output_frame (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        rst_n,
    input  wire        timer_running,
    input  wire [8:0]  frame_cycle,
    input  wire        assemble_buffer,
    input  wire        even_write,
    input  wire [6:0]  even_index,
    input  wire        even_buffer,
    input  wire [63:0] even_data,
    input  wire        odd_write,
    input  wire [6:0]  odd_index,
    input  wire        odd_buffer,
    input  wire [63:0] odd_data,
    output wire        iq_valid,
    output wire [6:0]  iq_word,
    output wire [63:0] iq_data
);

    localparam WORDS = 90;

    integer i;

    // Frame start and flag clear
    wire        frame_start;
    wire [1:0]  clear;

    // Emission sequence
    reg  [3:0]  gap_q;
    reg  [3:0]  beat_q;
    reg  [6:0]  word_q;
    reg         pending_q;
    reg         reading_q;
    wire        due;
    wire        read_buffer;

    // Emission register
    reg         iq_valid_q;
    reg  [6:0]  iq_word_q;
    reg  [63:0] iq_data_q;
    reg  [63:0] read_data;

    // Buffer words, index b * 90 + w
    wire [63:0] word_out [0:2*WORDS-1];

    // Clear the flags of the buffer that frame N assembles, in its cycle 0
    assign frame_start = timer_running & (frame_cycle == 9'd0);
    assign clear = {2{frame_start}} & {assemble_buffer, ~assemble_buffer};

    // Step through the reads of the previous frame's buffer
    // IQ word w goes out in cycle W(w + 6) = floor(35 (w + 6) / 12), so the reads come every
    // three cycles except two after each word k = 6 + w that is a multiple of 12. The sequence
    // decides each read one cycle ahead, in cycle W(k) - 2, the first one in cycle 15 and the
    // last one, of word 89, in cycle 275.
    assign due = pending_q & (gap_q == 4'd0);
    assign read_buffer = ~assemble_buffer;

    always @(posedge clk) begin
        if (!rst_n) begin
            gap_q <= 4'd0;
            beat_q <= 4'd0;
            pending_q <= 1'b0;
        end else if (frame_start) begin
            gap_q <= 4'd14;
            beat_q <= 4'd6;
            pending_q <= 1'b1;
        end else if (due) begin
            gap_q <= (beat_q == 4'd0) ? 4'd1 : 4'd2;
            beat_q <= (beat_q == 4'd11) ? 4'd0 : beat_q + 4'd1;
            pending_q <= (word_q != 7'd89);
        end else begin
            gap_q <= gap_q - 4'd1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n || frame_start) begin
            word_q <= 7'd0;
            reading_q <= 1'b0;
        end else begin
            if (reading_q) begin
                word_q <= word_q + 7'd1;
            end
            reading_q <= due;
        end
    end

    // Store the words, each behind its own clock gate
    genvar b;
    genvar w;
    generate
        for (b = 0; b < 2; b = b + 1) begin : g_buffer
            for (w = 0; w < WORDS; w = w + 1) begin : g_word
                localparam [6:0] WORD = w;
                localparam       BUFFER = b;

                wire       word_clk;
                wire       write;
                reg [63:0] stored_q;
                reg        written_q;
                reg        select_q;

                // Decode the write from the bus of the word's parity
                if (w % 2 == 0) begin : g_even
                    assign write = even_write & (even_index == WORD) & (even_buffer == BUFFER);
                end else begin : g_odd
                    assign write = odd_write & (odd_index == WORD) & (odd_buffer == BUFFER);
                end

                cmux_clock_gate u_gate (
                    .clk         (clk),
                    .enable      (write),
                    .test_enable (scan_en),
                    .gated_clk   (word_clk)
                );

                if (w % 2 == 0) begin : g_even_data
                    always @(posedge word_clk) begin
                        stored_q <= even_data;
                    end
                end else begin : g_odd_data
                    always @(posedge word_clk) begin
                        stored_q <= odd_data;
                    end
                end

                // Set the flag on a write, which wins over the clear in the same cycle
                always @(posedge clk) begin
                    if (!rst_n) begin
                        written_q <= 1'b0;
                    end else begin
                        written_q <= write | (written_q & ~clear[BUFFER]);
                    end
                end

                // Select the word for the next read, only if it was written
                always @(posedge clk) begin
                    if (!rst_n) begin
                        select_q <= 1'b0;
                    end else begin
                        select_q <= due & (word_q == WORD) & (read_buffer == BUFFER) & written_q;
                    end
                end

                assign word_out[b * WORDS + w] = {64{select_q}} & stored_q;
            end
        end
    endgenerate

    // Gather the selected word, zero when none is selected
    always @(*) begin
        read_data = 64'd0;
        for (i = 0; i < 2 * WORDS; i = i + 1) begin
            read_data = read_data | word_out[i];
        end
    end

    // Load the emission register
    always @(posedge clk) begin
        if (!rst_n) begin
            iq_valid_q <= 1'b0;
            iq_word_q <= 7'd0;
        end else begin
            iq_valid_q <= reading_q;
            iq_word_q <= word_q;
        end
    end

    always @(posedge clk) begin
        iq_data_q <= read_data;
    end

    assign iq_valid = iq_valid_q;
    assign iq_word = iq_word_q;
    assign iq_data = iq_data_q;

endmodule
