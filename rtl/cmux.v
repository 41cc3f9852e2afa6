// CPRI line-rate multiplexer top level

module cmux #(
    parameter LANE_FIFO_DEPTH = 4
) (
    input  wire [5:0]  rx_clk,
    input  wire [95:0] rx_data,
    input  wire [5:0]  rx_start,
    input  wire [5:0]  rx_rst_n,
    input  wire        tx_clk,
    input  wire        tx_rst_n,
    output wire [63:0] tx_data,
    output wire        tx_start,
    input  wire        tx_frame_strobe,
    input  wire        reg_req,
    input  wire        reg_write,
    input  wire [11:0] reg_addr,
    input  wire [31:0] reg_wdata,
    output wire        reg_ack,
    output wire [31:0] reg_rdata,
    output wire [5:0]  lane_alarm,
    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire        scan_clk,
    input  wire        scan_mode,
    input  wire        scan_en,
    input  wire [15:0] scan_in,
    output wire [15:0] scan_out
);

    // Core clock and reset
    wire         clk;
    wire         rst_n;

    // Configuration
    wire [2:0]   master_lane;
    wire [11:0]  lane_option;
    wire [5:0]   lane_enable;
    wire [23:0]  lane_delay;
    wire         swap_request;
    wire         realign_request;

    // Lane FIFO heads
    wire [5:0]   fifo_valid;
    wire [383:0] fifo_data;
    wire [95:0]  fifo_tag;
    wire [5:0]   fifo_pop;
    wire [5:0]   lane_up;
    wire [5:0]   lane_dead;
    wire [5:0]   lane_in_reset;
    wire [5:0]   lane_overflow;

    // Ingest outputs
    wire [5:0]   bank_wr_en;
    wire [5:0]   bank_wr_bank;
    wire [47:0]  bank_wr_addr;
    wire [383:0] bank_wr_data;
    wire [5:0]   ingest_cm_wr_en;
    wire [47:0]  ingest_cm_wr_addr;
    wire [767:0] ingest_cm_wr_data;
    wire [5:0]   frame_ready;
    wire [47:0]  lane_lead;
    wire [47:0]  lane_last_x;
    wire [5:0]   lead_alarm;
    wire [5:0]   lane_events;

    // Frame timer
    wire         timer_running;
    wire [8:0]   frame_cycle;
    wire [7:0]   frame_x;
    wire [7:0]   frame_z;
    wire [11:0]  bfn;
    wire         write_issue;
    wire         write_phase;
    wire         align_armed;
    wire         align_loaded;
    wire         align_strobe;
    wire         realign_pending;
    wire         strobe_moved;
    wire         strobe;

    // Remapper and mapping pages
    wire [7:0]   lookahead_addr;
    wire [33:0]  lookahead_entry;
    wire         frame_restart;
    wire [7:0]   next_x;
    wire [7:0]   check_x;
    wire [5:0]   bank_rd_en;
    wire [7:0]   bank_rd_addr_even;
    wire [7:0]   bank_rd_addr_odd;
    wire [383:0] bank_rd_data_even;
    wire [383:0] bank_rd_data_odd;
    wire         table_error;
    wire [5:0]   lane_late;
    wire         swap_pending;
    wire         page_valid;
    wire         map_wr_en;
    wire [7:0]   map_wr_addr;
    wire [33:0]  map_wr_data;
    wire         map_wr_ready;
    wire         map_rd_en;
    wire [7:0]   map_rd_addr;
    wire [33:0]  map_rd_data;
    wire         swap_done;

    // Output-frame buffers
    wire         even_write;
    wire [6:0]   even_index;
    wire         even_buffer;
    wire [63:0]  even_data;
    wire         odd_write;
    wire [6:0]   odd_index;
    wire         odd_buffer;
    wire [63:0]  odd_data;
    wire         iq_valid;
    wire [6:0]   iq_word;
    wire [63:0]  iq_data;

    // Master control word path and output FIFO
    reg          cm_wr_en;
    reg  [7:0]   cm_wr_addr;
    reg  [127:0] cm_wr_data;
    reg          master_up;
    wire         out_wr_en;
    wire [64:0]  out_wr_data;
    wire         out_wr_ready;
    wire         tx_running;
    wire         fifo_error;

    // Tie the scan outputs low until the chains are stitched in layout
    assign scan_out = 16'd0;

    // Select the core clock and synchronise its reset
    cmux_clock_mux u_core_clock_mux (
        .clk_in    (core_clk),
        .scan_clk  (scan_clk),
        .scan_mode (scan_mode),
        .clk_out   (clk)
    );

    cmux_reset_sync u_core_reset_sync (
        .clk       (clk),
        .arst_n    (core_rst_n),
        .scan_mode (scan_mode),
        .rst_n     (rst_n)
    );

    // Lane front ends
    cmux_lane #(.DEPTH(LANE_FIFO_DEPTH)) u_lane0 (
        .rx_clk_in      (rx_clk[0]),
        .scan_clk       (scan_clk),
        .scan_mode      (scan_mode),
        .scan_en        (scan_en),
        .rx_data        (rx_data[15:0]),
        .rx_start       (rx_start[0]),
        .rx_rst_n       (rx_rst_n[0]),
        .core_rst_n_raw (core_rst_n),
        .clk            (clk),
        .rst_n          (rst_n),
        .option         (lane_option[1:0]),
        .enable         (lane_enable[0]),
        .fifo_valid     (fifo_valid[0]),
        .fifo_data      (fifo_data[63:0]),
        .fifo_tag       (fifo_tag[15:0]),
        .fifo_pop       (fifo_pop[0]),
        .lane_up        (lane_up[0]),
        .lane_dead      (lane_dead[0]),
        .lane_in_reset  (lane_in_reset[0]),
        .overflow       (lane_overflow[0])
    );

    cmux_lane #(.DEPTH(LANE_FIFO_DEPTH)) u_lane1 (
        .rx_clk_in      (rx_clk[1]),
        .scan_clk       (scan_clk),
        .scan_mode      (scan_mode),
        .scan_en        (scan_en),
        .rx_data        (rx_data[31:16]),
        .rx_start       (rx_start[1]),
        .rx_rst_n       (rx_rst_n[1]),
        .core_rst_n_raw (core_rst_n),
        .clk            (clk),
        .rst_n          (rst_n),
        .option         (lane_option[3:2]),
        .enable         (lane_enable[1]),
        .fifo_valid     (fifo_valid[1]),
        .fifo_data      (fifo_data[127:64]),
        .fifo_tag       (fifo_tag[31:16]),
        .fifo_pop       (fifo_pop[1]),
        .lane_up        (lane_up[1]),
        .lane_dead      (lane_dead[1]),
        .lane_in_reset  (lane_in_reset[1]),
        .overflow       (lane_overflow[1])
    );

    cmux_lane #(.DEPTH(LANE_FIFO_DEPTH)) u_lane2 (
        .rx_clk_in      (rx_clk[2]),
        .scan_clk       (scan_clk),
        .scan_mode      (scan_mode),
        .scan_en        (scan_en),
        .rx_data        (rx_data[47:32]),
        .rx_start       (rx_start[2]),
        .rx_rst_n       (rx_rst_n[2]),
        .core_rst_n_raw (core_rst_n),
        .clk            (clk),
        .rst_n          (rst_n),
        .option         (lane_option[5:4]),
        .enable         (lane_enable[2]),
        .fifo_valid     (fifo_valid[2]),
        .fifo_data      (fifo_data[191:128]),
        .fifo_tag       (fifo_tag[47:32]),
        .fifo_pop       (fifo_pop[2]),
        .lane_up        (lane_up[2]),
        .lane_dead      (lane_dead[2]),
        .lane_in_reset  (lane_in_reset[2]),
        .overflow       (lane_overflow[2])
    );

    cmux_lane #(.DEPTH(LANE_FIFO_DEPTH)) u_lane3 (
        .rx_clk_in      (rx_clk[3]),
        .scan_clk       (scan_clk),
        .scan_mode      (scan_mode),
        .scan_en        (scan_en),
        .rx_data        (rx_data[63:48]),
        .rx_start       (rx_start[3]),
        .rx_rst_n       (rx_rst_n[3]),
        .core_rst_n_raw (core_rst_n),
        .clk            (clk),
        .rst_n          (rst_n),
        .option         (lane_option[7:6]),
        .enable         (lane_enable[3]),
        .fifo_valid     (fifo_valid[3]),
        .fifo_data      (fifo_data[255:192]),
        .fifo_tag       (fifo_tag[63:48]),
        .fifo_pop       (fifo_pop[3]),
        .lane_up        (lane_up[3]),
        .lane_dead      (lane_dead[3]),
        .lane_in_reset  (lane_in_reset[3]),
        .overflow       (lane_overflow[3])
    );

    cmux_lane #(.DEPTH(LANE_FIFO_DEPTH)) u_lane4 (
        .rx_clk_in      (rx_clk[4]),
        .scan_clk       (scan_clk),
        .scan_mode      (scan_mode),
        .scan_en        (scan_en),
        .rx_data        (rx_data[79:64]),
        .rx_start       (rx_start[4]),
        .rx_rst_n       (rx_rst_n[4]),
        .core_rst_n_raw (core_rst_n),
        .clk            (clk),
        .rst_n          (rst_n),
        .option         (lane_option[9:8]),
        .enable         (lane_enable[4]),
        .fifo_valid     (fifo_valid[4]),
        .fifo_data      (fifo_data[319:256]),
        .fifo_tag       (fifo_tag[79:64]),
        .fifo_pop       (fifo_pop[4]),
        .lane_up        (lane_up[4]),
        .lane_dead      (lane_dead[4]),
        .lane_in_reset  (lane_in_reset[4]),
        .overflow       (lane_overflow[4])
    );

    cmux_lane #(.DEPTH(LANE_FIFO_DEPTH)) u_lane5 (
        .rx_clk_in      (rx_clk[5]),
        .scan_clk       (scan_clk),
        .scan_mode      (scan_mode),
        .scan_en        (scan_en),
        .rx_data        (rx_data[95:80]),
        .rx_start       (rx_start[5]),
        .rx_rst_n       (rx_rst_n[5]),
        .core_rst_n_raw (core_rst_n),
        .clk            (clk),
        .rst_n          (rst_n),
        .option         (lane_option[11:10]),
        .enable         (lane_enable[5]),
        .fifo_valid     (fifo_valid[5]),
        .fifo_data      (fifo_data[383:320]),
        .fifo_tag       (fifo_tag[95:80]),
        .fifo_pop       (fifo_pop[5]),
        .lane_up        (lane_up[5]),
        .lane_dead      (lane_dead[5]),
        .lane_in_reset  (lane_in_reset[5]),
        .overflow       (lane_overflow[5])
    );

    // Ingest, one per lane
    cmux_ingest u_ingest0 (
        .clk           (clk),
        .rst_n         (rst_n),
        .write_issue   (write_issue),
        .write_phase   (write_phase),
        .frame_x       (frame_x),
        .timer_running (timer_running),
        .delay         (lane_delay[3:0]),
        .is_master     (master_lane == 3'd0),
        .lane_up       (lane_up[0]),
        .fifo_valid    (fifo_valid[0]),
        .fifo_data     (fifo_data[63:0]),
        .fifo_tag      (fifo_tag[15:0]),
        .fifo_pop      (fifo_pop[0]),
        .wr_en         (bank_wr_en[0]),
        .wr_bank       (bank_wr_bank[0]),
        .wr_addr       (bank_wr_addr[7:0]),
        .wr_data       (bank_wr_data[63:0]),
        .cm_wr_en      (ingest_cm_wr_en[0]),
        .cm_wr_addr    (ingest_cm_wr_addr[7:0]),
        .cm_wr_data    (ingest_cm_wr_data[127:0]),
        .check_x       (check_x),
        .frame_ready   (frame_ready[0]),
        .arrival_lead  (lane_lead[7:0]),
        .last_x        (lane_last_x[7:0]),
        .lead_alarm    (lead_alarm[0])
    );

    cmux_ingest u_ingest1 (
        .clk           (clk),
        .rst_n         (rst_n),
        .write_issue   (write_issue),
        .write_phase   (write_phase),
        .frame_x       (frame_x),
        .timer_running (timer_running),
        .delay         (lane_delay[7:4]),
        .is_master     (master_lane == 3'd1),
        .lane_up       (lane_up[1]),
        .fifo_valid    (fifo_valid[1]),
        .fifo_data     (fifo_data[127:64]),
        .fifo_tag      (fifo_tag[31:16]),
        .fifo_pop      (fifo_pop[1]),
        .wr_en         (bank_wr_en[1]),
        .wr_bank       (bank_wr_bank[1]),
        .wr_addr       (bank_wr_addr[15:8]),
        .wr_data       (bank_wr_data[127:64]),
        .cm_wr_en      (ingest_cm_wr_en[1]),
        .cm_wr_addr    (ingest_cm_wr_addr[15:8]),
        .cm_wr_data    (ingest_cm_wr_data[255:128]),
        .check_x       (check_x),
        .frame_ready   (frame_ready[1]),
        .arrival_lead  (lane_lead[15:8]),
        .last_x        (lane_last_x[15:8]),
        .lead_alarm    (lead_alarm[1])
    );

    cmux_ingest u_ingest2 (
        .clk           (clk),
        .rst_n         (rst_n),
        .write_issue   (write_issue),
        .write_phase   (write_phase),
        .frame_x       (frame_x),
        .timer_running (timer_running),
        .delay         (lane_delay[11:8]),
        .is_master     (master_lane == 3'd2),
        .lane_up       (lane_up[2]),
        .fifo_valid    (fifo_valid[2]),
        .fifo_data     (fifo_data[191:128]),
        .fifo_tag      (fifo_tag[47:32]),
        .fifo_pop      (fifo_pop[2]),
        .wr_en         (bank_wr_en[2]),
        .wr_bank       (bank_wr_bank[2]),
        .wr_addr       (bank_wr_addr[23:16]),
        .wr_data       (bank_wr_data[191:128]),
        .cm_wr_en      (ingest_cm_wr_en[2]),
        .cm_wr_addr    (ingest_cm_wr_addr[23:16]),
        .cm_wr_data    (ingest_cm_wr_data[383:256]),
        .check_x       (check_x),
        .frame_ready   (frame_ready[2]),
        .arrival_lead  (lane_lead[23:16]),
        .last_x        (lane_last_x[23:16]),
        .lead_alarm    (lead_alarm[2])
    );

    cmux_ingest u_ingest3 (
        .clk           (clk),
        .rst_n         (rst_n),
        .write_issue   (write_issue),
        .write_phase   (write_phase),
        .frame_x       (frame_x),
        .timer_running (timer_running),
        .delay         (lane_delay[15:12]),
        .is_master     (master_lane == 3'd3),
        .lane_up       (lane_up[3]),
        .fifo_valid    (fifo_valid[3]),
        .fifo_data     (fifo_data[255:192]),
        .fifo_tag      (fifo_tag[63:48]),
        .fifo_pop      (fifo_pop[3]),
        .wr_en         (bank_wr_en[3]),
        .wr_bank       (bank_wr_bank[3]),
        .wr_addr       (bank_wr_addr[31:24]),
        .wr_data       (bank_wr_data[255:192]),
        .cm_wr_en      (ingest_cm_wr_en[3]),
        .cm_wr_addr    (ingest_cm_wr_addr[31:24]),
        .cm_wr_data    (ingest_cm_wr_data[511:384]),
        .check_x       (check_x),
        .frame_ready   (frame_ready[3]),
        .arrival_lead  (lane_lead[31:24]),
        .last_x        (lane_last_x[31:24]),
        .lead_alarm    (lead_alarm[3])
    );

    cmux_ingest u_ingest4 (
        .clk           (clk),
        .rst_n         (rst_n),
        .write_issue   (write_issue),
        .write_phase   (write_phase),
        .frame_x       (frame_x),
        .timer_running (timer_running),
        .delay         (lane_delay[19:16]),
        .is_master     (master_lane == 3'd4),
        .lane_up       (lane_up[4]),
        .fifo_valid    (fifo_valid[4]),
        .fifo_data     (fifo_data[319:256]),
        .fifo_tag      (fifo_tag[79:64]),
        .fifo_pop      (fifo_pop[4]),
        .wr_en         (bank_wr_en[4]),
        .wr_bank       (bank_wr_bank[4]),
        .wr_addr       (bank_wr_addr[39:32]),
        .wr_data       (bank_wr_data[319:256]),
        .cm_wr_en      (ingest_cm_wr_en[4]),
        .cm_wr_addr    (ingest_cm_wr_addr[39:32]),
        .cm_wr_data    (ingest_cm_wr_data[639:512]),
        .check_x       (check_x),
        .frame_ready   (frame_ready[4]),
        .arrival_lead  (lane_lead[39:32]),
        .last_x        (lane_last_x[39:32]),
        .lead_alarm    (lead_alarm[4])
    );

    cmux_ingest u_ingest5 (
        .clk           (clk),
        .rst_n         (rst_n),
        .write_issue   (write_issue),
        .write_phase   (write_phase),
        .frame_x       (frame_x),
        .timer_running (timer_running),
        .delay         (lane_delay[23:20]),
        .is_master     (master_lane == 3'd5),
        .lane_up       (lane_up[5]),
        .fifo_valid    (fifo_valid[5]),
        .fifo_data     (fifo_data[383:320]),
        .fifo_tag      (fifo_tag[95:80]),
        .fifo_pop      (fifo_pop[5]),
        .wr_en         (bank_wr_en[5]),
        .wr_bank       (bank_wr_bank[5]),
        .wr_addr       (bank_wr_addr[47:40]),
        .wr_data       (bank_wr_data[383:320]),
        .cm_wr_en      (ingest_cm_wr_en[5]),
        .cm_wr_addr    (ingest_cm_wr_addr[47:40]),
        .cm_wr_data    (ingest_cm_wr_data[767:640]),
        .check_x       (check_x),
        .frame_ready   (frame_ready[5]),
        .arrival_lead  (lane_lead[47:40]),
        .last_x        (lane_last_x[47:40]),
        .lead_alarm    (lead_alarm[5])
    );

    // Frame buffers, one pair of banks per lane
    cmux_frame_buffer u_frame_buffer0 (
        .clk          (clk),
        .scan_en      (scan_en),
        .write_phase  (write_phase),
        .wr_en        (bank_wr_en[0]),
        .wr_bank      (bank_wr_bank[0]),
        .wr_addr      (bank_wr_addr[7:0]),
        .wr_data      (bank_wr_data[63:0]),
        .rd_en        (bank_rd_en[0]),
        .rd_addr_even (bank_rd_addr_even),
        .rd_addr_odd  (bank_rd_addr_odd),
        .rd_data_even (bank_rd_data_even[63:0]),
        .rd_data_odd  (bank_rd_data_odd[63:0])
    );

    cmux_frame_buffer u_frame_buffer1 (
        .clk          (clk),
        .scan_en      (scan_en),
        .write_phase  (write_phase),
        .wr_en        (bank_wr_en[1]),
        .wr_bank      (bank_wr_bank[1]),
        .wr_addr      (bank_wr_addr[15:8]),
        .wr_data      (bank_wr_data[127:64]),
        .rd_en        (bank_rd_en[1]),
        .rd_addr_even (bank_rd_addr_even),
        .rd_addr_odd  (bank_rd_addr_odd),
        .rd_data_even (bank_rd_data_even[127:64]),
        .rd_data_odd  (bank_rd_data_odd[127:64])
    );

    cmux_frame_buffer u_frame_buffer2 (
        .clk          (clk),
        .scan_en      (scan_en),
        .write_phase  (write_phase),
        .wr_en        (bank_wr_en[2]),
        .wr_bank      (bank_wr_bank[2]),
        .wr_addr      (bank_wr_addr[23:16]),
        .wr_data      (bank_wr_data[191:128]),
        .rd_en        (bank_rd_en[2]),
        .rd_addr_even (bank_rd_addr_even),
        .rd_addr_odd  (bank_rd_addr_odd),
        .rd_data_even (bank_rd_data_even[191:128]),
        .rd_data_odd  (bank_rd_data_odd[191:128])
    );

    cmux_frame_buffer u_frame_buffer3 (
        .clk          (clk),
        .scan_en      (scan_en),
        .write_phase  (write_phase),
        .wr_en        (bank_wr_en[3]),
        .wr_bank      (bank_wr_bank[3]),
        .wr_addr      (bank_wr_addr[31:24]),
        .wr_data      (bank_wr_data[255:192]),
        .rd_en        (bank_rd_en[3]),
        .rd_addr_even (bank_rd_addr_even),
        .rd_addr_odd  (bank_rd_addr_odd),
        .rd_data_even (bank_rd_data_even[255:192]),
        .rd_data_odd  (bank_rd_data_odd[255:192])
    );

    cmux_frame_buffer u_frame_buffer4 (
        .clk          (clk),
        .scan_en      (scan_en),
        .write_phase  (write_phase),
        .wr_en        (bank_wr_en[4]),
        .wr_bank      (bank_wr_bank[4]),
        .wr_addr      (bank_wr_addr[39:32]),
        .wr_data      (bank_wr_data[319:256]),
        .rd_en        (bank_rd_en[4]),
        .rd_addr_even (bank_rd_addr_even),
        .rd_addr_odd  (bank_rd_addr_odd),
        .rd_data_even (bank_rd_data_even[319:256]),
        .rd_data_odd  (bank_rd_data_odd[319:256])
    );

    cmux_frame_buffer u_frame_buffer5 (
        .clk          (clk),
        .scan_en      (scan_en),
        .write_phase  (write_phase),
        .wr_en        (bank_wr_en[5]),
        .wr_bank      (bank_wr_bank[5]),
        .wr_addr      (bank_wr_addr[47:40]),
        .wr_data      (bank_wr_data[383:320]),
        .rd_en        (bank_rd_en[5]),
        .rd_addr_even (bank_rd_addr_even),
        .rd_addr_odd  (bank_rd_addr_odd),
        .rd_data_even (bank_rd_data_even[383:320]),
        .rd_data_odd  (bank_rd_data_odd[383:320])
    );

    // Remapper
    cmux_remapper u_remapper (
        .clk             (clk),
        .rst_n           (rst_n),
        .timer_running   (timer_running),
        .frame_cycle     (frame_cycle),
        .frame_x         (frame_x),
        .write_issue     (write_issue),
        .page_valid      (page_valid),
        .lane_option     (lane_option),
        .lookahead_addr  (lookahead_addr),
        .lookahead_entry (lookahead_entry),
        .frame_restart   (frame_restart),
        .next_x          (next_x),
        .check_x         (check_x),
        .frame_ready     (frame_ready),
        .rd_en           (bank_rd_en),
        .rd_addr_even    (bank_rd_addr_even),
        .rd_addr_odd     (bank_rd_addr_odd),
        .rd_data_even    (bank_rd_data_even),
        .rd_data_odd     (bank_rd_data_odd),
        .even_write      (even_write),
        .even_index      (even_index),
        .even_buffer     (even_buffer),
        .even_data       (even_data),
        .odd_write       (odd_write),
        .odd_index       (odd_index),
        .odd_buffer      (odd_buffer),
        .odd_data        (odd_data),
        .table_error     (table_error),
        .lane_late       (lane_late)
    );

    // Output-frame buffers, frame N assembled in buffer N mod 2 and emitted during frame N + 1
    cmux_output_frame u_output_frame (
        .clk             (clk),
        .scan_en         (scan_en),
        .rst_n           (rst_n),
        .timer_running   (timer_running),
        .frame_cycle     (frame_cycle),
        .assemble_buffer (frame_x[0]),
        .even_write      (even_write),
        .even_index      (even_index),
        .even_buffer     (even_buffer),
        .even_data       (even_data),
        .odd_write       (odd_write),
        .odd_index       (odd_index),
        .odd_buffer      (odd_buffer),
        .odd_data        (odd_data),
        .iq_valid        (iq_valid),
        .iq_word         (iq_word),
        .iq_data         (iq_data)
    );

    // Mapping pages
    cmux_map_pages u_map_pages (
        .clk             (clk),
        .scan_en         (scan_en),
        .rst_n           (rst_n),
        .lookahead_addr  (lookahead_addr),
        .lookahead_entry (lookahead_entry),
        .frame_restart   (frame_restart),
        .next_x          (next_x),
        .timer_running   (timer_running),
        .swap_request    (swap_request),
        .swap_pending    (swap_pending),
        .page_valid      (page_valid),
        .map_wr_en       (map_wr_en),
        .map_wr_addr     (map_wr_addr),
        .map_wr_data     (map_wr_data),
        .map_wr_ready    (map_wr_ready),
        .map_rd_en       (map_rd_en),
        .map_rd_addr     (map_rd_addr),
        .map_rd_data     (map_rd_data),
        .swap_done       (swap_done)
    );

    // Select the master lane's control word writes
    // A plain mux keeps the ingest's hold of the write registers aligned with the write phase.
    always @* begin
        case (master_lane)
            3'd0: begin
                cm_wr_en = ingest_cm_wr_en[0];
                cm_wr_addr = ingest_cm_wr_addr[7:0];
                cm_wr_data = ingest_cm_wr_data[127:0];
                master_up = lane_up[0];
            end
            3'd1: begin
                cm_wr_en = ingest_cm_wr_en[1];
                cm_wr_addr = ingest_cm_wr_addr[15:8];
                cm_wr_data = ingest_cm_wr_data[255:128];
                master_up = lane_up[1];
            end
            3'd2: begin
                cm_wr_en = ingest_cm_wr_en[2];
                cm_wr_addr = ingest_cm_wr_addr[23:16];
                cm_wr_data = ingest_cm_wr_data[383:256];
                master_up = lane_up[2];
            end
            3'd3: begin
                cm_wr_en = ingest_cm_wr_en[3];
                cm_wr_addr = ingest_cm_wr_addr[31:24];
                cm_wr_data = ingest_cm_wr_data[511:384];
                master_up = lane_up[3];
            end
            3'd4: begin
                cm_wr_en = ingest_cm_wr_en[4];
                cm_wr_addr = ingest_cm_wr_addr[39:32];
                cm_wr_data = ingest_cm_wr_data[639:512];
                master_up = lane_up[4];
            end
            3'd5: begin
                cm_wr_en = ingest_cm_wr_en[5];
                cm_wr_addr = ingest_cm_wr_addr[47:40];
                cm_wr_data = ingest_cm_wr_data[767:640];
                master_up = lane_up[5];
            end
            default: begin
                cm_wr_en = 1'b0;
                cm_wr_addr = 8'd0;
                cm_wr_data = 128'd0;
                master_up = 1'b0;
            end
        endcase
    end

    // Frame timer, control words and emission
    cmux_framer u_framer (
        .clk             (clk),
        .scan_en         (scan_en),
        .rst_n           (rst_n),
        .strobe          (strobe),
        .align_strobe    (align_strobe),
        .realign_request (realign_request),
        .timer_running   (timer_running),
        .frame_cycle     (frame_cycle),
        .frame_x         (frame_x),
        .frame_z         (frame_z),
        .write_issue     (write_issue),
        .write_phase     (write_phase),
        .bfn             (bfn),
        .align_armed     (align_armed),
        .align_loaded    (align_loaded),
        .realign_pending (realign_pending),
        .strobe_moved    (strobe_moved),
        .cm_wr_en        (cm_wr_en),
        .cm_wr_addr      (cm_wr_addr),
        .cm_wr_data      (cm_wr_data),
        .master_up       (master_up),
        .iq_valid        (iq_valid),
        .iq_word         (iq_word),
        .iq_data         (iq_data),
        .fifo_wr_en      (out_wr_en),
        .fifo_wr_data    (out_wr_data),
        .fifo_wr_ready   (out_wr_ready)
    );

    // Output FIFO and tx stage
    cmux_tx_fifo u_tx_fifo (
        .clk             (clk),
        .rst_n           (rst_n),
        .core_rst_n_raw  (core_rst_n),
        .tx_clk_in       (tx_clk),
        .scan_clk        (scan_clk),
        .scan_mode       (scan_mode),
        .scan_en         (scan_en),
        .tx_rst_n        (tx_rst_n),
        .tx_frame_strobe (tx_frame_strobe),
        .wr_en           (out_wr_en),
        .wr_data         (out_wr_data),
        .wr_ready        (out_wr_ready),
        .align_armed     (align_armed),
        .align_loaded    (align_loaded),
        .strobe          (strobe),
        .align_strobe    (align_strobe),
        .tx_running      (tx_running),
        .fifo_error      (fifo_error),
        .tx_data         (tx_data),
        .tx_start        (tx_start)
    );

    // Merge the lane events for the alarm register
    assign lane_events = lane_overflow | lead_alarm | lane_late;

    // Register port
    cmux_regs u_regs (
        .clk             (clk),
        .rst_n           (rst_n),
        .reg_req         (reg_req),
        .reg_write       (reg_write),
        .reg_addr        (reg_addr),
        .reg_wdata       (reg_wdata),
        .reg_ack         (reg_ack),
        .reg_rdata       (reg_rdata),
        .master_lane     (master_lane),
        .lane_option     (lane_option),
        .lane_enable     (lane_enable),
        .lane_delay      (lane_delay),
        .swap_request    (swap_request),
        .realign_request (realign_request),
        .map_wr_en       (map_wr_en),
        .map_wr_addr     (map_wr_addr),
        .map_wr_data     (map_wr_data),
        .map_wr_ready    (map_wr_ready),
        .map_rd_en       (map_rd_en),
        .map_rd_addr     (map_rd_addr),
        .map_rd_data     (map_rd_data),
        .timer_running   (timer_running),
        .page_valid      (page_valid),
        .swap_pending    (swap_pending),
        .realign_pending (realign_pending),
        .tx_running      (tx_running),
        .frame_x         (frame_x),
        .frame_z         (frame_z),
        .bfn             (bfn),
        .lane_up         (lane_up),
        .lane_dead       (lane_dead),
        .lane_in_reset   (lane_in_reset),
        .lane_lead       (lane_lead),
        .lane_last_x     (lane_last_x),
        .lane_events     (lane_events),
        .lane_lead_alarm (lead_alarm),
        .lane_overflow   (lane_overflow),
        .frame_cycle     (frame_cycle),
        .table_error     (table_error),
        .strobe_moved    (strobe_moved),
        .fifo_error      (fifo_error),
        .lane_alarm      (lane_alarm)
    );

endmodule
