source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
set ::clock_tree_built 1
set reports $::env(ROUTE_BUILD)/reports
set stage $::env(METAL_ECO)
regsub {^[0-9_]+} $stage {} prefix
file mkdir $reports
load_corners $::env(ECO_START).odb
set_via_resistance
set block [ord::get_db_block]
set start_cells [cell_snapshot]
set kinds {inv sg13g2_inv_1 nand sg13g2_nand2_1 nor sg13g2_nor2_1 aoi sg13g2_a21oi_1 oai sg13g2_o21ai_1
           mux sg13g2_mux2_1 norb sg13g2_nor2b_1 flop sg13g2_sdfrbpq_1 buf sg13g2_buf_2 xor sg13g2_xor2_1}

# CHANGE FILE
set cell_lines {}
set cut_lines {}
set file [open $::env(ECO_CHANGES)]
set number 0
while {[gets $file line] >= 0} {
    incr number
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] == 0 || [string index [lindex $words 0] 0] eq "#"} continue
    switch [lindex $words 0] {
        cell {
            if {[llength $words] < 6 || [lindex $words 3] ne "near" || ![dict exists $kinds [lindex $words 2]]} {
                error "change file line $number: $line"
            }
            lappend cell_lines $words
        }
        cut {
            if {[llength $words] != 4} {
                error "change file line $number: $line"
            }
            lappend cut_lines $words
        }
        default {
            error "change file line $number: $line"
        }
    }
}
close $file

# SPARE QUERY
# A spare is free while its output drives no net and every input is on one of the spares' own tie nets.
proc is_free {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} {
                return 0
            }
        } elseif {[[$iterm getMTerm] getName] ni {CLK RESET_B} && ($net eq "NULL" || ![string match tie_spare_* [$net getName]])} {
            return 0
        }
    }
    return 1
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set free {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_.*_([a-z]+)_[0-9]+$} [$inst getName] -> kind] && [is_free $inst]} {
        dict lappend free $kind $inst
    }
}

# MAPPING
# Each new cell takes the nearest free spare of its kind, in file order. A cell drawn to two cells (A+B) takes the
# spare with the least sum of distances to both, which puts a gate on a cut net on the way from driver to load.
set chosen {}
foreach words $cell_lines {
    lassign $words - signal kind - anchors
    set points {}
    foreach anchor [split $anchors +] {
        if {[dict exists $chosen $anchor]} {
            lappend points [centre [dict get $chosen $anchor]]
        } else {
            set anchor_inst [$block findInst $anchor]
            if {$anchor_inst eq "NULL"} {
                error "no cell $anchor to place $signal near"
            }
            lappend points [centre $anchor_inst]
        }
    }
    if {![dict exists $free $kind] || [llength [dict get $free $kind]] == 0} {
        error "no free spare of kind $kind is left for $signal"
    }
    set best ""
    set best_distance 0
    foreach inst [dict get $free $kind] {
        lassign [centre $inst] x y
        set distance 0
        foreach point $points {
            set distance [expr {$distance + abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
        }
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $best]
    dict set chosen $signal $best
}

# CONNECTIONS
# The spares are kept from repair, which the database holds as a flag that also bars new connections, so it
# is lifted for the edit and set again after it.
proc net_named {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        if {![string match eco_* $name]} {
            error "no net $name in the start block"
        }
        set net [odb::dbNet_create [ord::get_db_block] $name]
    }
    return $net
}

proc move_pin {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend ::touched $old
        if {[$old isDoNotTouch]} {
            lappend ::kept_nets $old
            $old setDoNotTouch 0
        }
        $iterm disconnect
    }
    if {[$net isDoNotTouch]} {
        lappend ::kept_nets $net
        $net setDoNotTouch 0
    }
    $iterm connect $net
    lappend ::touched $net
}

set touched {}
set kept_nets {}
global_route -start_incremental
set map [open $reports/${prefix}_map.rpt w]
puts $map [format "%-34s %-22s %-18s %9s %9s" signal spare cell x_um y_um]
foreach words $cell_lines {
    set signal [lindex $words 1]
    set inst [dict get $chosen $signal]
    $inst setDoNotTouch 0
    foreach pin [lrange $words 5 end] {
        if {![regexp {^([A-Z_0-9]+)=(\S+)$} $pin -> name net_name]} {
            error "pin $pin of $signal"
        }
        set iterm [$inst findITerm $name]
        if {$iterm eq "NULL"} {
            error "[$inst getName] has no pin $name"
        }
        move_pin $iterm [net_named $net_name]
    }
    $inst setDoNotTouch 1
    lassign [centre $inst] x y
    puts $map [format "%-34s %-22s %-18s %9.2f %9.2f" $signal [$inst getName] [[$inst getMaster] getName] \
        [microns $x] [microns $y]]
}
close $map
foreach words $cut_lines {
    lassign $words - name pin net_name
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
        error "no pin $name/$pin to cut"
    }
    if {![string match eco_* $net_name]} {
        error "a cut must move $name/$pin onto a new net, not $net_name"
    }
    move_pin [$inst findITerm $pin] [net_named $net_name]
}

foreach net [lsort -unique $kept_nets] {
    $net setDoNotTouch 1
}

# NET CHECKS
# Every new net has one driver and at least one load, and no net of the change exceeds the fanout limit.
set touched [lsort -unique $touched]
foreach net $touched {
    set drivers 0
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } else {
            incr sinks
        }
    }
    incr drivers [llength [$net getBTerms]]
    set name [$net getName]
    if {[string match eco_* $name] && ($drivers != 1 || $sinks == 0)} {
        error "new net $name has $drivers drivers and $sinks loads"
    }
    if {$sinks > 8 && ![string match tie_spare_* $name]} {
        error "net $name has $sinks loads, over the fanout limit of 8"
    }
}

# REROUTE
# Only the nets whose pins changed lose their wires, the tie nets included. The router then connects them
# and repairs what it must around them. No cell is placed, so the fill stays as it is.
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "nets to reroute: [llength $touched]"
global_route -end_incremental
detailed_route -output_drc $reports/${prefix}_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1

# A spare tie net whose every load was taken by the change keeps its tie cell and no wire. Its guides go too.
foreach net $touched {
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] == 1} {
        puts "tie net left without loads: [$net getName]"
        $net clearGuides
    }
}
check_antennas -report_file $reports/${prefix}_antennas.rpt

# START CELLS
set changed 0
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]] || ![unchanged $start_cells $inst]} {
        puts "cell added, moved or resized: [$inst getName]"
        incr changed
    }
}
if {$changed > 0 || [dict size $start_cells] != [llength [$block getInsts]]} {
    error "the metal-only change added, removed, moved or resized $changed cells"
}
check_placement -verbose

save_route_stage $stage
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
write_verilog -remove_cells $fill_cells $::env(FINAL_NETLIST)
write_verilog -include_pwr_gnd -remove_cells $fill_cells [file rootname $::env(FINAL_NETLIST)]_power.v

# EXTRACTED TIMING
# The flow's own extraction, for a first look at the paths through the change. The sign-off slack run is the
# measure of the result.
read_extracted $::env(ROUTE_BUILD)/$stage
report_timing_summary $reports/${prefix}_timing.rpt
set eco_nets [get_nets $::env(ECO_NETS)]
foreach {corner delay} {slow max slow min fast min} {
    report_checks -through $eco_nets -path_delay $delay -scenes $corner -group_path_count 20 -endpoint_path_count 1 \
        -digits 3 -fields {capacitance slew} > $reports/${prefix}_${corner}_$delay.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${prefix}_limits.rpt
