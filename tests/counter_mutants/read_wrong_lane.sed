# LANE_STATUS i shows the count of lane 5 - i
s/{error_count\[8\*i +: 8\], lane_last_x/{error_count[8*(5-i) +: 8], lane_last_x/
