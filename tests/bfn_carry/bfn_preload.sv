// Radio-frame counter preload

module bfn_preload;
  import cmux_model_pkg::*;

  localparam int LOAD_X = HYPERFRAME - 1;
  localparam int LOAD_Z = HYPERFRAMES - 1;
  localparam int LOAD_CYCLE = FRAME_CYCLES - 10;
  localparam bit [11:0] FRAME_ADDRESS = 12'h006;

  bit [11:0] bfn_from = 12'd0;
  bit [11:0] bfn_to = 12'd0;
  bit loaded = 1'b0;
  bit shifted = 1'b0;
  bit carried = 1'b0;
  string problem = "";
  longint shift = 0;
  longint carry_frame = 0;
  longint frames_seen = 0;
  int errors_before = 0;
  int errors_seen = 0;
  int compared = 0;
  int compare_errors = 0;
  int frame_reads = 0;
  bit frame_ack = 1'b0;

  function automatic string stamp();
    return $sformatf("[%0.3f us]", $realtime / 1us);
  endfunction

  function automatic void trouble(string message);
    if (problem == "") begin
      problem = message;
    end
    $display("%s bfn carry: %s", stamp(), message);
  endfunction

  // Set the framer's timer ten cycles before the end of its first hyperframe
  // Only frame_z and bfn take new values: frame_x and frame_cycle already hold the loaded ones,
  // so the lanes, whose buffers follow frame_x, keep their timing.
  task automatic load_framer();
    forever begin
      @(negedge cmux_tb.core_clk);
      if (cmux_tb.dut.u_framer.timer_running === 1'b1 && cmux_tb.dut.u_framer.frame_x == 8'(LOAD_X)
          && cmux_tb.dut.u_framer.frame_cycle == 9'(LOAD_CYCLE)) begin
        break;
      end
    end
    if (cmux_tb.dut.u_framer.frame_z != 8'd0 || cmux_tb.dut.u_framer.bfn != 12'd0 || cmux_tb.frames_checked != 0) begin
      trouble("the timer is not in its first hyperframe at the load");
      return;
    end
    cmux_tb.dut.u_framer.frame_cycle = 9'(LOAD_CYCLE);
    cmux_tb.dut.u_framer.frame_x = 8'(LOAD_X);
    cmux_tb.dut.u_framer.frame_z = 8'(LOAD_Z);
    cmux_tb.dut.u_framer.bfn = bfn_from;
    $display("%s bfn carry: framer loaded at cycle %0d of X %0d: Z 0 -> %0d, BFN 0x000 -> 0x%03h, %0d cycles before the radio-frame end",
             stamp(), LOAD_CYCLE, LOAD_X, LOAD_Z, bfn_from, FRAME_CYCLES - LOAD_CYCLE);

    // Confirm the load one cycle on
    @(negedge cmux_tb.core_clk);
    if (cmux_tb.dut.u_framer.frame_cycle != 9'(LOAD_CYCLE + 1) || cmux_tb.dut.u_framer.frame_z != 8'(LOAD_Z)
        || cmux_tb.dut.u_framer.bfn != bfn_from) begin
      trouble($sformatf("the load did not hold: cycle %0d, Z %0d, BFN 0x%03h", cmux_tb.dut.u_framer.frame_cycle,
                        cmux_tb.dut.u_framer.frame_z, cmux_tb.dut.u_framer.bfn));
      return;
    end
    loaded = 1'b1;

    // Report the carry as the framer makes it
    while (cmux_tb.dut.u_framer.bfn == bfn_from) begin
      @(negedge cmux_tb.core_clk);
    end
    carried = 1'b1;
    $display("%s bfn carry: framer BFN 0x%03h -> 0x%03h, Z %0d, X %0d", stamp(), bfn_from, cmux_tb.dut.u_framer.bfn,
             cmux_tb.dut.u_framer.frame_z, cmux_tb.dut.u_framer.frame_x);
  endtask

  // Move the bench's frame count by the same amount once its output monitor has started
  // The bench derives X, Z and BFN of output frame k from k alone, and the time of frame k from
  // t0_fs, so k moves up by the load's jump and t0_fs back by as many frames. The pages start at
  // frame numbers, and the tracker of expected alarms counts from frame 0, so it is replaced.
  task automatic shift_bench();
    longint next;
    while (!cmux_tb.tx_reading) begin
      @(posedge cmux_tb.tx_clk);
    end
    if (!loaded) begin
      trouble("output started before the framer was loaded");
      return;
    end
    if (cmux_tb.frames_checked != 0 || cmux_tb.swap_pending || !cmux_tb.timer_expected) begin
      trouble("the bench is not in a state that the shift can follow");
      return;
    end
    shift = longint'(LOAD_Z) * HYPERFRAME + longint'(bfn_from) * RADIO_FRAME;
    carry_frame = (longint'(bfn_from) + 1) * RADIO_FRAME;
    cmux_tb.t0_fs = cmux_tb.t0_fs - shift * cmux_tb.frame_fs;
    cmux_tb.monitor_base_frame = cmux_tb.monitor_base_frame + shift;
    foreach (cmux_tb.page_from[n]) begin
      cmux_tb.page_from[n] = cmux_tb.page_from[n] + shift;
    end
    cmux_tb.align_generation++;
    errors_before = cmux_tb.error_count;
    errors_seen = errors_before;
    shifted = 1'b1;
    $display("%s bfn carry: bench frame count moved up by %0d frames, output frame %0d is now frame %0d (BFN 0x%03h)",
             stamp(), shift, cmux_tb.monitor_base_frame - shift, cmux_tb.monitor_base_frame, bfn_to);

    // Track expected alarms from the next frame on, as the bench's own tracker does
    next = cmux_tb.bench.floor_div(cmux_tb.bench.now_fs() - cmux_tb.t0_fs, cmux_tb.frame_fs) + 1;
    track_frames(cmux_tb.align_generation, next);
  endtask

  task automatic track_frames(int generation, longint first);
    longint k;
    k = first;
    forever begin
      cmux_tb.bench.wait_until(cmux_tb.t0_fs + k * cmux_tb.frame_fs - 20 * cmux_tb.core_fs);
      if (generation != cmux_tb.align_generation || !cmux_tb.timer_expected) begin
        return;
      end
      cmux_tb.bench.track_frame(k);
      k++;
    end
  endtask

  // Note the checks of the control words that carry BFN after the carry
  // The bench checks a frame at the falling tx edge of its last word and counts tx edges on the
  // rising one, so the frame number is taken just after the falling edge.
  always @(negedge cmux_tb.tx_clk) begin
    longint k;
    int x;
    int errors;
    bit [7:0] sent;
    bit [7:0] wanted;
    #(1000 * 1fs);
    if (shifted && cmux_tb.frames_checked != frames_seen) begin
      frames_seen = cmux_tb.frames_checked;
      errors = cmux_tb.error_count - errors_seen;
      errors_seen = cmux_tb.error_count;
      k = cmux_tb.monitor_base_frame + (cmux_tb.tx_count - cmux_tb.monitor_base) / FRAME_WORDS;
      x = int'(k % HYPERFRAME);
      if (k >= carry_frame && k < carry_frame + HYPERFRAME && (x == 128 || x == 192)) begin
        sent = cmux_tb.monitor_words[0][7:0];
        wanted = (x == 128) ? bfn_to[7:0] : {4'd0, bfn_to[11:8]};
        compared++;
        if (errors != 0) begin
          compare_errors++;
        end
        $display("%s bfn carry: frame %0d (X %0d) checked by the bench, BFN byte 0x%02h sent, 0x%02h expected, %0d bench errors in the frame",
                 stamp(), k, x, sent, wanted, errors);
      end
    end
  end

  // Show the FRAME reads that the bench checks against the moved count
  always @(negedge cmux_tb.core_clk) begin
    if (shifted && cmux_tb.reg_req === 1'b1 && cmux_tb.reg_ack === 1'b1 && !frame_ack && cmux_tb.reg_write === 1'b0
        && cmux_tb.reg_addr == FRAME_ADDRESS) begin
      frame_reads++;
      $display("%s bfn carry: FRAME read 0x%08h (BFN 0x%03h, Z %0d, X %0d)", stamp(), cmux_tb.reg_rdata,
               cmux_tb.reg_rdata[27:16], cmux_tb.reg_rdata[15:8], cmux_tb.reg_rdata[7:0]);
    end
    frame_ack = (cmux_tb.reg_req === 1'b1 && cmux_tb.reg_ack === 1'b1);
  end

  initial begin
    if (!$value$plusargs("bfn_from=%h", bfn_from)) begin
      trouble("no +bfn_from= given");
    end else begin
      bfn_to = bfn_from + 12'd1;
      $display("%s bfn carry: BFN 0x%03h -> 0x%03h, load at cycle %0d of the first X %0d", stamp(), bfn_from, bfn_to,
               LOAD_CYCLE, LOAD_X);
      fork
        load_framer();
        shift_bench();
      join_none
    end
  end

  // Verdict of the run
  final begin
    if (problem == "" && !loaded) begin
      problem = "the framer was never loaded";
    end
    if (problem == "" && !carried) begin
      problem = "the framer made no carry";
    end
    if (problem == "" && !shifted) begin
      problem = "the bench frame count was never moved";
    end
    if (problem == "" && compared < 2) begin
      problem = $sformatf("%0d of the 2 BFN control words compared after the carry", compared);
    end
    if (problem == "" && compare_errors != 0) begin
      problem = $sformatf("the bench rejected %0d of the 2 BFN control words", compare_errors);
    end
    if (problem == "" && cmux_tb.error_count != 0) begin
      problem = $sformatf("%0d bench errors", cmux_tb.error_count);
    end
    if (problem == "") begin
      $display("bfn carry result: 0x%03h -> 0x%03h passed, %0d control words and %0d FRAME reads after the load", bfn_from,
               bfn_to, compared, frame_reads);
    end else begin
      $display("bfn carry result: 0x%03h -> 0x%03h failed, %s", bfn_from, bfn_to, problem);
    end
  end

endmodule

bind cmux_tb bfn_preload preload ();
