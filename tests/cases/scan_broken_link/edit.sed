# Broken scan links in a copy of the netlist

# Tie the scan enable of a lane 0 capture flop low, so it takes its data pin while shifting
/\\u_lane0\/rx_data_fall_q\[5\]\$_DFF_N_ /,/;$/ s/\.SE([^)]*)/.SE(1'b0)/

# Feed the scan input of a lane 1 capture flop from a data pin instead of the chain
/\\u_lane1\/rx_data_fall_q\[7\]\$_DFF_N_ /,/;$/ s/\.SI([^)]*)/.SI(rx_data[23])/
