# Lost clock in a copy of the functional SDC

# Drop the definition of tx_clk, which the TX budgets and uncertainties name
/^create_clock -name tx_clk /d
