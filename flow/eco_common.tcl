# VIA RESISTANCE
# The platform's RC settings give the cut layers a tenth of the technology LEF's resistance, and the
# extraction takes the layer values. Sign-off extracts with the LEF's own values, so they are put back
# here. Without them the gated clock nets, which climb to the trunk layers at every pin, read up to
# five times too light and hold at the fast corner looks 0.1 ns better than sign-off finds it.
proc set_via_resistance {} {
    foreach {layer ohms} {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
        set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
    }
}

# CELL SNAPSHOT AND REROUTE
proc cell_snapshot {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        lassign [$inst getLocation] x y
        dict set cells [$inst getName] [list [[$inst getMaster] getName] $x $y]
    }
    return $cells
}

proc unchanged {cells inst} {
    lassign [$inst getLocation] x y
    set name [$inst getName]
    return [expr {[dict exists $cells $name] && [dict get $cells $name] eq [list [[$inst getMaster] getName] $x $y]}]
}

# Cells that the edit left as they were are locked while the others are legalized, so that the routed wires
# around them stay valid. Every net on a new, resized or moved cell then loses its wire, so that the router
# connects the new pins rather than keeping a route to the old ones.
proc legalize_and_route {cells nets drc_report} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [unchanged $cells $inst]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    foreach inst [[ord::get_db_block] getInsts] {
        if {[unchanged $cells $inst]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend nets $net
            }
        }
    }
    set nets [lsort -unique $nets]
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "nets to reroute: [llength $nets]"

    global_route -end_incremental
    detailed_route -output_drc $drc_report -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1
}


# TRUNK RULE REPAIR
# Along an SRAM edge, where the macro grid's Metal5 straps leave no room for double spacing, the router now and
# then narrows a trunk wire to the layer's default width for a few microns (4.8 um on a reg_clk net in the first
# full layout of release 2.0). Each such piece on the trunk layers, away from the net's pins, is covered by an
# obstruction on its layer, the net is routed again around it, and the obstructions are removed.
proc trunk_pieces_off_rule {} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set reach [dbu 5.0]
    set pieces {}
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        set decoder [odb::dbWireDecoder]
        $decoder begin [$net getWire]
        set junctions {}
        set previous {}
        while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
                set layer [$decoder getLayer]
                set rule NULL
                set previous {}
            } elseif {$op == $odb::dbWireDecoder_JUNCTION} {
                set layer [$decoder getLayer]
                set rule NULL
                set previous [dict get $junctions [$decoder getJunctionValue]]
            } elseif {$op == $odb::dbWireDecoder_RULE} {
                set rule [$decoder getRule]
            } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
                lassign [$decoder getPoint] x y
                dict set junctions [$decoder getJunctionId] [list $x $y]
                if {[llength $previous] == 2 && [$layer getName] in {Metal4 Metal5}} {
                    lassign $previous x0 y0
                    set span [expr {abs($x - $x0) + abs($y - $y0)}]
                    set narrow [expr {$rule eq "NULL" || [$rule getWidth] < 2 * [$layer getWidth]}]
                    if {$narrow && $span > [$layer getWidth] && !([near_box $pins $x $y $reach] && [near_box $pins $x0 $y0 $reach])} {
                        lappend pieces [list $net $layer [expr {min($x, $x0)}] [expr {min($y, $y0)}] \
                            [expr {max($x, $x0)}] [expr {max($y, $y0)}]]
                    }
                }
                set previous [list $x $y]
            } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
                set previous {}
            }
        }
    }
    return $pieces
}

proc near_box {boxes x y reach} {
    foreach box $boxes {
        lassign $box x_low y_low x_high y_high
        if {max($x_low - $x, 0, $x - $x_high) <= $reach && max($y_low - $y, 0, $y - $y_high) <= $reach} {
            return 1
        }
    }
    return 0
}

proc repair_trunk_pieces {drc_report} {
    set block [ord::get_db_block]
    for {set round 1} {$round <= 2} {incr round} {
        set pieces [trunk_pieces_off_rule]
        puts "trunk pieces off the rule before round $round: [llength $pieces]"
        if {[llength $pieces] == 0} {
            return
        }
        set margin [dbu 1.0]
        set obstructions {}
        set nets {}
        global_route -start_incremental
        foreach piece $pieces {
            lassign $piece net layer x_low y_low x_high y_high
            puts [format "  %s %s (%.2f, %.2f) to (%.2f, %.2f) um" [$net getName] [$layer getName] [microns $x_low] \
                [microns $y_low] [microns $x_high] [microns $y_high]]
            lappend obstructions [odb::dbObstruction_create $block $layer [expr {$x_low - $margin}] \
                [expr {$y_low - $margin}] [expr {$x_high + $margin}] [expr {$y_high + $margin}]]
            lappend nets $net
        }
        foreach net [lsort -unique $nets] {
            odb::dbWire_destroy [$net getWire]
        }
        global_route -end_incremental
        detailed_route -output_drc $drc_report -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1
        foreach obstruction $obstructions {
            odb::dbObstruction_destroy $obstruction
        }
    }
    set left [llength [trunk_pieces_off_rule]]
    puts "trunk pieces off the rule after repair: $left"
}
