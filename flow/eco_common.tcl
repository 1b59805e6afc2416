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

