# tx side that reads on through a timer reload at the natural wrap

# Stop reading at the counter load only when the copied count differs from the running one
s/wire reload = align_fall & align_loaded;/wire reload = align_fall \& ({claim_x_next, claim_count_next} != {tx_x_step, tx_count_step});/
