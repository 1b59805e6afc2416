set check_name coupling_check
source [file join [file dirname [info script]] check_common.tcl]

set work $::env(COUPLING_WORK)
set async_pins [expr {[info exists ::env(ASYNC_PINS)] ? $::env(ASYNC_PINS) : {RESET_B SET_B}}]
file mkdir $work

# DESIGN AND PARASITICS
# The estimate reads the routed block's own extraction at the slow corner, which the flow writes beside the
# database with the sign-off's capacitance scaling. Placement estimates would miss the routed detours.
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
load_database $::env(CHECK_DB)
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(RC_FILE)
set spef_file "[file rootname $::env(CHECK_DB)]_slow.spef"
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    set spef_file $::env(CHECK_SPEF)
}
if {![file isfile $spef_file]} {
    check_fail "no slow-corner SPEF beside the database ($spef_file)"
}
read_spef $spef_file
puts [format "%-22s %s" parasitics $spef_file]

# The scan mode net reaches the reset trees through the synchronizers' bypass multiplexers. Its case analysis
# is lifted, as in the repairs, so that its tree is estimated too.
unset_case_analysis [get_ports $::env(COUPLING_FREE_PORTS)]

# LISTED NETS
# Each line names a net, the greatest figure that is accepted for it and the reason.
set listed {}
if {![file isfile $::env(COUPLING_LISTED)]} {
    check_fail "no list of accepted nets $::env(COUPLING_LISTED)"
}
set file [open $::env(COUPLING_LISTED)]
foreach line [split [read $file] \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {![regexp {^(\S+)\s+([0-9.]+)\s+(\S.*)$} $line - net figure reason]} {
        check_fail "unparsed line in $::env(COUPLING_LISTED): $line"
    }
    dict set listed $net $figure
}
close $file

# ESTIMATE
source $::env(COUPLING_HOOK)
if {[catch {coupling_flags $work} flags]} {
    check_fail "no estimate: $flags"
}

# SINKS
# Each flagged net is followed through buffers, inverters and other gates to the registers that it reaches.
proc sinks_of {net_name} {
    set pending [list [get_nets $net_name]]
    set seen {}
    set async {}
    set other 0
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        if {[dict exists $seen [get_full_name $net]]} continue
        dict set seen [get_full_name $net] 1
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            if {[llength [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]] > 0
                || [string match RM_* [get_property $cell ref_name]]} {
                if {[get_property $pin lib_pin_name] in $::async_pins} {
                    lappend async [get_full_name $pin]
                } else {
                    incr other
                }
                continue
            }
            foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
                set next [get_nets -quiet -of_objects $output]
                if {[llength $next] > 0} {
                    lappend pending $next
                }
            }
        }
    }
    return [list $async $other]
}

# FIGURES
set report [open $work/flagged.rpt w]
puts $report [format "%-44s %6s %6s %8s  %s" net figure listed "pins" "first set or reset pins"]
set failures {}
set unlisted 0
foreach flag $flags {
    lassign $flag net figure
    lassign [sinks_of $net] async other
    set limit [expr {[dict exists $listed $net] ? [dict get $listed $net] : "-"}]
    set line [format "%-44s %6.2f %6s %8d  %s" $net $figure $limit [llength $async] [join [lrange $async 0 2] {, }]]
    puts $line
    puts $report $line
    if {[llength $async] == 0} {
        lappend failures "$net is flagged but reaches no set or reset pin ($other other pins)"
    } elseif {$limit eq "-"} {
        incr unlisted
        lappend failures "$net may move by $figure of the supply ahead of [llength $async] set or reset pins and is not listed"
    } elseif {$figure > $limit} {
        lappend failures "$net may move by $figure of the supply, over its listed $limit"
    }
}
close $report
puts [format "%-22s %d" "flagged nets" [llength $flags]]
puts [format "%-22s %d" "listed nets" [dict size $listed]]
puts [format "%-22s %d" "flagged, not listed" $unlisted]

# CONTROL
# The estimate must flag a net ahead of the reset pins once it is given a long wire, or a clean result proves
# nothing.
set control [get_full_name [get_nets -of_objects [get_pins $::env(COUPLING_CONTROL)]]]
if {[catch {coupling_control $control $work} flagged]} {
    lappend failures "control: $flagged"
} elseif {!$flagged} {
    lappend failures "the estimate did not flag the control net $control"
} else {
    puts [format "%-22s %s flagged with 2 pF of wire" control $control]
}
check_finish $failures
