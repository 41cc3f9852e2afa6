# The counter wraps from 255 to 0
s/ & (error_count\[8\*i +: 8\] != 8'd255)//
