# Lane that aligns to the rising edge when both edges of a cycle carry rx_start

s/    wire       falling = start_seen ? fall_start_held_q : falling_q;/    wire       falling = start_seen ? ~rise_start_held_q : falling_q;/
