// Multiplexer testbench

package cmux_tables_pkg;
  import cmux_model_pkg::*;

  // Random numbers that do not depend on the simulator
  class cmux_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = mix64(seed) | 64'd1;
    endfunction

    function bit [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int range(int lo, int hi);
      bit [63:0] span;
      span = 64'(hi - lo + 1);
      return lo + int'(next() % span);
    endfunction
  endclass

  // Both mapping pages as the bench knows them
  // A core reset leaves the bench unsure which page is the shadow, so each case is kept as a world of
  // its own until a read of the shadow page tells them apart.
  class cmux_pages;
    bit [33:0] word [2][PAGE_ENTRIES];
    bit known [2][PAGE_ENTRIES];
    int shadow;

    function new();
      shadow = 0;
      for (int p = 0; p < 2; p++) begin
        for (int k = 0; k < PAGE_ENTRIES; k++) begin
          word[p][k] = 34'd0;
          known[p][k] = 1'b0;
        end
      end
    endfunction

    function cmux_pages copy(bit flip);
      cmux_pages c;
      c = new();
      c.word = word;
      c.known = known;
      c.shadow = flip ? 1 - shadow : shadow;
      return c;
    endfunction

    // 1 when a write of entry k is stored, 0 when it is rejected, -1 when the entry below is not known
    function int outcome(int k, bit [33:0] e, int option [LANES]);
      if (k >= MAX_ENTRIES || entry_offset(e) + entry_length(e) > OUT_IQ_BITS || !source_inside(e, option)) begin
        return 0;
      end
      if (k >= 1 && !known[shadow][k - 1]) begin
        return -1;
      end
      return entry_accepted(k, e, option, (k >= 1) ? word[shadow][k - 1] : 34'd0) ? 1 : 0;
    endfunction

    function void write(int k, bit [33:0] e, int option [LANES]);
      case (outcome(k, e, option))
        1: begin
          word[shadow][k] = e;
          known[shadow][k] = 1'b1;
        end
        -1: known[shadow][k] = 1'b0;
        default: ;
      endcase
    endfunction
  endclass

  // Lane for entry n, turning through the lanes that the mask allows
  function automatic int lane_in_turn(int n, bit [5:0] lanes);
    int l;
    l = n % LANES;
    while (!lanes[l]) begin
      l = (l + 1) % LANES;
    end
    return l;
  endfunction

  // Containers of 24 bits at positions first to last, lanes in turn as long as they have bits left
  function automatic void add_containers(cmux_table t, int first, int last, int option [LANES], cmux_random r);
    int used [LANES];
    int base [LANES];
    int l;
    int tries;
    for (int i = 0; i < LANES; i++) begin
      used[i] = 0;
      base[i] = r.range(0, 23);
    end
    l = r.range(0, LANES - 1);
    for (int n = first; n <= last; n++) begin
      tries = 0;
      while (base[l] + 24 * (used[l] + 1) > iq_bits(option[l]) && tries < LANES) begin
        l = (l + 1) % LANES;
        tries++;
      end
      if (tries >= LANES) begin
        return;
      end
      t.add(l, base[l] + 24 * used[l], 24, 24 * n);
      used[l]++;
      l = (l + 1) % LANES;
    end
  endfunction

  // 240 containers of 24 bits with last clear in every entry, so the page is read as 240 entries
  function automatic cmux_table dense_table(int option [LANES], cmux_random r);
    cmux_table t;
    t = new("dense_24");
    t.open_end = 1'b1;
    add_containers(t, 0, ISSUE_SLOTS - 1, option, r);
    t.check(option);
    return t;
  endfunction

  // Entries of one length at a fixed pitch, lanes in turn and sources at random
  function automatic cmux_table pitch_table(string name, int count, int length, int pitch, int first,
                                            int option [LANES], cmux_random r);
    cmux_table t;
    int l;
    int start;
    t = new(name);
    start = r.range(0, LANES - 1);
    for (int n = 0; n < count; n++) begin
      l = (start + n) % LANES;
      t.add(l, r.range(0, iq_bits(option[l]) - length), length, first + pitch * n);
    end
    t.check(option);
    return t;
  endfunction

  // Random well-formed table of count entries inside output bits first_bit to end_bit - 1
  // Lengths are mixed from 1 to 64 bits and scaled down until they fit, and the spare bits are spread
  // as gaps. dense_head puts sixteen 1-bit entries at the first bits. straddle_tail makes the last entry
  // a long one across the boundary of the last two words. One entry in forty names lane 6 or 7.
  function automatic cmux_table random_table(string name, int count, int option [LANES], bit [5:0] lanes,
                                             cmux_random r, int first_bit = 0, int end_bit = OUT_IQ_BITS,
                                             int source_bits = 1920, bit dense_head = 1'b0,
                                             bit straddle_tail = 1'b0);
    cmux_table t;
    int length [MAX_ENTRIES];
    int head;
    int body;
    int body_end;
    int tail_offset;
    int tail_length;
    int sum;
    int spare;
    int p;
    int gap;
    int l;
    int limit;

    t = new(name);
    head = dense_head ? 16 : 0;
    body = count - head - (straddle_tail ? 1 : 0);
    body_end = end_bit;
    if (straddle_tail) begin
      tail_length = r.range(48, 64);
      tail_offset = 64 * (IQ_WORDS - 1) - r.range(8, tail_length - 8);
      if (end_bit < OUT_IQ_BITS) begin
        t.problem = "a straddling tail needs the end of the frame";
      end
      body_end = tail_offset;
    end

    // Lengths of the body entries
    sum = 0;
    for (int n = 0; n < body; n++) begin
      case (r.range(0, 6))
        0: length[n] = r.range(1, 4);
        1: length[n] = r.range(40, 64);
        default: length[n] = r.range(12, 36);
      endcase
      sum += length[n];
    end
    spare = body_end - first_bit - head;
    if (sum > spare) begin
      for (int n = 0; n < body; n++) begin
        length[n] = length[n] * spare / sum;
        if (length[n] < 1) begin
          length[n] = 1;
        end
      end
      sum = 0;
      for (int n = 0; n < body; n++) begin
        sum += length[n];
      end
    end
    spare = body_end - first_bit - head - sum;

    // Place them
    p = first_bit;
    for (int n = 0; n < count; n++) begin
      if (n < head) begin
        t.add(pick_lane(n, lanes, r), 0, 1, p);
        p = p + 1;
      end else if (n < head + body) begin
        gap = (spare > 0) ? r.range(0, 2 * spare / (head + body - n + 1)) : 0;
        if (gap > spare) begin
          gap = spare;
        end
        spare -= gap;
        p += gap;
        t.add(pick_lane(n, lanes, r), 0, length[n - head], p);
        p = p + length[n - head];
      end else begin
        t.add(pick_lane(n, lanes, r), 0, tail_length, tail_offset);
      end
    end

    // Sources inside each lane's IQ bits, or source_bits where that is fewer
    for (int n = 0; n < t.count; n++) begin
      l = t.lane[n];
      limit = (l < LANES) ? iq_bits(option[l]) : 2048;
      if (limit > source_bits) begin
        limit = source_bits;
      end
      t.source[n] = r.range(0, limit - t.length[n]);
    end
    t.check(option);
    return t;
  endfunction

  function automatic int pick_lane(int n, bit [5:0] lanes, cmux_random r);
    int l;
    if (r.range(0, 39) == 0) begin
      return r.range(6, 7);
    end
    do begin
      l = r.range(0, LANES - 1);
    end while (!lanes[l]);
    return l;
  endfunction

  // Entries given as lanes, sources and lengths, placed in order with random gaps
  function automatic cmux_table spaced_table(string name, int lane [$], int source [$], int length [$],
                                             int option [LANES], cmux_random r);
    cmux_table t;
    t = new(name);
    add_spaced(t, lane, source, length, r);
    t.check(option);
    return t;
  endfunction

  function automatic void add_spaced(cmux_table t, int lane [$], int source [$], int length [$], cmux_random r);
    int p;
    p = t.last_bit() + 1;
    for (int k = 0; k < lane.size(); k++) begin
      p = p + r.range(0, 40);
      if (p + length[k] > OUT_IQ_BITS) begin
        break;
      end
      t.add(lane[k], source[k], length[k], p);
      p = p + length[k];
    end
  endfunction

  // 240 entries inside IQ words 86 to 89, the last one on the frame's last bit
  // Most are 1-bit entries. A 4-bit entry crosses each of the three word boundaries, and the spare
  // bits are spread as gaps over the last word.
  function automatic cmux_table tail_table(string name, int option [LANES], cmux_random r);
    cmux_table t;
    int p;
    int spare;
    int gap;
    int l;
    int n;
    t = new(name);
    p = 64 * (IQ_WORDS - 4);
    n = 0;
    for (int b = 1; b <= 3; b++) begin
      while (p < 64 * (IQ_WORDS - 4 + b) - 2) begin
        l = (n % 41 == 40) ? 7 : lane_in_turn(n, 6'b111111);
        t.add(l, r.range(0, ((l < LANES) ? iq_bits(option[l]) : 2048) - 1), 1, p);
        p++;
        n++;
      end
      l = lane_in_turn(n, 6'b111111);
      t.add(l, r.range(0, iq_bits(option[l]) - 4), 4, p);
      p += 4;
      n++;
    end
    spare = OUT_IQ_BITS - p - (ISSUE_SLOTS - n);
    while (n < ISSUE_SLOTS) begin
      gap = (n == ISSUE_SLOTS - 1) ? spare : ((spare > 0 && r.range(0, 7) == 0) ? 1 : 0);
      spare -= gap;
      p += gap;
      l = lane_in_turn(n, 6'b111111);
      t.add(l, r.range(0, iq_bits(option[l]) - 1), 1, p);
      p++;
      n++;
    end
    t.check(option);
    return t;
  endfunction

endpackage

module cmux_tb;
  import cmux_model_pkg::*;
  import cmux_tables_pkg::*;

  // Register map
  localparam bit [11:0] ADDR_ID = 12'h000;
  localparam bit [11:0] ADDR_CONTROL = 12'h001;
  localparam bit [11:0] ADDR_STATUS = 12'h002;
  localparam bit [11:0] ADDR_SWAP = 12'h003;
  localparam bit [11:0] ADDR_ALARM = 12'h004;
  localparam bit [11:0] ADDR_ENTRY_HIGH = 12'h005;
  localparam bit [11:0] ADDR_FRAME = 12'h006;
  localparam bit [11:0] ADDR_LANE_CONFIG = 12'h010;
  localparam bit [11:0] ADDR_LANE_STATUS = 12'h018;
  localparam bit [11:0] ADDR_MAP = 12'h100;

  localparam int ALARM_TABLE_ERROR = 8;
  localparam int ALARM_STROBE_MOVED = 9;
  localparam int ALARM_FIFO_ERROR = 10;
  localparam bit [31:0] ALARM_BITS = 32'h0000_073F;

  // Strobe to timer start, estimated: tx capture and toggle, synchroniser, load
  localparam int STROBE_TO_TIMER = 10;

  // tx_start is launched READ_START + 2 tx edges after the edge that first samples the strobe, and the
  // first one after an alignment a hyperframe later. Counted here from the strobe's own tx cycle.
  localparam int TRANSIT_TX = READ_START + TX_STAGES + 1;
  localparam int FIRST_START_HYPERFRAMES = 1;
  localparam int FIRST_VISIBLE = FIRST_START_HYPERFRAMES * HYPERFRAME;

  // Register port bounds in core cycles
  localparam int ACK_RISE_CYCLES = 16;
  localparam int ACK_FALL_CYCLES = 4;
  // Core cycles that one access takes, with the driver's gaps, for planning
  localparam int ACCESS_CYCLES = 17;

  // The bus may reach the port 2.66 ns after reg_req: 0.8 ns of skew at the pins and the 1.86 ns bound
  localparam longint BUS_SKEW_FS = 2660000;

  localparam longint OPEN = 64'sh3FFF_FFFF_FFFF_FFFF;

  // A lane frame completes in the core 8 to 14 cycles after the first edge of the next frame, and
  // the model allows 4 to 20. An overflow burst drives 60 lane edges at three times the rate and 60
  // slower ones that bring the lane back.
  localparam int COMPLETE_MIN = 4;
  localparam int COMPLETE_MAX = 20;
  localparam int BURST_FAST = 60;
  localparam int BURST_SLOW = 60;

  // Scan clock, 200 MHz
  localparam longint SCAN_HALF_FS = 2500000;

  typedef enum int {FS_VALID, FS_NOT_READY, FS_UNKNOWN} frame_state_t;
  typedef enum int {MON_OFF, MON_QUIET, MON_WAIT, MON_RUN} monitor_mode_t;

  typedef struct {
    longint k_switch;
    longint k0;
    int id;
    int option;
  } epoch_t;

  typedef struct {
    int lane;
    longint a;
    longint b;
    bit tight;
  } disruption_t;

  typedef struct {
    longint t;
    int lane;
  } master_change_t;

  typedef struct {
    longint t;
    bit [127:0] value;
    bit sure;
  } cm_write_t;

  typedef struct {
    longint k;
    longint offset;
  } warp_point_t;

  typedef struct {
    longint t_from;
    longint t_to;
  } lead_window_t;

  // Plan of one lane: its epochs, warped edges, lost frames and windows of a wrong D
  // Every queue is a member of the lane's own object and grows only through its methods. Verilator
  // loses the earlier items of a queue when a class method pushes onto it through an array index.
  class cmux_lane_plan;
    epoch_t epochs [$];
    warp_point_t warps [$];
    longint lost [$];
    lead_window_t lead_wrong [$];
    int judge_epoch;
    longint judge_frame;

    function new();
      judge_epoch = 0;
      judge_frame = 0;
    endfunction

    function int newest();
      return epochs.size() - 1;
    endfunction

    function void add_epoch(epoch_t e);
      epochs.push_back(e);
    endfunction

    function void add_warp(longint k, longint offset);
      warp_point_t p;
      p.k = k;
      p.offset = offset;
      warps.push_back(p);
    endfunction

    function void add_lost(longint k);
      lost.push_back(k);
    endfunction

    function void open_lead_window(longint t_from);
      lead_window_t w;
      w.t_from = t_from;
      w.t_to = OPEN;
      lead_wrong.push_back(w);
    endfunction

    function void close_lead_window(longint t_to);
      if (lead_wrong.size() > 0 && lead_wrong[lead_wrong.size() - 1].t_to == OPEN) begin
        lead_wrong[lead_wrong.size() - 1].t_to = t_to;
      end
    endfunction

    function void clear_lead_windows();
      lead_wrong.delete();
    endfunction
  endclass

  // Ports
  logic [5:0] rx_clk = 6'd0;
  logic [95:0] rx_data = 96'd0;
  logic [5:0] rx_start = 6'd0;
  logic [5:0] rx_rst_n = 6'd0;
  logic tx_clk = 1'b0;
  logic tx_rst_n = 1'b0;
  wire [63:0] tx_data;
  wire tx_start;
  logic tx_frame_strobe = 1'b0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [11:0] reg_addr = 12'd0;
  logic [31:0] reg_wdata = 32'd0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [5:0] lane_alarm;
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic scan_clk = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = 16'd0;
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

  // Run settings
  string test_name = "workload";
  int seed = 1;
  real period_ns = 0.93;
  cmux_random rng;
  cmux_frame_model model;

  // Clock periods in femtoseconds, from u = core period / 24
  longint u_fs = 0;
  longint core_fs = 0;
  longint tx_fs = 0;
  longint frame_fs = 0;
  longint hyperframe_tx = 0;
  longint tx_phase_fs = 0;

  // Lane settings
  int lane_option [LANES];
  bit lane_fall [LANES];
  int lane_lead [LANES];
  int lane_delay [LANES];
  longint lane_phase_fs [LANES];
  longint lane_half_fs [LANES];
  longint lane_phi_fs [LANES];
  int lane_hpf [LANES];
  bit lane_enabled [LANES];
  bit lane_stopped [LANES];
  longint lane_edge_now [LANES];
  longint lane_rate_k [LANES];
  longint lane_rate_fs [LANES];
  longint lane_rate_half_fs [LANES];
  cmux_lane_plan lane_plans [LANES];
  int epoch_ids = 0;
  int master_lane = 0;
  master_change_t master_changes [$];
  int lead_shift = 0;
  disruption_t disruptions [$];

  // Timer, pages and strobe
  bit timer_expected = 1'b0;
  bit realign_pending = 1'b0;
  bit core_in_reset = 1'b1;
  bit tx_in_reset = 1'b1;
  longint t0_fs = 0;
  longint align_strobe_fs = 0;
  longint align_strobe_count = 0;
  int align_generation = 0;
  longint last_core_reset_fs = 0;
  cmux_table table_active;
  cmux_table table_shadow;
  bit page_valid = 1'b0;
  bit swap_pending = 1'b0;
  longint swap_frame = 0;
  longint page_from [$];
  cmux_table page_table [$];
  bit page_ok [$];

  // Register state behind the MAP_ENTRY checks
  cmux_pages page_worlds [$];
  bit [1:0] entry_high = 2'd0;
  int reg_option [LANES];
  int lane_write_option [LANES];
  bit last_entry_accepted = 1'b0;

  // Alarm expectations
  longint alarm_allow_until [11];
  longint alarm_require_from [11];
  longint alarm_last_clear [11];
  bit lane_hold [LANES];

  // LANE_STATUS errors and lane alarm edges
  cmux_error_counter lane_errors [LANES];
  longint lane_error_edge [LANES];
  longint lane_error_warp [LANES];
  longint timer_stop_fs = OPEN;
  bit lane_alarm_was [LANES];
  longint lane_alarm_rise [LANES];
  longint lane_alarm_fall [LANES];
  longint timer_edge_fs = 0;
  longint timer_edge_planned = 0;
  longint count_from_fs = 0;

  // Output monitor
  monitor_mode_t monitor_mode = MON_OFF;
  longint tx_count = 0;
  longint monitor_grace = 0;
  longint monitor_next_start = 0;
  longint monitor_base = 0;
  longint monitor_base_frame = 0;
  longint monitor_restart_frame = 0;
  bit monitor_late = 1'b0;
  bit transit_known = 1'b0;
  int transit = 0;
  string restart_cause = "";
  bit [63:0] monitor_words [FRAME_WORDS];
  longint frames_checked = 0;
  longint frames_reported = 0;
  longint first_frame_fs = -1;
  longint first_frame_index = 0;
  longint last_frame_fs = 0;
  longint last_frame_index = 0;
  bit tx_reading = 1'b0;

  // Register port and pins
  int error_count = 0;
  int access_count = 0;
  longint last_request_fs = 0;
  longint last_ack_fs = 0;
  bit judge_pins = 1'b0;
  bit ack_seen = 1'b0;
  int core_reset_edges = 0;
  int core_release_edges = 100;

  // Pin changes that the bench asks for, applied at their times by a module process
  localparam int PIN_CORE_RESET = 0;
  localparam int PIN_TX_RESET = 1;
  localparam int PIN_STROBE = 2;
  localparam int PIN_LANE_RESET = 3;

  typedef struct {
    longint t;
    int pin;
    int index;
    bit value;
  } pin_write_t;

  pin_write_t pin_queue [$];

  // Register access handed to the port driver
  bit port_go = 1'b0;
  bit port_done = 1'b0;
  bit port_write = 1'b0;
  bit [11:0] port_addr = 12'd0;
  bit [31:0] port_wdata = 32'd0;
  int port_bound = 0;
  bit port_any = 1'b0;
  bit port_unknown = 1'b0;
  longint port_delay_fs = 0;
  bit [31:0] port_rdata = 32'd0;

  // Skewed accesses: reg_req rises port_phase_fs after a core rising edge with the bus at its
  // complement, and the bus comes right port_skew_fs later
  longint port_skew_fs = 0;
  longint port_phase_fs = 0;

  // Read data against reg_ack: the last change of reg_rdata before each rise of reg_ack
  longint rdata_change_fs = 0;
  longint ack_rise_fs = 0;
  bit [31:0] rdata_before = 32'd0;
  bit rdata_changed = 1'b0;
  int timing_reads = 0;
  int timing_judged = 0;
  int timing_late = 0;
  int bus_errors = 0;

  // Remapper latency in core cycles, which the probes of the cmux_tb_latency top measure while
  // latency_on is set
  bit latency_on = 1'b0;
  int latency_count = 0;
  int latency_min = 0;
  int latency_max = 0;
  int latency_lost = 0;

  // Single clock pulses of stopped lanes, and the scan-mode phase handed to the scan driver
  longint lane_pulse_edge [LANES];
  bit hold_clocks = 1'b0;
  bit scan_go = 1'b0;
  bit scan_done = 1'b0;
  bit scan_running = 1'b0;

  // Bench procedures
  // The class computes and checks. Only module processes below drive the design's inputs, because
  // the simulator does not always pass a design input written from a class method on to the logic
  // behind it.
  class cmux_bench;

    // Reporting
    function longint now_fs();
      return longint'($realtime / 1fs);
    endfunction

    function string stamp();
      return $sformatf("[%0.3f us]", real'(now_fs()) / 1.0e9);
    endfunction

    function void fail(string message);
      error_count++;
      if (error_count <= 20) begin
        $display("%s ERROR %s", stamp(), message);
      end
      if (error_count == 20) begin
        $display("%s too many errors, stopping", stamp());
        $display("BENCH FAIL");
        $finish;
      end
    endfunction

    function void note(string message);
      $display("%s %s: %s", stamp(), test_name, message);
    endfunction

    task wait_until(longint t);
      if (t > now_fs()) begin
        #((t - now_fs()) * 1fs);
      end
    endtask

    task wait_cycles(int n);
      wait_until(now_fs() + n * core_fs);
    endtask

    function longint floor_div(longint a, longint b);
      longint q;
      q = a / b;
      if ((a % b != 0) && ((a < 0) != (b < 0))) begin
        q = q - 1;
      end
      return q;
    endfunction

    function longint floor_mod(longint a, longint b);
      return a - floor_div(a, b) * b;
    endfunction

    // Lane timing
    // A lane whose source changed rate runs at its new half period from edge lane_rate_k on.
    function longint lane_edge_fs(int i, longint k);
      if (k >= lane_rate_k[i]) begin
        return lane_rate_fs[i] + (k - lane_rate_k[i]) * lane_rate_half_fs[i];
      end
      return lane_phase_fs[i] + k * lane_half_fs[i];
    endfunction

    function longint lane_half_at(int i, longint k);
      return (k >= lane_rate_k[i]) ? lane_rate_half_fs[i] : lane_half_fs[i];
    endfunction

    function longint lane_period_fs(int i);
      return 2 * lane_half_at(i, lane_edge_now[i]);
    endfunction

    // Offset of lane edge k from its place, from the lane's warps
    // The offset runs linearly between the points of a warp and keeps the last point's value.
    function longint lane_warp_fs(int i, longint k);
      int n;
      warp_point_t a;
      warp_point_t b;
      n = lane_plans[i].warps.size();
      if (n == 0 || k <= lane_plans[i].warps[0].k) begin
        return (n == 0) ? 0 : lane_plans[i].warps[0].offset;
      end
      if (k >= lane_plans[i].warps[n - 1].k) begin
        return lane_plans[i].warps[n - 1].offset;
      end
      for (int m = n - 1; m > 0; m--) begin
        if (lane_plans[i].warps[m - 1].k <= k) begin
          a = lane_plans[i].warps[m - 1];
          b = lane_plans[i].warps[m];
          return a.offset + (b.offset - a.offset) * (k - a.k) / (b.k - a.k);
        end
      end
      return 0;
    endfunction

    // Time at which lane edge k is driven
    function longint lane_time_fs(int i, longint k);
      return lane_edge_fs(i, k) + lane_warp_fs(i, k);
    endfunction

    // Move the edges of lane i by shift, reached linearly from edge a to edge b, and back by edge c
    // unless c is below b. The lane's data stays with its edges.
    function void warp_lane(int i, longint a, longint b, longint shift, longint c);
      cmux_lane_plan plan;
      longint base;
      plan = lane_plans[i];
      base = lane_warp_fs(i, a);
      if (plan.warps.size() > 0 && plan.warps[plan.warps.size() - 1].k > a) begin
        fail($sformatf("bench plan: warps of lane %0d overlap", i));
      end
      if (lane_time_fs(i, a) < now_fs() + 20 * core_fs) begin
        fail($sformatf("bench plan: warp of lane %0d planned too late", i));
      end
      plan.add_warp(a, base);
      plan.add_warp(b, base + shift);
      if (c > b) begin
        plan.add_warp(c, base);
      end else begin
        lane_error_edge[i] = 0;
      end
    endfunction

    function longint edge_at_or_after(int i, longint t, int parity);
      longint k;
      if (lane_rate_k[i] != OPEN && t > lane_rate_fs[i]) begin
        k = lane_rate_k[i] + floor_div(t - lane_rate_fs[i] + lane_rate_half_fs[i] - 1, lane_rate_half_fs[i]);
      end else begin
        k = floor_div(t - lane_phase_fs[i] + lane_half_fs[i] - 1, lane_half_fs[i]);
      end
      if (parity >= 0 && floor_mod(k, 2) != parity) begin
        k++;
      end
      return k;
    endfunction

    function int epoch_at(int i, longint k);
      for (int e = lane_plans[i].newest(); e >= 0; e--) begin
        if (lane_plans[i].epochs[e].k_switch <= k) begin
          return e;
        end
      end
      return -1;
    endfunction

    function longint epoch_end_edge(int i, int e);
      if (e + 1 < lane_plans[i].epochs.size()) begin
        return lane_plans[i].epochs[e + 1].k_switch;
      end
      return OPEN;
    endfunction

    function longint frame_edge(int i, int e, longint q);
      return lane_plans[i].epochs[e].k0 + q * frame_halfwords(lane_plans[i].epochs[e].option);
    endfunction

    function longint frame_id(int i, int e, longint q);
      return longint'(lane_plans[i].epochs[e].id) * 64'sh1_0000_0000 + q + 64'sh4000_0000;
    endfunction

    // Option of the epoch that a frame identity belongs to
    function int option_of_frame(int i, longint id);
      foreach (lane_plans[i].epochs[e]) begin
        if (longint'(lane_plans[i].epochs[e].id) == floor_div(id, 64'sh1_0000_0000)) begin
          return lane_plans[i].epochs[e].option;
        end
      end
      return lane_option[i];
    endfunction

    // Half word and start flag of lane edge k
    function bit [16:0] lane_word(int i, longint k);
      int e;
      int option;
      longint hw;
      longint q;
      int h;
      e = epoch_at(i, k);
      if (e < 0) begin
        return 17'd0;
      end
      option = lane_plans[i].epochs[e].option;
      hw = k - lane_plans[i].epochs[e].k0;
      q = floor_div(hw, frame_halfwords(option));
      h = int'(hw - q * frame_halfwords(option));
      return {(h == 0) && (floor_mod(q, HYPERFRAME) == 0), stream_halfword(i, frame_id(i, e, q), option, h)};
    endfunction

    // Pin changes
    function void pin_at(int pin, int index, bit value, longint t);
      pin_write_t w;
      if (t < now_fs() + 2 * core_fs) begin
        fail("bench: pin change planned too late");
      end
      w.t = t;
      w.pin = pin;
      w.index = index;
      w.value = value;
      pin_queue.push_back(w);
    endfunction

    task set_pin(int pin, int index, bit value);
      longint t;
      t = now_fs() + 2 * core_fs + 1000;
      pin_at(pin, index, value, t);
      wait_until(t + 1000);
    endtask

    // Disruptions of the lanes
    function void open_disruption(int i);
      disruption_t d;
      d.lane = i;
      d.a = now_fs();
      d.b = OPEN;
      d.tight = 1'b0;
      disruptions.push_back(d);
    endfunction

    function void close_disruption(int i, longint b, bit tight);
      for (int n = disruptions.size() - 1; n >= 0; n--) begin
        if (disruptions[n].lane == i && disruptions[n].b == OPEN) begin
          disruptions[n].b = b;
          disruptions[n].tight = tight;
        end
      end
    endfunction

    function bit lane_down_at(int i, longint t);
      foreach (disruptions[n]) begin
        if (disruptions[n].lane == i && disruptions[n].a <= t && t <= disruptions[n].b) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function bit lane_down_near(int i, longint t, longint margin);
      foreach (disruptions[n]) begin
        if (disruptions[n].lane == i && disruptions[n].a - margin <= t && t <= disruptions[n].b + margin) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // Whether a part of a lane frame reached the buffers
    // The part runs from the frame start for part_fs. The lane must have taken the rx_start of the
    // frame's hyperframe after its last disruption and kept it to the end of the part.
    function frame_state_t written_state(int i, int e, longint q, longint part_fs);
      longint k_sync;
      longint s0;
      longint s;
      longint part_end;
      longint done_hi;
      longint margin;
      k_sync = frame_edge(i, e, floor_div(q, HYPERFRAME) * HYPERFRAME);
      if (k_sync < lane_plans[i].epochs[e].k_switch) begin
        return FS_NOT_READY;
      end
      if (frame_edge(i, e, q + 1) > epoch_end_edge(i, e)) begin
        return FS_NOT_READY;
      end
      s0 = lane_edge_fs(i, k_sync);
      s = lane_edge_fs(i, frame_edge(i, e, q));
      part_end = s + part_fs;
      done_hi = part_end + 60 * core_fs;
      margin = 6 * lane_period_fs(i);
      foreach (disruptions[n]) begin
        if (disruptions[n].lane != i) begin
          continue;
        end
        if (disruptions[n].a > done_hi) begin
          continue;
        end
        if (disruptions[n].tight ? (disruptions[n].b < s0) : (disruptions[n].b < s0 - margin)) begin
          continue;
        end
        if (disruptions[n].b < s0) begin
          return FS_UNKNOWN;
        end
        if (disruptions[n].a < part_end - 20 * core_fs) begin
          return FS_NOT_READY;
        end
        return FS_UNKNOWN;
      end
      return FS_VALID;
    endfunction

    // Source frame that output frame X starting at t_out reads from lane i
    function frame_state_t read_state(int i, longint t_out, int x, output longint id);
      longint q_hi;
      longint q;
      longint s;
      longint wire_end;
      frame_state_t st;
      id = 0;
      for (int e = lane_plans[i].newest(); e >= 0; e--) begin
        q_hi = floor_div(t_out - frame_fs / 10 - lane_edge_fs(i, lane_plans[i].epochs[e].k0), frame_fs) - 1;
        q = q_hi - floor_mod(q_hi - x, HYPERFRAME);
        s = lane_edge_fs(i, frame_edge(i, e, q));
        wire_end = s + frame_fs;
        if (wire_end < t_out - 14 * frame_fs - 9 * frame_fs / 10) begin
          continue;
        end
        if (frame_edge(i, e, q) < lane_plans[i].epochs[e].k_switch || frame_edge(i, e, q + 1) > epoch_end_edge(i, e)) begin
          continue;
        end
        st = written_state(i, e, q, frame_fs);
        if (st == FS_NOT_READY) begin
          return FS_NOT_READY;
        end
        id = frame_id(i, e, q);

        // Slots are emptied while the lane is not up
        foreach (disruptions[n]) begin
          if (disruptions[n].lane == i && disruptions[n].a > wire_end && disruptions[n].a <= t_out + frame_fs + 10 * core_fs) begin
            if (disruptions[n].a < t_out - 10 * core_fs) begin
              return FS_NOT_READY;
            end
            st = FS_UNKNOWN;
          end
        end
        return st;
      end
      return FS_NOT_READY;
    endfunction

    // Master lane by time
    function int master_at(longint t);
      int m;
      m = 0;
      foreach (master_changes[n]) begin
        if (master_changes[n].t <= t) begin
          m = master_changes[n].lane;
        end
      end
      return m;
    endfunction

    function bit master_change_near(longint t, longint margin);
      foreach (master_changes[n]) begin
        if (master_changes[n].t >= t - margin && master_changes[n].t <= t + margin) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function void note_master(int m, longint t);
      master_change_t c;
      c.t = t;
      c.lane = m;
      master_changes.push_back(c);
    endfunction

    // Master control word candidates for output frame X
    // The C&M entry for X holds the newest control word with that X that the master of its time wrote
    // since core reset, or zero. The output shows it unless the master at the read is lane 6 or 7 or
    // not up. Near a change of master or a disruption every possible word is accepted.
    function void master_candidates(longint t_out, int x, ref bit [127:0] found [$]);
      int option;
      longint t_read;
      longint margin;
      longint cw_fs;
      longint cw_done;
      longint q;
      longint s;
      frame_state_t st;
      cm_write_t writes [$];
      cm_write_t w;
      int sel [2];
      bit zero;
      bit shown;
      bit sure;
      found.delete();
      t_read = t_out + 2 * core_fs;
      margin = 60 * core_fs;

      // Zero when the master is no lane or is down at the read
      sel[0] = master_at(t_read - margin);
      sel[1] = master_at(t_read + margin);
      zero = 1'b0;
      shown = 1'b0;
      for (int n = 0; n < 2; n++) begin
        if (sel[n] >= LANES) begin
          zero = 1'b1;
        end else if (lane_down_near(sel[n], t_read, margin)) begin
          zero = 1'b1;
          if (!(lane_down_at(sel[n], t_read - margin) && lane_down_at(sel[n], t_read + margin))) begin
            shown = 1'b1;
          end
        end else begin
          shown = 1'b1;
        end
      end
      if (zero) begin
        found.push_back(128'd0);
      end
      if (!shown) begin
        return;
      end

      // Writes into the entry, newest first
      for (int l = 0; l < LANES; l++) begin
        for (int e = lane_plans[l].epochs.size() - 1; e >= 0; e--) begin
          option = lane_plans[l].epochs[e].option;
          cw_fs = (cw_bits(option) / 16) * lane_half_at(l, lane_plans[l].epochs[e].k0);
          q = floor_div(t_read - cw_fs - 40 * core_fs - lane_edge_fs(l, lane_plans[l].epochs[e].k0), frame_fs);
          q = q - floor_mod(q - x, HYPERFRAME);
          for (int j = 0; j < 3; j++) begin
            s = lane_edge_fs(l, frame_edge(l, e, q));
            if (frame_edge(l, e, q) < lane_plans[l].epochs[e].k_switch || s < last_core_reset_fs) begin
              break;
            end
            cw_done = s + cw_fs + 20 * core_fs;
            if (frame_edge(l, e, q) + cw_bits(option) / 16 <= epoch_end_edge(l, e)) begin
              st = written_state(l, e, q, cw_fs);
              sure = (st == FS_VALID) && !master_change_near(cw_done, margin);
              if (st != FS_NOT_READY && (master_at(cw_done) == l || master_change_near(cw_done, margin))) begin
                w.t = cw_done;
                w.value = source_cw(l, frame_id(l, e, q), option);
                w.sure = sure && master_at(cw_done) == l;
                writes.push_back(w);
              end
            end
            q = q - HYPERFRAME;
          end
        end
      end
      writes.sort() with (item.t);
      for (int n = writes.size() - 1; n >= 0; n--) begin

        // A master that was absent or down after the write has cleared the entry
        if (master_absent(writes[n].t + margin, t_read - margin)) begin
          break;
        end
        found.push_back(writes[n].value);
        if (writes[n].sure && !master_absent(writes[n].t - margin, t_read + margin)) begin
          return;
        end
      end
      found.push_back(128'd0);
    endfunction

    // Whether the master was no lane, or a lane that was down, at some time in [t0, t1]
    function bit master_absent(longint t0, longint t1);
      longint a;
      int m;
      if (t1 < t0) begin
        return 1'b0;
      end
      a = t0;
      m = master_at(t0);
      foreach (master_changes[n]) begin
        if (master_changes[n].t > t0 && master_changes[n].t <= t1) begin
          if (lane_absent_in(m, a, master_changes[n].t)) begin
            return 1'b1;
          end
          a = master_changes[n].t;
          m = master_changes[n].lane;
        end
      end
      return lane_absent_in(m, a, t1);
    endfunction

    function bit lane_absent_in(int m, longint a, longint b);
      if (m >= LANES) begin
        return 1'b1;
      end
      foreach (disruptions[n]) begin
        if (disruptions[n].lane == m && disruptions[n].a <= b && disruptions[n].b >= a) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // Table and page state of output frame k of the current alignment
    function void page_for(longint k, output cmux_table t, output bit valid);
      t = null;
      valid = 1'b0;
      foreach (page_from[n]) begin
        if (page_from[n] <= k) begin
          t = page_table[n];
          valid = page_ok[n];
        end
      end
    endfunction

    // Alarm bookkeeping
    function void allow_alarm(int b, longint end_fs);
      if (end_fs > alarm_allow_until[b]) begin
        alarm_allow_until[b] = end_fs;
      end
    endfunction

    function void require_alarm(int b, longint from);
      allow_alarm(b, from + 100 * core_fs);
      if (alarm_require_from[b] == 0 || from < alarm_require_from[b]) begin
        alarm_require_from[b] = from;
      end
    endfunction

    function bit alarm_may(int b);
      if (b < LANES && lane_hold[b]) begin
        return 1'b1;
      end
      return alarm_allow_until[b] > alarm_last_clear[b] || now_fs() < alarm_last_clear[b] + 3 * core_fs;
    endfunction

    function bit alarm_must(int b, longint t);
      return alarm_require_from[b] != 0 && alarm_require_from[b] <= t;
    endfunction

    function void check_alarm_word(bit [31:0] v, longint t_sample, string where);
      for (int b = 0; b < 11; b++) begin
        if (!ALARM_BITS[b]) begin
          continue;
        end
        if (v[b] && !alarm_may(b)) begin
          fail($sformatf("%s: ALARM bit %0d set with no cause (read 0x%03h)", where, b, v));
        end
        if (!v[b] && alarm_must(b, t_sample)) begin
          fail($sformatf("%s: ALARM bit %0d clear but expected set (read 0x%03h)", where, b, v));
        end
      end
      if ((v & ~ALARM_BITS) != 0) begin
        fail($sformatf("%s: ALARM unused bits set (read 0x%08h)", where, v));
      end
    endfunction

    // Core edges and output frames
    // Edges are named by their time. Frame k of the present alignment holds the errors counted at
    // the edges that end its cycles 0 to 279, found from the edge that loaded the timer once
    // find_timer_edge has run, and from the strobe until then.
    function longint core_edge_fs(longint t);
      return floor_div(t - core_fs / 2 + core_fs - 1, core_fs) * core_fs + core_fs / 2;
    endfunction

    function longint load_edge();
      return (timer_edge_fs != 0) ? timer_edge_fs : t0_fs - core_fs;
    endfunction

    function longint cycle_edge(longint k, int j);
      return load_edge() + (longint'(FRAME_CYCLES) * k + j + 1) * core_fs;
    endfunction

    function longint frame_of_edge(longint t);
      return floor_div(t - load_edge() - core_fs, frame_fs);
    endfunction

    function int cycle_of_edge(longint t);
      return int'(floor_div(t - load_edge() - core_fs, core_fs) - frame_of_edge(t) * FRAME_CYCLES);
    endfunction

    function longint frame_key(longint k);
      return longint'(align_generation) * 64'sh10_0000 + k;
    endfunction

    // The access takes effect two edges before the one that raises reg_ack
    function longint access_edge();
      return last_ack_fs - core_fs / 2 - 2 * core_fs;
    endfunction

    // Error counts
    // The model learns of each error from the plan: lead errors from the lanes' timing and the
    // windows in which their D is wrong, overflows from the bursts, and a late frame from its warp.
    function void add_error(int i, longint t_lo, longint t_hi, bit sure);
      bit one_frame;
      one_frame = frame_of_edge(t_lo) == frame_of_edge(t_hi);
      lane_errors[i].add(frame_key(frame_of_edge(t_lo)), t_lo, t_hi, sure && one_frame);
      if (!one_frame) begin
        lane_errors[i].add(frame_key(frame_of_edge(t_hi)), t_lo, t_hi, 1'b0);
      end
    endfunction

    // Errors that lane i may have counted between two edges, at most one in each frame
    function void allow_errors(int i, longint t_from, longint t_to);
      for (longint k = frame_of_edge(t_from); k <= frame_of_edge(t_to); k++) begin
        lane_errors[i].add(frame_key(k), t_from, t_to, 1'b0);
      end
    endfunction

    function void lead_wrong(int i, longint t_from);
      lane_plans[i].open_lead_window(t_from);
    endfunction

    function void lead_right(int i, longint t_to);
      lane_plans[i].close_lead_window(t_to);
    endfunction

    function bit frame_lost(int i, int e, longint q);
      foreach (lane_plans[i].lost[n]) begin
        if (lane_plans[i].lost[n] == frame_edge(i, e, q)) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // Edges at which source frame q of lane i's epoch e, by default the newest, can complete
    // A measured error edge gives the exact edge in every frame whose last entries came unwarped.
    function void completion_window(int i, longint q, output longint lo, output longint hi, input int e = -1);
      longint k_end;
      longint t_end;
      longint n;
      if (e < 0) begin
        e = lane_plans[i].newest();
      end
      k_end = frame_edge(i, e, q + 1);
      t_end = lane_time_fs(i, k_end);
      lo = core_edge_fs(t_end + COMPLETE_MIN * core_fs);
      hi = core_edge_fs(t_end + COMPLETE_MAX * core_fs);
      if (lane_error_edge[i] != 0 && lane_warp_fs(i, k_end - 1) == lane_error_warp[i]
          && lane_warp_fs(i, k_end - 17) == lane_error_warp[i]) begin
        n = floor_div((lo + hi) / 2 - lane_error_edge[i] + frame_fs / 2, frame_fs);
        lo = lane_error_edge[i] + n * frame_fs;
        hi = lo;
      end
    endfunction

    // Judge the leads of every source frame that completes before limit, once the timer has started
    // An epoch's frames are judged up to the frame that the next epoch's switch cuts, so a re-plan
    // leaves none of them out.
    function void update_errors(longint limit);
      cmux_lane_plan plan;
      longint lo;
      longint hi;
      int e;
      longint q;
      if (t0_fs == 0) begin
        return;
      end
      for (int i = 0; i < LANES; i++) begin
        plan = lane_plans[i];
        if (plan.epochs.size() == 0) begin
          continue;
        end
        forever begin
          e = plan.judge_epoch;
          q = plan.judge_frame;
          if (e < plan.newest() && frame_edge(i, e, q + 1) > epoch_end_edge(i, e)) begin
            plan.judge_epoch++;
            plan.judge_frame = 0;
            continue;
          end
          completion_window(i, q, lo, hi, e);
          if (lo >= limit) begin
            break;
          end
          judge_lead(i, e, q, lo, hi);
          plan.judge_frame++;
        end
      end
    endfunction

    function void judge_lead(int i, int e, longint q, longint lo, longint hi);
      frame_state_t st;
      bit sure;
      bit maybe;
      if (lo < count_from_fs || lo > timer_stop_fs || frame_lost(i, e, q)) begin
        return;
      end
      st = written_state(i, e, q, frame_fs);
      if (st == FS_NOT_READY) begin
        return;
      end
      sure = 1'b0;
      maybe = 1'b0;
      foreach (lane_plans[i].lead_wrong[n]) begin
        if (lo >= lane_plans[i].lead_wrong[n].t_from && hi <= lane_plans[i].lead_wrong[n].t_to) begin
          sure = 1'b1;
        end
        if (hi >= lane_plans[i].lead_wrong[n].t_from && lo <= lane_plans[i].lead_wrong[n].t_to) begin
          maybe = 1'b1;
        end
      end
      if (maybe) begin
        add_error(i, lo, hi, sure && st == FS_VALID);
      end
    endfunction

    // Errors field of a LANE_STATUS read that sampled at edge s
    function void check_errors(int i, bit [31:0] v, longint s, string what);
      int lo;
      int hi;
      update_errors(s + 1);
      lo = lane_errors[i].lowest(s);
      hi = lane_errors[i].highest(s);
      if (int'(v[31:24]) < lo || int'(v[31:24]) > hi) begin
        fail($sformatf("%s: LANE_STATUS %0d read 0x%08h, %0d errors, expected %0d%s", what, i, v, v[31:24], lo,
                       (hi > lo) ? $sformatf(" to %0d", hi) : string'("")));
      end
    endfunction

    // The plan's count against the model's, which must know it exactly at edge s
    function void check_plan(int i, int count, longint s, string what);
      int lo;
      int hi;
      update_errors(s + 1);
      lo = lane_errors[i].lowest(s);
      hi = lane_errors[i].highest(s);
      if (lo != count || hi != count) begin
        fail($sformatf("bench plan (%s): lane %0d should hold %0d errors, the model gives %0d to %0d", what, i, count,
                       lo, hi));
      end
    endfunction

    // Expected alarms of output frame k, judged before it starts
    function void track_frame(longint k);
      longint t_out;
      longint end_fs;
      longint id;
      cmux_table t;
      bit valid;
      frame_state_t st;
      t_out = t0_fs + k * frame_fs;
      end_fs = t_out + frame_fs + 40 * core_fs;
      page_for(k, t, valid);
      if (!valid || t == null) begin
        return;
      end
      if (t.caught_count() > 0) begin
        require_alarm(ALARM_TABLE_ERROR, t_out + frame_fs + 20 * core_fs);
        allow_alarm(ALARM_TABLE_ERROR, end_fs);
      end

      // A caught entry does not read the banks, so it may or may not flag a frame that is not ready
      for (int i = 0; i < LANES; i++) begin
        if (t.entries_of_lane(i) == 0 && t.caught_of_lane(i) == 0) begin
          continue;
        end
        st = read_state(i, t_out, int'(k % HYPERFRAME), id);
        if (st == FS_NOT_READY && t.entries_of_lane(i) > 0) begin
          require_alarm(i, t_out + frame_fs + 20 * core_fs);
          allow_alarm(i, end_fs);
        end else if (st != FS_VALID) begin
          allow_alarm(i, end_fs);
        end
      end
    endfunction

    task run_tracker(int generation);
      longint k;
      k = 0;
      forever begin
        wait_until(t0_fs + k * frame_fs - 20 * core_fs);
        if (generation != align_generation || !timer_expected) begin
          return;
        end
        track_frame(k);
        k++;
      end
    endtask

    // Output frame check
    function void check_frame(longint k);
      longint t_out;
      int x;
      int z;
      int bfn;
      cmux_table t;
      bit valid;
      frame_state_t state [LANES];
      longint id;
      bit [127:0] candidates [$];
      bit [63:0] got [IQ_WORDS];
      bit [63:0] mask;
      bit [63:0] value;
      bit [63:0] want;
      bit cw_ok;
      int shown;

      t_out = t0_fs + k * frame_fs;
      x = int'(k % HYPERFRAME);
      z = int'((k / HYPERFRAME) % HYPERFRAMES);
      bfn = int'((k / RADIO_FRAME) % 4096);
      page_for(k, t, valid);
      shown = 0;

      // Lane frames that this frame reads
      for (int i = 0; i < LANES; i++) begin
        state[i] = FS_NOT_READY;
        model.clear_lane(i);
        if (valid && t != null) begin
          if (t.entries_of_lane(i) > 0) begin
            state[i] = read_state(i, t_out, x, id);
            if (state[i] != FS_NOT_READY) begin
              model.load_lane(i, id, option_of_frame(i, id));
            end
          end
        end
      end
      model.build(t, valid);

      // Control word against each candidate for the master bits
      master_candidates(t_out, x, candidates);
      cw_ok = 1'b0;
      foreach (candidates[c]) begin
        if (monitor_words[0] == cw_word(0, x, z, bfn, candidates[c]) && monitor_words[1] == cw_word(1, x, z, bfn, candidates[c])) begin
          cw_ok = 1'b1;
        end
      end
      if (!cw_ok) begin
        fail($sformatf("frame %0d (X %0d Z %0d): control word 0x%016h_%016h, expected 0x%016h_%016h (%0d candidates)",
                       k, x, z, monitor_words[1], monitor_words[0], cw_word(1, x, z, bfn, candidates[0]),
                       cw_word(0, x, z, bfn, candidates[0]), candidates.size()));
      end
      for (int j = 2; j < CW_WORDS; j++) begin
        if (monitor_words[j] != 64'd0) begin
          fail($sformatf("frame %0d: control word %0d is 0x%016h, expected zero", k, j, monitor_words[j]));
        end
      end

      // IQ words, lane by lane
      for (int w = 0; w < IQ_WORDS; w++) begin
        got[w] = monitor_words[CW_WORDS + w];
        value = got[w] & ~model.covered[w];
        if (value != 64'd0 && shown < 4) begin
          fail($sformatf("frame %0d (X %0d): IQ word %0d has bits 0x%016h outside every entry (word 0x%016h)",
                         k, x, w, value, got[w]));
          shown++;
        end
        for (int i = 0; i < LANES; i++) begin
          mask = model.lane_mask[i][w];
          if (mask == 64'd0 || state[i] == FS_UNKNOWN) begin
            continue;
          end
          want = (state[i] == FS_VALID) ? (model.iq[w] & mask) : 64'd0;
          if ((got[w] & mask) != want && shown < 4) begin
            fail($sformatf("frame %0d (X %0d): IQ word %0d lane %0d %s: got 0x%016h expected 0x%016h (mask 0x%016h)",
                           k, x, w, i, state[i] == FS_VALID ? string'("data") : string'("stuffing"), got[w] & mask, want, mask));
            shown++;
          end
        end
      end

      // Lanes caught in a disruption: each entry carries its data or stuffing
      for (int i = 0; i < LANES; i++) begin
        if (state[i] != FS_UNKNOWN) begin
          continue;
        end
        for (int e = 0; e < t.count; e++) begin
          if (t.lane[e] != i || t.caught(e)) begin
            continue;
          end
          value = model.pick(got, t.offset[e], t.length[e]);
          want = model.field(i, t.source[e], t.length[e]);
          if (value != want && value != 64'd0 && shown < 4) begin
            fail($sformatf("frame %0d (X %0d): entry %0d of lane %0d is 0x%016h, neither its data 0x%016h nor stuffing",
                           k, x, e, i, value, want));
            shown++;
          end
        end
      end

      frames_checked++;
      if (first_frame_fs < 0) begin
        first_frame_fs = now_fs();
        first_frame_index = frames_checked;
      end
      last_frame_fs = now_fs();
      last_frame_index = frames_checked;
      if (frames_checked - frames_reported >= 64) begin
        frames_reported = frames_checked;
        note($sformatf("%0d output frames checked, now at frame %0d (X %0d Z %0d)", frames_checked, k, x, z));
      end
    endfunction

    // The word that carries tx_start is word 0 of the first frame read
    function void start_reading(longint n, longint frame);
      monitor_mode = MON_RUN;
      monitor_late = 1'b0;
      monitor_base = n;
      monitor_base_frame = frame;
      monitor_words[0] = tx_data;
      tx_reading = 1'b1;
    endfunction

    // Transit delay from the edge that first samples the aligning strobe to the edge that launches tx_start
    function void note_transit(string cause, longint n);
      longint edges;
      edges = n - align_strobe_count - 1;
      note($sformatf("transit delay after %s: tx_start %0d tx cycles after the strobe edge, %0d past whole hyperframes (%0.1f ns)",
                     cause, edges, edges % hyperframe_tx, real'((edges % hyperframe_tx) * tx_fs) / 1.0e6));
    endfunction

    function void monitor_step();
      longint n;
      longint index;
      longint k;
      int j;
      bit start_expected;
      n = tx_count;
      if (monitor_mode == MON_OFF) begin
        return;
      end
      if ($isunknown(tx_start) || $isunknown(tx_data)) begin
        if (n > monitor_grace) begin
          fail("tx_data or tx_start unknown");
        end
        return;
      end
      if (n <= monitor_grace) begin
        return;
      end
      case (monitor_mode)
        MON_QUIET: begin
          if (tx_start || tx_data != 64'd0) begin
            fail($sformatf("tx output while idle (tx_start %0b, tx_data 0x%016h)", tx_start, tx_data));
          end
        end
        MON_WAIT: begin
          if (!transit_known) begin

            // First alignment: measure the transit delay
            if (tx_start) begin
              transit = int'(n - align_strobe_count);
              transit_known = 1'b1;
              note_transit("the first strobe", n);
              if (transit != TRANSIT_TX + FIRST_START_HYPERFRAMES * hyperframe_tx) begin
                fail($sformatf("first tx_start %0d tx cycles after the strobe, expected %0d", transit,
                               TRANSIT_TX + FIRST_START_HYPERFRAMES * hyperframe_tx));
              end
              if (transit % hyperframe_tx >= 2 * FRAME_WORDS) begin
                fail("transit delay does not fit the hyperframe count");
                monitor_mode = MON_QUIET;
              end else begin
                start_reading(n, longint'(transit / hyperframe_tx) * HYPERFRAME);
              end
            end else if (tx_data != 64'd0) begin
              fail($sformatf("tx_data 0x%016h before the first tx_start", tx_data));
            end else if (n - align_strobe_count > 2 * hyperframe_tx) begin
              fail("no tx_start within two hyperframes of the strobe");
              monitor_mode = MON_QUIET;
            end
          end else if (n < monitor_next_start) begin
            if (tx_start || tx_data != 64'd0) begin
              fail($sformatf("tx output %0d tx cycles before the expected start (tx_start %0b, tx_data 0x%016h)",
                             monitor_next_start - n, tx_start, tx_data));
            end
          end else if (tx_start) begin

            // A late start is reported once, then its frames are checked as usual
            if (monitor_late) begin
              note($sformatf("tx_start after %s came %0d tx cycles late", restart_cause, n - monitor_next_start));
            end
            note_transit(restart_cause, n);
            start_reading(n, monitor_restart_frame);
          end else if (!monitor_late) begin
            fail($sformatf("tx_start missing at the expected tx cycle (frame %0d)", monitor_restart_frame));
            monitor_late = 1'b1;
          end else if (tx_data != 64'd0) begin
            fail($sformatf("tx_data 0x%016h before a late tx_start", tx_data));
            monitor_mode = MON_QUIET;
          end else if (n - monitor_next_start > 2 * hyperframe_tx) begin
            fail("no tx_start within two hyperframes of the expected one");
            monitor_mode = MON_QUIET;
          end
        end
        MON_RUN: begin
          index = n - monitor_base;
          j = int'(index % FRAME_WORDS);
          k = monitor_base_frame + index / FRAME_WORDS;
          start_expected = (j == 0) && (k % HYPERFRAME == 0);
          if (tx_start != start_expected) begin
            fail($sformatf("tx_start %0b at word %0d of frame %0d", tx_start, j, k));
          end
          monitor_words[j] = tx_data;
          if (j == FRAME_WORDS - 1) begin
            check_frame(k);
          end
        end
        default: ;
      endcase
    endfunction

    function void monitor_quiet(int grace);
      monitor_mode = MON_QUIET;
      monitor_grace = tx_count + grace;
      tx_reading = 1'b0;
    endfunction

    // Register access through the port driver
    task reg_access(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                    output bit [31:0] rdata, input int bound, input bit any = 1'b0);
      port_write = write;
      port_addr = addr;
      port_wdata = wdata;
      port_bound = bound;
      port_any = any;
      port_delay_fs = 1000 * longint'(rng.range(0, 900));
      port_done = 1'b0;
      port_go = 1'b1;
      while (!port_done) begin
        @(negedge core_clk);
      end
      rdata = port_rdata;
      if (write) begin
        note_write(addr, wdata);
      end
    endtask

    // Register access that takes effect at the rising edge at_fs
    // The request rises 0.3 ns after the falling edge five and a half cycles earlier. The two
    // synchroniser flops, the wait, the capture and the decode then take one edge each before
    // the access.
    task reg_access_at(input bit write, input bit [11:0] addr, input bit [31:0] wdata, output bit [31:0] rdata,
                       input longint at_fs);
      longint start;
      start = at_fs - 11 * core_fs / 2;
      if (start - core_fs / 4 < now_fs()) begin
        fail($sformatf("bench plan: access to 0x%03h at a set edge planned too late", addr));
      end
      wait_until(start - core_fs / 4);
      port_write = write;
      port_addr = addr;
      port_wdata = wdata;
      port_bound = 0;
      port_any = 1'b0;
      port_delay_fs = 0;
      port_done = 1'b0;
      port_go = 1'b1;
      while (!port_done) begin
        @(negedge core_clk);
      end
      rdata = port_rdata;
      if (access_edge() != at_fs) begin
        fail($sformatf("bench plan: access to 0x%03h took effect %0d cycles after its planned edge", addr,
                       (access_edge() - at_fs) / core_fs));
      end
      if (write) begin
        note_write(addr, wdata);
      end
    endtask

    // Register state after an acknowledged write
    function void note_write(bit [11:0] addr, bit [31:0] data);
      if (addr == ADDR_ENTRY_HIGH) begin
        entry_high = data[1:0];
      end else if (addr >= ADDR_LANE_CONFIG && addr < ADDR_LANE_CONFIG + LANES) begin
        reg_option[addr - ADDR_LANE_CONFIG] = int'(data[1:0]);
      end else if (addr >= ADDR_MAP && addr < ADDR_MAP + PAGE_ENTRIES) begin
        note_entry_write(int'(addr - ADDR_MAP), {entry_high, data});
      end else if (addr == ADDR_ALARM) begin
        update_errors(access_edge());
        for (int i = 0; i < LANES; i++) begin
          if (data[i]) begin
            lane_errors[i].clear(access_edge(), access_edge());
          end
        end
      end
    endfunction

    // Predict the port's check of a MAP_ENTRY write and keep the shadow page up to date
    // A write held behind a pending swap is performed after it. A write that a core reset cut may also
    // have been stored before the reset, in the page that was shadow then.
    function void note_entry_write(int k, bit [33:0] e);
      int votes [3];
      bit cut;
      if (swap_pending) begin
        apply_swap();
      end
      cut = last_request_fs < last_core_reset_fs;
      votes = '{0, 0, 0};
      foreach (page_worlds[w]) begin
        votes[page_worlds[w].outcome(k, e, reg_option) + 1]++;
      end
      if (votes[0] > 0 || (votes[1] > 0 && votes[2] > 0)) begin
        fail($sformatf("bench plan: the check of the write of MAP_ENTRY %0d cannot be predicted", k));
      end
      last_entry_accepted = (votes[2] > 0);
      foreach (page_worlds[w]) begin
        if (cut && k < PAGE_ENTRIES) begin
          page_worlds[w].known[0][k] = 1'b0;
          page_worlds[w].known[1][k] = 1'b0;
        end
        page_worlds[w].write(k, e, reg_option);
      end
      if (!last_entry_accepted) begin
        require_alarm(ALARM_TABLE_ERROR, last_ack_fs + 2 * core_fs);
      end
    endfunction

    // One MAP_ENTRY write and what the port must make of it: the entry stored or kept, the access
    // acknowledged with zero read data, and table_error set for a rejected write
    task try_entry(int k, bit [33:0] e, bit accept, string what);
      bit [31:0] old_word;
      bit [31:0] new_word;
      bit old_unknown;
      reg_access(1'b0, ADDR_MAP + 12'(k), 32'd0, old_word, 0, 1'b1);
      old_unknown = port_unknown;
      if (e[33:32] != entry_high) begin
        reg_write_word(ADDR_ENTRY_HIGH, 32'(e[33:32]));
      end
      reg_write_word(ADDR_MAP + 12'(k), e[31:0]);
      if (last_entry_accepted != accept) begin
        fail($sformatf("model: MAP_ENTRY %0d, %s, is %s by the model", k, what,
                       last_entry_accepted ? string'("stored") : string'("rejected")));
      end
      reg_access(1'b0, ADDR_MAP + 12'(k), 32'd0, new_word, 0, 1'b1);
      if (accept ? (new_word != e[31:0] || port_unknown) : (new_word != old_word || port_unknown != old_unknown)) begin
        fail($sformatf("regs: MAP_ENTRY %0d, %s: read 0x%08h after writing 0x%08h, 0x%08h before", k, what, new_word,
                       e[31:0], old_word));
      end
      expect_read(ADDR_ALARM, accept ? 32'h0 : (32'h1 << ALARM_TABLE_ERROR), 32'hFFFF_FFFF, {"regs: ALARM after ", what});
      if (!accept) begin
        clear_alarms(32'h1 << ALARM_TABLE_ERROR);
      end
      note($sformatf("MAP_ENTRY %0d, %s: %s", k, what, accept ? string'("stored") : string'("rejected")));
    endtask

    // Shadow entry k read back against what the bench knows of it
    task check_entry(int k, string what);
      bit [31:0] v;
      bit matched;
      bit open;
      reg_access(1'b0, ADDR_MAP + 12'(k), 32'd0, v, 0, 1'b1);
      matched = 1'b0;
      open = 1'b0;
      foreach (page_worlds[w]) begin
        if (!page_worlds[w].known[page_worlds[w].shadow][k]) begin
          open = 1'b1;
        end else if (page_worlds[w].word[page_worlds[w].shadow][k][31:0] === v) begin
          matched = 1'b1;
        end
      end
      if (!matched && !open) begin
        fail($sformatf("%s: MAP_ENTRY %0d read 0x%08h, expected 0x%08h", what, k, v,
                       page_worlds[0].word[page_worlds[0].shadow][k][31:0]));
        return;
      end
      if (port_unknown && !open) begin
        fail($sformatf("%s: MAP_ENTRY %0d read 0x%08h", what, k, v));
      end

      // Keep the worlds that agree with the read
      for (int w = page_worlds.size() - 1; w >= 0 && page_worlds.size() > 1; w--) begin
        if (page_worlds[w].known[page_worlds[w].shadow][k] && page_worlds[w].word[page_worlds[w].shadow][k][31:0] !== v) begin
          page_worlds.delete(w);
        end
      end
    endtask

    task reg_write_word(bit [11:0] addr, bit [31:0] data);
      bit [31:0] unused;
      reg_access(1'b1, addr, data, unused, 0);
    endtask

    task reg_read_word(bit [11:0] addr, output bit [31:0] data);
      reg_access(1'b0, addr, 32'd0, data, 0);
    endtask

    task expect_read(bit [11:0] addr, bit [31:0] expected, bit [31:0] mask, string what);
      bit [31:0] data;
      reg_read_word(addr, data);
      if ((data & mask) != (expected & mask)) begin
        fail($sformatf("%s: register 0x%03h read 0x%08h, expected 0x%08h (mask 0x%08h)", what, addr, data, expected, mask));
      end
      if (addr >= ADDR_LANE_STATUS && addr < ADDR_LANE_STATUS + LANES) begin
        check_errors(int'(addr - ADDR_LANE_STATUS), data, access_edge(), what);
      end
    endtask

    task read_lane_status(int i, output bit [31:0] v, input string what);
      reg_read_word(ADDR_LANE_STATUS + 12'(i), v);
      check_errors(i, v, access_edge(), what);
    endtask

    // LANE_STATUS read whose errors field the plan gives
    task expect_errors(int i, int count, string what);
      bit [31:0] v;
      read_lane_status(i, v, what);
      check_plan(i, count, access_edge(), what);
      note($sformatf("LANE_STATUS %0d errors %0d, %s", i, v[31:24], what));
    endtask

    function bit [31:0] expected_status();
      return {27'd0, tx_reading, realign_pending, swap_pending, page_valid, timer_expected};
    endfunction

    task check_status(string what);
      expect_read(ADDR_STATUS, expected_status(), 32'hFFFF_FFFF, what);
    endtask

    task read_alarms(string where);
      bit [31:0] v;
      longint t;
      t = now_fs();
      reg_read_word(ADDR_ALARM, v);
      check_alarm_word(v, t, where);
    endtask

    task clear_alarms_at(bit [31:0] mask, longint at_fs);
      bit [31:0] unused;
      for (int b = 0; b < 11; b++) begin
        if (mask[b]) begin
          alarm_require_from[b] = 0;
        end
      end
      reg_access_at(1'b1, ADDR_ALARM, mask, unused, at_fs);
      for (int b = 0; b < 11; b++) begin
        if (mask[b]) begin
          alarm_last_clear[b] = last_ack_fs;
        end
      end
    endtask

    // LANE_STATUS read at edge at_fs, whose errors field the plan gives
    task errors_at(int i, longint at_fs, int count, string what);
      bit [31:0] v;
      reg_access_at(1'b0, ADDR_LANE_STATUS + 12'(i), 32'd0, v, at_fs);
      check_errors(i, v, at_fs, what);
      check_plan(i, count, at_fs, what);
      note($sformatf("LANE_STATUS %0d errors %0d at cycle %0d of frame %0d, %s", i, v[31:24], cycle_of_edge(at_fs),
                     frame_of_edge(at_fs), what));
    endtask

    task clear_alarms(bit [31:0] mask);
      for (int b = 0; b < 11; b++) begin
        if (mask[b]) begin
          alarm_require_from[b] = 0;
        end
      end
      reg_write_word(ADDR_ALARM, mask);
      for (int b = 0; b < 11; b++) begin
        if (mask[b]) begin
          alarm_last_clear[b] = last_ack_fs;
        end
      end
    endtask

    // Lane configuration
    // A lane with a write option of its own is left disabled at that option, for the tables written
    // next, and moved to its real option by change_options.
    task configure_lanes();
      for (int i = 0; i < LANES; i++) begin
        if (lane_write_option[i] >= 0) begin
          reg_write_word(ADDR_LANE_CONFIG + 12'(i), 32'(lane_write_option[i]) | (32'(lane_delay[i]) << 8));
        end else begin
          enable_lane(i);
        end
      end
      set_master(master_lane);
    endtask

    task enable_lane(int i);
      longint b;

      // A lane counts as dead until four toggles of its clock are seen, so its alarm can be held
      allow_alarm(i, now_fs() + 400 * core_fs);
      reg_write_word(ADDR_LANE_CONFIG + 12'(i), 32'(lane_option[i]) | 32'h10 | (32'(lane_delay[i]) << 8));
      lane_enabled[i] = 1'b1;
      b = last_ack_fs + 4 * lane_period_fs(i);
      close_disruption(i, b, 1'b0);
      allow_alarm(i, b + 300 * core_fs);
    endtask

    // Disable, change the option, enable
    task change_options();
      for (int i = 0; i < LANES; i++) begin
        if (lane_write_option[i] < 0) begin
          continue;
        end
        note($sformatf("lane %0d moved from option code %0d to %0d under the active table", i,
                       lane_write_option[i], lane_option[i]));
        reg_write_word(ADDR_LANE_CONFIG + 12'(i), 32'(lane_option[i]) | (32'(lane_delay[i]) << 8));
        enable_lane(i);
        lane_write_option[i] = -1;
      end
    endtask

    task set_master(int m);
      reg_write_word(ADDR_CONTROL, 32'(m));
      master_lane = m;
      note_master(m, last_ack_fs);
    endtask

    // Table writes go to the shadow page, in ascending order, and then the table's rewrites
    task program_table(cmux_table t);
      if (!t.well_formed) begin
        fail({"table ", t.name, " is not well formed: ", t.problem});
      end
      for (int k = 0; k < t.count; k++) begin
        write_entry(t, k, t.first_word(k));
      end
      foreach (t.rewritten[n]) begin
        write_entry(t, t.rewritten[n], t.word(t.rewritten[n]));
      end
      table_shadow = t;
    endtask

    task write_entry(cmux_table t, int k, bit [33:0] e);
      if (e[33:32] != entry_high) begin
        reg_write_word(ADDR_ENTRY_HIGH, 32'(e[33:32]));
      end
      reg_write_word(ADDR_MAP + 12'(k), e[31:0]);
      if (!last_entry_accepted) begin
        fail($sformatf("table %s: the write of entry %0d is rejected", t.name, k));
      end
    endtask

    function void apply_swap();
      cmux_table old;
      old = table_active;
      table_active = table_shadow;
      table_shadow = old;
      page_valid = 1'b1;
      swap_pending = 1'b0;
      foreach (page_worlds[w]) begin
        page_worlds[w].shadow = 1 - page_worlds[w].shadow;
      end
    endfunction

    // Register writes that program_table makes for a table
    function int table_writes(cmux_table t);
      int n;
      bit [1:0] high;
      bit [33:0] e;
      if (t == null) begin
        return 0;
      end
      n = t.count + t.rewritten.size();
      high = entry_high;
      for (int k = 0; k < t.count; k++) begin
        e = t.first_word(k);
        if (e[33:32] != high) begin
          high = e[33:32];
          n++;
        end
      end
      foreach (t.rewritten[m]) begin
        e = t.word(t.rewritten[m]);
        if (e[33:32] != high) begin
          high = e[33:32];
          n++;
        end
      end
      return n;
    endfunction

    // Swap now, or at the next hyperframe boundary while the timer runs
    task request_swap(string what);
      longint k_now;
      reg_write_word(ADDR_SWAP, 32'h1);
      if (!timer_expected) begin
        apply_swap();
        expect_read(ADDR_SWAP, 32'h0, 32'hFFFF_FFFF, {what, ": SWAP after a swap with the timer stopped"});
        return;
      end
      k_now = floor_div(last_ack_fs - t0_fs, frame_fs);
      if (k_now % HYPERFRAME > 250) begin
        fail("swap requested too near a hyperframe boundary for a sure prediction");
      end
      swap_pending = 1'b1;
      swap_frame = (k_now / HYPERFRAME + 1) * HYPERFRAME;
      page_from.push_back(swap_frame);
      page_table.push_back(table_shadow);
      page_ok.push_back(1'b1);
      fork
        swap_effect(align_generation, swap_frame);
      join_none
    endtask

    task swap_effect(int generation, longint frame);
      wait_until(t0_fs + frame * frame_fs);
      if (generation != align_generation || !swap_pending) begin
        return;
      end
      apply_swap();
    endtask

    // Lane epochs for a strobe at strobe_fs
    // Source frame X of lane i then ends lead frames plus phi before output frame X starts, so it
    // completes in the middle of timer frame X minus the lead.
    task plan_lanes(longint strobe_fs, bit from_start);
      longint t0;
      longint target;
      epoch_t e;
      t0 = strobe_fs + STROBE_TO_TIMER * core_fs;
      for (int i = 0; i < LANES; i++) begin
        target = t0 - longint'(lane_lead[i] + 1) * frame_fs + lane_phi_fs[i];
        e.k0 = edge_at_or_after(i, target, lane_fall[i] ? 1 : 0);
        e.k_switch = from_start ? 0 : lane_edge_now[i] + 3;
        epoch_ids++;
        e.id = epoch_ids;
        e.option = lane_option[i];
        if (lane_edge_fs(i, e.k0) < now_fs() + 300 * core_fs) begin
          fail($sformatf("lane %0d: planned start is too close", i));
        end
        lane_plans[i].add_epoch(e);
      end
    endtask

    function longint strobe_time_after(longint t);
      longint n;
      n = floor_div(t - tx_phase_fs - 400000 + tx_fs - 1, tx_fs);
      return tx_phase_fs + n * tx_fs + 400000;
    endfunction

    function void start_alignment(longint t_s, longint n_s, bit realign);

      // Judge the errors before the new timer by the frames of the old one
      // A planned reload edge still belongs to the old timer's frame, which it ends.
      update_errors((timer_edge_planned != 0) ? timer_edge_planned + 1 : t_s + STROBE_TO_TIMER * core_fs);
      timer_edge_fs = timer_edge_planned;
      timer_edge_planned = 0;
      align_generation++;
      t0_fs = t_s + STROBE_TO_TIMER * core_fs;

      // Count errors from the first cycle of a stopped timer, and across a realignment without a gap
      if (!realign) begin
        count_from_fs = t0_fs + core_fs;
      end
      align_strobe_fs = t_s;
      align_strobe_count = n_s;
      timer_expected = 1'b1;
      timer_stop_fs = OPEN;
      realign_pending = 1'b0;
      if (swap_pending) begin
        fail("bench plan: a swap is pending across an alignment");
        swap_pending = 1'b0;
      end
      page_from.delete();
      page_table.delete();
      page_ok.delete();
      page_from.push_back(0);
      page_table.push_back(table_active);
      page_ok.push_back(page_valid);

      // Output restarts a fixed delay after the strobe, after the flush of a realignment
      monitor_mode = MON_WAIT;
      monitor_late = 1'b0;
      tx_reading = 1'b0;
      if (realign) begin
        monitor_grace = n_s + 48;
      end
      if (transit_known) begin
        monitor_next_start = n_s + transit;
        monitor_restart_frame = longint'(transit / hyperframe_tx) * HYPERFRAME;
        restart_cause = realign ? "the realignment" : "the core reset";
      end
    endfunction

    // Strobe at a tx edge plus 400 ps, high for six tx cycles
    // With a gap of 2 to 4, the strobe is high for one tx cycle and high again gap tx cycles after
    // it, and that second strobe is not in place.
    task send_strobe(longint at, string what, int gap = 0);
      longint t;
      longint n_s;
      bit armed;
      t = at;
      if (t < now_fs() + 3 * core_fs) begin
        t = now_fs() + 3 * core_fs;
      end
      t = strobe_time_after(t);
      if (gap > 0) begin
        pin_at(PIN_STROBE, 0, 1'b1, t);
        pin_at(PIN_STROBE, 0, 1'b0, t + tx_fs);
        pin_at(PIN_STROBE, 0, 1'b1, t + longint'(gap) * tx_fs);
        pin_at(PIN_STROBE, 0, 1'b0, t + longint'(gap + 1) * tx_fs);
      end else begin
        pin_at(PIN_STROBE, 0, 1'b1, t);
        pin_at(PIN_STROBE, 0, 1'b0, t + 6 * tx_fs);
      end
      wait_until(t + 1000);
      n_s = tx_count;
      armed = (!timer_expected && !core_in_reset) || realign_pending;
      if (armed) begin
        if (timer_expected) begin

          // A realignment reloads the timer without the strobe alarm; tx stops at the counter
          // load before the output FIFO runs empty, so no FIFO error is allowed
          start_alignment(t, n_s, 1'b1);
        end else begin
          start_alignment(t, n_s, 1'b0);
        end
        fork
          run_tracker(align_generation);
        join_none
        note($sformatf("%s strobe aligns the timer", what));
      end else begin
        require_alarm(ALARM_STROBE_MOVED, t + 40 * core_fs);
        note($sformatf("%s strobe, not in place", what));
      end
      if (gap > 0) begin
        require_alarm(ALARM_STROBE_MOVED, t + longint'(gap) * tx_fs + 40 * core_fs);
        note($sformatf("second strobe %0d tx cycles after the %s strobe, not in place", gap, what));
      end
      wait_until(t + 6 * tx_fs + 1000);
    endtask

    task wait_frame(longint k);
      wait_until(t0_fs + k * frame_fs);
    endtask

    // Resets
    // Every reset pin starts low: release the lanes, then tx, then the core
    task power_on();
      core_in_reset = 1'b1;
      tx_in_reset = 1'b1;
      for (int i = 0; i < LANES; i++) begin
        open_disruption(i);
      end
      wait_until(8 * tx_fs);
      monitor_quiet(0);
      judge_pins = 1'b1;
      for (int i = 0; i < LANES; i++) begin
        set_pin(PIN_LANE_RESET, i, 1'b1);
      end
      set_pin(PIN_TX_RESET, 0, 1'b1);
      tx_in_reset = 1'b0;
      set_pin(PIN_CORE_RESET, 0, 1'b1);
      core_in_reset = 1'b0;
      wait_cycles(4);
    endtask

    task core_reset_begin();
      update_errors(now_fs() + 2 * core_fs + 1000);
      timer_stop_fs = now_fs() + 2 * core_fs + 1000;
      set_pin(PIN_CORE_RESET, 0, 1'b0);
      core_in_reset = 1'b1;
      last_core_reset_fs = now_fs();
      timer_expected = 1'b0;
      realign_pending = 1'b0;
      swap_pending = 1'b0;
      page_valid = 1'b0;
      table_active = null;
      table_shadow = null;
      entry_high = 2'd0;
      for (int i = 0; i < LANES; i++) begin
        reg_option[i] = 0;
      end
      split_page_worlds();
      align_generation++;
      monitor_quiet(3);
      note_master(0, now_fs());
      master_lane = 0;
      for (int b = 0; b < 11; b++) begin
        alarm_require_from[b] = 0;
        alarm_last_clear[b] = now_fs() + 3 * core_fs;
        if (alarm_allow_until[b] > now_fs()) begin
          alarm_allow_until[b] = now_fs();
        end
      end
      for (int i = 0; i < LANES; i++) begin
        close_disruption(i, now_fs(), 1'b0);
        lane_enabled[i] = 1'b0;
        lane_hold[i] = 1'b0;
        open_disruption(i);
        lane_errors[i].reset(now_fs());
        lane_plans[i].clear_lead_windows();
        lane_error_edge[i] = 0;
      end
    endtask

    // The pages keep their words through a core reset, but which one is the shadow is not known
    function void split_page_worlds();
      int n;
      n = page_worlds.size();
      for (int w = 0; w < n; w++) begin
        page_worlds.push_back(page_worlds[w].copy(1'b1));
      end
    endfunction

    task core_reset_end();
      set_pin(PIN_CORE_RESET, 0, 1'b1);
      core_in_reset = 1'b0;
    endtask

    task core_reset(int length, string what);
      note($sformatf("core reset for %0d cycles (%s)", length, what));
      core_reset_begin();
      wait_cycles(length);
      core_reset_end();
    endtask

    // A lane reset alone; tight releases it so that rx_start comes in the first cycle after
    task lane_reset(int i, longint length_fs, bit tight);
      longint k_start;
      longint k_release;
      longint t_release;
      longint t_assert;
      longint b;
      bit [31:0] status;
      int e;
      if (tight) begin

        // Next rx_start far enough ahead for the whole reset pulse
        e = lane_plans[i].newest();
        k_start = edge_at_or_after(i, now_fs() + length_fs + 20 * core_fs + 6 * lane_half_fs[i], -1);
        k_start = frame_edge(i, e, (floor_div(k_start - lane_plans[i].epochs[e].k0 - 1, HYPERFRAME * lane_hpf[i]) + 1)
                                   * HYPERFRAME);
        k_release = k_start - 6 + floor_mod(k_start, 2);
        t_release = lane_edge_fs(i, k_release) + 300000;
        t_assert = t_release - length_fs;
      end else begin
        t_assert = now_fs() + 3 * core_fs;
        t_release = t_assert + length_fs;
      end
      if (t_assert < now_fs() + 3 * core_fs) begin
        t_assert = now_fs() + 3 * core_fs;
      end
      pin_at(PIN_LANE_RESET, i, 1'b0, t_assert);
      pin_at(PIN_LANE_RESET, i, 1'b1, t_release);
      wait_until(t_assert + 1000);
      note($sformatf("lane %0d reset%s", i, tight ? string'(", released just before its rx_start") : string'("")));
      open_disruption(i);
      lane_hold[i] = 1'b1;
      if (lane_enabled[i]) begin
        require_alarm(i, now_fs() + 12 * core_fs);
      end
      wait_until(t_release + 1000);
      k_release = edge_at_or_after(i, t_release, 0);
      b = lane_edge_fs(i, k_release + 2) + 1;
      close_disruption(i, b, tight);
      lane_hold[i] = 1'b0;
      allow_alarm(i, b + 200 * core_fs);

      // Access the port in the first core cycle after the release: the read side is still in reset
      read_lane_status(i, status, $sformatf("lane %0d, right after its reset", i));
      if (status[0] != 1'b0 || status[2] != 1'b1) begin
        fail($sformatf("LANE_STATUS %0d read 0x%08h right after the lane reset, expected in reset and not up", i, status));
      end
    endtask

    // Stop a lane clock for a number of its periods, low, and start it again on a rising edge
    task stop_lane_clock(int i, int periods);
      longint k;
      k = edge_at_or_after(i, now_fs() + 1, 1);
      wait_until(lane_edge_fs(i, k) - 100000);
      note($sformatf("lane %0d clock stopped for %0d periods", i, periods));
      lane_stopped[i] = 1'b1;
      open_disruption(i);
      lane_hold[i] = 1'b1;
      if (lane_enabled[i]) begin
        require_alarm(i, lane_edge_fs(i, k) + 90 * core_fs);
      end
      wait_until(lane_edge_fs(i, k + 2 * periods - 1) - 100000);
      lane_stopped[i] = 1'b0;
      close_disruption(i, lane_edge_fs(i, k + 2 * periods + 24), 1'b0);
      lane_hold[i] = 1'b0;
      allow_alarm(i, lane_edge_fs(i, k + 2 * periods + 24) + 200 * core_fs);
    endtask

    // First core rising edge after time t, by index
    function longint core_edge_after(longint t);
      return floor_div(t - 12 * u_fs, core_fs) + 1;
    endfunction

    // First rising edge of lane i at or after t that the core sees at an edge of index r mod 4, clear of
    // the core edges so that the synchroniser takes it in a known cycle
    function longint pulse_edge(int i, longint t, int r);
      longint k;
      longint offset;
      k = edge_at_or_after(i, t, 0);
      forever begin
        offset = floor_mod(lane_edge_fs(i, k) - 12 * u_fs, core_fs);
        if (floor_mod(core_edge_after(lane_edge_fs(i, k)), 4) == r && offset > core_fs / 8
            && offset < core_fs - core_fs / 8) begin
          return k;
        end
        k = k + 2;
      end
    endfunction

    task expect_dead(int i, string what);
      bit [31:0] v;
      bit [2:0] mask;
      bit [2:0] want;
      mask = lane_enabled[i] ? 3'b111 : 3'b011;
      want = 3'b110 & mask;
      read_lane_status(i, v, what);
      if ((v[2:0] & mask) != want) begin
        fail($sformatf("%s: LANE_STATUS %0d read 0x%08h, expected the lane dead and not up", what, i, v));
      end
    endtask

    // Stop every lane clock, then give each lane single clock pulses, which must not revive it
    // A lane is up again only after four toggles in a row. The pulses of a lane are 100 core cycles
    // apart, past the 48 quiet cycles that start a new row, and the core sees them at edges of every
    // residue mod 4, so a monitor that counts toggles in the wrong cycles is caught whatever its phase.
    // LANE_STATUS is read right after each pulse, while a wrongly revived lane would still be up.
    task probe_dead_lanes(string what);
      longint k;
      longint last_pulse [LANES];
      longint t;
      bit [31:0] v;
      note("every lane clock stopped, single pulses");
      for (int i = 0; i < LANES; i++) begin
        lane_stopped[i] = 1'b1;
        open_disruption(i);
        lane_hold[i] = 1'b1;
        if (lane_enabled[i]) begin
          require_alarm(i, now_fs() + 90 * core_fs);
        end
        last_pulse[i] = now_fs();
      end
      wait_cycles(90);
      for (int i = 0; i < LANES; i++) begin
        expect_dead(i, {what, ", clock stopped"});
      end
      for (int r = 0; r < 4; r++) begin
        for (int i = 0; i < LANES; i++) begin
          t = last_pulse[i] + 100 * core_fs;
          if (t < now_fs() + 3 * core_fs) begin
            t = now_fs() + 3 * core_fs;
          end
          k = pulse_edge(i, t, r);
          lane_pulse_edge[i] = k;
          last_pulse[i] = lane_edge_fs(i, k);
          wait_until(last_pulse[i] + 3 * core_fs);
          expect_dead(i, $sformatf("%s, after single pulse %0d", what, r + 1));
        end
      end

      // Start every clock again and expect each lane back after four toggles
      for (int i = 0; i < LANES; i++) begin
        lane_stopped[i] = 1'b0;
        k = edge_at_or_after(i, now_fs() + 1, 0);
        close_disruption(i, lane_edge_fs(i, k + 24), 1'b0);
        lane_hold[i] = 1'b0;
        allow_alarm(i, lane_edge_fs(i, k + 24) + 200 * core_fs);
      end
      wait_cycles(300);
      for (int i = 0; i < LANES; i++) begin
        read_lane_status(i, v, what);
        if (v[1] != 1'b0) begin
          fail($sformatf("%s: LANE_STATUS %0d read 0x%08h, lane still dead with its clock running", what, i, v));
        end
      end
    endtask

    // Scan-mode phase at the end of a run: the pin and output checks stop, the scan driver takes over
    task scan_phase();
      note("scan mode: functional clocks held high, every domain on scan_clk");
      judge_pins = 1'b0;
      monitor_mode = MON_OFF;
      scan_go = 1'b1;
      while (!scan_done) begin
        wait_until(now_fs() + 100 * core_fs);
      end
      note("scan mode phase done");
    endtask

    // tx reset alone; the strobe may be held high across the release, which is no rising edge
    task tx_reset(int length, bit strobe_across, int status_lane = -1);
      longint n_release;
      longint m;
      longint t_release;
      bit [31:0] status;
      note($sformatf("tx reset for %0d tx cycles%s", length,
                     strobe_across ? string'(", strobe high across the release") : string'("")));
      set_pin(PIN_TX_RESET, 0, 1'b0);
      tx_in_reset = 1'b1;
      monitor_quiet(3);
      t_release = now_fs() + longint'(length) * tx_fs;
      if (strobe_across) begin
        pin_at(PIN_STROBE, 0, 1'b1, now_fs() + 3 * tx_fs);
        pin_at(PIN_STROBE, 0, 1'b0, t_release + 10 * tx_fs);
      end
      pin_at(PIN_TX_RESET, 0, 1'b1, t_release);
      wait_until(t_release + 1000);
      tx_in_reset = 1'b0;
      n_release = tx_count;
      if (timer_expected && transit_known) begin
        m = floor_div(n_release + 2 * FRAME_WORDS - align_strobe_count - transit, hyperframe_tx) + 1;
        monitor_mode = MON_WAIT;
        monitor_late = 1'b0;
        monitor_next_start = align_strobe_count + transit + m * hyperframe_tx;
        monitor_restart_frame = (transit / hyperframe_tx + m) * HYPERFRAME;
        restart_cause = "the tx reset";
        note($sformatf("tx output expected back at frame %0d", monitor_restart_frame));
      end

      // Access the port in the first core cycle after the release
      if (status_lane >= 0) begin
        read_lane_status(status_lane, status, "access right after the tx reset");
      end
      check_status("access right after the tx reset");
    endtask

    // Bring-up: reset, plan the lanes, configure, program and swap, then align
    task bring_up(cmux_table first, int gap = 0);
      longint strobe_at;
      int accesses;
      int max_lead;
      power_on();
      max_lead = 0;
      for (int i = 0; i < LANES; i++) begin
        if (lane_lead[i] > max_lead) begin
          max_lead = lane_lead[i];
        end
      end
      accesses = table_writes(first) + 16;
      strobe_at = now_fs() + longint'(max_lead + 1) * frame_fs + 600 * core_fs;
      if (strobe_at < now_fs() + longint'(accesses) * ACCESS_CYCLES * core_fs + 600 * core_fs) begin
        strobe_at = now_fs() + longint'(accesses) * ACCESS_CYCLES * core_fs + 600 * core_fs;
      end

      // A lane that waits for its option change must still be enabled before its first rx_start
      for (int i = 0; i < LANES; i++) begin
        if (lane_write_option[i] >= 0
            && strobe_at < now_fs() + longint'(accesses) * ACCESS_CYCLES * core_fs + longint'(lane_lead[i] + 2) * frame_fs) begin
          strobe_at = now_fs() + longint'(accesses) * ACCESS_CYCLES * core_fs + longint'(lane_lead[i] + 2) * frame_fs;
        end
      end
      strobe_at = strobe_time_after(strobe_at);
      plan_lanes(strobe_at, 1'b1);
      configure_lanes();
      program_table(first);
      request_swap("bring-up");
      change_options();
      check_lane_starts("bring-up");
      check_status("bring-up, swapped with the timer stopped");
      if (now_fs() > strobe_at - 50 * core_fs) begin
        fail("bench plan: register programming took longer than planned");
      end
      send_strobe(strobe_at, "first", gap);
    endtask

    // After a core reset: plan new lane hyperframes, configure, program, swap and align
    task restart_after_core_reset(cmux_table t, bit do_swap, int gap = 0);
      longint strobe_at;
      int accesses;
      int max_lead;
      max_lead = 0;
      for (int i = 0; i < LANES; i++) begin
        if (lane_lead[i] > max_lead) begin
          max_lead = lane_lead[i];
        end
      end
      accesses = table_writes(t) + 16;
      strobe_at = now_fs() + longint'(max_lead + 1) * frame_fs + 600 * core_fs;
      if (strobe_at < now_fs() + longint'(accesses) * ACCESS_CYCLES * core_fs + 600 * core_fs) begin
        strobe_at = now_fs() + longint'(accesses) * ACCESS_CYCLES * core_fs + 600 * core_fs;
      end
      strobe_at = strobe_time_after(strobe_at);
      plan_lanes(strobe_at, 1'b0);
      configure_lanes();
      check_lane_starts("restart");
      if (t != null) begin
        program_table(t);
      end
      if (do_swap) begin
        request_swap("restart");
      end
      check_status("restart, before the strobe");
      if (now_fs() > strobe_at - 50 * core_fs) begin
        fail("bench plan: register programming took longer than planned");
      end
      send_strobe(strobe_at, "restart", gap);
    endtask

    task check_lane_starts(string what);
      int e;
      longint first_start;
      for (int i = 0; i < LANES; i++) begin
        e = lane_plans[i].newest();
        first_start = lane_edge_fs(i, lane_plans[i].epochs[e].k0);
        if (lane_down_at(i, first_start - 6 * lane_period_fs(i))) begin
          fail($sformatf("bench plan (%s): lane %0d enabled too late for its first rx_start", what, i));
        end
      end
    endtask

    // Lane status and frame registers
    task check_frame_register(string what);
      bit [31:0] v;
      longint k_lo;
      longint k_hi;
      longint k;
      bit ok;
      reg_read_word(ADDR_FRAME, v);
      k_lo = floor_div(last_request_fs - t0_fs - 15 * core_fs, frame_fs);
      k_hi = floor_div(last_ack_fs - t0_fs + 15 * core_fs, frame_fs);
      ok = 1'b0;
      for (k = k_lo; k <= k_hi; k++) begin
        if (v[7:0] == 8'(k % HYPERFRAME) && v[15:8] == 8'((k / HYPERFRAME) % HYPERFRAMES)
            && v[27:16] == 12'((k / RADIO_FRAME) % 4096) && v[31:28] == 4'd0) begin
          ok = 1'b1;
        end
      end
      if (!ok) begin
        fail($sformatf("%s: FRAME read 0x%08h, expected X %0d..%0d of hyperframe %0d", what, v,
                       k_lo % HYPERFRAME, k_hi % HYPERFRAME, k_lo / HYPERFRAME));
      end
    endtask

    task check_lane_status(int i, string what);
      bit [31:0] v;
      longint k;
      int lead;
      bit [7:0] x_lo;
      bit [7:0] x_hi;
      read_lane_status(i, v, what);
      lead = lane_lead[i] + lead_shift;
      k = floor_div(last_request_fs - t0_fs, frame_fs);
      x_lo = 8'(k + lead - 1);
      x_hi = 8'(k + lead);
      if (v[2:0] != 3'b001 || v[15:8] != 8'(lead) || (v[23:16] != x_lo && v[23:16] != x_hi) || v[7:3] != 5'd0) begin
        fail($sformatf("%s: LANE_STATUS %0d read 0x%08h, expected up, lead %0d, last X %0d or %0d", what, i, v, lead,
                       x_lo, x_hi));
      end
    endtask

    // Settings of one run
    // Give every lane the same random phase, so that the edges of all lanes share their time steps,
    // which cuts the run time by about a quarter. The phase against the core and tx clocks still
    // differs from run to run.
    task set_lanes(int option [LANES], bit fall [LANES], int lead [LANES], int master);
      longint phase;
      phase = longint'(rng.range(0, 4095)) * (frame_fs / 64 / 4096);
      for (int i = 0; i < LANES; i++) begin
        lane_option[i] = option[i];
        lane_fall[i] = fall[i];
        lane_lead[i] = lead[i];
        lane_delay[i] = lead[i];
        lane_hpf[i] = frame_halfwords(option[i]);
        lane_half_fs[i] = (frame_fs / lane_hpf[i]);
        lane_phase_fs[i] = phase;
        lane_phi_fs[i] = longint'(rng.range(70, 160)) * core_fs;
      end
      master_lane = master;
    endtask

    // Model figures, printed once per run
    // READ_START must leave the 12-cycle write-to-read margin for a strobe path of up to 5 core cycles.
    // The last field of a frame must land before the first read of its buffer, and the last read of a
    // buffer must come before its flags are cleared two frames on.
    task model_report();
      real margin;
      int level;
      int worst_level;
      margin = min_read_margin(READ_START, DELTA_MAX);
      worst_level = 0;
      for (int d = 3; d <= 5; d++) begin
        level = peak_fifo_level(READ_START, real'(d));
        if (level > worst_level) begin
          worst_level = level;
        end
      end
      if (read_start_for(WRITE_TO_READ, DELTA_MAX) != READ_START || margin < WRITE_TO_READ) begin
        fail($sformatf("model: read start %0d leaves %0.2f core cycles of margin", READ_START, margin));
      end
      if (worst_level > 7) begin
        fail($sformatf("model: the output FIFO holds up to %0d words", worst_level));
      end
      if (landing_slack() < 1 || clear_slack() < 1) begin
        fail($sformatf("model: buffer reads %0d cycles after the last field and %0d before the clear",
                       landing_slack(), clear_slack()));
      end
      note($sformatf("model: read start %0d tx cycles with %0.2f cycles of margin, peak FIFO level %0d, first buffer read %0d cycles after the last field, last read %0d cycles before the clear",
                     READ_START, margin, worst_level, landing_slack(), clear_slack()));
    endtask

    function void report_table(cmux_table t);
      note($sformatf("table %s: %0d entries in slots 0 to %0d, output bits %0d to %0d, %0d past their lane's IQ bits, %0d out of order%s%s",
                     t.name, t.count, t.count - 1, (t.count > 0) ? t.offset[0] : 0, t.last_bit(), t.past_count, t.order_count,
                     t.open_end ? string'(", last clear in every entry") : string'(""),
                     t.well_formed ? string'("") : {", not well formed: ", t.problem}));
    endfunction

    // Runs
    // Output appears a hyperframe after each alignment, so every check of data starts at frame 256.

    // Six lanes at mixed options, 240-entry random tables, a swap at the first visible boundary
    // The second table starts with sixteen 1-bit entries and ends with a long entry across the last word
    // boundary, so the last field of each frame lands beside the dense head of the next.
    task test_workload();
      int option [LANES] = '{2, 1, 0, 3, 1, 2};
      bit fall [LANES] = '{0, 1, 0, 1, 0, 0};
      int lead [LANES] = '{3, 6, 2, 9, 4, 12};
      cmux_table a;
      cmux_table b;
      real mean;
      set_lanes(option, fall, lead, 3);
      a = random_table("workload_a", ISSUE_SLOTS, option, 6'b111111, rng);
      b = random_table("workload_b", ISSUE_SLOTS, option, 6'b111111, rng, 0, OUT_IQ_BITS, 1920, 1'b1, 1'b1);
      report_table(a);
      report_table(b);
      if (!a.well_formed || !b.well_formed || a.count != ISSUE_SLOTS || b.count != ISSUE_SLOTS) begin
        fail("workload tables are not 240 well-formed entries");
      end
      bring_up(a);
      wait_frame(14);
      clear_alarms(ALARM_BITS);
      program_table(b);
      read_alarms("workload, before the swap");
      request_swap("workload");
      expect_read(ADDR_SWAP, 32'h1, 32'hFFFF_FFFF, "workload: SWAP while pending");
      check_status("workload, swap pending");
      expect_read(ADDR_MAP + 12'd5, b.word(5), 32'hFFFF_FFFF, "workload: shadow read while the swap is pending");
      wait_frame(128);
      read_alarms("workload, frame 128");
      check_frame_register("workload, frame 128");
      wait_frame(FIRST_VISIBLE + 2);
      check_status("workload, after the swap");
      expect_read(ADDR_MAP + 12'd5, a.word(5), 32'hFFFF_FFFF, "workload: old table in the shadow page");
      wait_frame(FIRST_VISIBLE + 40);
      read_alarms("workload, end");
      wait_until(now_fs() + frame_fs + 40 * tx_fs);
      if (last_frame_index > first_frame_index) begin
        mean = real'(last_frame_fs - first_frame_fs) / real'(last_frame_index - first_frame_index) / real'(core_fs);
        note($sformatf("%0d frames at tx, %0.2f core cycles each", last_frame_index - first_frame_index + 1, mean));
        $display("FIGURE frame_cycles %0d", int'(mean));
        if (mean > 280.0) begin
          fail($sformatf("mean frame of %0.2f core cycles is longer than 280", mean));
        end
      end else begin
        fail("no output frames were checked");
      end
    endtask

    // DR-3 and DR-7: 240 entries in IQ words 86 to 89, the last on the frame's last bit, swapped at
    // frame 512 for 240 1-bit entries from output bit 0, and back at frame 768
    // Every frame across both swaps is checked at tx, with per-frame data over three hyperframe
    // boundaries. A shadow write held behind the first swap is checked against the new shadow page.
    task test_swap();
      int option [LANES] = '{2, 2, 1, 1, 0, 3};
      bit fall [LANES] = '{0, 1, 0, 1, 0, 0};
      int lead [LANES] = '{14, 1, 8, 3, 11, 6};
      cmux_table a;
      cmux_table b;
      bit [31:0] unused;
      bit [33:0] held;
      longint boundary;
      set_lanes(option, fall, lead, 5);
      a = tail_table("words_86_89", option, rng);
      b = pitch_table("ones_from_0", ISSUE_SLOTS, 1, 1, 0, option, rng);
      report_table(a);
      report_table(b);
      if (!a.well_formed || !b.well_formed || a.count != ISSUE_SLOTS || b.count != ISSUE_SLOTS
          || a.offset[0] != 64 * (IQ_WORDS - 4) || a.last_bit() != OUT_IQ_BITS - 1) begin
        fail("swap tables do not have their dense ends");
      end
      bring_up(a);
      wait_frame(12);
      clear_alarms(ALARM_BITS);
      for (int k = 64; k < 2 * HYPERFRAME; k = k + 64) begin
        wait_frame(k + 2);
        read_alarms($sformatf("swap, frame %0d", k));
        check_frame_register($sformatf("swap, frame %0d", k));
      end

      // Swap to the 1-bit entries at frame 512
      program_table(b);
      request_swap("swap, to the 1-bit entries");
      expect_read(ADDR_SWAP, 32'h1, 32'hFFFF_FFFF, "swap: SWAP while pending");
      check_status("swap, pending");
      expect_read(ADDR_MAP + 12'd20, b.word(20), 32'hFFFF_FFFF, "swap: shadow read while the swap is pending");

      // Entry 2 of the first table lies far above this entry, so the held write is rejected once the
      // swap has made that table the shadow page
      held = entry_word(1'b0, 1, 17, 9, 100);
      if (held[33:32] != entry_high) begin
        reg_write_word(ADDR_ENTRY_HIGH, 32'(held[33:32]));
      end
      note("shadow write held while the swap is pending");
      reg_access(1'b1, ADDR_MAP + 12'd3, held[31:0], unused, 300 * FRAME_CYCLES);
      boundary = t0_fs + swap_frame * frame_fs;
      note($sformatf("held write acknowledged %0d core cycles after the hyperframe boundary",
                     (last_ack_fs - boundary) / core_fs));
      if (last_ack_fs < boundary - 30 * core_fs || last_ack_fs > boundary + 50 * core_fs) begin
        fail($sformatf("held shadow write acknowledged %0d core cycles from the swap boundary",
                       (last_ack_fs - boundary) / core_fs));
      end
      if (last_entry_accepted) begin
        fail("model: the held write passes the check against the new shadow page");
      end
      expect_read(ADDR_MAP + 12'd3, a.word(3), 32'hFFFF_FFFF, "swap: entry 3 kept after the rejected held write");
      expect_read(ADDR_MAP + 12'd20, a.word(20), 32'hFFFF_FFFF, "swap: old table in the new shadow page");
      expect_read(ADDR_SWAP, 32'h0, 32'hFFFF_FFFF, "swap: SWAP after the boundary");
      check_status("swap, after the boundary");
      read_alarms("swap, rejected held write");
      clear_alarms(32'h1 << ALARM_TABLE_ERROR);
      for (int k = 2 * HYPERFRAME + 64; k < 3 * HYPERFRAME; k = k + 64) begin
        wait_frame(k + 2);
        read_alarms($sformatf("swap, frame %0d", k));
        check_frame_register($sformatf("swap, frame %0d", k));
      end

      // And back at frame 768, from the table that the shadow page still holds
      request_swap("swap, back to words 86 to 89");
      check_status("swap, pending again");
      wait_frame(3 * HYPERFRAME + 4);
      check_status("swap, back");
      read_alarms("swap, end");
      check_frame_register("swap, end");
    endtask

    // DR-5: each reset alone in mid-traffic, a stopped lane clock, an access after each reset, and the
    // transit delay after every restart
    // Tables: 90 entries of 64 bits, then two 12-bit entries at the end of the frame from frame 512, and
    // after the core reset 45 entries of 8 bits that each straddle a word pair.
    task test_resets();
      int option [LANES] = '{2, 1, 2, 0, 2, 1};
      bit fall [LANES] = '{0, 0, 1, 0, 0, 1};
      int lead [LANES] = '{2, 3, 4, 5, 6, 7};
      cmux_table full;
      cmux_table end_12;
      cmux_table pairs;
      bit [31:0] id;
      set_lanes(option, fall, lead, 4);
      full = pitch_table("full_64", IQ_WORDS, 64, 64, 0, option, rng);
      end_12 = pitch_table("end_12", 2, 12, 12, OUT_IQ_BITS - 24, option, rng);
      pairs = pitch_table("pairs_8", 45, 8, 128, 60, option, rng);
      report_table(full);
      report_table(end_12);
      report_table(pairs);
      if (!full.well_formed || !end_12.well_formed || !pairs.well_formed) begin
        fail("resets tables are not well formed");
      end
      bring_up(full);
      wait_frame(9);
      clear_alarms(ALARM_BITS);
      wait_frame(FIRST_VISIBLE);
      read_alarms("resets, before the lane resets");

      // Lane 5 clock stopped, then lanes 0 to 4 reset one at a time
      wait_frame(FIRST_VISIBLE + 2);
      stop_lane_clock(5, 40);
      for (int i = 0; i < LANES - 1; i++) begin
        wait_frame(FIRST_VISIBLE + 6 + 8 * i);
        lane_reset(i, 120 * core_fs, 1'b0);
      end
      wait_frame(FIRST_VISIBLE + 64);
      read_alarms("resets, lanes down");
      clear_alarms(ALARM_BITS);
      program_table(end_12);
      request_swap("resets");

      // tx reset near the end of the hyperframe, back at the next one with the new table
      wait_frame(2 * HYPERFRAME - 14);
      tx_reset(30, 1'b1);

      // Each lane again, released so that its rx_start comes in the first cycle after
      for (int i = LANES - 1; i >= 0; i--) begin
        lane_reset(i, 80 * core_fs, 1'b1);
      end
      wait_frame(2 * HYPERFRAME + 2);
      read_alarms("resets, lanes back");
      clear_alarms(ALARM_BITS);
      wait_frame(2 * HYPERFRAME + 4);
      read_alarms("resets, all clear");
      for (int i = 0; i < LANES; i++) begin
        check_lane_status(i, "resets, lanes back");
      end

      // Core reset with a read pending across it
      wait_cycles(97);
      note("core reset with a register read pending");
      core_reset_begin();
      pin_at(PIN_CORE_RESET, 0, 1'b1, now_fs() + 30 * core_fs);
      fork
        begin
          wait_cycles(31);
          core_in_reset = 1'b0;
        end
      join_none
      wait_cycles(3);
      reg_access(1'b0, ADDR_ID, 32'd0, id, 0);
      if (id != ID_VALUE) begin
        fail($sformatf("resets: ID read 0x%08h across the core reset", id));
      end
      if (last_ack_fs < last_core_reset_fs + 32 * core_fs) begin
        fail("resets: the read was acknowledged before the core reset ended");
      end
      check_status("resets, after the core reset");
      expect_read(ADDR_ALARM, 32'h0, 32'hFFFF_FFFF, "resets: ALARM after the core reset");
      expect_read(ADDR_FRAME, 32'h0, 32'hFFFF_FFFF, "resets: FRAME after the core reset");
      expect_read(ADDR_LANE_CONFIG, 32'h200, 32'hFFFF_FFFF, "resets: LANE_CONFIG 0 after the core reset");

      // Restart with lane 2 as the master, and the stream back a hyperframe after the new strobe
      master_lane = 2;
      restart_after_core_reset(pairs, 1'b1);

      // Lead errors in every lane's first epoch after the re-plan, counted from the new strobe
      for (int i = 0; i < LANES; i++) begin
        lead_error_frames(i, 2);
      end
      for (int i = 0; i < LANES; i++) begin
        expect_errors(i, 2, "resets, two lead errors in the first epoch after the re-plan");
      end
      clear_alarms(32'h3F);
      for (int i = 0; i < LANES; i++) begin
        expect_errors(i, 0, "resets, cleared after the re-plan");
      end
      wait_frame(FIRST_VISIBLE + 4);
      read_alarms("resets, after the restart");
      check_status("resets, reading again");
    endtask

    // DR-6: option 3 lanes, frames starting on the falling edge, the master on option 3
    // Lane 1 is left at option 7 while the table is written, then moved to option 3 under the active
    // table. Its entries past bit 480 carry stuffing and raise table_error in every frame.
    // Entries 1 and 5 are rewritten out of order after the table, so that entries 2 and 6 are caught
    // at issue. Entry 1 moves into word 4 ahead of entry 3, and caught entry 2 in word 2 issues
    // between them, so the even word must stay open across a caught entry of another pair. Entry 5
    // moves onto the first 6 bits of entry 6, whose other 10 bits become stuffing.
    task test_option3();
      int option [LANES] = '{0, 0, 1, 0, 2, 0};
      bit fall [LANES] = '{1, 0, 1, 1, 0, 0};
      int lead [LANES] = '{5, 1, 14, 7, 3, 10};
      int edge_source [8] = '{0, 0, 60, 416, 448, 470, 479, 127};
      int edge_length [8] = '{24, 64, 8, 64, 32, 10, 1, 2};
      int past_source [4] = '{470, 500, 1856, 1919};
      int past_length [4] = '{11, 16, 64, 1};
      int order_lane [7] = '{0, 3, 5, 2, 4, 0, 3};
      int order_offset [7] = '{0, 130, 160, 280, 400, 450, 600};
      int order_length [7] = '{24, 16, 16, 16, 16, 16, 16};
      int write_option [LANES];
      int lanes [$];
      int sources [$];
      int lengths [$];
      int first_past;
      int last_order;
      int last_caught;
      cmux_table t;
      set_lanes(option, fall, lead, 0);
      write_option = option;
      write_option[1] = 2;
      lane_write_option[1] = 2;

      // Entries 0 to 6, two of which are rewritten out of order below
      t = new("option3");
      foreach (order_lane[n]) begin
        t.add(order_lane[n], rng.range(0, iq_bits(option[order_lane[n]]) - order_length[n]), order_length[n],
              order_offset[n]);
      end

      // Containers at the edges of option 3 frames and across word boundaries
      for (int i = 0; i < LANES; i++) begin
        if (option[i] != 0) begin
          continue;
        end
        foreach (edge_source[n]) begin
          lanes.push_back(i);
          sources.push_back(edge_source[n]);
          lengths.push_back(edge_length[n]);
        end
      end
      for (int n = 0; n < 40; n++) begin
        if (n % 10 == 5) begin
          lanes.push_back(1);
          sources.push_back(past_source[n / 10]);
          lengths.push_back(past_length[n / 10]);
        end
        lanes.push_back(n % LANES);
        lengths.push_back(rng.range(1, 40));
        sources.push_back(rng.range(0, iq_bits(option[n % LANES]) - lengths[lengths.size() - 1]));
      end
      add_spaced(t, lanes, sources, lengths, rng);
      t.check(write_option);
      t.rewrite(1, 258);
      t.rewrite(5, 590);
      t.mark(option);
      report_table(t);
      if (!t.well_formed || t.past_count != 4) begin
        fail({"option 3 table is not well formed with four entries past lane 1's IQ bits: ", t.problem});
      end
      if (t.order_count != 2 || !t.out_of_order[2] || !t.out_of_order[6]) begin
        fail("option 3 table: the rewrites do not leave entries 2 and 6 out of order");
      end
      bring_up(t);
      wait_frame(16);
      clear_alarms(ALARM_BITS);

      // Find the slots of the caught entries
      first_past = t.count;
      last_order = 0;
      last_caught = 0;
      for (int k = 0; k < t.count; k++) begin
        if (t.past_iq[k] && k < first_past) begin
          first_past = k;
        end
        if (t.out_of_order[k]) begin
          last_order = k;
        end
        if (t.caught(k)) begin
          last_caught = k;
        end
      end
      if (slot_cycle(first_past) - slot_cycle(last_order) < 30) begin
        fail("bench plan: the entries out of order issue too close to those past lane 1's IQ bits");
      end

      // Clear table_error after the last caught entry of frame 17, then read it set early in frame 18,
      // before the first entry past lane 1's IQ bits issues, so only the order check can have set it
      wait_until(t0_fs + 17 * frame_fs + longint'(slot_cycle(last_caught) + 12) * core_fs);
      clear_alarms(32'h1 << ALARM_TABLE_ERROR);
      expect_read(ADDR_ALARM, 32'h0, 32'h1 << ALARM_TABLE_ERROR, "option3: table_error cleared");
      if (last_ack_fs > t0_fs + 18 * frame_fs) begin
        fail("bench plan: the read after the clear of table_error ended in the next frame");
      end
      wait_until(t0_fs + 18 * frame_fs + longint'(slot_cycle(last_order) + 10) * core_fs);
      expect_read(ADDR_ALARM, 32'h1 << ALARM_TABLE_ERROR, 32'h1 << ALARM_TABLE_ERROR,
                  "option3: table_error from the entries out of order");
      if (last_ack_fs > t0_fs + 18 * frame_fs + longint'(slot_cycle(first_past)) * core_fs) begin
        fail("bench plan: the read of table_error ended after the first entry past lane 1's IQ bits");
      end
      note("table_error cleared in frame 17, and set again in frame 18 by the entries out of order alone");
      wait_frame(FIRST_VISIBLE + 2);

      // No master for a few frames: the master bits are zero, then lane 0 again
      set_master(7);
      wait_frame(FIRST_VISIBLE + 4);
      set_master(0);
      wait_frame(FIRST_VISIBLE + 6);
      read_alarms("option3");
      clear_alarms(32'h1 << ALARM_TABLE_ERROR);
      wait_frame(FIRST_VISIBLE + 8);
      read_alarms("option3, table_error again");
      for (int i = 0; i < LANES; i++) begin
        check_lane_status(i, "option3");
      end
    endtask

    // DR-8: core reset during a page rewrite, then no entry issues and no alarm until a swap
    // The first table lies below output bit 2880 and the rewrite above it, with every source inside
    // 480 bits, so each write passes the port's checks whichever page is the shadow after the reset.
    task test_page_valid();
      int option [LANES] = '{1, 3, 0, 2, 2, 1};
      bit fall [LANES] = '{0, 0, 1, 1, 0, 0};
      int lead [LANES] = '{6, 2, 4, 1, 3, 5};
      cmux_table a;
      cmux_table rewrite;
      bit [31:0] unused;
      set_lanes(option, fall, lead, 1);
      a = random_table("page_a", 96, option, 6'b111111, rng, 0, OUT_IQ_BITS / 2);
      rewrite = random_table("page_rewrite", 60, option, 6'b111111, rng, OUT_IQ_BITS / 2, OUT_IQ_BITS, 480);
      report_table(a);
      report_table(rewrite);
      bring_up(a);
      wait_frame(8);
      clear_alarms(ALARM_BITS);

      // Core reset in the middle of rewriting the shadow page
      note("rewriting the shadow page");
      for (int k = 0; k < rewrite.count; k++) begin
        if (k == 40) begin
          fork
            begin
              wait_cycles(3);
              core_reset(20, "page_valid, during a page rewrite");
            end
          join_none
        end
        reg_access(1'b1, ADDR_MAP + 12'(k), rewrite.word(k), unused, 0);
        if (!last_entry_accepted) begin
          fail($sformatf("page_valid: the rewrite of entry %0d is rejected", k));
        end
      end

      // Run with no swap: stuffing only, no alarms
      // Make lane 1 (option 7A) the master again, so that its whole 128-bit control words reach tx.
      master_lane = 1;
      restart_after_core_reset(null, 1'b0);
      check_status("page_valid, timer running without a valid page");
      wait_frame(12);
      read_alarms("page_valid, no page yet");
      wait_frame(FIRST_VISIBLE + 6);
      read_alarms("page_valid, stuffing at tx");
      check_status("page_valid, still no valid page");

      // A swap now waits for the next boundary
      reg_write_word(ADDR_SWAP, 32'h1);
      swap_pending = 1'b1;
      check_status("page_valid, swap pending");
    endtask

    // Strobe checks, realignments, no false strobe after a reset of either side, and a claimed strobe lost
    // to a tx reset
    // DR-1: the first table has 240 containers of 24 bits, many across word boundaries, with last clear in
    // every entry. After the realignment 240 entries of 16 bits at offsets 16k are swapped in, in time for
    // the first frames that tx sends.
    task test_strobe();
      int option [LANES] = '{2, 1, 2, 0, 1, 2};
      bit fall [LANES] = '{0, 1, 0, 0, 1, 1};
      int lead [LANES] = '{1, 2, 1, 2, 2, 1};
      cmux_table t;
      cmux_table u;
      longint cut_strobe;
      longint realign_at;
      set_lanes(option, fall, lead, 0);
      t = dense_table(option, rng);
      u = pitch_table("ones_16", ISSUE_SLOTS, 16, 16, 0, option, rng);
      report_table(t);
      report_table(u);
      if (!t.well_formed || !u.well_formed || t.count != ISSUE_SLOTS) begin
        fail("strobe tables are not 240 well-formed entries");
      end
      bring_up(t);
      wait_frame(3);
      clear_alarms(ALARM_BITS);

      // Strobe out of place: alarm, timer left alone
      wait_until(t0_fs + 3 * frame_fs + frame_fs / 2);
      send_strobe(now_fs(), "moved");
      wait_cycles(60);
      expect_read(ADDR_ALARM, 32'h200, 32'hFFFF_FFFF, "strobe: moved strobe alarm");
      clear_alarms(32'h1FF);
      expect_read(ADDR_ALARM, 32'h200, 32'hFFFF_FFFF, "strobe: RW1C of other bits leaves the strobe alarm");
      clear_alarms(32'h200);
      read_alarms("strobe, after clearing");

      // Two realignment requests while tx reads, one realignment 264 frames on (leads grow by 8)
      wait_frame(FIRST_VISIBLE + 4);
      reg_write_word(ADDR_CONTROL, 32'(master_lane) | 32'h100);
      realign_pending = 1'b1;
      reg_write_word(ADDR_CONTROL, 32'(master_lane) | 32'h100);
      expect_read(ADDR_CONTROL, 32'(master_lane) | 32'h100, 32'hFFFF_FFFF, "strobe: realign pending in CONTROL");
      check_status("strobe, realign pending");
      lead_shift = 8;
      send_strobe(align_strobe_fs + (FIRST_VISIBLE + 8) * frame_fs, "realign");
      wait_frame(2);
      expect_read(ADDR_CONTROL, 32'(master_lane), 32'hFFFF_FFFF, "strobe: realign done in CONTROL");
      check_status("strobe, after the realignment");
      read_alarms("strobe, after the realignment");
      clear_alarms(ALARM_BITS);
      program_table(u);
      request_swap("strobe, after the realignment");
      wait_frame(FIRST_VISIBLE + 6);
      check_status("strobe, 16-bit entries");
      read_alarms("strobe, realigned");
      for (int i = 0; i < LANES; i++) begin
        check_lane_status(i, "strobe, realigned");
      end

      // Core reset with the strobe toggle at 1: the timer must stay idle
      core_reset(20, "strobe toggle at 1");
      lead_shift = 0;
      wait_cycles(600);
      check_status("strobe, no false strobe after the core reset");
      expect_read(ADDR_FRAME, 32'h0, 32'hFFFF_FFFF, "strobe: FRAME before the first strobe");
      restart_after_core_reset(t, 1'b1);
      check_status("strobe, restarted");
      wait_frame(4);
      clear_alarms(ALARM_BITS);
      read_alarms("strobe, after the restart");

      // Toggle back to 1, then tx reset with the strobe held across the release
      send_strobe(now_fs() + 100 * core_fs, "moved");
      wait_cycles(60);
      expect_read(ADDR_ALARM, 32'h200, 32'hFFFF_FFFF, "strobe: moved strobe alarm again");
      clear_alarms(ALARM_BITS);
      tx_reset(24, 1'b1);
      wait_cycles(300);
      read_alarms("strobe, no false strobe after the tx reset");

      // A strobe after the tx reset is seen
      send_strobe(now_fs() + 50 * core_fs, "moved");
      wait_cycles(60);
      expect_read(ADDR_ALARM, 32'h200, 32'hFFFF_FFFF, "strobe: strobe seen after the tx reset");
      check_frame_register("strobe, timer left alone");

      // Realignment whose claimed strobe is cut off by a tx reset
      // tx_rst_n is asserted 1.3 tx cycles after the edge that first samples the strobe, so the tx
      // side has claimed it but the core never sees its toggle. The request must stay pending, and
      // the tx side must drop the claim after the release so that a later strobe can realign.
      wait_frame(FIRST_VISIBLE + 4);
      read_alarms("strobe, stream back after the tx reset");
      clear_alarms(ALARM_BITS);
      check_status("strobe, stream back after the tx reset");
      reg_write_word(ADDR_CONTROL, 32'(master_lane) | 32'h100);
      realign_pending = 1'b1;

      // Send the strobe and cut it off
      // tx_reset is called two core cycles early, because set_pin drives the pin that much later.
      cut_strobe = strobe_time_after(align_strobe_fs + longint'(FIRST_VISIBLE + 6) * frame_fs + frame_fs / 2);
      if (now_fs() > cut_strobe - 50 * core_fs) begin
        fail("bench plan: the realignment request came too late for the cut-off strobe");
      end
      pin_at(PIN_STROBE, 0, 1'b1, cut_strobe);
      pin_at(PIN_STROBE, 0, 1'b0, cut_strobe + 6 * tx_fs);
      note("strobe claimed by the tx side, cut off by a tx reset 1.3 tx cycles after its first sampling edge");
      wait_until(cut_strobe - 400000 + tx_fs + 13 * tx_fs / 10 - 2 * core_fs - 1000);
      tx_reset(24, 1'b0);
      expect_read(ADDR_CONTROL, 32'(master_lane) | 32'h100, 32'hFFFF_FFFF,
                  "strobe: realign still pending after the cut-off strobe");
      read_alarms("strobe, cut-off strobe");

      // Realign 265 frames after the restart strobe (leads grow by 9)
      realign_at = align_strobe_fs + longint'(FIRST_VISIBLE + 9) * frame_fs;
      if (now_fs() > realign_at - 50 * core_fs) begin
        fail("bench plan: the tx reset ended too late for the realigning strobe");
      end
      lead_shift = 9;
      send_strobe(realign_at, "realign after the cut-off");
      wait_frame(2);
      expect_read(ADDR_CONTROL, 32'(master_lane), 32'hFFFF_FFFF, "strobe: realign done after the cut-off strobe");
      check_status("strobe, realigned after the cut-off strobe");
      read_alarms("strobe, realigned after the cut-off strobe");

      // Check the stream at the new phase
      wait_frame(FIRST_VISIBLE + 4);
      check_status("strobe, stream back after the cut-off strobe");
      read_alarms("strobe, stream back after the cut-off strobe");
      for (int i = 0; i < LANES; i++) begin
        check_lane_status(i, "strobe, realigned after the cut-off strobe");
      end
    endtask

    task test_regs();
      int option [LANES] = '{2, 1, 0, 2, 1, 2};
      bit fall [LANES] = '{0, 0, 1, 0, 1, 0};
      int lead [LANES] = '{3, 1, 2, 4, 2, 5};
      bit [11:0] unmapped [20] = '{12'h007, 12'h00F, 12'h016, 12'h017, 12'h01E, 12'h01F, 12'h020, 12'h0FF,
                                   12'h200, 12'h201, 12'h203, 12'h204, 12'h211, 12'h301, 12'h403, 12'h801,
                                   12'hFFF, 12'h083, 12'h044, 12'h0C0};
      cmux_table t;
      cmux_table fill [2];
      cmux_table f;
      bit [31:0] v;
      bit [31:0] previous;
      bit [33:0] held;
      int o;
      int last;
      longint reset_at;
      longint strobe_at;
      longint lead_from;
      set_lanes(option, fall, lead, 0);
      t = random_table("regs", 100, option, 6'b100111, rng);

      // Access held across the power-on reset
      core_in_reset = 1'b1;
      for (int i = 0; i < LANES; i++) begin
        open_disruption(i);
      end
      wait_until(8 * tx_fs);
      monitor_quiet(0);
      judge_pins = 1'b1;
      for (int i = 0; i < LANES; i++) begin
        pin_at(PIN_LANE_RESET, i, 1'b1, now_fs() + 3 * core_fs);
      end
      set_pin(PIN_TX_RESET, 0, 1'b1);
      tx_in_reset = 1'b0;
      pin_at(PIN_CORE_RESET, 0, 1'b1, now_fs() + 40 * core_fs);
      fork
        begin
          wait_cycles(41);
          core_in_reset = 1'b0;
        end
      join_none
      reg_access(1'b0, ADDR_ID, 32'd0, v, 0);
      if (v != ID_VALUE) begin
        fail($sformatf("regs: ID read 0x%08h, expected 0x%08h", v, ID_VALUE));
      end

      // Reset values
      expect_read(ADDR_CONTROL, 32'h0, 32'hFFFF_FFFF, "regs: CONTROL after reset");
      check_status("regs, after reset");
      expect_read(ADDR_SWAP, 32'h0, 32'hFFFF_FFFF, "regs: SWAP after reset");
      expect_read(ADDR_ALARM, 32'h0, 32'hFFFF_FFFF, "regs: ALARM after reset");
      expect_read(ADDR_ENTRY_HIGH, 32'h0, 32'hFFFF_FFFF, "regs: ENTRY_HIGH after reset");
      expect_read(ADDR_FRAME, 32'h0, 32'hFFFF_FFFF, "regs: FRAME after reset");
      for (int i = 0; i < LANES; i++) begin
        expect_read(ADDR_LANE_CONFIG + 12'(i), 32'h200, 32'hFFFF_FFFF, "regs: LANE_CONFIG after reset");
        expect_read(ADDR_LANE_STATUS + 12'(i), 32'h0, 32'hFFFF_FFF9, "regs: LANE_STATUS of a disabled lane");
      end

      // Read and write fields
      reg_write_word(ADDR_CONTROL, 32'hFFFF_FEFF);
      note_master(7, last_ack_fs);
      expect_read(ADDR_CONTROL, 32'h7, 32'hFFFF_FFFF, "regs: CONTROL all ones but realign");
      reg_write_word(ADDR_CONTROL, 32'h5);
      note_master(5, last_ack_fs);
      expect_read(ADDR_CONTROL, 32'h5, 32'hFFFF_FFFF, "regs: CONTROL master 5");
      reg_write_word(ADDR_CONTROL, 32'h2);
      note_master(2, last_ack_fs);
      expect_read(ADDR_CONTROL, 32'h2, 32'hFFFF_FFFF, "regs: CONTROL master 2");
      reg_write_word(ADDR_ENTRY_HIGH, 32'hFFFF_FFFF);
      expect_read(ADDR_ENTRY_HIGH, 32'h3, 32'hFFFF_FFFF, "regs: ENTRY_HIGH all ones");
      reg_write_word(ADDR_ENTRY_HIGH, 32'h1);
      expect_read(ADDR_ENTRY_HIGH, 32'h1, 32'hFFFF_FFFF, "regs: ENTRY_HIGH 1");
      for (int i = 0; i < LANES; i++) begin
        reg_write_word(ADDR_LANE_CONFIG + 12'(i), 32'hFFFF_FFEF);
        expect_read(ADDR_LANE_CONFIG + 12'(i), 32'hF03, 32'hFFFF_FFFF, "regs: LANE_CONFIG all ones but enable");
      end
      for (int i = 0; i < LANES; i++) begin
        reg_write_word(ADDR_LANE_CONFIG + 12'(i), 32'(i % 4) | (32'(i + 3) << 8));
      end
      for (int i = 0; i < LANES; i++) begin
        expect_read(ADDR_LANE_CONFIG + 12'(i), 32'(i % 4) | (32'(i + 3) << 8), 32'hFFFF_FFFF, "regs: LANE_CONFIG per lane");
      end

      // Both pages filled with 240 entries and read back, swapped with the timer stopped
      for (int p = 0; p < 2; p++) begin
        note($sformatf("writing and reading 240 entries of page %0d", p));
        fill[p] = random_table($sformatf("regs_page_%0d", p), ISSUE_SLOTS, reg_option, 6'b111111, rng);
        program_table(fill[p]);
        for (int k = 0; k < ISSUE_SLOTS; k = k + ((p == 0) ? 1 : 7)) begin
          check_entry(k, "regs");
        end
        request_swap("regs, timer stopped");
      end

      // Writes to read-only and unmapped addresses change nothing
      reg_write_word(ADDR_CONTROL, 32'h4);
      note_master(4, last_ack_fs);
      reg_write_word(ADDR_ENTRY_HIGH, 32'h2);
      reg_write_word(ADDR_ID, 32'hFFFF_FFFF);
      reg_write_word(ADDR_STATUS, 32'hFFFF_FFFF);
      reg_write_word(ADDR_FRAME, 32'hFFFF_FFFF);
      expect_read(ADDR_FRAME, 32'h0, 32'hFFFF_FFFF, "regs: FRAME after a write");
      read_lane_status(2, previous, "regs: LANE_STATUS 2 before a write");
      reg_write_word(ADDR_LANE_STATUS + 12'd2, 32'hFFFF_FFFF);
      expect_read(ADDR_LANE_STATUS + 12'd2, previous, 32'hFFFF_FFFF, "regs: LANE_STATUS after a write");
      expect_read(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "regs: ID after a write");
      foreach (unmapped[n]) begin
        reg_write_word(unmapped[n], 32'hFFFF_FFFF);
        expect_read(unmapped[n], 32'h0, 32'hFFFF_FFFF, $sformatf("regs: unmapped 0x%03h", unmapped[n]));
      end
      expect_read(ADDR_CONTROL, 32'h4, 32'hFFFF_FFFF, "regs: CONTROL after unmapped writes");
      expect_read(ADDR_ENTRY_HIGH, 32'h2, 32'hFFFF_FFFF, "regs: ENTRY_HIGH after unmapped writes");
      check_status("regs, after unmapped writes");
      expect_read(ADDR_ALARM, 32'h0, 32'hFFFF_FFFF, "regs: ALARM after unmapped writes");
      for (int i = 0; i < LANES; i++) begin
        expect_read(ADDR_LANE_CONFIG + 12'(i), 32'(i % 4) | (32'(i + 3) << 8), 32'hFFFF_FFFF,
                    "regs: LANE_CONFIG after unmapped writes");
      end
      expect_read(ADDR_MAP + 12'd1, fill[0].word(1), 32'hFFFF_FFFF, "regs: MAP_ENTRY 1 after unmapped writes");
      expect_read(ADDR_MAP + 12'd3, fill[0].word(3), 32'hFFFF_FFFF, "regs: MAP_ENTRY 3 after unmapped writes");
      reg_write_word(ADDR_SWAP, 32'hFFFF_FFFE);
      check_status("regs, SWAP written with bit 0 clear");

      // MAP_ENTRY writes against each rule of the port, the entry below being that of the first page
      note("MAP_ENTRY writes that break the table rules");
      f = fill[0];
      try_entry(240, entry_word(1'b0, 0, 0, 8, 0), 1'b0, "entry 240");
      try_entry(255, entry_word(1'b1, 2, 10, 64, 5000), 1'b0, "entry 255");
      o = f.offset[238] + f.length[238];
      if (o < OUT_IQ_BITS - 63) begin
        o = OUT_IQ_BITS - 63;
      end
      try_entry(239, entry_word(1'b1, 2, 0, OUT_IQ_BITS + 1 - o, o), 1'b0, "output field one bit past 5759");
      try_entry(239, entry_word(1'b1, 2, 0, OUT_IQ_BITS - o, o), 1'b1, "output field up to bit 5759");
      try_entry(239, entry_word(1'b1, 7, 0, 1, 8191), 1'b0, "output offset 8191");
      o = f.offset[100];
      try_entry(100, entry_word(1'b0, 0, 470, 11, o), 1'b0, "lane 0 at option 3, source to bit 480");
      try_entry(100, entry_word(1'b0, 0, 470, 10, o), 1'b1, "lane 0 at option 3, source to bit 479");
      try_entry(100, entry_word(1'b0, 5, 950, 11, o), 1'b0, "lane 5 at option 5, source to bit 960");
      try_entry(100, entry_word(1'b0, 2, 1910, 11, o), 1'b0, "lane 2 at option 7, source to bit 1920");
      try_entry(100, entry_word(1'b0, 3, 1856, 64, o), 1'b1, "lane 3 at option 7A, source to bit 1919");
      try_entry(100, entry_word(1'b0, 7, 2040, 8, o), 1'b1, "lane 7, source to bit 2047");
      try_entry(100, entry_word(1'b0, 6, 2047, 64, o), 1'b1, "lane 6, source past bit 2047");
      last = f.offset[99] + f.length[99] - 1;
      try_entry(100, entry_word(1'b0, 2, 0, 8, last), 1'b0, "output offset on the last bit of entry 99");
      try_entry(100, entry_word(1'b0, 2, 0, 8, f.offset[99]), 1'b0, "output offset on the first bit of entry 99");
      try_entry(100, entry_word(1'b0, 2, 0, 8, last + 1), 1'b1, "output offset right after entry 99");
      try_entry(0, entry_word(1'b0, 4, 0, 8, 5000), 1'b1, "entry 0 above entry 1");
      try_entry(0, f.word(0), 1'b1, "entry 0 back");

      // The source check takes the option at the time of the write
      try_entry(100, entry_word(1'b0, 0, 470, 11, o), 1'b0, "lane 0 at option 3 again");
      reg_write_word(ADDR_LANE_CONFIG, 32'h2 | (32'd3 << 8));
      try_entry(100, entry_word(1'b0, 0, 470, 11, o), 1'b1, "the same entry with lane 0 at option 7");
      reg_write_word(ADDR_LANE_CONFIG, 32'd3 << 8);

      // Traffic with lanes 3 and 4 out of the table
      strobe_at = now_fs() + 6 * frame_fs + 400 * core_fs;
      if (strobe_at < now_fs() + longint'(table_writes(t) + 16) * ACCESS_CYCLES * core_fs + 600 * core_fs) begin
        strobe_at = now_fs() + longint'(table_writes(t) + 16) * ACCESS_CYCLES * core_fs + 600 * core_fs;
      end
      strobe_at = strobe_time_after(strobe_at);
      plan_lanes(strobe_at, 1'b0);
      configure_lanes();
      check_lane_starts("regs");
      program_table(t);
      request_swap("regs");
      check_status("regs, swapped");
      if (now_fs() > strobe_at - 50 * core_fs) begin
        fail($sformatf("bench plan: register programming ended %0d cycles after the planned strobe",
                       (now_fs() - strobe_at) / core_fs));
      end
      send_strobe(strobe_at, "first");

      // Realign request reads back until a strobe takes it
      wait_frame(1);
      reg_write_word(ADDR_CONTROL, 32'(master_lane) | 32'h100);
      realign_pending = 1'b1;
      expect_read(ADDR_CONTROL, 32'(master_lane) | 32'h100, 32'hFFFF_FFFF, "regs: realign pending");
      check_status("regs, realign pending");
      reg_write_word(ADDR_CONTROL, 32'(master_lane));
      expect_read(ADDR_CONTROL, 32'(master_lane) | 32'h100, 32'hFFFF_FFFF, "regs: writing 0 leaves the realign pending");
      lead_shift = 5;
      send_strobe(align_strobe_fs + 5 * frame_fs, "realign");
      wait_frame(2);
      expect_read(ADDR_CONTROL, 32'(master_lane), 32'hFFFF_FFFF, "regs: realign taken");
      read_alarms("regs, after the realignment");
      wait_frame(7);
      check_status("regs, running");
      check_frame_register("regs, frame 7");
      clear_alarms(ALARM_BITS);
      expect_read(ADDR_ALARM, 32'h0, 32'hFFFF_FFFF, "regs: ALARM cleared");
      for (int i = 0; i < LANES; i++) begin
        check_lane_status(i, "regs");
      end
      wait_frame(9);
      check_frame_register("regs, frame 9");

      // RW1C with a moved strobe
      send_strobe(now_fs() + 100 * core_fs, "moved");
      wait_cycles(60);
      expect_read(ADDR_ALARM, 32'h200, 32'hFFFF_FFFF, "regs: strobe alarm");
      clear_alarms(32'h0);
      expect_read(ADDR_ALARM, 32'h200, 32'hFFFF_FFFF, "regs: RW1C of zero");
      clear_alarms(32'h200);
      expect_read(ADDR_ALARM, 32'h0, 32'hFFFF_FFFF, "regs: RW1C of the strobe bit");

      // Lane alarm held while in reset, then sticky until cleared
      set_pin(PIN_LANE_RESET, 3, 1'b0);
      open_disruption(3);
      lane_hold[3] = 1'b1;
      require_alarm(3, now_fs() + 12 * core_fs);
      wait_cycles(40);
      clear_alarms(32'h8);
      require_alarm(3, now_fs());
      expect_read(ADDR_ALARM, 32'h8, 32'hFFFF_FFFF, "regs: lane alarm held during the lane reset");
      expect_read(ADDR_LANE_STATUS + 12'd3, 32'h4, 32'h7, "regs: LANE_STATUS 3 in reset");
      set_pin(PIN_LANE_RESET, 3, 1'b1);
      close_disruption(3, now_fs() + 2 * lane_period_fs(3), 1'b0);
      lane_hold[3] = 1'b0;
      allow_alarm(3, now_fs() + 300 * core_fs);
      wait_cycles(200);
      expect_read(ADDR_ALARM, 32'h8, 32'hFFFF_FFFF, "regs: lane alarm sticky after the lane reset");
      clear_alarms(32'h8);
      expect_read(ADDR_ALARM, 32'h0, 32'hFFFF_FFFF, "regs: lane alarm cleared");

      // Dead lane, read while its clock is stopped
      fork
        stop_lane_clock(4, 60);
        begin
          wait_cycles(300);
          expect_read(ADDR_LANE_STATUS + 12'd4, 32'h6, 32'h7, "regs: LANE_STATUS 4 dead");
        end
      join
      wait_cycles(300);
      expect_read(ADDR_LANE_STATUS + 12'd4, 32'h1, 32'h7, "regs: LANE_STATUS 4 up again");
      clear_alarms(32'h10);
      expect_read(ADDR_ALARM, 32'h0, 32'hFFFF_FFFF, "regs: dead-lane alarm cleared");

      // Lead below D: lane 2 raises its alarm with every frame, and stops once D is back
      allow_alarm(2, now_fs() + frame_fs);
      reg_write_word(ADDR_LANE_CONFIG + 12'd2, 32'(lane_option[2]) | 32'h10 | (32'(lane_lead[2] + lead_shift + 1) << 8));
      lead_from = access_edge();
      require_alarm(2, now_fs() + 2 * frame_fs);
      wait_cycles(3 * FRAME_CYCLES);
      expect_read(ADDR_ALARM, 32'h4, 32'hFFFF_FFFF, "regs: lead alarm with D above the lead");
      reg_write_word(ADDR_LANE_CONFIG + 12'd2, 32'(lane_option[2]) | 32'h10 | (32'(lane_delay[2]) << 8));
      allow_errors(2, lead_from, access_edge());
      allow_alarm(2, now_fs() + frame_fs);
      wait_cycles(FRAME_CYCLES);
      clear_alarms(32'h4);
      wait_cycles(2 * FRAME_CYCLES);
      expect_read(ADDR_ALARM, 32'h0, 32'hFFFF_FFFF, "regs: lead alarm gone with D back");

      // Entries that name a disabled lane read stuffing and raise its alarm
      allow_alarm(5, now_fs() + 2 * frame_fs);
      reg_write_word(ADDR_LANE_CONFIG + 12'd5, 32'(lane_option[5]) | (32'(lane_delay[5]) << 8));
      lane_enabled[5] = 1'b0;
      open_disruption(5);
      require_alarm(5, now_fs() + frame_fs + 40 * core_fs);
      wait_cycles(2 * FRAME_CYCLES);
      expect_read(ADDR_ALARM, 32'h20, 32'hFFFF_FFFF, "regs: entries of a disabled lane");
      expect_read(ADDR_LANE_STATUS + 12'd5, 32'h0, 32'h1, "regs: disabled lane not up");

      // Swap pending: the shadow write is held, and a core reset lets it through
      reg_write_word(ADDR_SWAP, 32'h1);
      swap_pending = 1'b1;
      expect_read(ADDR_SWAP, 32'h1, 32'hFFFF_FFFF, "regs: swap pending");
      check_status("regs, swap pending");
      // After the reset the write is checked on the reset options and against entry 6 of either page
      held = entry_word(1'b1, 2, 300, 12, 4000);
      reg_write_word(ADDR_ENTRY_HIGH, 32'(held[33:32]));
      reset_at = 0;
      fork
        begin
          wait_cycles(400);
          reset_at = now_fs();
          core_reset(20, "regs, shadow write held");
          lead_shift = 0;
        end
      join_none
      reg_access(1'b1, ADDR_MAP + 12'd7, held[31:0], v, 1000);
      if (reset_at == 0 || last_ack_fs < reset_at + 20 * core_fs) begin
        fail("regs: the held shadow write was acknowledged while the swap was pending");
      end
      if (!last_entry_accepted) begin
        fail("model: the held write fails the checks after the core reset");
      end
      check_entry(7, "regs, held write done after the core reset");
      check_status("regs, after the core reset");
      expect_read(ADDR_ALARM, 32'h0, 32'hFFFF_FFFF, "regs: ALARM after the core reset");
      expect_read(ADDR_CONTROL, 32'h0, 32'hFFFF_FFFF, "regs: CONTROL after the core reset");

      // Probe dead lanes with single clock pulses, then run every domain on scan_clk
      probe_dead_lanes("regs");
      scan_phase();
    endtask

    // Lane error helpers
    function longint error_edge(int i, longint k);
      return lane_error_edge[i] + (k - frame_of_edge(lane_error_edge[i])) * frame_fs;
    endfunction

    // Source frame of lane i's newest epoch whose edges hold time t, as planned
    function longint source_frame_at(int i, longint t);
      int e;
      e = lane_plans[i].newest();
      return floor_div(t - lane_edge_fs(i, lane_plans[i].epochs[e].k0), frame_fs);
    endfunction

    // Completion window of lane i's first source frame that completes after t
    function longint next_completion(int i, longint t, output longint lo, output longint hi);
      longint q;
      q = source_frame_at(i, t) - 2;
      forever begin
        completion_window(i, q, lo, hi);
        if (lo > t) begin
          return q;
        end
        q++;
      end
    endfunction

    // Overflow burst on lane i from edge a
    // Sixty edges come at three times the rate and sixty slower ones bring the lane back in place.
    // The FIFO takes fifteen entries in 44 core cycles while the ingest pops about six, so several
    // entries of the source frame that holds edge a are lost and that frame never completes.
    function void overflow_burst(int i, longint a, bit counts);
      int e;
      longint q;
      e = lane_plans[i].newest();
      q = floor_div(a - lane_plans[i].epochs[e].k0, lane_hpf[i]);
      if (a - frame_edge(i, e, q) < 8 || frame_edge(i, e, q + 1) - a < BURST_FAST + 8) begin
        fail($sformatf("bench plan: overflow burst of lane %0d not inside one source frame", i));
      end
      warp_lane(i, a, a + BURST_FAST, -longint'(BURST_FAST) * (lane_half_fs[i] - lane_half_fs[i] / 3),
                a + BURST_FAST + BURST_SLOW);
      lane_plans[i].add_lost(frame_edge(i, e, q));
      if (counts) begin
        add_error(i, core_edge_fs(lane_time_fs(i, a)), core_edge_fs(lane_time_fs(i, a + BURST_FAST) + 12 * core_fs), 1'b1);
      end
    endfunction

    // Burst that starts near t_start, in the source frame that would complete at edge t_done
    function void burst_near(int i, longint t_start, longint t_done);
      int e;
      longint q;
      longint lo;
      longint hi;
      e = lane_plans[i].newest();
      q = next_completion(i, t_done - 1, lo, hi);
      if (lo > t_done || hi < t_done) begin
        fail($sformatf("bench plan: no source frame of lane %0d completes at cycle %0d of frame %0d", i,
                       cycle_of_edge(t_done), frame_of_edge(t_done)));
      end
      overflow_burst(i, frame_edge(i, e, q) + (t_start - lane_time_fs(i, frame_edge(i, e, q))) / lane_half_fs[i], 1'b1);
    endfunction

    // Hold back the second half of lane i's source frame q by shift, and win the time back over frame q + 1
    function void delay_frame(int i, longint q, longint shift);
      int e;
      e = lane_plans[i].newest();
      warp_lane(i, frame_edge(i, e, q) + lane_hpf[i] / 2, frame_edge(i, e, q + 1), shift, frame_edge(i, e, q + 2) - 4);
    endfunction

    // Lead errors in n source frames of lane i from a D of 15, written halfway between two completions
    task lead_error_frames(int i, int n);
      longint lo;
      longint hi;
      longint at;
      int d;
      d = lane_delay[i];
      void'(next_completion(i, now_fs() + 20 * core_fs, lo, hi));
      at = (lo + hi) / 2 + frame_fs / 2;
      allow_alarm(i, at + longint'(n + 1) * frame_fs);
      wait_until(at - 10 * core_fs);
      set_delay(i, 15);
      lead_wrong(i, access_edge());
      wait_until(at + longint'(n) * frame_fs - 10 * core_fs);
      set_delay(i, d);
      lead_right(i, access_edge());
    endtask

    task set_delay(int i, int d);
      reg_write_word(ADDR_LANE_CONFIG + 12'(i), 32'(lane_option[i]) | 32'h10 | (32'(d) << 8));
      lane_delay[i] = d;
    endtask

    // Find the edge that loaded the timer
    // A FRAME read at edge c plus m whole frames returns X = m when c comes after that edge and
    // m - 1 otherwise, so each read halves the window around the estimate.
    task find_timer_edge();
      longint lo;
      longint hi;
      longint mid;
      longint m;
      longint at;
      bit [31:0] v;
      lo = floor_div(t0_fs, core_fs) - 24;
      hi = lo + 48;
      while (lo < hi) begin
        mid = (lo + hi) / 2;
        at = (mid + 1) * core_fs + core_fs / 2;
        m = floor_div(now_fs() + 20 * core_fs - at, frame_fs) + 1;
        reg_access_at(1'b0, ADDR_FRAME, 32'd0, v, at + m * frame_fs);
        if (v[7:0] == 8'(m)) begin
          hi = mid;
        end else if (v[7:0] == 8'(m - 1)) begin
          lo = mid + 1;
        end else begin
          fail($sformatf("FRAME read 0x%08h at the boundary of frame %0d", v, m));
          return;
        end
      end
      if (lo == floor_div(t0_fs, core_fs) - 24 || lo == floor_div(t0_fs, core_fs) + 24) begin
        fail("bench plan: the timer edge is outside the window searched");
      end
      timer_edge_fs = lo * core_fs + core_fs / 2;
      note($sformatf("timer loaded at the core edge %0d cycles after the strobe", (timer_edge_fs - align_strobe_fs) / core_fs));
    endtask

    // Edge at which a strobe at t would reload the timer, or 0 when the strobe's toggle comes
    // within margin of a core edge
    // The toggle changes at the second tx edge after the strobe and is taken at the next core edge.
    // The core edges from there to the reload are counted from the last alignment, whose reload edge
    // was measured.
    function longint reload_edge_after(longint t, longint margin);
      longint toggle;
      longint last;
      toggle = t - 400000 + 2 * tx_fs;
      if (floor_mod(toggle - 12 * u_fs + margin, core_fs) < 2 * margin) begin
        return 0;
      end
      last = core_edge_after(align_strobe_fs - 400000 + 2 * tx_fs) * core_fs + 12 * u_fs;
      return core_edge_after(toggle) * core_fs + 12 * u_fs + (timer_edge_fs - last);
    endfunction

    // Edges of the next errors of the lanes in mask, after a clear of their alarm bits at edge at_fs
    task measure_error_edges(bit [5:0] mask, longint at_fs);
      clear_alarms_at(32'(mask), at_fs);
      wait_until(at_fs + frame_fs + 4 * core_fs);
      for (int i = 0; i < LANES; i++) begin
        if (!mask[i]) begin
          continue;
        end
        if (lane_alarm_fall[i] != at_fs || lane_alarm_rise[i] <= at_fs) begin
          fail($sformatf("bench plan: lane %0d made no error of its own in the frame after its clear", i));
        end
        lane_error_edge[i] = lane_alarm_rise[i];
        lane_error_warp[i] = lane_warp_fs(i, lane_edge_now[i]);
        note($sformatf("lane %0d errors at cycle %0d of every frame", i, cycle_of_edge(lane_error_edge[i])));
      end
    endtask

    // LANE_STATUS read at edge at_fs, whose errors field the model must know exactly
    task errors_from(int i, longint at_fs, output int count, input string what);
      bit [31:0] v;
      reg_access_at(1'b0, ADDR_LANE_STATUS + 12'(i), 32'd0, v, at_fs);
      check_errors(i, v, at_fs, what);
      count = int'(v[31:24]);
      check_plan(i, count, at_fs, what);
      note($sformatf("LANE_STATUS %0d errors %0d at cycle %0d of frame %0d, %s", i, count, cycle_of_edge(at_fs),
                     frame_of_edge(at_fs), what));
    endtask

    // Move the errors of the lanes in mask onto their target cycles for good
    // The measure after each warp clears the lanes' alarms at clear_cycle, which must be none of
    // the targets. A move is measured and repeated up to twice, because a lead error can only come
    // in a cycle 6 mod 7 and a target off that grid is missed.
    task move_errors(bit [5:0] mask, int target [LANES], int clear_cycle);
      longint shift;
      longint a;
      longint settled;
      for (int n = 0; n < 3; n++) begin
        settled = 0;
        for (int i = 0; i < LANES; i++) begin
          if (!mask[i]) begin
            continue;
          end
          shift = target[i] - cycle_of_edge(lane_error_edge[i]);
          if (shift > FRAME_CYCLES / 2) begin
            shift = shift - FRAME_CYCLES;
          end else if (shift < -FRAME_CYCLES / 2) begin
            shift = shift + FRAME_CYCLES;
          end
          if (shift == 0) begin
            continue;
          end
          note($sformatf("lane %0d moved by %0d core cycles", i, shift));
          a = lane_edge_now[i] + 40;
          warp_lane(i, a, a + 4 * lane_hpf[i], shift * core_fs, -1);
          if (lane_time_fs(i, a + 4 * lane_hpf[i]) > settled) begin
            settled = lane_time_fs(i, a + 4 * lane_hpf[i]);
          end
        end
        if (settled == 0) begin
          break;
        end
        wait_until(settled + frame_fs);
        measure_error_edges(mask, cycle_edge(frame_of_edge(now_fs()) + 1, clear_cycle));
      end
      for (int i = 0; i < LANES; i++) begin
        if (mask[i] && cycle_of_edge(lane_error_edge[i]) != target[i]) begin
          fail($sformatf("bench plan: lane %0d errs at cycle %0d, not moved to cycle %0d", i,
                         cycle_of_edge(lane_error_edge[i]), target[i]));
        end
      end
    endtask

    // LANE_STATUS i read halfway between two completions of the lane, where the model is exact
    task expect_settled(int i, string what, output int count);
      bit [31:0] v;
      longint lo;
      longint hi;
      longint at;
      void'(next_completion(i, now_fs() + 30 * core_fs + frame_fs / 2, lo, hi));
      at = (lo + hi) / 2 - frame_fs / 2;
      wait_until(at - 10 * core_fs);
      read_lane_status(i, v, what);
      if (lane_errors[i].lowest(access_edge()) != lane_errors[i].highest(access_edge())) begin
        fail($sformatf("bench plan (%s): the model gives lane %0d %0d to %0d errors", what, i,
                       lane_errors[i].lowest(access_edge()), lane_errors[i].highest(access_edge())));
      end
      note($sformatf("LANE_STATUS %0d errors %0d, %s", i, v[31:24], what));
      count = int'(v[31:24]);
    endtask

    // LANE_STATUS errors
    // Lane 0 fails every lead from the timer start and saturates near the end of the first
    // hyperframe. Lane 1 takes exact clears and reads around its errors, lane 2 a lead wrong for
    // three frames, lane 3 overflow bursts before and after the timer starts, lane 4 a late frame
    // that sixty entries read, and lane 5 a lead error in the last cycle of a frame. Each reset then
    // comes alone near the lanes' second hyperframe, with an access right after it. Three
    // realignments follow: one after lane 0's error, one in the cycle of lane 1's error, and one in
    // the cycle before lane 5's error.
    task test_errors();
      int option [LANES] = '{2, 2, 3, 2, 1, 2};
      bit fall [LANES] = '{0, 1, 0, 1, 0, 1};
      int lead [LANES] = '{3, 2, 4, 2, 1, 2};
      int phi [LANES] = '{100, 70, 100, 100, 230, 230};
      int lanes [$];
      int sources [$];
      int lengths [$];
      cmux_table t;
      bit [31:0] v;
      longint k;
      longint f;
      longint q;
      longint a;
      longint lo;
      longint hi;
      longint late_lo;
      longint late_hi;
      longint shift;
      longint moved;
      longint at;
      longint k_start;
      int e;
      int count;
      int error_cycle;
      int cut;
      longint cut_error;
      longint cut_start;
      int first_cycle;
      int target [LANES] = '{0, 0, 0, 0, 0, 0};
      longint reload_edge;
      longint reload_start;
      longint second_edge;
      longint second_strobe;
      longint error_edge_5;
      set_lanes(option, fall, lead, 3);
      for (int i = 0; i < LANES; i++) begin
        lane_phi_fs[i] = longint'(phi[i]) * core_fs;
        allow_alarm(i, OPEN);
      end

      // D of 15 fails every frame of lanes 0, 1 and 5
      lane_delay[0] = 15;
      lane_delay[1] = 15;
      lane_delay[5] = 15;
      lead_wrong(0, 0);
      lead_wrong(1, 0);
      lead_wrong(5, 0);

      // Sixty entries of lane 4 in the first slots, then four of each other lane
      t = new("errors");
      for (int n = 0; n < 60; n++) begin
        t.add(4, rng.range(0, iq_bits(option[4]) - 8), 8, 12 * n);
      end
      for (int n = 0; n < 20; n++) begin
        lanes.push_back((n % 5 == 4) ? 5 : n % 5);
        lengths.push_back(16);
        sources.push_back(rng.range(0, iq_bits(option[lanes[n]]) - 16));
      end
      add_spaced(t, lanes, sources, lengths, rng);
      t.check(option);
      report_table(t);

      // Overflow of lane 3 before the strobe, which counts nothing
      fork
        begin
          while (lane_plans[3].epochs.size() == 0) begin
            wait_cycles(8);
          end
          overflow_burst(3, lane_plans[3].epochs[lane_plans[3].newest()].k0 + 40, 1'b0);
        end
      join_none
      bring_up(t);
      wait_frame(1);
      expect_read(ADDR_ALARM, 32'h8, 32'h8, "errors: ALARM bit 3 after an overflow before the timer started");
      expect_errors(3, 0, "overflow before the timer started");
      find_timer_edge();
      expect_settled(0, "lane 0 from the timer start", count);

      // Error edges of lanes 1 and 5
      k = frame_of_edge(now_fs()) + 1;
      measure_error_edges(6'b100010, cycle_edge(k, 140));
      if (cycle_of_edge(lane_error_edge[1]) < 40 || cycle_of_edge(lane_error_edge[1]) > 150) begin
        fail("bench plan: lane 1 errors outside cycles 40 to 150");
      end

      // Lane 1: a clear before an error, reads around the cycle of a count, a clear in the cycle of
      // an error, and a clear after one, the clears each followed by an overflow in the same frame
      f = frame_of_edge(now_fs()) + 1;
      clear_alarms_at(32'h2, error_edge(1, f) - 60 * core_fs);
      errors_at(1, error_edge(1, f) + 40 * core_fs, 1, "a clear, then an error later in the frame");
      errors_at(1, error_edge(1, f + 1) - core_fs, 1, "read in the cycle before a count");
      errors_at(1, error_edge(1, f + 2), 2, "read in the cycle of a count, which returns the count before it");
      errors_at(1, error_edge(1, f + 2) + 40 * core_fs, 3, "the next read shows the new count");
      burst_near(1, error_edge(1, f + 3) + 60 * core_fs, error_edge(1, f + 4));
      clear_alarms_at(32'h2, error_edge(1, f + 3));
      errors_at(1, error_edge(1, f + 3) + 40 * core_fs, 1, "a clear in the cycle of an error");
      if (lane_alarm_fall[1] != error_edge(1, f) - 60 * core_fs) begin
        fail("lane_alarm[1] fell at a clear in the cycle of an error");
      end
      errors_at(1, error_edge(1, f + 4) + 40 * core_fs, 1, "overflows after that clear, in the same frame");
      burst_near(1, error_edge(1, f + 5) + 60 * core_fs, error_edge(1, f + 6));
      errors_at(1, error_edge(1, f + 5) + 20 * core_fs, 2, "the next error");
      clear_alarms_at(32'h2, error_edge(1, f + 5) + 40 * core_fs);
      errors_at(1, error_edge(1, f + 6) + 40 * core_fs, 1, "overflows after a clear that followed an error in the frame");
      errors_at(1, error_edge(1, f + 7) + 40 * core_fs, 2, "the next error");

      // Lane 2: D one above the lead for three frames, changed halfway between completions
      void'(next_completion(2, now_fs() + 20 * core_fs, lo, hi));
      at = (lo + hi) / 2 + frame_fs / 2;
      wait_until(at - 10 * core_fs);
      set_delay(2, lead[2] + 1);
      lead_wrong(2, access_edge());
      wait_until(at + 3 * frame_fs - 10 * core_fs);
      set_delay(2, lead[2]);
      lead_right(2, access_edge());
      expect_errors(2, 3, "a lead below D for three frames");

      // Lane 3: several overflows in one frame
      clear_alarms(32'h8);
      e = lane_plans[3].newest();
      q = source_frame_at(3, now_fs() + frame_fs / 2) + 1;
      overflow_burst(3, frame_edge(3, e, q) + 40, 1'b1);
      wait_until(lane_time_fs(3, frame_edge(3, e, q + 1)) + frame_fs / 2);
      expect_read(ADDR_ALARM, 32'h8, 32'h8, "errors: ALARM bit 3 after an overflow burst");
      expect_errors(3, 1, "several overflows in one frame");

      // Lane 4: one frame 150 cycles late, read first by sixty entries
      clear_alarms(32'h10);
      q = next_completion(4, now_fs() + frame_fs, lo, hi);
      delay_frame(4, q, 150 * core_fs);
      completion_window(4, q, late_lo, late_hi);
      if (frame_of_edge(late_lo) != frame_of_edge(hi) + 1 || frame_of_edge(late_hi) != frame_of_edge(late_lo)
          || cycle_of_edge(late_lo) < slot_cycle(59) + 10) begin
        fail($sformatf("bench plan: lane 4's late frame completes at cycle %0d of frame %0d, due at cycle %0d of frame %0d",
                       cycle_of_edge(late_lo), frame_of_edge(late_lo), cycle_of_edge(lo), frame_of_edge(lo)));
      end
      add_error(4, late_lo, late_hi, 1'b1);
      wait_until(late_hi + frame_fs / 2);
      expect_read(ADDR_ALARM, 32'h10, 32'h10, "errors: ALARM bit 4 after a late frame");
      expect_errors(4, 1, "one late frame read by sixty entries");

      // Lane 5: errors moved onto the last cycle of each frame
      moved = 0;
      for (int n = 0; n < 3; n++) begin
        shift = 279 - cycle_of_edge(lane_error_edge[5]);
        if (shift > 140) begin
          shift = shift - FRAME_CYCLES;
        end
        if (shift == 0) begin
          break;
        end
        note($sformatf("lane 5 moved by %0d core cycles", shift));
        a = lane_edge_now[5] + 40;
        warp_lane(5, a, a + 4 * lane_hpf[5], shift * core_fs, -1);
        moved = moved + shift;
        wait_until(lane_time_fs(5, a + 4 * lane_hpf[5]) + frame_fs);
        measure_error_edges(6'b100000, cycle_edge(frame_of_edge(now_fs()) + 1, 140));
      end
      if (cycle_of_edge(lane_error_edge[5]) != 279) begin
        fail("bench plan: lane 5 errors not moved to the last cycle of the frame");
      end

      // An error in the last cycle of frame k belongs to k, and overflows in k + 1 count again
      k = frame_of_edge(now_fs()) + 1;
      clear_alarms_at(32'h20, cycle_edge(k, 140));
      burst_near(5, cycle_edge(k + 1, 60), cycle_edge(k + 1, 279));
      errors_at(5, cycle_edge(k + 1, 230), 2, "an error in the last cycle of a frame, overflows in the next");
      if (lane_alarm_rise[5] != cycle_edge(k, 279)) begin
        fail("bench plan: lane 5's error after its clear was not in the last cycle of the frame");
      end
      errors_at(5, cycle_edge(k + 3, 140), 3, "and the error in the last cycle two frames on");

      // Lane 5 back in place with its own D
      set_delay(5, lead[5]);
      lead_right(5, access_edge());
      a = lane_edge_now[5] + 40;
      warp_lane(5, a, a + 4 * lane_hpf[5], -moved * core_fs, -1);
      wait_until(lane_time_fs(5, a + 4 * lane_hpf[5]) + frame_fs);
      for (int i = 0; i < LANES; i++) begin
        expect_settled(i, "every lane, before the resets", count);
      end

      // Lane 2's clock stopped, restarting 30 periods before its second rx_start
      e = lane_plans[2].newest();
      k_start = frame_edge(2, e, HYPERFRAME);
      wait_until(lane_edge_fs(2, k_start - 122));
      stop_lane_clock(2, 30);
      read_lane_status(2, v, "first access after lane 2's clock restarted");
      check_plan(2, 3, access_edge(), "first access after lane 2's clock restarted");

      // Lanes 0 and 5 reset, each released just before its second rx_start
      lane_reset(0, 80 * core_fs, 1'b1);
      lane_reset(5, 80 * core_fs, 1'b1);
      check_plan(5, 3, access_edge(), "right after the reset of lane 5");

      // Errors after the lanes are up again
      set_delay(5, 15);
      lead_wrong(5, access_edge());
      set_delay(2, lead[2] + 1);
      lead_wrong(2, access_edge());
      for (int n = 0; n < 4; n++) begin
        expect_settled(0, "lane 0 near saturation", count);
      end
      if (lane_errors[0].lowest(access_edge()) != ERRORS_MAX) begin
        fail("bench plan: lane 0 does not reach saturation before the tx reset");
      end
      set_delay(2, lead[2]);
      lead_right(2, access_edge());
      expect_settled(2, "lane 2 up again after its clock stopped", count);
      expect_settled(5, "lane 5 up again after its reset", count);

      // tx reset, with LANE_STATUS 0 read right after it
      wait_frame(FIRST_VISIBLE + 1);
      tx_reset(30, 1'b0, 0);
      expect_settled(0, "lane 0 held at saturation", count);

      // Clear and count again from saturation
      void'(next_completion(0, now_fs() + 20 * core_fs, lo, hi));
      wait_until(hi + 20 * core_fs);
      clear_alarms(32'h1);
      expect_errors(0, 0, "cleared at saturation");
      expect_settled(0, "counting again after the clear", count);

      // Realignment that cuts frame k short
      // The clear re-arms frame k before lane 0's error, and the timer is reloaded about 140 cycles
      // after that error. Lane 0's next error then comes in frame 0 of the new alignment, which
      // counts again although less than a frame has passed.
      measure_error_edges(6'b000001, cycle_edge(frame_of_edge(now_fs()) + 1, 200));
      k = frame_of_edge(now_fs()) + 2;
      error_cycle = cycle_of_edge(lane_error_edge[0]);
      cut = (error_cycle + 140 < 270) ? error_cycle + 140 : 270;
      if (error_cycle < 50 || cut < error_cycle + 20) begin
        fail($sformatf("bench plan: lane 0 errs at cycle %0d, too near a frame boundary for the cut", error_cycle));
      end
      reg_write_word(ADDR_CONTROL, 32'(master_lane) | 32'h100);
      realign_pending = 1'b1;
      clear_alarms_at(32'h1, cycle_edge(k, error_cycle - 40));
      cut_error = error_edge(0, k);
      cut_start = cycle_edge(k, 0);
      errors_at(0, cut_error + 40 * core_fs, 1, "the error of the frame that the realignment cuts");
      send_strobe(cycle_edge(k, cut) - STROBE_TO_TIMER * core_fs, "cutting");
      errors_at(0, cut_error + frame_fs + 40 * core_fs, 2, "the cut frame and the frame after it count one each");
      errors_at(0, cut_error + 2 * frame_fs + 40 * core_fs, 3, "and the next frame one more");

      // Check the cut against the edge that reloaded the timer
      find_timer_edge();
      cut = int'((timer_edge_fs - cut_start) / core_fs);
      note($sformatf("frame %0d cut after its cycle %0d, lane 0's error in its cycle %0d", k, cut, error_cycle));
      if (cut < error_cycle || cut >= FRAME_CYCLES - 1) begin
        fail("bench plan: the realignment did not cut the frame after lane 0's error");
      end

      // Realignments with errors in the reload cycle and in cycle 0 of frame X = 0
      // Lead errors come only in cycles 6 mod 7 of the write phase, which restarts with the timer, so
      // one realignment cannot hold lead errors both in its reload cycle and in cycle 0 after it. The
      // first reload ends a cycle 6 mod 7. A strobe whole frames plus a multiple of 35 core cycles
      // after the last one gives it, because it meets core_clk and tx_clk at the same phases. The
      // second reload ends a cycle 5 mod 7, from a strobe at another phase that reload_edge_after
      // picks. Lane 1 is moved onto the first reload cycle and lane 5 onto the cycle after the
      // second reload. Both moves come first, because after the first realignment the lanes' frames
      // are too far ahead to be read and every lane alarm rises in every frame. The measures clear
      // the alarms in cycle 44, which is 2 mod 7, so that no lead error meets a clear.
      measure_error_edges(6'b100010, cycle_edge(frame_of_edge(now_fs()) + 1, 44));
      first_cycle = 35 * ((cycle_of_edge(lane_error_edge[1]) + 18) / 35) - 1;
      if (first_cycle < 34) begin
        first_cycle = 34;
      end else if (first_cycle > 244) begin
        first_cycle = 244;
      end
      second_strobe = strobe_time_after(cycle_edge(frame_of_edge(now_fs()) + 1, 0));
      second_edge = 0;
      for (int n = 0; n < 36 && second_edge == 0; n++) begin
        if (reload_edge_after(second_strobe, 2 * u_fs) != 0
            && cycle_of_edge(reload_edge_after(second_strobe, 2 * u_fs)) % 7 == 5) begin
          second_edge = reload_edge_after(second_strobe, 2 * u_fs);
        end else begin
          second_strobe = second_strobe + tx_fs;
        end
      end
      if (second_edge == 0) begin
        fail("bench plan: no strobe reloads the timer at the end of a cycle 5 mod 7");
      end
      target[1] = first_cycle;
      target[5] = cycle_of_edge(second_edge) + 1;
      move_errors(6'b100010, target, 44);

      // Plan the first reload and clear lane 1 after its error of frame k - 1
      k = frame_of_edge(now_fs()) + 1;
      while (cycle_edge(k, first_cycle) - 270 * core_fs < now_fs() + 60 * core_fs) begin
        k++;
      end
      reload_edge = cycle_edge(k, first_cycle);
      reload_start = cycle_edge(k, 0);
      reg_write_word(ADDR_CONTROL, 32'(master_lane) | 32'h100);
      realign_pending = 1'b1;
      clear_alarms_at(32'h2, reload_edge - 270 * core_fs);
      errors_at(1, reload_edge - 230 * core_fs, 0, "lane 1 before the reload cycle");

      // Reload, then read lane 1 in cycle 0 and after its error in frame X = 0
      // The count of an error in the reload cycle is made at the end of that cycle, so a read in
      // cycle 0 shows it. A counter that gave it to frame X = 0 would show it one read later.
      timer_edge_planned = reload_edge;
      fork
        send_strobe(align_strobe_fs + (reload_edge - timer_edge_fs), "first reload");
      join_none
      errors_at(1, reload_edge + core_fs, 1, "an error in the reload cycle counts for the cut frame");
      errors_at(1, reload_edge + longint'(FRAME_CYCLES + 40) * core_fs, 2,
                "frame X = 0 counts its own error after the reload cycle's");

      // Check the first reload and lane 1's error against the plan
      find_timer_edge();
      note($sformatf("frame %0d cut after its cycle %0d, lane 1's error in its cycle %0d", k,
                     (timer_edge_fs - reload_start) / core_fs, (lane_alarm_rise[1] - reload_start) / core_fs));
      if (timer_edge_fs != reload_edge) begin
        fail($sformatf("bench plan: the timer reloaded %0d cycles after the planned edge", (timer_edge_fs - reload_edge) / core_fs));
      end
      if (lane_alarm_rise[1] != reload_edge) begin
        fail("bench plan: lane 1's error after its clear was not in the reload cycle");
      end

      // Plan the second reload whole frames on, where lane 5 errs in the cycle after it
      shift = floor_div(now_fs() + 300 * core_fs - second_edge, frame_fs) + 1;
      second_edge = second_edge + shift * frame_fs;
      second_strobe = second_strobe + shift * frame_fs;
      k = frame_of_edge(second_edge);
      reload_start = cycle_edge(k, 0);
      error_edge_5 = lane_error_edge[5] + floor_div(second_edge - lane_error_edge[5] + frame_fs / 2, frame_fs) * frame_fs;
      if (error_edge_5 != second_edge + core_fs || lane_warp_fs(5, lane_edge_now[5]) != lane_error_warp[5]) begin
        fail("bench plan: lane 5 does not err in the cycle after the second reload");
      end
      reg_write_word(ADDR_CONTROL, 32'(master_lane) | 32'h100);
      realign_pending = 1'b1;
      errors_from(5, second_edge - 230 * core_fs, count, "lane 5 before the second reload");

      // Reload, then read lane 5 in cycle 0, which returns the count before its error, and after it
      timer_edge_planned = second_edge;
      fork
        send_strobe(second_strobe, "second reload");
      join_none
      errors_at(5, second_edge + core_fs, count, "read in cycle 0 of frame X = 0, before the count of its error");
      errors_at(5, second_edge + 40 * core_fs, count + 1, "an error in cycle 0 counts for frame X = 0");

      // Check the second reload and lane 5's error against the plan
      find_timer_edge();
      note($sformatf("frame %0d cut after its cycle %0d, lane 5's error in cycle %0d of frame X = %0d", k,
                     (timer_edge_fs - reload_start) / core_fs, cycle_of_edge(error_edge_5), frame_of_edge(error_edge_5)));
      if (timer_edge_fs != second_edge) begin
        fail($sformatf("bench plan: the timer reloaded %0d cycles after the planned edge", (timer_edge_fs - second_edge) / core_fs));
      end

      // Core reset with a LANE_STATUS read pending across it
      note("core reset with a LANE_STATUS read pending");
      core_reset_begin();
      pin_at(PIN_CORE_RESET, 0, 1'b1, now_fs() + 30 * core_fs);
      fork
        begin
          wait_cycles(31);
          core_in_reset = 1'b0;
        end
      join_none
      wait_cycles(3);
      read_lane_status(5, v, "read across the core reset");
      check_plan(5, 0, access_edge(), "read across the core reset");
      if (last_ack_fs < last_core_reset_fs + 32 * core_fs) begin
        fail("errors: the read was acknowledged before the core reset ended");
      end
      for (int i = 0; i < LANES; i++) begin
        expect_errors(i, 0, "after the core reset");
      end
    endtask

    // Lane restarts and rate changes
    // A restart at edge k carries rx_start there and begins an epoch whose frame X = 0 starts at k.
    function void restart_lane(int i, longint k);
      epoch_t e;
      if (lane_edge_fs(i, k) < now_fs() + 20 * core_fs) begin
        fail($sformatf("bench plan: restart of lane %0d planned too late", i));
      end
      epoch_ids++;
      e.k_switch = k;
      e.k0 = k;
      e.id = epoch_ids;
      e.option = lane_option[i];
      lane_plans[i].add_epoch(e);
    endfunction

    // First frame with X = 255 of lane i's newest epoch that starts after t
    function longint frame_255_after(int i, longint t);
      int e;
      longint q;
      e = lane_plans[i].newest();
      q = source_frame_at(i, t) + 1;
      q = q + floor_mod(HYPERFRAME - 1 - q, HYPERFRAME);
      if (lane_edge_fs(i, frame_edge(i, e, q)) < t) begin
        q = q + HYPERFRAME;
      end
      return q;
    endfunction

    // Disable lane i for 16 core cycles and enable it at another option, the disable quarters / 4
    // core cycles after a rising edge of its clock
    // The source then moves to the option's rate and sends no rx_start until its next hyperframe,
    // so the lane must write nothing from the disable on.
    task short_disable(int i, int option, int quarters);
      longint k;
      longint at;
      longint target;
      bit [31:0] lane_setting;
      bit [31:0] unused;
      epoch_t e;
      lane_setting = 32'(option) | (32'(lane_delay[i]) << 8);
      k = edge_at_or_after(i, now_fs() + 20 * core_fs, 0);
      at = core_edge_fs(lane_edge_fs(i, k) + longint'(quarters) * core_fs / 4);

      // Entries of the frame in progress read the lane as not ready from the disable on
      allow_alarm(i, at + 2 * frame_fs);
      reg_access_at(1'b1, ADDR_LANE_CONFIG + 12'(i), lane_setting, unused, at);
      lane_enabled[i] = 1'b0;
      open_disruption(i);
      reg_access_at(1'b1, ADDR_LANE_CONFIG + 12'(i), lane_setting | 32'h10, unused, at + 16 * core_fs);
      lane_enabled[i] = 1'b1;
      close_disruption(i, last_ack_fs + 4 * lane_period_fs(i), 1'b0);
      note($sformatf("lane %0d disabled for 16 core cycles from %0d ps after a rising edge of its clock, %s, enabled at option code %0d",
                     i, (at - lane_edge_fs(i, k)) / 1000,
                     (lane_edge_fs(i, k + 2) < at + 16 * core_fs) ? string'("across the next one") : string'("before the next one"),
                     option));

      // Move the source to the new rate at a rising edge well ahead of the driver
      k = edge_at_or_after(i, now_fs() + 40 * core_fs, 0);
      lane_rate_fs[i] = lane_edge_fs(i, k);
      lane_rate_half_fs[i] = frame_fs / frame_halfwords(option);
      lane_rate_k[i] = k;
      lane_option[i] = option;
      lane_hpf[i] = frame_halfwords(option);
      target = t0_fs - longint'(lane_lead[i] + 1) * frame_fs + lane_phi_fs[i];
      target = target + (floor_div(lane_rate_fs[i] + 2 * frame_fs - target, HYPERFRAME * frame_fs) + 1) * HYPERFRAME * frame_fs;
      epoch_ids++;
      e.k_switch = k;
      e.k0 = edge_at_or_after(i, target, lane_fall[i] ? 1 : 0);
      e.id = epoch_ids;
      e.option = option;
      lane_plans[i].add_epoch(e);
      note($sformatf("lane %0d source at the new rate from %0.3f us, next rx_start at %0.3f us", i,
                     real'(lane_rate_fs[i]) / 1.0e9, real'(lane_edge_fs(i, e.k0)) / 1.0e9));
    endtask

    // Register port timing
    // A skewed access raises reg_req a phase of 1/32, 3/32 and so on of a core period after a core
    // rising edge, with the bus at its complement, and sets the bus right 2.66 ns later.
    task timed_access(bit write, bit [11:0] addr, bit [31:0] wdata, output bit [31:0] rdata, input int phase);
      if (phase >= 0) begin
        port_skew_fs = BUS_SKEW_FS;
        port_phase_fs = longint'(2 * phase + 1) * core_fs / 32;
      end
      reg_access(write, addr, wdata, rdata, 0, addr >= ADDR_MAP && addr < ADDR_MAP + 12'(PAGE_ENTRIES));
      port_skew_fs = 0;
      if (!write) begin
        judge_read_timing(addr);
      end
    endtask

    // reg_rdata must have settled two core periods before reg_ack rose
    // A read that returns the value already on reg_rdata cannot show when it was loaded.
    function void judge_read_timing(bit [11:0] addr);
      longint margin;
      timing_reads++;
      if (!rdata_changed) begin
        return;
      end
      timing_judged++;
      margin = ack_rise_fs - rdata_change_fs;
      if (margin < 2 * core_fs) begin
        timing_late++;
        if (timing_late <= 3) begin
          fail($sformatf("reg_timing: read of 0x%03h: reg_rdata last changed %0d ps before reg_ack rose, expected at least %0d ps (two core periods)",
                         addr, margin / 1000, 2 * core_fs / 1000));
        end
      end
    endfunction

    task timed_check(bit [11:0] addr, bit [31:0] expected, int phase, string what);
      bit [31:0] v;
      timed_access(1'b0, addr, 32'd0, v, phase);
      if (v !== expected || port_unknown) begin
        bus_errors++;
        if (bus_errors <= 8) begin
          fail($sformatf("reg_timing: %s: register 0x%03h read %s, expected 0x%08h%s", what, addr,
                         port_unknown ? string'("an unknown value") : $sformatf("0x%08h", v), expected,
                         (phase >= 0) ? $sformatf(" (reg_req %0d ps after a core edge, the bus 2660 ps after reg_req)",
                                                  port_phase_fs / 1000) : string'("")));
        end
      end
    endtask

    // rx_start on the second half word of a gearbox pair, and on both halves of one pair
    // Lanes 0 to 3 take their frames from falling edges, at options 7, 7A, 5 and 3. Lanes 1 to 3 restart
    // on the rising edge that carries the last half word of a frame with X = 255, and lane 0, the master,
    // on half word 7, the last of its second control-word entry. Lanes 4 and 5 take their frames from
    // rising edges and get rx_start on the rising edge of a hyperframe start and on the falling edge
    // after it. Output frame 511 reads the cut frames, and frames 512 on read the new streams.
    task test_cut_start();
      int option [LANES] = '{2, 3, 1, 0, 2, 0};
      bit fall [LANES] = '{1, 1, 1, 1, 0, 0};
      int lead [LANES] = '{3, 5, 2, 4, 6, 3};
      int source [12] = '{1888, 1904, 944, 464, 1813, 0, 64, 1000, 500, 200, 16, 300};
      int length [12] = '{32, 16, 16, 16, 24, 24, 32, 40, 30, 24, 40, 48};
      int lanes [$];
      int sources [$];
      int lengths [$];
      longint k_cut [LANES];
      longint cut_halfword [LANES];
      longint at [LANES];
      bit done [LANES];
      longint id;
      longint q;
      bit [31:0] v;
      int e;
      int next;
      cmux_table t;
      set_lanes(option, fall, lead, 0);
      t = new("cut_start");
      for (int n = 0; n < 12; n++) begin
        lanes.push_back(n % LANES);
        sources.push_back(source[n]);
        lengths.push_back(length[n]);
      end
      add_spaced(t, lanes, sources, lengths, rng);
      t.check(option);
      report_table(t);
      if (!t.well_formed || t.count != 12) begin
        fail({"cut_start table is not 12 well-formed entries: ", t.problem});
      end
      bring_up(t);
      wait_frame(4);
      clear_alarms(ALARM_BITS);
      wait_frame(FIRST_VISIBLE + 200);
      read_alarms("cut_start, before the restarts");

      // Plan the restarts in the frames with X = 255 that output frame 511 reads
      for (int i = 0; i < LANES; i++) begin
        e = lane_plans[i].newest();
        q = frame_255_after(i, now_fs() + 100 * core_fs);
        if (i == 0) begin
          k_cut[i] = frame_edge(i, e, q) + cw_bits(option[i]) / 16 - 1;
        end else if (i < 4) begin
          k_cut[i] = frame_edge(i, e, q + 1) - 1;
        end else begin
          k_cut[i] = frame_edge(i, e, q + 1);
        end
        if (floor_mod(k_cut[i], 2) != 0) begin
          fail($sformatf("bench plan: the restart of lane %0d is not on a rising edge", i));
        end
        cut_halfword[i] = k_cut[i] - frame_edge(i, e, q);
        restart_lane(i, k_cut[i]);
        if (i >= 4) begin
          restart_lane(i, k_cut[i] + 1);
          note($sformatf("lane %0d: rx_start on the rising edge at %0.3f us and on the falling edge after it", i,
                         real'(lane_edge_fs(i, k_cut[i])) / 1.0e9));
        end else begin
          note($sformatf("lane %0d: rx_start on half word %0d of frame 255, the second half of its pair, at %0.3f us", i,
                         cut_halfword[i], real'(lane_edge_fs(i, k_cut[i])) / 1.0e9));
        end
        at[i] = lane_edge_fs(i, k_cut[i]) + frame_fs / 2;
        done[i] = 1'b0;
      end
      for (int i = 0; i < LANES; i++) begin
        if (i < 4 && read_state(i, t0_fs + (2 * HYPERFRAME - 1) * frame_fs, HYPERFRAME - 1, id) != FS_NOT_READY) begin
          fail($sformatf("bench plan: output frame 511 does not read the cut frame of lane %0d", i));
        end
        if (i >= 4 && read_state(i, t0_fs + 2 * HYPERFRAME * frame_fs, 0, id) != FS_VALID) begin
          fail($sformatf("bench plan: output frame 512 does not read the new stream of lane %0d", i));
        end
      end

      // Half a frame after each cut, the last complete frame is still frame 254
      for (int n = 0; n < 4; n++) begin
        next = -1;
        for (int i = 0; i < 4; i++) begin
          if (!done[i] && (next < 0 || at[i] < at[next])) begin
            next = i;
          end
        end
        done[next] = 1'b1;
        wait_until(at[next] - 10 * core_fs);
        read_lane_status(next, v, "cut_start, half a frame after the restart");
        if (v[23:16] != 8'd254) begin
          fail($sformatf("cut_start: LANE_STATUS %0d read 0x%08h, last_x %0d, expected 254: frame 255 was cut by rx_start on its half word %0d",
                         next, v, v[23:16], cut_halfword[next]));
        end
      end

      // The cut frames give stuffing and alarms, and the new streams are counted from their last rx_start
      wait_frame(2 * HYPERFRAME + 3);
      read_alarms("cut_start, after the cut frames");
      clear_alarms(ALARM_BITS);
      wait_frame(2 * HYPERFRAME + 6);
      read_alarms("cut_start, new streams");
    endtask

    // A disable of 16 core cycles with an option change, and the source at its new rate
    // Every lane runs at option 3. Lanes 0 to 2 are disabled between two rising edges of their
    // clocks, lane 3 across one. Each is enabled at option 5 or 7 and its source moves to that rate,
    // with its next rx_start a hyperframe away. Until then the lane must write nothing, so its entries
    // are stuffing and set its alarm, LANE_STATUS last_x holds, and the master's control words are zero.
    task test_short_disable();
      int option [LANES] = '{0, 0, 0, 0, 0, 0};
      bit fall [LANES] = '{0, 1, 0, 1, 0, 1};
      int lead [LANES] = '{2, 3, 4, 2, 3, 4};
      int new_option [4] = '{1, 2, 1, 3};
      int quarters [4] = '{1, 1, 2, 32};
      bit [7:0] last_x [4];
      bit [31:0] v;
      cmux_table t;
      set_lanes(option, fall, lead, 0);
      t = random_table("short_disable", 120, option, 6'b111111, rng);
      report_table(t);
      bring_up(t);
      wait_frame(4);
      clear_alarms(ALARM_BITS);
      wait_frame(FIRST_VISIBLE + 3);
      read_alarms("short_disable, before the disables");
      for (int i = 0; i < 4; i++) begin
        short_disable(i, new_option[i], quarters[i]);
      end

      // No frame completes while the lanes wait for rx_start
      wait_until(now_fs() + frame_fs + frame_fs / 2);
      for (int i = 0; i < 4; i++) begin
        reg_read_word(ADDR_LANE_STATUS + 12'(i), v);
        if (v[2:0] != 3'b001) begin
          fail($sformatf("short_disable: LANE_STATUS %0d read 0x%08h, expected the lane up", i, v));
        end
        last_x[i] = v[23:16];
      end
      wait_until(now_fs() + 2 * frame_fs);
      for (int i = 0; i < 4; i++) begin
        reg_read_word(ADDR_LANE_STATUS + 12'(i), v);
        if (v[23:16] != last_x[i]) begin
          fail($sformatf("short_disable: LANE_STATUS %0d last_x moved from %0d to %0d, with no rx_start since the lane was enabled again",
                         i, last_x[i], v[23:16]));
        end
        check_errors(i, v, access_edge(), "short_disable, two frames later");
      end

      // Every frame reads the lanes as not ready
      clear_alarms(32'h0F);
      wait_until(now_fs() + 2 * frame_fs);
      read_alarms("short_disable, lanes waiting for rx_start");
      wait_frame(FIRST_VISIBLE + 16);
      read_alarms("short_disable, end");
    endtask

    // Entry 1 rewritten over entries 2 and 3, which must both be caught
    // The table 1000/30, 1040/10, 1060/10, 1075/10 and 1300/16 (output offset and length) is written in
    // order, then entry 1 becomes 1040/50, which the port accepts because only entry 0 lies below it.
    // Entries 2 and 3 start inside entry 1's bits 1040 to 1089, so both are caught, and only entry 1's
    // bits reach tx there.
    // Entry 0 names lane 0, which is written at option 7 and moved to option 3 under the active table,
    // so entry 0 runs past its IQ bits and is caught in every frame. Entry 1 then has nothing to be
    // compared with, although entry 4 of the frame before wrote above it.
    task test_caught_chain();
      int option [LANES] = '{0, 2, 1, 3, 0, 2};
      bit fall [LANES] = '{0, 1, 1, 0, 0, 1};
      int lead [LANES] = '{2, 4, 3, 5, 2, 6};
      int write_option [LANES];
      cmux_table t;
      set_lanes(option, fall, lead, 1);
      write_option = option;
      write_option[0] = 2;
      lane_write_option[0] = 2;
      t = new("caught_chain");
      t.add(0, rng.range(480, iq_bits(2) - 30), 30, 1000);
      t.add(1, rng.range(0, iq_bits(option[1]) - 50), 10, 1040);
      t.add(2, rng.range(0, iq_bits(option[2]) - 10), 10, 1060);
      t.add(3, rng.range(0, iq_bits(option[3]) - 10), 10, 1075);
      t.add(4, rng.range(0, iq_bits(option[4]) - 16), 16, 1300);
      t.check(write_option);
      t.rewrite(1, 1040, 50);
      t.mark(option);
      report_table(t);
      if (!t.well_formed || t.past_count != 1 || !t.past_iq[0]) begin
        fail("caught_chain table: entry 0 does not run past lane 0's IQ bits at option 3");
      end
      if (t.order_count != 2 || !t.out_of_order[2] || !t.out_of_order[3]) begin
        fail("caught_chain table: the rewrite does not leave entries 2 and 3 caught");
      end
      bring_up(t);
      wait_frame(4);
      clear_alarms(ALARM_BITS);
      wait_frame(6);
      expect_read(ADDR_ALARM, 32'h1 << ALARM_TABLE_ERROR, 32'h1 << ALARM_TABLE_ERROR,
                  "caught_chain: table_error from the caught entries");
      wait_frame(FIRST_VISIBLE + 6);
      read_alarms("caught_chain");
    endtask

    // Strobes two to four tx cycles apart
    // The first strobe after core reset, at power-on and after two later core resets, and three
    // realignments each take a strobe that is high for one tx cycle and again gap tx cycles later,
    // for gaps of 2, 3 and 4. The second strobe is not in place. The timer and the tx frame counter
    // must both align to the first, so tx_start comes 104 tx cycles plus one hyperframe after the edge
    // that first samples it. Each realignment comes 259 frames after the strobe before it, which adds
    // 3 to every lead.
    task test_strobe_gap();
      int option [LANES] = '{2, 1, 2, 0, 1, 3};
      bit fall [LANES] = '{0, 1, 1, 0, 0, 1};
      int lead [LANES] = '{1, 2, 1, 2, 1, 2};
      cmux_table t;
      set_lanes(option, fall, lead, 0);
      t = random_table("strobe_gap", 120, option, 6'b111111, rng);
      report_table(t);

      // Judge the first start against the interface's delay instead of measuring it
      transit = TRANSIT_TX + FIRST_START_HYPERFRAMES * int'(hyperframe_tx);
      transit_known = 1'b1;
      bring_up(t, 2);
      wait_frame(4);
      read_alarms("strobe_gap, first strobes 2 tx cycles apart");
      clear_alarms(ALARM_BITS);
      wait_frame(FIRST_VISIBLE + 2);
      for (int gap = 2; gap <= 4; gap++) begin
        reg_write_word(ADDR_CONTROL, 32'(master_lane) | 32'h100);
        realign_pending = 1'b1;
        send_strobe(align_strobe_fs + longint'(HYPERFRAME + 3) * frame_fs, $sformatf("realigning (gap %0d)", gap), gap);
        wait_frame(4);
        read_alarms($sformatf("strobe_gap, realigning strobes %0d tx cycles apart", gap));
        clear_alarms(ALARM_BITS);
        wait_frame(FIRST_VISIBLE + 2);
      end
      for (int gap = 3; gap <= 4; gap++) begin
        core_reset(20, $sformatf("before first strobes %0d tx cycles apart", gap));
        wait_cycles(100);
        restart_after_core_reset(t, 1'b1, gap);
        wait_frame(4);
        read_alarms($sformatf("strobe_gap, first strobes %0d tx cycles apart after the core reset", gap));
        clear_alarms(ALARM_BITS);
        wait_frame(FIRST_VISIBLE + 2);
      end
    endtask

    // Realignment whose reload falls in cycle 279 of a frame with X = 255
    // The realigning strobe comes two hyperframes after the first, at the same phase against both
    // clocks, so the timer is reloaded at the end of the frame with X = 255 and Z = 1, where it would
    // have wrapped anyway. The strobe is not in place, the stream stops and comes back a hyperframe
    // later, and ALARM.tx_fifo_error must stay clear.
    task test_reload_wrap();
      int option [LANES] = '{2, 1, 0, 3, 2, 1};
      bit fall [LANES] = '{1, 0, 0, 1, 0, 1};
      int lead [LANES] = '{2, 3, 4, 5, 3, 2};
      cmux_table t;
      set_lanes(option, fall, lead, 2);
      t = random_table("reload_wrap", 120, option, 6'b111111, rng);
      report_table(t);
      bring_up(t);
      wait_frame(2);
      clear_alarms(ALARM_BITS);
      wait_frame(2 * HYPERFRAME - 20);
      read_alarms("reload_wrap, stream running");
      check_status("reload_wrap, stream running");
      reg_write_word(ADDR_CONTROL, 32'(master_lane) | 32'h100);
      realign_pending = 1'b1;
      send_strobe(align_strobe_fs + 2 * HYPERFRAME * frame_fs, "realigning");
      wait_frame(4);
      check_frame_register("reload_wrap, timer reloaded");
      expect_read(ADDR_ALARM, 32'h0, 32'h1 << ALARM_FIFO_ERROR,
                  "reload_wrap: tx_fifo_error after a reload in cycle 279 of X = 255");
      read_alarms("reload_wrap, after the realignment");
      check_status("reload_wrap, stream stopped");
      wait_frame(FIRST_VISIBLE + 4);
      read_alarms("reload_wrap, stream back");
      check_status("reload_wrap, stream back");
    endtask

    // Register port timing with the documented handshake
    // Every read must have reg_rdata settled two core periods before reg_ack rises. Each write and
    // read of ENTRY_HIGH, a MAP_ENTRY, a LANE_CONFIG and CONTROL then comes at 16 phases of reg_req
    // against core_clk, with the bus 2.66 ns behind reg_req. Every value is nonzero and differs from
    // the read before it, so that each read changes reg_rdata.
    task test_reg_timing();
      bit [31:0] v;
      bit [31:0] lane_setting;
      bit [31:0] stored [16];
      bit [1:0] high;
      bit [33:0] e;
      power_on();
      timed_check(ADDR_ID, ID_VALUE, -1, "ID");
      timed_check(ADDR_LANE_CONFIG, 32'h200, -1, "LANE_CONFIG 0 after reset");
      timed_check(ADDR_ID, ID_VALUE, -1, "ID again");

      for (int p = 0; p < 16; p++) begin
        high = 2'(p % 3 + 1);
        e = entry_word(high[1], 4 * int'(high[0]) + p % 4, 8 * p, 8, 20 * p);
        stored[p] = e[31:0];
        lane_setting = 32'(p % 4) | (32'(p % 14 + 1) << 8);
        timed_access(1'b1, ADDR_ENTRY_HIGH, 32'(high), v, p);
        timed_access(1'b1, ADDR_MAP + 12'(p), e[31:0], v, p);
        if (!last_entry_accepted) begin
          fail($sformatf("bench plan: the write of MAP_ENTRY %0d is rejected", p));
        end
        timed_access(1'b1, ADDR_LANE_CONFIG + 12'(p % LANES), lane_setting, v, p);
        timed_access(1'b1, ADDR_CONTROL, 32'(p % 7 + 1), v, p);
        master_lane = p % 7 + 1;
        note_master(master_lane, last_ack_fs);
        timed_check(ADDR_ENTRY_HIGH, 32'(high), p, $sformatf("ENTRY_HIGH written at phase %0d", p));
        timed_check(ADDR_MAP + 12'(p), stored[p], p, $sformatf("MAP_ENTRY %0d written at phase %0d", p, p));
        timed_check(ADDR_LANE_CONFIG + 12'(p % LANES), lane_setting, p, $sformatf("LANE_CONFIG %0d written at phase %0d", p % LANES, p));
        timed_check(ADDR_CONTROL, 32'(p % 7 + 1), p, $sformatf("CONTROL written at phase %0d", p));
      end

      // The entries again without skew, which tells a lost write from a lost read
      for (int p = 0; p < 16; p++) begin
        timed_check(ADDR_MAP + 12'(p), stored[p], -1, $sformatf("MAP_ENTRY %0d written at phase %0d, read without skew", p, p));
      end
      note($sformatf("%0d reads, %0d of them judged for their timing, %0d with reg_rdata late and %0d with a wrong value",
                     timing_reads, timing_judged, timing_late, bus_errors));
      if (timing_late > 3) begin
        fail($sformatf("reg_timing: reg_rdata changed less than two core periods before reg_ack on %0d of %0d judged reads",
                       timing_late, timing_judged));
      end
      if (bus_errors > 8) begin
        fail($sformatf("reg_timing: %0d reads returned a wrong value", bus_errors));
      end
      if (timing_judged < timing_reads - bus_errors) begin
        fail($sformatf("bench plan: only %0d of %0d reads changed reg_rdata", timing_judged, timing_reads));
      end
    endtask

    // Remapper latency from the page read of each entry's issuing cycle to the write of its first
    // buffer word, measured in the design over four frames by the cmux_tb_latency top
    task test_latency();
      int option [LANES] = '{2, 1, 0, 3, 2, 1};
      bit fall [LANES] = '{0, 1, 0, 1, 0, 1};
      int lead [LANES] = '{2, 3, 2, 3, 2, 3};
      cmux_table t;
      set_lanes(option, fall, lead, 0);
      t = new("latency");
      t.add(0, 100, 16, 0);
      t.add(1, 200, 20, 700);
      t.add(2, 300, 40, 2000);
      t.add(3, 400, 64, 5000);
      t.check(option);
      report_table(t);
      bring_up(t);
      wait_frame(2);
      latency_on = 1'b1;
      wait_frame(6);
      latency_on = 1'b0;
      note($sformatf("%0d entries measured, %0d to %0d core cycles, %0d issued without a page read in the cycle before",
                     latency_count, latency_min, latency_max, latency_lost));
      if (latency_count < 3 * t.count || latency_lost > 0) begin
        fail("bench plan: the entries' page reads and buffer writes were not all found (the probes are in the cmux_tb_latency top)");
      end
      $display("remapper latency: %0d core cycles from the page read to the output-frame buffer write (limit 5)", latency_max);
      if (latency_max > 5) begin
        fail($sformatf("remapper latency of %0d core cycles is above the limit of 5", latency_max));
      end
    endtask

    // Watchdog
    task watchdog(longint limit_fs);
      wait_until(limit_fs);
      fail($sformatf("watchdog: %s did not finish within %0d us", test_name, limit_fs / 1000000000));
      $display("BENCH FAIL");
      $finish;
    endtask

    // Pin checks on the core clock
    function void check_pins();
      if (core_rst_n === 1'b0) begin
        core_reset_edges++;
        core_release_edges = 0;
      end else begin
        core_reset_edges = 0;
        core_release_edges++;
      end
      if (judge_pins) begin
        if ($isunknown(reg_ack) || $isunknown(lane_alarm)) begin
          fail("reg_ack or lane_alarm unknown");
        end
        if (core_reset_edges >= 2 && reg_ack !== 1'b0) begin
          fail("reg_ack high during core reset");
        end
        if (reg_ack === 1'b1 && !ack_seen) begin
          if (reg_req !== 1'b1) begin
            fail("reg_ack rose without a request");
          end
          if (core_release_edges <= 2) begin
            fail($sformatf("reg_ack rose %0d cycles after core reset release", core_release_edges));
          end
        end
        if (reg_ack === 1'b0 && ack_seen && reg_req === 1'b1 && core_rst_n === 1'b1) begin
          fail("reg_ack fell while the request was still high");
        end
        for (int i = 0; i < LANES; i++) begin
          if (lane_alarm[i] === 1'b1 && !alarm_may(i)) begin
            fail($sformatf("lane_alarm[%0d] set with no cause", i));
          end
          if (lane_alarm[i] === 1'b0 && alarm_must(i, now_fs() - 6 * core_fs)) begin
            fail($sformatf("lane_alarm[%0d] clear but expected set", i));
          end
        end
      end
      ack_seen = (reg_ack === 1'b1);

      // Edges at which the lane alarms rose and fell
      for (int i = 0; i < LANES; i++) begin
        if ((lane_alarm[i] === 1'b1) != lane_alarm_was[i]) begin
          if (lane_alarm_was[i]) begin
            lane_alarm_fall[i] = now_fs() - core_fs / 2;
          end else begin
            lane_alarm_rise[i] = now_fs() - core_fs / 2;
          end
        end
        lane_alarm_was[i] = (lane_alarm[i] === 1'b1);
      end
    endfunction

    // Settings of the run, before any clock starts
    function void setup();
      cmux_pages first_world;
      if (!$value$plusargs("test=%s", test_name)) begin
        test_name = "workload";
      end
      if (!$value$plusargs("seed=%d", seed)) begin
        seed = 1;
      end
      if (!$value$plusargs("period_ns=%f", period_ns)) begin
        period_ns = 0.93;
      end
      rng = new(64'(seed) ^ 64'(test_name.len()) * 64'h1234_5677 ^ {test_name.getc(0), test_name.getc(1), 48'd0});
      model = new();

      // Exact clock ratios: core 24u, tx 70u, lanes 105u, 210u and 420u
      u_fs = longint'(period_ns * 1.0e6 / 48.0) * 2;
      core_fs = 24 * u_fs;
      tx_fs = 70 * u_fs;
      frame_fs = FRAME_CYCLES * core_fs;
      hyperframe_tx = longint'(HYPERFRAME) * TX_PER_FRAME;
      tx_phase_fs = longint'(rng.range(0, 69)) * u_fs + longint'(rng.range(0, 999)) * 10;
      for (int b = 0; b < 11; b++) begin
        alarm_allow_until[b] = 0;
        alarm_require_from[b] = 0;
        alarm_last_clear[b] = 0;
      end
      for (int i = 0; i < LANES; i++) begin
        lane_enabled[i] = 1'b0;
        lane_stopped[i] = 1'b0;
        lane_pulse_edge[i] = -1;
        lane_hold[i] = 1'b0;
        lane_edge_now[i] = 0;
        lane_rate_k[i] = OPEN;
        lane_rate_fs[i] = 0;
        lane_rate_half_fs[i] = 0;
        lane_option[i] = 2;
        lane_half_fs[i] = 105 * u_fs / 2;
        lane_hpf[i] = 128;
        lane_phase_fs[i] = 0;
        lane_write_option[i] = -1;
        reg_option[i] = 0;
        lane_errors[i] = new();
        lane_plans[i] = new();
        lane_error_edge[i] = 0;
        lane_error_warp[i] = 0;
        lane_alarm_was[i] = 1'b0;
        lane_alarm_rise[i] = 0;
        lane_alarm_fall[i] = 0;
      end
      first_world = new();
      page_worlds.push_back(first_world);
      $display("%s %s: seed %0d, core period %0d fs, tx period %0d fs", stamp(), test_name, seed, core_fs, tx_fs);
    endfunction

    // Run one test
    task run();
      longint limit;
      case (test_name)
        "workload": limit = 340;
        "swap": limit = 830;
        "resets": limit = 860;
        "strobe": limit = 1200;
        "regs": limit = 200;
        "errors": limit = 340;
        "cut_start": limit = 560;
        "strobe_gap": limit = 1800;
        "reload_wrap": limit = 860;
        default: limit = 330;
      endcase
      fork
        watchdog(limit * frame_fs);
      join_none
      case (test_name)
        "workload": test_workload();
        "swap": test_swap();
        "resets": test_resets();
        "option3": test_option3();
        "page_valid": test_page_valid();
        "strobe": test_strobe();
        "regs": test_regs();
        "errors": test_errors();
        "cut_start": test_cut_start();
        "short_disable": test_short_disable();
        "caught_chain": test_caught_chain();
        "strobe_gap": test_strobe_gap();
        "reload_wrap": test_reload_wrap();
        "reg_timing": test_reg_timing();
        "latency": test_latency();
        default: begin
          fail({"unknown test ", test_name});
          $display("BENCH FAIL");
          $finish;
        end
      endcase

      // Let the last frames reach the output
      wait_until(now_fs() + 2 * frame_fs);
      model_report();
      note($sformatf("%0d output frames checked, %0d register accesses", frames_checked, access_count));
      if (frames_checked == 0 && test_name != "regs" && test_name != "reg_timing" && test_name != "latency") begin
        fail("no output frame was checked");
      end
      if (error_count == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL");
      end
      $finish;
    endtask

  endclass

  cmux_bench bench = new();

  always @(posedge tx_clk) begin
    tx_count <= tx_count + 1;
  end

  always @(negedge tx_clk) begin
    bench.monitor_step();
  end

  always @(negedge core_clk) begin
    bench.check_pins();
  end

  // Design inputs are driven from here only
  function automatic longint time_fs();
    return longint'($realtime / 1fs);
  endfunction

  task automatic wait_fs(longint t);
    if (t > time_fs()) begin
      #((t - time_fs()) * 1fs);
    end
  endtask

  // Times of the read data's last change and of reg_ack's rise
  always @(reg_rdata) begin
    rdata_change_fs = time_fs();
  end

  always @(posedge reg_ack) begin
    ack_rise_fs = time_fs();
  end

  // Apply the bench's pin changes at their times, looking one core cycle ahead
  task automatic apply_pins();
    int n;
    bit [5:0] resets;
    forever begin
      @(negedge core_clk);
      forever begin
        n = -1;
        foreach (pin_queue[m]) begin
          if (pin_queue[m].t <= time_fs() + core_fs && (n < 0 || pin_queue[m].t < pin_queue[n].t)) begin
            n = m;
          end
        end
        if (n < 0) begin
          break;
        end
        wait_fs(pin_queue[n].t);
        case (pin_queue[n].pin)
          PIN_CORE_RESET: core_rst_n = pin_queue[n].value;
          PIN_TX_RESET: tx_rst_n = pin_queue[n].value;
          PIN_STROBE: tx_frame_strobe = pin_queue[n].value;
          default: begin
            resets = rx_rst_n;
            resets[pin_queue[n].index] = pin_queue[n].value;
            rx_rst_n = resets;
          end
        endcase
        pin_queue.delete(n);
      end
    end
  endtask

  // Lane clock and DDR data; data changes on the first core falling edge 0.4 ns or more after each
  // lane edge, which leaves at least 0.4 ns of hold and 0.7 ns of setup at option 7 and shares the
  // core's time steps. Around a warped edge it changes halfway to the next edge instead.
  task automatic drive_lane(int i);
    longint k;
    longint edge_fs;
    longint next_fs;
    longint change;
    bit [16:0] word;
    bit [5:0] clocks;
    bit [5:0] starts;
    bit [95:0] data;
    k = 0;
    #(1 * 1fs);
    forever begin
      edge_fs = bench.lane_time_fs(i, k);
      wait_fs(edge_fs);
      lane_edge_now[i] = k;
      clocks = rx_clk;
      clocks[i] = hold_clocks || ((k % 2 == 0) && (!lane_stopped[i] || k == lane_pulse_edge[i]));
      rx_clk = clocks;
      next_fs = bench.lane_time_fs(i, k + 1);
      if (edge_fs == bench.lane_edge_fs(i, k) && next_fs == bench.lane_edge_fs(i, k + 1)) begin
        change = edge_fs + 400000;
        change = ((change + core_fs - 1) / core_fs) * core_fs;
      end else begin
        change = (edge_fs + next_fs) / 2;
      end
      wait_fs(change);
      word = bench.lane_word(i, k + 1);
      data = rx_data;
      data[16 * i +: 16] = word[15:0];
      rx_data = data;
      starts = rx_start;
      starts[i] = word[16];
      rx_start = starts;
      k++;
    end
  endtask

  // Four-phase register access
  // reg_ack must rise within 16 core cycles of reg_req and fall within 4 of its fall, except for a
  // held shadow write (port_bound) and across a core reset.
  task automatic drive_port();
    int n;
    int limit;
    longint reset_before;
    forever begin
      @(negedge core_clk);
      if (!port_go) begin
        continue;
      end
      port_go = 1'b0;
      rdata_before = reg_rdata;
      if (port_skew_fs > 0) begin
        wait_fs(time_fs() + core_fs / 2 + port_phase_fs);
        reg_write = ~port_write;
        reg_addr = ~port_addr;
        reg_wdata = ~port_wdata;
        reg_req = 1'b1;
        last_request_fs = time_fs();
        wait_fs(time_fs() + port_skew_fs);
        reg_write = port_write;
        reg_addr = port_addr;
        reg_wdata = port_wdata;
      end else begin
        wait_fs(time_fs() + port_delay_fs);
        reg_write = port_write;
        reg_addr = port_addr;
        reg_wdata = port_wdata;
        wait_fs(time_fs() + 300000);
        reg_req = 1'b1;
        last_request_fs = time_fs();
      end
      reset_before = last_core_reset_fs;
      limit = (port_bound > 0) ? port_bound : ACK_RISE_CYCLES + 1;
      n = 0;
      while (reg_ack !== 1'b1) begin
        @(negedge core_clk);
        n++;
        if (core_in_reset || last_core_reset_fs != reset_before) begin
          n = 0;
          reset_before = last_core_reset_fs;
          if (limit < 200) begin
            limit = 200;
          end
        end
        if (n > limit) begin
          bench.fail($sformatf("no reg_ack within %0d core cycles (%s 0x%03h)", limit, port_write ? string'("write") : string'("read"),
                               port_addr));
          break;
        end
      end
      last_ack_fs = time_fs();
      port_rdata = reg_rdata;
      rdata_changed = (reg_rdata !== rdata_before);
      port_unknown = $isunknown(reg_rdata);
      if (port_unknown && !port_any) begin
        bench.fail($sformatf("reg_rdata unknown on access to 0x%03h", port_addr));
      end else if (port_write && reg_rdata != 32'd0 && reg_ack === 1'b1) begin
        bench.fail($sformatf("reg_rdata 0x%08h after a write to 0x%03h, expected zero", reg_rdata, port_addr));
      end
      wait_fs(time_fs() + 200000);
      reg_req = 1'b0;
      n = 0;
      while (reg_ack !== 1'b0) begin
        @(negedge core_clk);
        n++;
        if (n > ACK_FALL_CYCLES + 1 && !core_in_reset) begin
          bench.fail($sformatf("reg_ack still high %0d core cycles after the request fell (0x%03h)", n, port_addr));
          break;
        end
      end
      access_count++;
      port_done = 1'b1;
    end
  endtask

  // Register read in scan mode, paced by scan_clk
  task automatic scan_read(bit [11:0] addr, output bit [31:0] data);
    int n;
    reg_write = 1'b0;
    reg_addr = addr;
    reg_wdata = 32'd0;
    @(negedge scan_clk);
    reg_req = 1'b1;
    n = 0;
    while (reg_ack !== 1'b1 && n <= ACK_RISE_CYCLES) begin
      @(negedge scan_clk);
      n++;
    end
    data = reg_rdata;
    if (reg_ack !== 1'b1) begin
      bench.fail($sformatf("scan mode: no reg_ack within %0d scan_clk cycles (read 0x%03h)", ACK_RISE_CYCLES, addr));
    end else if ($isunknown(reg_rdata)) begin
      bench.fail($sformatf("scan mode: reg_rdata unknown on the read of 0x%03h", addr));
    end
    reg_req = 1'b0;
    n = 0;
    while (reg_ack !== 1'b0 && n <= ACK_FALL_CYCLES) begin
      @(negedge scan_clk);
      n++;
    end
    if (reg_ack !== 1'b0) begin
      bench.fail($sformatf("scan mode: reg_ack still high after the request fell (0x%03h)", addr));
    end
    access_count++;
  endtask

  // Scan-mode phase
  // The functional clock pins are held high, so that a clock mux that passes its functional input
  // stops its domain. With scan_mode at 1 every domain must then run on scan_clk: the register port
  // answers (core), every lane keeps toggling its activity monitor (rx), and a strobe sampled by the
  // tx stage starts the frame timer (tx).
  task automatic drive_scan();
    bit [31:0] data;
    @(posedge scan_go);
    hold_clocks = 1'b1;
    wait_fs(time_fs() + 20 * core_fs);
    scan_mode = 1'b1;
    scan_running = 1'b1;
    fork
      while (scan_running) begin
        #(SCAN_HALF_FS * 1fs);
        scan_clk = ~scan_clk;
      end
    join_none

    // Read every lane alive on scan_clk alone, well past the 48 cycles that would declare it dead
    repeat (100) @(posedge scan_clk);
    for (int i = 0; i < LANES; i++) begin
      scan_read(ADDR_LANE_STATUS + 12'(i), data);
      if (data[1] !== 1'b0) begin
        bench.fail($sformatf("scan mode: LANE_STATUS %0d read 0x%08h, lane dead although its clock mux selects scan_clk", i, data));
      end
      bench.check_errors(i, data, time_fs(), "scan mode");
    end

    // Start the idle timer with a strobe through the tx stage
    scan_read(ADDR_STATUS, data);
    if (data !== 32'h0) begin
      bench.fail($sformatf("scan mode: STATUS read 0x%08h before the strobe, expected 0", data));
    end
    @(negedge scan_clk);
    tx_frame_strobe = 1'b1;
    repeat (4) @(negedge scan_clk);
    tx_frame_strobe = 1'b0;
    repeat (30) @(negedge scan_clk);
    scan_read(ADDR_STATUS, data);
    if (data !== 32'h1) begin
      bench.fail($sformatf("scan mode: STATUS read 0x%08h after a strobe, expected the timer running (0x1)", data));
    end
    scan_running = 1'b0;
    scan_done = 1'b1;
  endtask

  initial begin
    bench.setup();
    fork
      forever begin
        #((12 * u_fs) * 1fs);
        core_clk = hold_clocks | ~core_clk;
      end
      begin
        #(tx_phase_fs * 1fs);
        forever begin
          tx_clk = hold_clocks | ~tx_clk;
          #((35 * u_fs) * 1fs);
        end
      end
      drive_lane(0);
      drive_lane(1);
      drive_lane(2);
      drive_lane(3);
      drive_lane(4);
      drive_lane(5);
      apply_pins();
      drive_port();
      drive_scan();
      bench.run();
    join_none
  end

endmodule
