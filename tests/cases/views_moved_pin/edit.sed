# Moved pin in a copy of the abstract

# Move rx_data[0] 0.5 um east, off the west edge and away from its place in the DEF
/^  PIN rx_data\[0\]$/,/^  END rx_data\[0\]$/ s/RECT  0 \([0-9.]*\) 0\.084 /RECT  0.5 \1 0.584 /
