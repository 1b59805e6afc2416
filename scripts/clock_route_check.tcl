set check_name clock_route_check
source [file join [file dirname [info script]] check_common.tcl]

set trunk_layers {Metal4 Metal5}
set pin_reach [expr {[info exists ::env(PIN_REACH)] ? $::env(PIN_REACH) : 5.0}]

load_database $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set reach [expr {round($pin_reach * [$block getDbUnitsPerMicron])}]

proc is_repeater {inst} {
    return [regexp {^sg13g2_(buf_|inv_|slgcp_|lgcp_)} [[$inst getMaster] getName]]
}

# CLOCK NETS ABOVE THE LEAVES
# A net belongs to the trunk when every load is a tree buffer, an inverter or a clock gate. A net that
# reaches any flop or macro clock pin is a leaf net and is not held to the rule.
set trunk_nets {}
set leaf_nets 0
set pending {}
foreach port {vec_clk reg_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        check_fail "no net on clock port $port"
    }
    lappend pending [$bterm getNet]
}
set visited {}
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    set leaf 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![is_repeater $inst]} {
            set leaf 1
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }
    if {$leaf} {
        incr leaf_nets
    } else {
        lappend trunk_nets $net
    }
}

# PIN SHAPES
proc pins_near {x y} {
    set near {}
    set index 0
    foreach box $::pin_boxes {
        lassign $box x_low y_low x_high y_high
        set dx [expr {max($x_low - $x, 0, $x - $x_high)}]
        set dy [expr {max($y_low - $y, 0, $y - $y_high)}]
        if {$dx <= $::reach && $dy <= $::reach} {
            lappend near $index
        }
        incr index
    }
    return $near
}

proc near_pin {x y} {
    return [expr {[llength [pins_near $x $y]] > 0}]
}

# A piece is a way into a pin when both ends lie within reach of the same pin, or when it joins two pins
# and is no longer than twice the reach. Ends near two different pins far apart are a route between them.
proc pin_access {x_start y_start x y span} {
    set start_pins [pins_near $x_start $y_start]
    set end_pins [pins_near $x $y]
    if {[llength $start_pins] == 0 || [llength $end_pins] == 0} {
        return 0
    }
    if {$span <= 2 * $::reach} {
        return 1
    }
    foreach pin $start_pins {
        if {$pin in $end_pins} {
            return 1
        }
    }
    return 0
}

proc violation {net layer x y span reason} {
    lappend ::violations [list $span [format "%s %s at (%.2f, %.2f) um: %s" [$net getName] $layer [microns $x] \
        [microns $y] $reason]]
}

# WIRES
# Points, vias and patches are decoded one by one. A path without a rule record is routed at the layer's
# default width, which the router uses for tapering into pins. A default-width jog no longer than that width
# lies inside the end extension of the double-width wire it joins, so it is not counted.
set violations {}
set unrouted {}
set no_rule {}
array set length {}
foreach net $trunk_nets {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} {
        lappend no_rule [$net getName]
    } else {
        foreach name $trunk_layers {
            set layer [$tech findLayer $name]
            set layer_rule [$rule getLayerRule $layer]
            if {$layer_rule eq "NULL" || [$layer_rule getWidth] < 2 * [$layer getWidth] ||
                [$layer_rule getSpacing] < 2 * [$layer getSpacing]} {
                check_fail "rule [$rule getName] is not at double width and spacing on $name"
            }
        }
    }

    set pin_boxes {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    set wire [$net getWire]
    if {$wire eq "NULL"} {
        lappend unrouted [$net getName]
        continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set junctions {}
    set previous {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_SHORT ||
            $op == $odb::dbWireDecoder_VWIRE} {
            set layer [[$decoder getLayer] getName]
            set width_rule NULL
            set previous {}
        } elseif {$op == $odb::dbWireDecoder_JUNCTION} {
            set layer [[$decoder getLayer] getName]
            set width_rule NULL
            set previous [dict get $junctions [$decoder getJunctionValue]]
        } elseif {$op == $odb::dbWireDecoder_RULE} {
            set width_rule [$decoder getRule]
        } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            lassign [$decoder getPoint] x y
            dict set junctions [$decoder getJunctionId] [list $x $y]
            if {[llength $previous] == 2} {
                lassign $previous x_start y_start
                set span [expr {abs($x - $x_start) + abs($y - $y_start)}]
                set length($layer) [expr {[info exists length($layer)] ? $length($layer) + $span : $span}]
                set accessing [pin_access $x_start $y_start $x $y $span]
                if {[lsearch -exact $trunk_layers $layer] < 0} {
                    if {!$accessing} {
                        violation $net $layer $x_start $y_start $span \
                            [format "%.2f um off the trunk layers" [microns $span]]
                    }
                } elseif {$width_rule eq "NULL" || [$width_rule getWidth] < 2 * [[$tech findLayer $layer] getWidth]} {
                    if {!$accessing && $span > [[$tech findLayer $layer] getWidth]} {
                        violation $net $layer $x_start $y_start $span \
                            [format "%.2f um at single width" [microns $span]]
                    }
                }
            }
            set previous [list $x $y]
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
            set via [expr {$op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
            set bottom [[$via getBottomLayer] getName]
            lassign [$decoder getPoint] x y
            dict set junctions [$decoder getJunctionId] [list $x $y]
            if {[lsearch -exact $trunk_layers $bottom] < 0 && ![near_pin $x $y]} {
                violation $net $bottom $x $y 0 "via down to $bottom away from any pin"
            }
            set layer [[$decoder getLayer] getName]
            set previous [list $x $y]
        } elseif {$op == $odb::dbWireDecoder_RECT} {
            lassign [$decoder getPoint] x y
            if {[lsearch -exact $trunk_layers $layer] < 0 && ![near_pin $x $y]} {
                violation $net $layer $x $y 0 "patch away from any pin"
            }
        }
    }
}

# FIGURES
puts [format "%-22s %d above the leaves, %d leaf nets" "clock nets" [llength $trunk_nets] $leaf_nets]
puts [format "%-22s %.1f um" "pin access reach" $pin_reach]
foreach layer [lsort [array names length]] {
    puts [format "%-22s %.1f um" "trunk wire $layer" [microns $length($layer)]]
}
puts [format "%-22s %d" "nets without the rule" [llength $no_rule]]
set off_rule 0
foreach entry $violations {
    set off_rule [expr {$off_rule + [lindex $entry 0]}]
}
puts [format "%-22s %d pieces, %.1f um in all, longest first" violations [llength $violations] [microns $off_rule]]
set violations [lsort -integer -decreasing -index 0 $violations]
foreach entry [lrange $violations 0 11] {
    puts "  [lindex $entry 1]"
}

set failures {}
if {[llength $trunk_nets] == 0} {
    lappend failures "no clock net above the leaves was found"
}
if {[llength $violations] > 0} {
    lappend failures "[llength $violations] wire pieces break the trunk rule, worst [lindex $violations 0 1]"
}
if {[llength $unrouted] > 0} {
    lappend failures "[llength $unrouted] trunk nets have no routing ([lindex $unrouted 0])"
}
if {[llength $no_rule] > 0} {
    lappend failures "[llength $no_rule] trunk nets carry no non-default rule ([join [lrange $no_rule 0 3] {, }])"
}
check_finish $failures
