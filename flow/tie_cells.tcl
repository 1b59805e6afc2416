# TIE CELLS
# Synthesis leaves one tie cell of each value, behind buffers and inverters, for the tied SRAM inputs. The repair
# would give every tied pin a tie cell of its own. Here the constant of each tied pin is traced back to its tie
# cell, and the buffers and inverters on the way are removed. Nearby pins of the same value then share a tie
# cell, which is placed at the middle of its pins and kept from the repairs.
set block [ord::get_db_block]
set tie_fanout $::env(TIE_FANOUT)
set tie_span [dbu $::env(TIE_SPAN)]

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return NULL
}

proc tie_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
}

proc repeater {inst} {
    return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}

# Every pin behind a tie cell, with its value, and the repeaters on the way.
set tied {}
set removed {}
set old_ties {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {sg13g2_tiehi sg13g2_tielo}} continue
    lappend old_ties $inst
    set pending [list [list [[output_iterm $inst] getNet] [expr {$master eq "sg13g2_tiehi"}]]]
    while {[llength $pending] > 0} {
        set pending [lassign $pending entry]
        lassign $entry net value
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set load [$iterm getInst]
            if {[repeater $load]} {
                set inverted [string match sg13g2_inv_* [[$load getMaster] getName]]
                lappend pending [list [[output_iterm $load] getNet] [expr {$value ^ $inverted}]]
                lappend removed $load
            } else {
                lappend tied [list $iterm $value]
            }
        }
        if {[llength [$net getBTerms]] > 0} {
            error "tie net [$net getName] reaches a port"
        }
    }
}

# Nets and repeaters of the old ties go, and the pins are connected again below.
set old_nets {}
foreach inst [concat $old_ties $removed] {
    lappend old_nets [[output_iterm $inst] getNet]
}
foreach entry $tied {
    [lindex $entry 0] disconnect
}
foreach inst [concat $old_ties $removed] {
    odb::dbInst_destroy $inst
}
foreach net [lsort -unique $old_nets] {
    odb::dbNet_destroy $net
}

# Pins of one value on one macro, or on the standard cells, are cut across their longer spread, at a whole
# number of full ties, until each part has at most TIE_FANOUT pins within TIE_SPAN um.
proc tie_runs {pins} {
    set xs [lmap pin $pins {lindex $pin 1}]
    set ys [lmap pin $pins {lindex $pin 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $pins] <= $::tie_fanout && max($width, $height) <= $::tie_span} {
        return [list $pins]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $pins]
    set parts [expr {([llength $sorted] + $::tie_fanout - 1) / $::tie_fanout}]
    set half [expr {$parts > 1 ? $::tie_fanout * (($parts + 1) / 2) : [llength $sorted] / 2}]
    return [concat [tie_runs [lrange $sorted 0 $half-1]] [tie_runs [lrange $sorted $half end]]]
}

set groups {}
foreach entry $tied {
    lassign $entry iterm value
    lassign [$iterm getAvgXY] - x y
    set owner [$iterm getInst]
    set owner [expr {[[$owner getMaster] isBlock] ? [$owner getName] : "cells"}]
    dict lappend groups [list $owner $value] [list $iterm $x $y]
}

set count 0
set pins_per_tie {}
foreach key [lsort [dict keys $groups]] {
    lassign $key owner value
    set runs [tie_runs [dict get $groups $key]]
    set master [[ord::get_db] findMaster [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]]
    foreach run $runs {
        set name tie_shared_$count
        set inst [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block ${name}_net]
        [tie_output $inst] connect $net
        foreach pin $run {
            [lindex $pin 0] connect $net
        }
        set x [expr {round([tcl::mathop::+ {*}[lmap pin $run {lindex $pin 1}]] / [llength $run])}]
        set y [expr {round([tcl::mathop::+ {*}[lmap pin $run {lindex $pin 2}]] / [llength $run])}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        $net setDoNotTouch 1
        dict incr pins_per_tie [llength $run]
        incr count
    }
}
puts "tie cells: [llength $old_ties] with [llength $removed] buffers and inverters, now $count for [llength $tied] pins"
puts "pins per tie cell: [lsort -integer -stride 2 $pins_per_tie]"
