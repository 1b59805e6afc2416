# laypnr's design repair estimates, for each net ahead of a set or reset pin, how far an edge on a neighbour
# could pull that net while it is held by its driver, and warns of the nets above its bar with RSZ-9971. The
# warning gives their count and names only the worst with its figure, for example:
#
#   [WARNING RSZ-9971] Switching neighbours could flip 26 net(s) ahead of set or reset pins:
#   control_tree_vec_reset_branch995_net may move by 0.76 of the supply. ...
#
# Each named net is therefore given a parasitic of its own without wire, which takes it out of the estimate,
# and the repair is called again until it warns no more. Every cell and net is kept from the repair, so it
# changes nothing, and a call that buffers or sizes anything is an error.

set coupling_header {*SPEF "ieee 1481-1999"
*DESIGN "batiste_fmt"
*DATE ""
*VENDOR ""
*PROGRAM ""
*VERSION ""
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY
}

# SPEF escapes every character of a name but letters, digits and the underscore.
proc coupling_spef_name {name} {
    return [regsub -all {[^A-Za-z0-9_]} [string map {\\ {}} $name] {\\&}]
}

# One net with all its capacitance on a single node, in pF, read over the extraction.
proc coupling_annotate {net capacitance file} {
    set name [coupling_spef_name $net]
    set spef [open $file w]
    puts $spef $::coupling_header
    puts $spef "*D_NET $name $capacitance\n*CAP\n1 $name:1 $capacitance\n*END"
    close $spef
    read_spef $file
}

# Returns {count net figure} of one call, or {0 {} {}} when the repair warns of no such net.
proc coupling_estimate_once {} {
    set cells [llength [[ord::get_db_block] getInsts]]
    sta::redirect_string_begin
    repair_design
    set text [sta::redirect_string_end]
    if {[llength [[ord::get_db_block] getInsts]] != $cells} {
        error "the repair added or removed cells"
    }
    if {![regexp {Iteration \|\s+Area} $text]} {
        error "the repair printed no table"
    }
    set found {0 {} {}}
    foreach line [split $text \n] {
        if {![regexp {RSZ-997[01]} $line]} continue
        if {[string match *RSZ-9970* $line]} {
            error "the repair could change nets: $line"
        }
        if {![regexp {Switching neighbours could flip (\d+) net\(s\) ahead of set or reset pins: (\S+) may move by ([0-9.]+) of the supply} \
                  $line - count net figure]} {
            error "unparsed line: $line"
        }
        set found [list $count $net $figure]
    }
    return $found
}

# Every flagged net with its figure, worst first. Each call must name a new net and count exactly one fewer.
proc coupling_flags {work} {
    file mkdir $work
    set_dont_touch [get_cells *]
    set_dont_touch [get_nets *]
    set parts [get_signoff_parts]
    if {[regexp {noise_cures\s+0} $parts]} {
        error "the estimate is turned off in the database ($parts)"
    }
    set flags {}
    lassign [coupling_estimate_once] count net figure
    set first $count
    while {$count > 0} {
        if {[llength $flags] >= $first} {
            error "more nets named than the first count of $first"
        }
        if {[lsearch -exact -index 0 $flags $net] >= 0} {
            error "$net was named twice"
        }
        lappend flags [list $net $figure]
        coupling_annotate $net 0 $work/quiet_[llength $flags].spef
        set before $count
        lassign [coupling_estimate_once] count net figure
        if {$count != $before - 1} {
            error "the count went from $before to $count when one net was taken out"
        }
    }
    return $flags
}

# The control: a net ahead of the reset pins given 2 pF of wire must be flagged. The slow edge of that wire can
# flag the net behind it as well, so each other net named is taken out in turn until the control is named or
# nothing is flagged.
proc coupling_control {net work} {
    coupling_annotate $net 2 $work/control.spef
    lassign [coupling_estimate_once] count named figure
    set step 0
    while {$count > 0 && $named ne $net} {
        incr step
        coupling_annotate $named 0 $work/control_quiet_$step.spef
        set before $count
        lassign [coupling_estimate_once] count named figure
        if {$count != $before - 1} {
            error "the count went from $before to $count when one net was taken out"
        }
    }
    return [expr {$count > 0}]
}
