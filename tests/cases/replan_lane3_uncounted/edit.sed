# Error counter that leaves lane 3's lead errors out

# Mask lane 3's lead alarm from the counted errors; ALARM bit 3 still sets
/wire \[5:0\]  lane_error = /s/(lane_lead_alarm | lane_overflow)/(lane_lead_alarm \& 6'b110111 | lane_overflow)/
