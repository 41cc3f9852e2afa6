# Settings with a signal layer above M7, on the 200 um outline of bad.def

set DIE_SIDE 200.0
source flow/settings.tcl
set MAX_ROUTING_LAYER M8
