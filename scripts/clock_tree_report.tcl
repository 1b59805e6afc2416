set check_name clock_tree_report
source [file join [file dirname [info script]] check_common.tcl]

set clock_name [expr {[info exists ::env(CHECK_CLOCK)] ? $::env(CHECK_CLOCK) : "vec_clk"}]
set max_insertion $::env(MAX_INSERTION)
set max_skew $::env(MAX_SKEW)

# DESIGN AND CONSTRAINTS
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
load_database $::env(CHECK_DB)
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(RC_FILE)
set block [ord::get_db_block]

# PARASITICS
# A routed database is timed on the slow-corner SPEF that the flow writes beside it, which carries the same
# capacitance scaling as sign-off. Without one the check cannot run, because placement estimates would hide the
# routed trunk.
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL" && ![$net isSpecial]} {
        set routed 1
        break
    }
}
set spef_file "[file rootname $::env(CHECK_DB)]_slow.spef"
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    set spef_file $::env(CHECK_SPEF)
}
if {[file isfile $spef_file]} {
    read_spef $spef_file
    set parasitics "SPEF $spef_file"
} elseif {$routed} {
    check_fail "the routed database has no slow-corner SPEF ($spef_file)"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
puts [format "%-22s %s" parasitics $parasitics]

# TREE
# A clock port that still drives sinks itself means that no tree was built, whatever the latencies say.
set port [$block findBTerm $clock_name]
if {$port eq "NULL"} {
    check_fail "no port $clock_name"
}
set direct 0
foreach iterm [[$port getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ([$master isSequential] || [$master isBlock])} {
        incr direct
    }
}

# SINKS
set arrivals {}
set flop_pins 0
set macro_pins 0
set unreached {}
foreach pin [get_pins -hierarchical -filter "is_register_clock==1" *] {
    if {[lsearch -exact [get_full_name [get_property $pin clocks]] $clock_name] < 0} continue
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        lappend unreached [get_full_name $pin]
        continue
    }
    lappend arrivals [list $arrival [get_full_name $pin]]
    if {[[[$block findInst [get_full_name [get_property $pin instance]]] getMaster] isBlock]} {
        incr macro_pins
    } else {
        incr flop_pins
    }
}
if {[llength $arrivals] == 0} {
    check_fail "no register clock pin is reached by $clock_name"
}

# FIGURES
set arrivals [lsort -real -index 0 $arrivals]
set earliest [lindex $arrivals 0 0]
set latest [lindex $arrivals end 0]
set skew [expr {$latest - $earliest}]
puts [format "%-22s %s, late arrivals at the slow corner with derates" clock $clock_name]
puts [format "%-22s %d flop and %d SRAM clock pins" sinks $flop_pins $macro_pins]
puts [format "%-22s %.3f ns (limit %.3f)" "insertion delay max" $latest $max_insertion]
puts [format "%-22s %.3f ns" "insertion delay min" $earliest]
puts [format "%-22s %.3f ns (limit %.3f)" skew $skew $max_skew]
puts "latest pins"
foreach entry [lrange [lreverse $arrivals] 0 7] {
    puts [format "  %.3f  %s" {*}$entry]
}
puts "earliest pins"
foreach entry [lrange $arrivals 0 3] {
    puts [format "  %.3f  %s" {*}$entry]
}

# LIMITS
set failures {}
if {$direct > 0} {
    lappend failures "$direct sinks hang on the $clock_name port net, so no clock tree was built"
}
if {[llength $unreached] > 0} {
    lappend failures "[llength $unreached] clock pins have no arrival ([lindex $unreached 0])"
}
if {$latest > $max_insertion} {
    lappend failures [format "insertion delay %.3f ns at %s exceeds %.3f ns" $latest [lindex $arrivals end 1] \
        $max_insertion]
}
if {$skew > $max_skew} {
    lappend failures [format "skew %.3f ns exceeds %.3f ns" $skew $max_skew]
}
check_finish $failures
