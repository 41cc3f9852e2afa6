# Order check that keeps an earlier frame's last bit when entry 0 is caught
# The kept flag starts at 0 in this copy, as a two-state simulation would start it.

s/            written_q <= ~entry_caught | (written_q \& ~entry_first);/            written_q <= ~entry_caught | (written_q === 1'b1);/
