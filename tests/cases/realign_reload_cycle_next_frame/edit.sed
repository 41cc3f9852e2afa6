# Error counter that gives an error in the reload cycle to frame X = 0

# Hold the errors of every cycle with a realignment pending for one cycle, so the error of the
# cycle that reloads the timer is counted in cycle 0, for frame X = 0
/wire \[5:0\]  lane_error = /c\
    reg  [5:0]  error_held;\
    wire [5:0]  lane_fault = {6{timer_running}} & (lane_lead_alarm | lane_overflow);\
    wire [5:0]  lane_error = (lane_fault & ~{6{realign_pending}}) | error_held;\
\
    always @(posedge clk) begin\
        error_held <= lane_fault & {6{realign_pending}};\
    end
