# Error counter that loses an error in cycle 0 after a reload

# Drop the errors of a cycle 0 that does not follow a cycle 279
/wire        frame_start = (frame_cycle == 9'd0);/c\
    reg  [8:0]  cycle_last;\
    wire        frame_start = (frame_cycle == 9'd0);\
    wire        frame_reloaded = frame_start & (cycle_last != 9'd279);\
\
    always @(posedge clk) begin\
        cycle_last <= frame_cycle;\
    end
/wire \[5:0\]  lane_error = /s/{6{timer_running}}/{6{timer_running \& ~frame_reloaded}}/
