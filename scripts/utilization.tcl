set check_name utilization
source [file join [file dirname [info script]] check_common.tcl]

load_database $::env(CHECK_DB)
set block [ord::get_db_block]

# AREAS
# Filler and decap cells only fill what is left, so they are kept out of the figure.
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
set unplaced {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [regexp {^sg13g2_(fill|decap)_} [$master getName]]} continue
    if {![$inst isPlaced]} {
        lappend unplaced [$inst getName]
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macros
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set core [$block getCoreArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set core_area [expr {$core_width * $core_height}]
if {$core_area <= 0 || $cells == 0} {
    check_fail "the design has no core area or no cells"
}

# FIGURES
set die [$block getDieArea]
puts [format "%-22s %d" cells $cells]
puts [format "%-22s %d" macros $macros]
puts [format "%-22s %.0f um2" "cell area" $cell_area]
puts [format "%-22s %.0f um2" "macro area" $macro_area]
puts [format "%-22s %.2f x %.2f um (aspect %.2f)" core $core_width $core_height [expr {$core_width / $core_height}]]
puts [format "%-22s %.2f x %.2f um" die [microns [$die dx]] [microns [$die dy]]]
puts [format "%-22s %.2f %%" utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

set failures {}
if {[llength $unplaced] > 0} {
    lappend failures "[llength $unplaced] instances are not placed ([lindex $unplaced 0])"
}
check_finish $failures
