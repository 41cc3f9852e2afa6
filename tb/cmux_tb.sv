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
    int p;
    t = new(name);
    p = 0;
    for (int k = 0; k < lane.size(); k++) begin
      p = p + r.range(0, 40);
      if (p + length[k] > OUT_IQ_BITS) begin
        break;
      end
      t.add(lane[k], source[k], length[k], p);
      p = p + length[k];
    end
    t.check(option);
    return t;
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

  localparam longint OPEN = 64'sh3FFF_FFFF_FFFF_FFFF;

  // Scan clock, 200 MHz
  localparam longint SCAN_HALF_FS = 2500000;

  typedef enum int {FS_VALID, FS_NOT_READY, FS_UNKNOWN} frame_state_t;
  typedef enum int {MON_OFF, MON_QUIET, MON_WAIT, MON_RUN} monitor_mode_t;

  typedef struct {
    longint k_switch;
    longint k0;
    int id;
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
  epoch_t lane_epochs [LANES][$];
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

  // Output monitor
  monitor_mode_t monitor_mode = MON_OFF;
  longint tx_count = 0;
  longint monitor_grace = 0;
  longint monitor_next_start = 0;
  longint monitor_base = 0;
  longint monitor_base_frame = 0;
  longint monitor_restart_frame = 0;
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
    function longint lane_edge_fs(int i, longint k);
      return lane_phase_fs[i] + k * lane_half_fs[i];
    endfunction

    function longint lane_period_fs(int i);
      return 2 * lane_half_fs[i];
    endfunction

    function longint edge_at_or_after(int i, longint t, int parity);
      longint k;
      k = floor_div(t - lane_phase_fs[i] + lane_half_fs[i] - 1, lane_half_fs[i]);
      if (parity >= 0 && floor_mod(k, 2) != parity) begin
        k++;
      end
      return k;
    endfunction

    function int epoch_at(int i, longint k);
      for (int e = lane_epochs[i].size() - 1; e >= 0; e--) begin
        if (lane_epochs[i][e].k_switch <= k) begin
          return e;
        end
      end
      return -1;
    endfunction

    function longint epoch_end_edge(int i, int e);
      if (e + 1 < lane_epochs[i].size()) begin
        return lane_epochs[i][e + 1].k_switch;
      end
      return OPEN;
    endfunction

    function longint frame_edge(int i, int e, longint q);
      return lane_epochs[i][e].k0 + q * lane_hpf[i];
    endfunction

    function longint frame_id(int i, int e, longint q);
      return longint'(lane_epochs[i][e].id) * 64'sh1_0000_0000 + q + 64'sh4000_0000;
    endfunction

    // Half word and start flag of lane edge k
    function bit [16:0] lane_word(int i, longint k);
      int e;
      longint hw;
      longint q;
      int h;
      e = epoch_at(i, k);
      if (e < 0) begin
        return 17'd0;
      end
      hw = k - lane_epochs[i][e].k0;
      q = floor_div(hw, lane_hpf[i]);
      h = int'(hw - q * lane_hpf[i]);
      return {(h == 0) && (floor_mod(q, HYPERFRAME) == 0), stream_halfword(i, frame_id(i, e, q), lane_option[i], h)};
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
      if (k_sync < lane_epochs[i][e].k_switch) begin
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
      for (int e = lane_epochs[i].size() - 1; e >= 0; e--) begin
        q_hi = floor_div(t_out - frame_fs / 10 - lane_edge_fs(i, lane_epochs[i][e].k0), frame_fs) - 1;
        q = q_hi - floor_mod(q_hi - x, HYPERFRAME);
        s = lane_edge_fs(i, frame_edge(i, e, q));
        wire_end = s + frame_fs;
        if (wire_end < t_out - 14 * frame_fs - 9 * frame_fs / 10) begin
          continue;
        end
        if (frame_edge(i, e, q) < lane_epochs[i][e].k_switch || frame_edge(i, e, q + 1) > epoch_end_edge(i, e)) begin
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
        cw_fs = (cw_bits(lane_option[l]) / 16) * lane_half_fs[l];
        for (int e = lane_epochs[l].size() - 1; e >= 0; e--) begin
          q = floor_div(t_read - cw_fs - 40 * core_fs - lane_edge_fs(l, lane_epochs[l][e].k0), frame_fs);
          q = q - floor_mod(q - x, HYPERFRAME);
          for (int j = 0; j < 3; j++) begin
            s = lane_edge_fs(l, frame_edge(l, e, q));
            if (frame_edge(l, e, q) < lane_epochs[l][e].k_switch || s < last_core_reset_fs) begin
              break;
            end
            cw_done = s + cw_fs + 20 * core_fs;
            if (frame_edge(l, e, q) + cw_bits(lane_option[l]) / 16 <= epoch_end_edge(l, e)) begin
              st = written_state(l, e, q, cw_fs);
              sure = (st == FS_VALID) && !master_change_near(cw_done, margin);
              if (st != FS_NOT_READY && (master_at(cw_done) == l || master_change_near(cw_done, margin))) begin
                w.t = cw_done;
                w.value = source_cw(l, frame_id(l, e, q), lane_option[l]);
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
      if (t.past_count > 0) begin
        require_alarm(ALARM_TABLE_ERROR, t_out + frame_fs + 20 * core_fs);
        allow_alarm(ALARM_TABLE_ERROR, end_fs);
      end

      // An entry past its lane's IQ bits does not read the banks, so it may or may not flag a frame
      // that is not ready
      for (int i = 0; i < LANES; i++) begin
        if (t.entries_of_lane(i) == 0 && t.past_of_lane(i) == 0) begin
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
              model.load_lane(i, id, lane_option[i]);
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
          if (t.lane[e] != i || t.past_iq[e]) begin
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
          end else begin
            if (!tx_start) begin
              fail($sformatf("tx_start missing at the expected tx cycle (frame %0d)", monitor_restart_frame));
              monitor_mode = MON_QUIET;
            end else begin
              note_transit(restart_cause, n);
              start_reading(n, monitor_restart_frame);
            end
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

    // Register state after an acknowledged write
    function void note_write(bit [11:0] addr, bit [31:0] data);
      if (addr == ADDR_ENTRY_HIGH) begin
        entry_high = data[1:0];
      end else if (addr >= ADDR_LANE_CONFIG && addr < ADDR_LANE_CONFIG + LANES) begin
        reg_option[addr - ADDR_LANE_CONFIG] = int'(data[1:0]);
      end else if (addr >= ADDR_MAP && addr < ADDR_MAP + PAGE_ENTRIES) begin
        note_entry_write(int'(addr - ADDR_MAP), {entry_high, data});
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

    // Table writes go to the shadow page, in ascending order
    task program_table(cmux_table t);
      bit [33:0] e;
      if (!t.well_formed) begin
        fail({"table ", t.name, " is not well formed: ", t.problem});
      end
      for (int k = 0; k < t.count; k++) begin
        e = t.word(k);
        if (e[33:32] != entry_high) begin
          reg_write_word(ADDR_ENTRY_HIGH, 32'(e[33:32]));
        end
        reg_write_word(ADDR_MAP + 12'(k), e[31:0]);
        if (!last_entry_accepted) begin
          fail($sformatf("table %s: the write of entry %0d is rejected", t.name, k));
        end
      end
      table_shadow = t;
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
      n = t.count;
      high = entry_high;
      for (int k = 0; k < t.count; k++) begin
        e = t.word(k);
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
        if (lane_edge_fs(i, e.k0) < now_fs() + 300 * core_fs) begin
          fail($sformatf("lane %0d: planned start is too close", i));
        end
        lane_epochs[i].push_back(e);
      end
    endtask

    function longint strobe_time_after(longint t);
      longint n;
      n = floor_div(t - tx_phase_fs - 400000 + tx_fs - 1, tx_fs);
      return tx_phase_fs + n * tx_fs + 400000;
    endfunction

    function void start_alignment(longint t_s, longint n_s, bit realign);
      align_generation++;
      t0_fs = t_s + STROBE_TO_TIMER * core_fs;
      align_strobe_fs = t_s;
      align_strobe_count = n_s;
      timer_expected = 1'b1;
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
    task send_strobe(longint at, string what);
      longint t;
      longint n_s;
      bit armed;
      t = at;
      if (t < now_fs() + 3 * core_fs) begin
        t = now_fs() + 3 * core_fs;
      end
      t = strobe_time_after(t);
      pin_at(PIN_STROBE, 0, 1'b1, t);
      pin_at(PIN_STROBE, 0, 1'b0, t + 6 * tx_fs);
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
        e = lane_epochs[i].size() - 1;
        k_start = edge_at_or_after(i, now_fs() + length_fs + 20 * core_fs + 6 * lane_half_fs[i], -1);
        k_start = frame_edge(i, e, (floor_div(k_start - lane_epochs[i][e].k0 - 1, HYPERFRAME * lane_hpf[i]) + 1)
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
      reg_read_word(ADDR_LANE_STATUS + 12'(i), status);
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
      reg_read_word(ADDR_LANE_STATUS + 12'(i), v);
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
        reg_read_word(ADDR_LANE_STATUS + 12'(i), v);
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
    task tx_reset(int length, bit strobe_across);
      longint n_release;
      longint m;
      longint t_release;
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
        monitor_next_start = align_strobe_count + transit + m * hyperframe_tx;
        monitor_restart_frame = (transit / hyperframe_tx + m) * HYPERFRAME;
        restart_cause = "the tx reset";
        note($sformatf("tx output expected back at frame %0d", monitor_restart_frame));
      end

      // Access the port in the first core cycle after the release
      check_status("access right after the tx reset");
    endtask

    // Bring-up: reset, plan the lanes, configure, program and swap, then align
    task bring_up(cmux_table first);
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
      if (strobe_at < now_fs() + longint'(accesses) * 14 * core_fs + 600 * core_fs) begin
        strobe_at = now_fs() + longint'(accesses) * 14 * core_fs + 600 * core_fs;
      end

      // A lane that waits for its option change must still be enabled before its first rx_start
      for (int i = 0; i < LANES; i++) begin
        if (lane_write_option[i] >= 0
            && strobe_at < now_fs() + longint'(accesses) * 14 * core_fs + longint'(lane_lead[i] + 2) * frame_fs) begin
          strobe_at = now_fs() + longint'(accesses) * 14 * core_fs + longint'(lane_lead[i] + 2) * frame_fs;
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
      send_strobe(strobe_at, "first");
    endtask

    // After a core reset: plan new lane hyperframes, configure, program, swap and align
    task restart_after_core_reset(cmux_table t, bit do_swap);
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
      if (strobe_at < now_fs() + longint'(accesses) * 14 * core_fs + 600 * core_fs) begin
        strobe_at = now_fs() + longint'(accesses) * 14 * core_fs + 600 * core_fs;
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
      send_strobe(strobe_at, "restart");
    endtask

    task check_lane_starts(string what);
      int e;
      longint first_start;
      for (int i = 0; i < LANES; i++) begin
        e = lane_epochs[i].size() - 1;
        first_start = lane_edge_fs(i, lane_epochs[i][e].k0);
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
      reg_read_word(ADDR_LANE_STATUS + 12'(i), v);
      lead = lane_lead[i] + lead_shift;
      k = floor_div(last_request_fs - t0_fs, frame_fs);
      x_lo = 8'(k + lead - 1);
      x_hi = 8'(k + lead);
      if (v[2:0] != 3'b001 || v[15:8] != 8'(lead) || (v[23:16] != x_lo && v[23:16] != x_hi) || v[31:24] != 8'd0
          || v[7:3] != 5'd0) begin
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
      note($sformatf("table %s: %0d entries in slots 0 to %0d, output bits %0d to %0d, %0d past their lane's IQ bits%s%s",
                     t.name, t.count, t.count - 1, (t.count > 0) ? t.offset[0] : 0, t.last_bit(), t.past_count,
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
      wait_frame(FIRST_VISIBLE + 4);
      read_alarms("resets, after the restart");
      check_status("resets, reading again");
    endtask

    // DR-6: option 3 lanes, frames starting on the falling edge, the master on option 3
    // Lane 1 is left at option 7 while the table is written, then moved to option 3 under the active
    // table. Its entries past bit 480 carry stuffing and raise table_error in every frame.
    task test_option3();
      int option [LANES] = '{0, 0, 1, 0, 2, 0};
      bit fall [LANES] = '{1, 0, 1, 1, 0, 0};
      int lead [LANES] = '{5, 1, 14, 7, 3, 10};
      int edge_source [8] = '{0, 0, 60, 416, 448, 470, 479, 127};
      int edge_length [8] = '{24, 64, 8, 64, 32, 10, 1, 2};
      int past_source [4] = '{470, 500, 1856, 1919};
      int past_length [4] = '{11, 16, 64, 1};
      int write_option [LANES];
      int lanes [$];
      int sources [$];
      int lengths [$];
      cmux_table t;
      set_lanes(option, fall, lead, 0);
      write_option = option;
      write_option[1] = 2;
      lane_write_option[1] = 2;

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
      t = spaced_table("option3", lanes, sources, lengths, write_option, rng);
      t.mark(option);
      report_table(t);
      if (!t.well_formed || t.past_count != 4) begin
        fail({"option 3 table is not well formed with four entries past lane 1's IQ bits: ", t.problem});
      end
      bring_up(t);
      wait_frame(16);
      clear_alarms(ALARM_BITS);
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

    // Strobe checks, realignment, and no false strobe after a reset of either side
    // DR-1: the first table has 240 containers of 24 bits, many across word boundaries, with last clear in
    // every entry. After the realignment 240 entries of 16 bits at offsets 16k are swapped in, in time for
    // the first frames that tx sends.
    task test_strobe();
      int option [LANES] = '{2, 1, 2, 0, 1, 2};
      bit fall [LANES] = '{0, 1, 0, 0, 1, 1};
      int lead [LANES] = '{1, 2, 1, 2, 2, 1};
      cmux_table t;
      cmux_table u;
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
      reg_read_word(ADDR_LANE_STATUS + 12'd2, previous);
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
      strobe_at = strobe_time_after(now_fs() + 6 * frame_fs + 400 * core_fs);
      plan_lanes(strobe_at, 1'b0);
      configure_lanes();
      check_lane_starts("regs");
      program_table(t);
      request_swap("regs");
      check_status("regs, swapped");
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
      require_alarm(2, now_fs() + 2 * frame_fs);
      wait_cycles(3 * FRAME_CYCLES);
      expect_read(ADDR_ALARM, 32'h4, 32'hFFFF_FFFF, "regs: lead alarm with D above the lead");
      reg_write_word(ADDR_LANE_CONFIG + 12'd2, 32'(lane_option[2]) | 32'h10 | (32'(lane_delay[2]) << 8));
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
        lane_option[i] = 2;
        lane_half_fs[i] = 105 * u_fs / 2;
        lane_hpf[i] = 128;
        lane_phase_fs[i] = 0;
        lane_write_option[i] = -1;
        reg_option[i] = 0;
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
        "strobe": limit = 600;
        "regs": limit = 200;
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
      if (frames_checked == 0 && test_name != "regs") begin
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
  // core's time steps
  task automatic drive_lane(int i);
    longint k;
    longint change;
    bit [16:0] word;
    bit [5:0] clocks;
    bit [5:0] starts;
    bit [95:0] data;
    k = 0;
    #(1 * 1fs);
    forever begin
      wait_fs(bench.lane_edge_fs(i, k));
      lane_edge_now[i] = k;
      clocks = rx_clk;
      clocks[i] = hold_clocks || ((k % 2 == 0) && (!lane_stopped[i] || k == lane_pulse_edge[i]));
      rx_clk = clocks;
      change = bench.lane_edge_fs(i, k) + 400000;
      change = ((change + core_fs - 1) / core_fs) * core_fs;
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
      wait_fs(time_fs() + port_delay_fs);
      reg_write = port_write;
      reg_addr = port_addr;
      reg_wdata = port_wdata;
      wait_fs(time_fs() + 300000);
      reg_req = 1'b1;
      last_request_fs = time_fs();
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
