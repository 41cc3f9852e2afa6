// Multiplexer reference model

package cmux_model_pkg;

  // Frame geometry
  localparam int LANES = 6;
  localparam int FRAME_CYCLES = 280;
  localparam int ISSUE_SLOTS = 240;
  localparam int MAX_ENTRIES = 240;
  localparam int PAGE_ENTRIES = 256;
  localparam int OUT_IQ_BITS = 5760;
  localparam int IQ_WORDS = 90;
  localparam int CW_WORDS = 6;
  localparam int FRAME_WORDS = 96;
  localparam int SOURCE_WORDS = 30;
  localparam int HYPERFRAME = 256;
  localparam int HYPERFRAMES = 150;
  localparam int RADIO_FRAME = 38400;
  localparam int TX_PER_FRAME = 96;
  localparam bit [31:0] ID_VALUE = 32'h434D_0001;

  // Schedule
  localparam int MERGE_CYCLES = 5;
  localparam int READ_START = 102;
  localparam int TX_STAGES = 2;
  localparam real WRITE_TO_READ = 12.0;
  localparam real DELTA_MAX = 5.0;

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

  // Issue slot n, and the cycle in which its field is written into the output-frame buffer
  function automatic int slot_cycle(int n);
    int pos;
    pos = n % 6;
    if (pos >= 4) begin
      pos = pos + 1;
    end
    return 7 * (n / 6) + pos;
  endfunction

  function automatic int landing_cycle(int n);
    return slot_cycle(n) + MERGE_CYCLES;
  endfunction

  // Emission cycle W(k) of word k in the frame after its own
  function automatic int emission_cycle(int k);
    return (35 * k) / 12;
  endfunction

  // Buffer read of IQ word w of frame N, counted from cycle 0 of frame N
  function automatic int buffer_read_cycle(int w);
    return FRAME_CYCLES + emission_cycle(CW_WORDS + w) - 1;
  endfunction

  // Cycles between the last field landing and the first read of the same buffer, and between the last
  // read and the clear of its flags two frames on
  function automatic int landing_slack();
    int worst;
    worst = 1 << 30;
    for (int w = 0; w < IQ_WORDS; w++) begin
      if (buffer_read_cycle(w) - landing_cycle(ISSUE_SLOTS - 1) < worst) begin
        worst = buffer_read_cycle(w) - landing_cycle(ISSUE_SLOTS - 1);
      end
    end
    return worst;
  endfunction

  function automatic int clear_slack();
    return 2 * FRAME_CYCLES - buffer_read_cycle(IQ_WORDS - 1);
  endfunction

  // Output FIFO timing
  // Word k of frame N is written in core cycle 280 + W(k) of frame N and read at the tx edge that shows
  // tx cycle read_start + k of frame N, delta core cycles before the timer's cycle 0 of frame N.
  function automatic int write_cycle(int k);
    return FRAME_CYCLES + emission_cycle(k);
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
      for (int f = -3; f <= 1; f++) begin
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

  function automatic int entry_lane(bit [33:0] e);
    return int'(e[32:30]);
  endfunction

  function automatic int entry_source(bit [33:0] e);
    return int'(e[29:19]);
  endfunction

  function automatic int entry_length(bit [33:0] e);
    return int'(e[18:13]) + 1;
  endfunction

  function automatic int entry_offset(bit [33:0] e);
    return int'(e[12:0]);
  endfunction

  // Whether the source field of an entry lies inside the IQ bits of its lane's option
  function automatic bit source_inside(bit [33:0] e, int option [LANES]);
    if (entry_lane(e) >= LANES) begin
      return 1'b1;
    end
    return entry_source(e) + entry_length(e) <= iq_bits(option[entry_lane(e)]);
  endfunction

  // Register port check of a MAP_ENTRY write
  // below is shadow entry k - 1 as stored, which only matters for k of 1 or more.
  function automatic bit entry_accepted(int k, bit [33:0] e, int option [LANES], bit [33:0] below);
    if (k >= MAX_ENTRIES) begin
      return 1'b0;
    end
    if (entry_offset(e) + entry_length(e) > OUT_IQ_BITS) begin
      return 1'b0;
    end
    if (!source_inside(e, option)) begin
      return 1'b0;
    end
    if (k >= 1 && entry_offset(e) <= entry_offset(below) + entry_length(below) - 1) begin
      return 1'b0;
    end
    return 1'b1;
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

  // A mapping table
  // Entry i issues in slot i of every frame. An entry is caught at issue when its source field runs
  // past the IQ bits of its lane's present option, or when its output offset is not above the last
  // bit of the latest entry of the frame that was not caught. A caught entry still takes its slot,
  // but carries stuffing, writes nothing over the bits of other entries and raises the table-error
  // alarm.
  class cmux_table;
    string name;
    int count;
    bit open_end;
    int lane [MAX_ENTRIES];
    int source [MAX_ENTRIES];
    int length [MAX_ENTRIES];
    int offset [MAX_ENTRIES];
    int written_offset [MAX_ENTRIES];
    int written_length [MAX_ENTRIES];
    int rewritten [$];
    bit past_iq [MAX_ENTRIES];
    bit out_of_order [MAX_ENTRIES];
    int past_count;
    int order_count;
    bit well_formed;
    string problem;

    function new(string name);
      this.name = name;
      count = 0;
      open_end = 1'b0;
      past_count = 0;
      order_count = 0;
      well_formed = 1'b0;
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
      written_offset[count] = offset;
      written_length[count] = length;
      past_iq[count] = 1'b0;
      out_of_order[count] = 1'b0;
      count++;
    endfunction

    // A table of 240 entries may leave last clear everywhere and is then read whole
    function bit [33:0] word(int k);
      return entry_word(!open_end && k == count - 1, lane[k], source[k], length[k], offset[k]);
    endfunction

    // Entry k as written with the rest of the table, before any rewrite
    function bit [33:0] first_word(int k);
      return entry_word(!open_end && k == count - 1, lane[k], source[k], written_length[k], written_offset[k]);
    endfunction

    // Move entry k once the table is written in order, and give it a new length if one is given
    // The port compares the new offset only with entry k - 1, so entry k + 1 can end up below it.
    function void rewrite(int k, int new_offset, int new_length = 0);
      offset[k] = new_offset;
      if (new_length > 0) begin
        length[k] = new_length;
      end
      rewritten.push_back(k);
      mark_order();
    endfunction

    function int last_bit();
      return (count > 0) ? offset[count - 1] + length[count - 1] - 1 : -1;
    endfunction

    function bit caught(int k);
      return past_iq[k] || out_of_order[k];
    endfunction

    function int caught_count();
      int n;
      n = 0;
      for (int k = 0; k < count; k++) begin
        if (caught(k)) begin
          n++;
        end
      end
      return n;
    endfunction

    // Entries of lane l that read its banks
    function int entries_of_lane(int l);
      int n;
      n = 0;
      for (int k = 0; k < count; k++) begin
        if (lane[k] == l && !caught(k)) begin
          n++;
        end
      end
      return n;
    endfunction

    function int caught_of_lane(int l);
      int n;
      n = 0;
      for (int k = 0; k < count; k++) begin
        if (lane[k] == l && caught(k)) begin
          n++;
        end
      end
      return n;
    endfunction

    // Apply the rules of a well-formed table against the lane options in force when it is written
    function void check(int option [LANES]);
      well_formed = (count > 0) && (problem == "") && (!open_end || count == MAX_ENTRIES);
      if (open_end && count != MAX_ENTRIES) begin
        problem = "a table without a last entry must have 240 entries";
      end
      for (int k = 0; k < count && well_formed; k++) begin
        if (lane[k] < 0 || lane[k] > 7) begin
          problem = $sformatf("entry %0d names lane %0d", k, lane[k]);
          well_formed = 1'b0;
        end else if (length[k] < 1 || length[k] > 64) begin
          problem = $sformatf("entry %0d has length %0d", k, length[k]);
          well_formed = 1'b0;
        end else if (source[k] < 0 || source[k] > 2047) begin
          problem = $sformatf("entry %0d has source offset %0d", k, source[k]);
          well_formed = 1'b0;
        end else if (!source_inside(entry_word(1'b0, lane[k], source[k], length[k], 0), option)) begin
          problem = $sformatf("entry %0d leaves the IQ bits of lane %0d", k, lane[k]);
          well_formed = 1'b0;
        end else if (offset[k] < 0 || offset[k] + length[k] > OUT_IQ_BITS) begin
          problem = $sformatf("entry %0d leaves the output frame", k);
          well_formed = 1'b0;
        end else if (k > 0 && offset[k] < offset[k - 1] + length[k - 1]) begin
          problem = $sformatf("entry %0d overlaps or is out of order", k);
          well_formed = 1'b0;
        end
      end
      mark(option);
    endfunction

    // Find the entries that run past the IQ bits of the lanes' present options
    function void mark(int option [LANES]);
      past_count = 0;
      for (int k = 0; k < count; k++) begin
        past_iq[k] = !source_inside(entry_word(1'b0, lane[k], source[k], length[k], 0), option);
        if (past_iq[k]) begin
          past_count++;
        end
      end
      mark_order();
    endfunction

    // Find the entries that do not start above the last bit written in the frame before them
    // A caught entry writes no bits, so the entry after it is compared with the latest entry that
    // did, and entry 0, or any entry before which every entry was caught, with nothing.
    function void mark_order();
      int written_last;
      order_count = 0;
      written_last = -1;
      for (int k = 0; k < count; k++) begin
        out_of_order[k] = (written_last >= 0) && (offset[k] <= written_last);
        if (out_of_order[k]) begin
          order_count++;
        end
        if (!caught(k)) begin
          written_last = offset[k] + length[k] - 1;
        end
      end
    endfunction
  endclass


  // LANE_STATUS errors of one lane
  // An error is kept with the output frame it belongs to and the window of core edges in which it
  // is counted. A read returns the number of frames that hold an error counted at or after the
  // lane's last clear and before the read's own edge, at most 255. Sure errors bound the read from
  // below, possible ones only from above.
  localparam int ERRORS_MAX = 255;

  typedef struct {
    longint frame;
    longint t_lo;
    longint t_hi;
    bit sure;
  } lane_error_t;

  class cmux_error_counter;
    lane_error_t errors [$];
    longint clear_lo;
    longint clear_hi;

    function new();
      clear_lo = 0;
      clear_hi = 0;
    endfunction

    function void add(longint frame, longint t_lo, longint t_hi, bit sure);
      lane_error_t e;
      e.frame = frame;
      e.t_lo = t_lo;
      e.t_hi = t_hi;
      e.sure = sure;
      errors.push_back(e);
    endfunction

    // An ALARM write of the lane's bit, or a core reset, at an edge in [t_lo, t_hi]
    function void clear(longint t_lo, longint t_hi);
      for (int n = errors.size() - 1; n >= 0; n--) begin
        if (errors[n].t_hi < t_lo) begin
          errors.delete(n);
        end
      end
      clear_lo = t_lo;
      clear_hi = t_hi;
    endfunction

    // A core reset, which holds the count at zero and stops the timer from t on
    function void reset(longint t);
      errors.delete();
      clear_lo = t;
      clear_hi = t;
    endfunction

    // Frames counted by a read that samples at edge s_lo, or s_hi
    function int lowest(longint s_lo);
      longint frames [$];
      foreach (errors[n]) begin
        if (errors[n].sure && errors[n].t_lo >= clear_hi && errors[n].t_hi < s_lo) begin
          add_frame(frames, errors[n].frame);
        end
      end
      return (frames.size() > ERRORS_MAX) ? ERRORS_MAX : frames.size();
    endfunction

    function int highest(longint s_hi);
      longint frames [$];
      foreach (errors[n]) begin
        if (errors[n].t_hi >= clear_lo && errors[n].t_lo < s_hi) begin
          add_frame(frames, errors[n].frame);
        end
      end
      return (frames.size() > ERRORS_MAX) ? ERRORS_MAX : frames.size();
    endfunction

    function void add_frame(ref longint frames [$], input longint frame);
      foreach (frames[n]) begin
        if (frames[n] == frame) begin
          return;
        end
      end
      frames.push_back(frame);
    endfunction
  endclass

  // Output frame built from lane frames
  // The model keeps each lane's contribution apart (lane_mask), so that a lane whose source frame
  // was not ready can be checked for stuffing while the other lanes are checked for data. Every word
  // that an entry touches is rebuilt from zero in each frame, so the ORed fields alone make up the word.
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
      v = (w < SOURCE_WORDS) ? lane_word[l][w] >> shift : 64'd0;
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
    // Entries that name lane 6 or 7, and caught entries, issue but carry stuffing.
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
      for (int k = 0; k < t.count; k++) begin
        if (t.lane[k] < LANES && !t.caught(k)) begin
          place(t.lane[k], t.offset[k], t.length[k], field(t.lane[k], t.source[k], t.length[k]));
        end
      end
    endfunction

    // Output bits of an entry, taken from received words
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
