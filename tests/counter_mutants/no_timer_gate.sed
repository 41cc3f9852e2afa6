# Errors count while the timer is stopped
s/= {6{timer_running}} & (lane_lead_alarm/= (lane_lead_alarm/
