# A V9 cut of 32 nm, the size that the kit's generated via has, added to the hub read-back's shapes

# Placed on the VDD strap at x 20.28 um (die x 63.48 um), between two of the hub's straps, so that
# the deck finds its width and finds it outside Pad
$a\V9 63464 90000 63496 90032
