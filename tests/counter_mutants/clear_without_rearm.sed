# A clear zeroes the counter but leaves the frame counted
s/error_counted\[i\] <= lane_error\[i\];/error_counted[i] <= error_counted[i] | lane_error[i];/
