# TX output budget moved in a copy of the functional SDC

# Take 20 ps more of the cycle outside for tx_data and tx_start, which leaves the worst paths alone
s/^set_output_delay 1220\.0000 \(-clock \[get_clocks {tx_clk}\] -max \)/set_output_delay 1240.0000 \1/
