# Lane that writes a word whose second half carries rx_start

s/    wire       word_valid = rx_active \& (synced_q | start_seen) \& ~cut;/    wire       word_valid = rx_active \& (synced_q | start_seen);/
