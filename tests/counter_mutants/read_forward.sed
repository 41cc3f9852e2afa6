# A read in the cycle of a count already shows the new count
/^    wire        frame_start = /d
/^    wire \[5:0\]  lane_error = /d
s/^    \/\/ Select the read value$/    wire        frame_start = (frame_cycle == 9'd0);\
    wire [5:0]  lane_error = {6{timer_running}} \& (lane_lead_alarm | lane_overflow);\
\
    \/\/ Select the read value/
s/{error_count\[8\*i +: 8\], lane_last_x/{error_count[8*i +: 8] + {7'd0, lane_error[i] \& (frame_start | ~error_counted[i])}, lane_last_x/
