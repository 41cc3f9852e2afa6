# Changed arc in a copy of the shift-mode fast timing model

# Capture scan_in[0] on the rising edge of scan_clk instead of the falling one
/^    pin("scan_in\[0\]") {$/,/^    }$/ s/timing_type : \(setup\|hold\)_falling;/timing_type : \1_rising;/
