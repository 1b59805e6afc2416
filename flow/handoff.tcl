source [file join [file dirname [info script]] common.tcl]
set view $::env(VIEW)
set design $::env(DESIGN)
set handoff $::env(HANDOFF)

# LIBRARIES
# Each corner is written in a session of its own. With both corners loaded, the fast model would take the
# slow clock-to-output delays.
set corner [expr {$view eq "fast" ? "fast" : "slow"}]
foreach library [expr {$corner eq "fast" ? $::env(FAST_LIBS) : $::env(SLOW_LIBS)}] {
    read_liberty $library
}
read_db $::env(ROUTE_BUILD)/$::env(FINAL_STAGE).odb
source $::env(RC_FILE)
set ::clock_tree_built 1

# TIMING MODELS
# The model SDC has no set_driving_cell, because write_timing_model would count the driver of the clock
# port into every arc.
if {$view in {slow fast}} {
    read_sdc $::env(MODEL_SDC)
    read_spef $::env(ROUTE_BUILD)/$::env(FINAL_STAGE)_$corner.spef
    write_timing_model -library_name ${design}_$corner -cell_name $design $handoff/${design}_$corner.lib
    if {$view eq "slow"} {
        write_abstract_lef $handoff/$design.lef
    }
}

# CONSTRAINTS
# The constraints of each mode are written as the routed block resolves them, with the clocks propagated
# and the port delays counted from the mean clock arrival.
if {$view in {func shift}} {
    read_sdc constraints/${design}_$view.sdc
    read_spef $::env(ROUTE_BUILD)/$::env(FINAL_STAGE)_slow.spef
    write_sdc -map_hpins $handoff/${design}_$view.sdc
}
