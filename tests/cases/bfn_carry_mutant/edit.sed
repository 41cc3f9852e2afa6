# Radio-frame counter with bit 8 of the adder's A input inverted

# Invert bfn[8] ahead of the increment at the radio-frame end
/if (radio_frame_end)/,/bfn <= bfn + 12'd1;/ {
    s/bfn <= bfn + 12'd1;/bfn <= {bfn[11:9], ~bfn[8], bfn[7:0]} + 12'd1;/
}
