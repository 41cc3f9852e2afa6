// Multiplexer reference model

package cmux_model_pkg;

  // Frame geometry
  localparam int LANES = 6;
  localparam int FRAME_CYCLES = 280;
  localparam int ISSUE_SLOTS = 240;
  localparam int SLOT_BITS = 24;
  localparam int MAX_LATENESS = 15;
  localparam int MAX_ENTRIES = 240;
  localparam int OUT_IQ_BITS = 5760;
  localparam int IQ_WORDS = 90;
  localparam int CW_WORDS = 6;
  localparam int FRAME_WORDS = 96;
  localparam int SOURCE_WORDS = 30;
  localparam int HYPERFRAME = 256;
  localparam int HYPERFRAMES = 150;
  localparam int RADIO_FRAME = 38400;
  localparam int PIPE_CYCLES = 5;
  localparam int MERGE_WORDS = 10;
  localparam int CW_WRITE_CYCLE = 10;
  localparam int TX_PER_FRAME = 96;
  localparam bit [31:0] ID_VALUE = 32'h434D_0001;

  // Emission cycles of IQ words 0 to 89 as the specification lists them
  localparam int LISTED_EMISSION [IQ_WORDS] = '{
    25, 28, 31, 34, 38, 40, 43, 47, 49, 53,
    56, 59, 62, 66, 68, 71, 75, 77, 81, 84,
    87, 90, 94, 96, 99, 103, 105, 109, 112, 115,
    118, 122, 124, 127, 131, 133, 137, 140, 143, 146,
    150, 152, 155, 159, 161, 165, 168, 171, 174, 178,
    180, 183, 187, 189, 193, 196, 199, 202, 206, 208,
    211, 215, 217, 221, 224, 227, 230, 234, 236, 239,
    243, 245, 249, 252, 255, 258, 262, 264, 267, 271,
    273, 277, 280, 283, 284, 285, 286, 287, 288, 289
  };

  // Lane options by their LANE_CONFIG code
  function automatic int cw_bits(int option);
    case (option)
      0: return 32;
      1: return 64;
      default: return 128;
    endcase
  endfunction

  function automatic int iq_bits(int option);
    case (option)
      0: return 480;
      1: return 960;
      default: return 1920;
    endcase
  endfunction

  function automatic int frame_halfwords(int option);
    return (cw_bits(option) + iq_bits(option)) / 16;
  endfunction

  // Issue slots and emission
  function automatic int slot_cycle(int n);
    int pos;
    pos = n % 6;
    if (pos >= 4) begin
      pos = pos + 1;
    end
    return 7 * (n / 6) + pos;
  endfunction

  function automatic int emission_cycle(int w);
    int e;
    int c;
    int last_slot;
    e = 0;
    for (int k = 0; k <= w; k++) begin
      last_slot = (64 * k + 63) / SLOT_BITS + MAX_LATENESS;
      if (last_slot > ISSUE_SLOTS - 1) begin
        last_slot = ISSUE_SLOTS - 1;
      end
      c = slot_cycle(last_slot) + PIPE_CYCLES;
      if (k > 0 && c < e + 1) begin
        c = e + 1;
      end
      e = c;
    end
    return e;
  endfunction

  // Count the words where the derived schedule differs from the listed one
  function automatic int emission_mismatches();
    int bad;
    bad = 0;
    for (int w = 0; w < IQ_WORDS; w++) begin
      if (emission_cycle(w) != LISTED_EMISSION[w]) begin
        bad++;
      end
    end
    return bad;
  endfunction

  // First cycle in which any valid entry can merge into word w
  function automatic int first_merge_cycle(int w);
    int lowest;
    lowest = 64 * w - 63;
    if (lowest < 0) begin
      lowest = 0;
    end
    return slot_cycle(lowest / SLOT_BITS) + PIPE_CYCLES;
  endfunction

  // Largest number of live merge-window words over two frames
  // Word w of frame f is live from its first possible merge to its emission cycle.
  function automatic int max_live_words(output int at_cycle);
    int best;
    int live;
    best = 0;
    at_cycle = 0;
    for (int t = 0; t < 2 * FRAME_CYCLES; t++) begin
      live = 0;
      for (int f = 0; f < 2; f++) begin
        for (int w = 0; w < IQ_WORDS; w++) begin
          if (f * FRAME_CYCLES + first_merge_cycle(w) <= t && t <= f * FRAME_CYCLES + LISTED_EMISSION[w]) begin
            live++;
          end
        end
      end
      if (live > best) begin
        best = live;
        at_cycle = t % FRAME_CYCLES;
      end
    end
    return best;
  endfunction

  // Output FIFO timing
  // Word k of a frame is written in core cycle write_cycle(k). It is read at the tx edge that shows
  // tx cycle read_start + k, which lies delta core cycles before the timer's cycle 0 of that frame.
  function automatic int write_cycle(int k);
    if (k < CW_WORDS) begin
      return CW_WRITE_CYCLE + k;
    end
    return LISTED_EMISSION[k - CW_WORDS];
  endfunction

  function automatic real read_margin(int k, int read_start, real delta);
    return (read_start + k) * 35.0 / 12.0 - delta - write_cycle(k);
  endfunction

  function automatic real worst_write_lead();
    real worst;
    real lead;
    worst = -1.0e9;
    for (int k = 0; k < TX_PER_FRAME; k++) begin
      lead = write_cycle(k) - k * 35.0 / 12.0;
      if (lead > worst) begin
        worst = lead;
      end
    end
    return worst;
  endfunction

  function automatic int read_start_for(real margin, real delta_max);
    real need;
    int r;
    need = (margin + worst_write_lead() + delta_max) * 12.0 / 35.0;
    r = int'(need);
    if (r < need - 1.0e-6) begin
      r = r + 1;
    end
    return r;
  endfunction

  function automatic real min_read_margin(int read_start, real delta);
    real worst;
    real m;
    worst = 1.0e9;
    for (int k = 0; k < TX_PER_FRAME; k++) begin
      m = read_margin(k, read_start, delta);
      if (m < worst) begin
        worst = m;
      end
    end
    return worst;
  endfunction

  // Words held in the output FIFO at the end of each cycle, steady state
  function automatic int peak_fifo_level(int read_start, real delta);
    int best;
    int level;
    real read_time;
    best = 0;
    for (int t = 0; t < FRAME_CYCLES; t++) begin
      level = 0;
      for (int f = -1; f <= 1; f++) begin
        for (int k = 0; k < TX_PER_FRAME; k++) begin
          read_time = f * FRAME_CYCLES + (read_start + k) * 35.0 / 12.0 - delta;
          if (f * FRAME_CYCLES + write_cycle(k) <= t && read_time > t + 1) begin
            level++;
          end
        end
      end
      if (level > best) begin
        best = level;
      end
    end
    return best;
  endfunction

  // Source data
  // Every bit of every lane frame is a hash of the lane, the frame's identity and the bit position,
  // so a frame read from the wrong slot, hyperframe or lane is caught.
  function automatic bit [63:0] mix64(bit [63:0] x);
    bit [63:0] z;
    z = x + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic bit [63:0] frame_hash(int lane, longint frame_id, int index);
    bit [63:0] seed;
    seed = mix64(64'(frame_id) ^ {lane[7:0], 56'h00_A5C3_0000_0000});
    return mix64(seed ^ 64'(index));
  endfunction

  function automatic bit [63:0] source_iq_word(int lane, longint frame_id, int w, int option);
    bit [63:0] v;
    int left;
    left = iq_bits(option) - 64 * w;
    if (w < 0 || left <= 0) begin
      return 64'd0;
    end
    v = frame_hash(lane, frame_id, w);
    if (left < 64) begin
      v = v & ((64'd1 << left) - 64'd1);
    end
    return v;
  endfunction

  function automatic bit [127:0] source_cw(int lane, longint frame_id, int option);
    bit [127:0] v;
    v = {frame_hash(lane, frame_id, 101), frame_hash(lane, frame_id, 100)};
    if (cw_bits(option) < 128) begin
      v = v & ((128'd1 << cw_bits(option)) - 128'd1);
    end
    return v;
  endfunction

  // Half word h of a lane frame in time order: control word first, then IQ from bit 0
  function automatic bit [15:0] stream_halfword(int lane, longint frame_id, int option, int h);
    int bit_index;
    int iq_index;
    bit [127:0] cw;
    bit [63:0] iq;
    bit_index = 16 * h;
    if (bit_index < cw_bits(option)) begin
      cw = source_cw(lane, frame_id, option);
      return cw[bit_index +: 16];
    end
    iq_index = bit_index - cw_bits(option);
    iq = source_iq_word(lane, frame_id, iq_index / 64, option);
    return iq[iq_index % 64 +: 16];
  endfunction

  // Mapping entries
  function automatic bit [33:0] entry_word(bit last, int lane, int source, int length, int offset);
    bit [33:0] e;
    e[33] = last;
    e[32:30] = lane[2:0];
    e[29:19] = source[10:0];
    e[18:13] = 6'(length - 1);
    e[12:0] = offset[12:0];
    return e;
  endfunction

  // Output control word, 64-bit word j of six
  function automatic bit [63:0] cw_word(int j, int x, int z, int bfn, bit [127:0] master);
    bit [383:0] cw;
    cw = {256'd0, master};
    case (x)
      0: cw[7:0] = 8'h50;
      64: cw[7:0] = z[7:0];
      128: cw[7:0] = bfn[7:0];
      192: cw[7:0] = {4'd0, bfn[11:8]};
      default: ;
    endcase
    return cw[64 * j +: 64];
  endfunction

  // A mapping table and its schedule
  class cmux_table;
    string name;
    int count;
    int lane [MAX_ENTRIES];
    int source [MAX_ENTRIES];
    int length [MAX_ENTRIES];
    int offset [MAX_ENTRIES];
    int window [MAX_ENTRIES];
    int slot [MAX_ENTRIES];
    bit dropped [MAX_ENTRIES];
    int dropped_count;
    int max_lateness;
    bit valid;
    bit well_formed;
    string problem;

    function new(string name);
      this.name = name;
      count = 0;
      valid = 0;
      well_formed = 0;
      problem = "";
    endfunction

    function void add(int lane, int source, int length, int offset);
      if (count >= MAX_ENTRIES) begin
        problem = "more than 240 entries";
        return;
      end
      this.lane[count] = lane;
      this.source[count] = source;
      this.length[count] = length;
      this.offset[count] = offset;
      count++;
    endfunction

    function bit [33:0] word(int k);
      return entry_word(k == count - 1, lane[k], source[k], length[k], offset[k]);
    endfunction

    function int entries_of_lane(int l);
      int n;
      n = 0;
      for (int k = 0; k < count; k++) begin
        if (lane[k] == l && !dropped[k]) begin
          n++;
        end
      end
      return n;
    endfunction

    // Apply the table rule
    // An entry issues in the first free slot at or after its window. One that would issue more than
    // 15 slots late is dropped in that slot, which is used up. Entries left after slot 239 are dropped.
    function void check(int option [LANES]);
      int next_free;
      int s;
      well_formed = (count > 0) && (problem == "");
      for (int k = 0; k < count && well_formed; k++) begin
        if (lane[k] < 0 || lane[k] > 7) begin
          problem = $sformatf("entry %0d names lane %0d", k, lane[k]);
          well_formed = 0;
        end else if (length[k] < 1 || length[k] > 64) begin
          problem = $sformatf("entry %0d has length %0d", k, length[k]);
          well_formed = 0;
        end else if (lane[k] < LANES && (source[k] < 0 || source[k] + length[k] > iq_bits(option[lane[k]]))) begin
          problem = $sformatf("entry %0d leaves the IQ bits of lane %0d", k, lane[k]);
          well_formed = 0;
        end else if (offset[k] < 0 || offset[k] + length[k] > OUT_IQ_BITS) begin
          problem = $sformatf("entry %0d leaves the output frame", k);
          well_formed = 0;
        end else if (k > 0 && offset[k] < offset[k - 1] + length[k - 1]) begin
          problem = $sformatf("entry %0d overlaps or is out of order", k);
          well_formed = 0;
        end
      end

      next_free = 0;
      dropped_count = 0;
      max_lateness = 0;
      for (int k = 0; k < count; k++) begin
        window[k] = offset[k] / SLOT_BITS;
        s = (window[k] > next_free) ? window[k] : next_free;
        if (s >= ISSUE_SLOTS || s - window[k] > MAX_LATENESS) begin
          slot[k] = -1;
          dropped[k] = 1;
          dropped_count++;
          if (s < ISSUE_SLOTS) begin
            next_free = s + 1;
          end
        end else begin
          slot[k] = s;
          dropped[k] = 0;
          if (s - window[k] > max_lateness) begin
            max_lateness = s - window[k];
          end
          next_free = s + 1;
        end
      end
      valid = well_formed && (dropped_count == 0);
      if (well_formed && !valid) begin
        problem = $sformatf("%0d entries late", dropped_count);
      end
    endfunction
  endclass

  // Output frame built from lane frames
  // The model keeps each lane's contribution apart (lane_mask), so that a lane whose source frame
  // was not ready can be checked for stuffing while the other lanes are checked for data.
  class cmux_frame_model;
    bit [63:0] lane_word [LANES][SOURCE_WORDS];
    bit [63:0] iq [IQ_WORDS];
    bit [63:0] lane_mask [LANES][IQ_WORDS];
    bit [63:0] covered [IQ_WORDS];

    function void load_lane(int l, longint frame_id, int option);
      for (int w = 0; w < SOURCE_WORDS; w++) begin
        lane_word[l][w] = source_iq_word(l, frame_id, w, option);
      end
    endfunction

    function void clear_lane(int l);
      for (int w = 0; w < SOURCE_WORDS; w++) begin
        lane_word[l][w] = 64'd0;
      end
    endfunction

    function bit [63:0] field(int l, int source, int length);
      int w;
      int shift;
      bit [63:0] v;
      w = source / 64;
      shift = source % 64;
      v = lane_word[l][w] >> shift;
      if (shift > 0 && w + 1 < SOURCE_WORDS) begin
        v = v | (lane_word[l][w + 1] << (64 - shift));
      end
      if (length < 64) begin
        v = v & ((64'd1 << length) - 64'd1);
      end
      return v;
    endfunction

    function void place(int l, int offset, int length, bit [63:0] v);
      int w;
      int shift;
      bit [63:0] m;
      w = offset / 64;
      shift = offset % 64;
      m = (length < 64) ? ((64'd1 << length) - 64'd1) : ~64'd0;
      iq[w] = iq[w] | (v << shift);
      lane_mask[l][w] = lane_mask[l][w] | (m << shift);
      covered[w] = covered[w] | (m << shift);
      if (shift > 0 && shift + length > 64) begin
        iq[w + 1] = iq[w + 1] | (v >> (64 - shift));
        lane_mask[l][w + 1] = lane_mask[l][w + 1] | (m >> (64 - shift));
        covered[w + 1] = covered[w + 1] | (m >> (64 - shift));
      end
    endfunction

    // IQ words of one output frame, as if every lane frame were ready
    function void build(cmux_table t, bit page_valid);
      for (int w = 0; w < IQ_WORDS; w++) begin
        iq[w] = 64'd0;
        covered[w] = 64'd0;
        for (int l = 0; l < LANES; l++) begin
          lane_mask[l][w] = 64'd0;
        end
      end
      if (!page_valid || t == null) begin
        return;
      end
      // Entries that name lane 6 or 7 issue like any other but carry stuffing
      for (int k = 0; k < t.count; k++) begin
        if (!t.dropped[k] && t.lane[k] < LANES) begin
          place(t.lane[k], t.offset[k], t.length[k], field(t.lane[k], t.source[k], t.length[k]));
        end
      end
    endfunction

    // Output bits of entry k of a table, taken from received words
    function bit [63:0] pick(bit [63:0] words [IQ_WORDS], int offset, int length);
      int w;
      int shift;
      bit [63:0] v;
      w = offset / 64;
      shift = offset % 64;
      v = words[w] >> shift;
      if (shift > 0 && w + 1 < IQ_WORDS) begin
        v = v | (words[w + 1] << (64 - shift));
      end
      if (length < 64) begin
        v = v & ((64'd1 << length) - 64'd1);
      end
      return v;
    endfunction
  endclass

endpackage
