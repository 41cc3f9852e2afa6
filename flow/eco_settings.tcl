# Lane error counter ECO settings

# New gates and nets take this prefix, as synthesis names may repeat those of the base layout
set ECO_PREFIX eco1_

# New cells sit at the mean of the cells that they connect, at most this far from the register
# block's centroid (um)
set ECO_PLACE_RADIUS 40

# New sinks spread over the register block's clock leaves and scan enable nets
# A leaf that takes more than a few pins more moves its other sinks' arrival.
set ECO_SINKS_PER_LEAF 6
set ECO_SE_PINS_PER_NET 8

# Start nets with less setup slack than this take an isolating buffer for their new loads (ps)
set ECO_ISOLATE_SLACK 120
set ECO_ISOLATE_CELL BUFx2_ASAP7_75t_R

# Repair of new and changed paths only
set ECO_SETUP_MARGIN 20
set ECO_HOLD_MARGIN 12
set ECO_HOLD_CELL BUFx2_ASAP7_75t_R

# Slew and capacitance margin of the repair, in percent, as in release 1.1's routing and timing ECO
# stages: without it a start net that gained a load read 0.3211 ns of slew in sign-off's extraction,
# against 0.32 ns, where the ECO's own reading was under the limit
set ECO_REPAIR_SLEW_MARGIN 20
