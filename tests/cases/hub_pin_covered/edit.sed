# Signal pin covered in a copy of the abstract

# Block M4 over the channel of rx_clk[0], the west-edge pin from y 208.176 to 208.2 um
/^  OBS$/a\    LAYER M4 ;\n     RECT  0 208.076 0.3 208.3 ;
