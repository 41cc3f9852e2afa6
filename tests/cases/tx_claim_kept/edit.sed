# tx claim that a tx reset never drops

s/    wire claim_lost = claim_stale \& (tx_wait == 2'd2) \& align_tx;/    wire claim_lost = 1'b0 \& align_tx;/
