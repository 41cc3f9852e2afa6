# Every error counts, not once per output frame
s/if (lane_error\[i\] & (frame_start | ~error_counted\[i\]) & /if (lane_error[i] \& /
