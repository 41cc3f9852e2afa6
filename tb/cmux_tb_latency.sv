// Remapper latency probes

// The bench with probes inside the design, for +test=latency
// At each core edge the buffer writes close the entries whose first word they write. An entry
// issued in the cycle that the edge ends was read from the lookahead page at the edge before, and
// its first word is its output offset / 64 in the buffer of its frame.
module cmux_tb_latency;
  cmux_tb tb ();

  localparam int SLOTS = 8;

  longint read_fs [SLOTS];
  int word [SLOTS];
  bit buffer [SLOTS];
  bit busy [SLOTS];
  bit page_read = 1'b0;
  longint page_read_fs = 0;
  bit [7:0] page_read_addr = 8'd0;

  function automatic longint time_fs();
    return longint'($realtime / 1fs);
  endfunction

  function automatic void close_entries(longint t);
    int n;
    bit even_hit;
    bit odd_hit;
    for (int s = 0; s < SLOTS; s++) begin
      if (!busy[s]) begin
        continue;
      end
      even_hit = tb.dut.u_output_frame.even_write === 1'b1 && int'(tb.dut.u_output_frame.even_index) == word[s]
                 && tb.dut.u_output_frame.even_buffer === buffer[s];
      odd_hit = tb.dut.u_output_frame.odd_write === 1'b1 && int'(tb.dut.u_output_frame.odd_index) == word[s]
                && tb.dut.u_output_frame.odd_buffer === buffer[s];
      if (even_hit || odd_hit) begin
        n = int'((t - read_fs[s]) / tb.core_fs);
        if (tb.latency_count == 0 || n < tb.latency_min) begin
          tb.latency_min = n;
        end
        if (tb.latency_count == 0 || n > tb.latency_max) begin
          tb.latency_max = n;
        end
        tb.latency_count++;
        busy[s] = 1'b0;
      end
    end
  endfunction

  function automatic void open_entry(longint t);
    int slot;
    slot = -1;
    for (int s = 0; s < SLOTS; s++) begin
      if (!busy[s] && slot < 0) begin
        slot = s;
      end
    end
    if (slot < 0 || !page_read || page_read_fs != t - tb.core_fs || page_read_addr !== tb.dut.u_remapper.head_addr_q) begin
      tb.latency_lost++;
      return;
    end
    busy[slot] = 1'b1;
    read_fs[slot] = page_read_fs;
    word[slot] = int'(tb.dut.u_remapper.entry_output[12:6]);
    buffer[slot] = tb.dut.u_remapper.frame_x[0];
  endfunction

  // Take the lookahead page's enable and address at this edge
  function automatic void note_page_read(longint t);
    if (tb.dut.u_map_pages.lookahead_page === 1'b1) begin
      page_read = tb.dut.u_map_pages.u_page1.ce === 1'b1;
      page_read_addr = tb.dut.u_map_pages.u_page1.addr;
    end else begin
      page_read = tb.dut.u_map_pages.u_page0.ce === 1'b1;
      page_read_addr = tb.dut.u_map_pages.u_page0.addr;
    end
    page_read_fs = t;
  endfunction

  always @(posedge tb.core_clk) begin
    if (tb.latency_on) begin
      close_entries(time_fs());
      if (tb.dut.u_remapper.issue === 1'b1 && page_read_fs != 0) begin
        open_entry(time_fs());
      end
      note_page_read(time_fs());
    end
  end
endmodule
