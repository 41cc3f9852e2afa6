# Changed arc in a copy of the functional slow timing model

# Launch tx_start on the falling edge of tx_clk instead of the rising one
/^    pin("tx_start") {$/,/^    }$/ s/timing_type : rising_edge;/timing_type : falling_edge;/
