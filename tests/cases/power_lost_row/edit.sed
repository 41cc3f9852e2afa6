# Per-instance power without one row

# Drop the SRAM branch's trunk buffer, about 0.05 mW, so that both sums fall short of sign-off's
/^sram_clock_trunk\t/d
