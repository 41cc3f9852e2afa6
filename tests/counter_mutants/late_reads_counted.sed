# Reads of a frame that was not ready count as errors
s/(lane_lead_alarm | lane_overflow)/(lane_lead_alarm | lane_overflow | lane_events)/
