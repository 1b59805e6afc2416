# Paths through the nets of a metal-only change, at one corner, with the sign-off's parasitics of that corner.
foreach library $::env(LIBRARIES) {
    read_liberty $library
}
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_DEF)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
read_spef $::env(ECO_SPEF)

# PATHS
# The worst path through each new net's loads, for setup and hold. Every endpoint appears once.
set nets [get_nets $::env(ECO_NETS)]
if {[llength $nets] == 0} {
    error "no net of the change in $::env(ECO_DEF)"
}
set out [open $::env(ECO_PATHS) w]
puts $out [format "%-6s %-6s %8s  %-46s %s" corner check slack startpoint endpoint]
foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -through $nets -path_delay $delay -group_path_count 1000 -endpoint_path_count 1 \
                   -sort_by_slack]
    if {[llength $paths] == 0} {
        error "no $check path through the nets of the change"
    }
    foreach path $paths {
        puts $out [format "%-6s %-6s %8.3f  %-46s %s" $::env(CORNER) $check [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}

# TRANSITIONS
# The slowest transition at any pin of each new net, against the limit of the constraints.
puts $out ""
puts $out [format "%-6s %-28s %8s" corner net slew]
set slews {}
foreach net $nets {
    set worst 0
    foreach pin [get_pins -of_objects $net] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    lappend slews [list [get_full_name $net] $worst]
}
foreach row [lsort -dictionary -index 0 $slews] {
    puts $out [format "%-6s %-28s %8.3f" $::env(CORNER) {*}$row]
}
close $out
