source [file join [file dirname [info script]] common.tcl]
load_stage 6_grid

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $clock_trunk_layers
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

save_stage 7_global_place
