# Feed point covered in a copy of the abstract

# Block M9 over the VDD strap at x 20.28 um from y 55 to 65 um, where the hub's strap for the
# crossing at y 60 um lands on it
/^  OBS$/a\    LAYER M9 ;\n     RECT  19.48 55 21.08 65 ;
