# The counter is set only at power-up and survives a core reset
/^            error_count <= 48'd0;$/d
s/^    reg  \[47:0\] error_count;$/    reg  [47:0] error_count = 48'd0;/
