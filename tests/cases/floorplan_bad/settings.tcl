# Settings with a signal layer above M7

source flow/settings.tcl
set MAX_ROUTING_LAYER M8
