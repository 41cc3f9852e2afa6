# An error in the cycle of the clear is lost
s/error_count\[8\*i +: 8\] <= {7'd0, lane_error\[i\]};/error_count[8*i +: 8] <= 8'd0;/
