# FIFO overflows are left out of the count
s/(lane_lead_alarm | lane_overflow)/(lane_lead_alarm)/
