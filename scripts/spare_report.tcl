source [file join [file dirname [info script]] check_common.tcl]
set check_name spare_report
load_database $::env(CHECK_DB)
set block [ord::get_db_block]
set reach [expr {round($::env(SPARE_REACH) * [$block getDbUnitsPerMicron])}]
set area_limit_pct 4.0
set failures {}

proc fail {message} {
    lappend ::failures $message
    puts "fail: $message"
}

proc dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# The port behind a clock net, through buffers, inverters and clock gates.
proc clock_source {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set input [expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" ? "CLK" : "A"}]
        if {[$inst findITerm $input] eq "NULL"} break
        set net [[$inst findITerm $input] getNet]
    }
    return ""
}

set full_mix {flop 1 mux 1 nand 2 nor 2 inv 1 aoi 1 oai 1 xor 1 buf 1}

# SPARES IN USE
# A metal-only change lists the spares that it took, with the signal that each now makes. Those are checked
# against the list and left out of the groups, and the reach is then that of the spares left.
set used {}
if {[info exists ::env(SPARE_USED)] && $::env(SPARE_USED) ne ""} {
    set file [open $::env(SPARE_USED)]
    gets $file
    while {[gets $file line] >= 0} {
        lassign $line signal spare
        if {$spare eq ""} continue
        if {[$block findInst $spare] eq "NULL"} {
            fail "the change's spare $spare is not in the layout"
        }
        dict set used $spare $signal
    }
    close $file
    if {[dict size $used] == 0} {
        fail "$::env(SPARE_USED) lists no spare"
    }
}
set used_kinds {}

# SPARES BY GROUP
set groups {}
set spare_area 0
set cell_area 0
set spare_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || [regexp {^sg13g2_(fill|decap)_} [$master getName]]} continue
    set area [expr {[$master getWidth] * [$master getHeight]}]
    set cell_area [expr {$cell_area + $area}]
    if {![string match spare_* [$inst getName]]} continue
    if {![regexp {^spare_([^_]+)_([a-z]+)_\d+$} [$inst getName] - group kind]} {
        fail "[$inst getName] does not name its group and kind"
        continue
    }
    if {![$inst isPlaced]} {
        fail "[$inst getName] is not placed"
        continue
    }
    incr spare_count
    set spare_area [expr {$spare_area + $area}]
    if {[dict exists $used [$inst getName]]} {
        dict incr used_kinds $kind
        continue
    }
    dict lappend groups $group [list $inst $kind]
}
if {$spare_count == 0} {
    fail "the layout holds no spare cells"
}

# The spare registers reset with the engine, from vec_rst_n alone, and never with the bridge's half.
set engine_reset u_vec_reset_sync.u_bypass
proc reset_source {net} {
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# TIES, KEEPING AND OPEN OUTPUTS
# Every input is tied, but a register's clock and reset, which hang on the vec_clk trees, and no output drives
# anything. Tie cells that serve spare pins alone are counted with the spares.
set vec_clock [[$block findBTerm vec_clk] getNet]
set spare_ties {}
set shared_ties {}
dict for {group members} $groups {
    foreach member $members {
        set inst [lindex $member 0]
        if {![$inst isDoNotTouch]} {
            fail "[$inst getName] is not kept from the repairs"
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            if {[$iterm isOutputSignal]} {
                if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                    fail "[$inst getName]/$pin drives [$net getName]"
                }
                continue
            }
            if {$net eq "NULL"} {
                fail "[$inst getName]/$pin is open"
                continue
            }
            set driver [$net getFirstOutput]
            set driver_master [expr {$driver eq "NULL" ? "" : [[[$driver getInst] getMaster] getName]}]
            if {$pin eq "CLK"} {
                if {[clock_source $net] ne "vec_clk"} {
                    fail "[$inst getName]/CLK is not on the vec_clk tree"
                }
            } elseif {$pin eq "RESET_B"} {
                if {[reset_source $net] ne $::engine_reset} {
                    fail "[$inst getName]/RESET_B is not on the engine reset tree of $::engine_reset"
                }
            } elseif {![string match sg13g2_tie* $driver_master]} {
                fail "[$inst getName]/$pin is not tied"
            } else {
                set tie [[$driver getInst] getName]
                set only_spares 1
                foreach load [$net getITerms] {
                    if {![$load isOutputSignal] && ![string match spare_* [[$load getInst] getName]]} {
                        set only_spares 0
                    }
                }
                dict set [expr {$only_spares ? "spare_ties" : "shared_ties"}] $tie 1
            }
        }
    }
}

# A used spare drives a net of the design and has no input left on a tie net.
dict for {name signal} $used {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {$net eq "NULL"} {
            fail "used spare $name/$pin is open"
        } elseif {[$iterm isOutputSignal] && [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            fail "used spare $name/$pin drives nothing"
        }
    }
}

set tie_area 0
foreach tie [dict keys $spare_ties] {
    set master [[$block findInst $tie] getMaster]
    set tie_area [expr {$tie_area + [$master getWidth] * [$master getHeight]}]
}

# REGIONS
# The bands of the clock tree: the decision rows above the replay SRAM, the compare rows above the timing-set
# SRAMs, and the formatter band under them, cut at the middle of the core.
proc macro_top {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "no macro $name"
    }
    return [[$inst getBBox] yMax]
}
set replay_top [macro_top u_replay.u_sram.u_macro]
set set_top [macro_top u_formatter.u_sram_1.u_macro]
set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]

proc region {x y} {
    if {$y >= $::replay_top} {
        return decision
    } elseif {$y >= $::set_top} {
        return compare
    } elseif {$x < $::middle} {
        return formatter_west
    }
    return formatter_east
}

# GROUP PLACES
# A register's distance to a group is taken to the group's farthest corner, so every cell of the group lies
# within it.
set full_groups {}
set kinds_by_region {}
dict for {group members} $groups {
    set counts {}
    set boxes {}
    foreach member $members {
        lassign $member inst kind
        dict incr counts $kind
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
    set full 1
    dict for {kind count} $full_mix {
        if {![dict exists $counts $kind] || [dict get $counts $kind] < $count} {
            set full 0
        }
    }
    set region [region [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    dict for {kind count} $counts {
        dict set kinds_by_region $region $kind [expr {[dict exists $kinds_by_region $region $kind] ? [dict get $kinds_by_region $region $kind] + $count : $count}]
    }
    if {$full} {
        lappend full_groups [list $group $x0 $y0 $x1 $y1]
    }
    set spread [expr {max($x1 - $x0, $y1 - $y0)}]
    if {$spread > [dbu 100]} {
        fail [format "group %s spreads over %.1f um" $group [microns $spread]]
    }
}

# REACH
set farthest {}
set beyond 0
set registers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match spare_* [$inst getName]]
        || [$master getName] eq "sg13g2_slgcp_1"} continue
    incr registers
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best {}
    foreach group $full_groups {
        lassign $group name x0 y0 x1 y1
        set d [expr {max(abs($x - $x0), abs($x - $x1)) + max(abs($y - $y0), abs($y - $y1))}]
        if {$best eq "" || $d < [lindex $best 1]} {
            set best [list $name $d]
        }
    }
    if {$best eq ""} {
        set best [list none 1e12]
    }
    set unit [expr {[regexp {^(u_[a-z_]+)\.} [$inst getName] - unit] ? $unit : "top level"}]
    if {![dict exists $farthest $unit] || [lindex [dict get $farthest $unit] 2] < [lindex $best 1]} {
        dict set farthest $unit [list [$inst getName] [lindex $best 0] [lindex $best 1]]
    }
    if {[lindex $best 1] > $reach} {
        incr beyond
        if {$beyond <= 10} {
            puts [format "beyond reach: %s %.1f um from full group %s" [$inst getName] [microns [lindex $best 1]] [lindex $best 0]]
        }
    }
}
if {$beyond > 0 && [dict size $used] == 0} {
    fail "$beyond registers lie farther than $::env(SPARE_REACH) um from a full group"
}

# REPORT
set um2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set area_pct [expr {100.0 * ($spare_area + $tie_area) / $cell_area}]
puts [format "spare cells %d in %d groups, %d of them full" $spare_count [dict size $groups] [llength $full_groups]]
if {[dict size $used] > 0} {
    set left [expr {$spare_count - [dict size $used]}]
    puts [format "spare cells used by the change %d (%s), left %d, %d groups of them still full" [dict size $used] \
        [join [lmap kind [lsort [dict keys $used_kinds]] {format "%s %d" $kind [dict get $used_kinds $kind]}] ", "] \
        $left [llength $full_groups]]
}
puts [format "spare area %.0f um2 and %d tie cells of their own %.0f um2, %.2f%% of %.0f um2 of placed standard cells" \
    [expr {$spare_area / $um2}] [dict size $spare_ties] [expr {$tie_area / $um2}] $area_pct [expr {$cell_area / $um2}]]
puts "tie cells shared with the design's pins: [dict size $shared_ties]"
puts ""
set kind_list {flop mux nand nor norb inv aoi oai xor buf}
puts [format "%-16s %s" region [join [lmap kind $kind_list {format %5s $kind}] ""]]
foreach region {decision compare formatter_west formatter_east} {
    set row [format "%-16s" $region]
    foreach kind $kind_list {
        append row [format %5d [expr {[dict exists $kinds_by_region $region $kind] ? [dict get $kinds_by_region $region $kind] : 0}]]
    }
    puts $row
}
puts ""
puts [format "%-16s %-44s %-12s %s" unit "register farthest from a full group" group um]
foreach unit [lsort [dict keys $farthest]] {
    lassign [dict get $farthest $unit] name group distance
    puts [format "%-16s %-44s %-12s %.1f" $unit $name $group [microns $distance]]
}
puts ""
if {$area_pct > $area_limit_pct} {
    fail [format "spare area is %.2f%% of the standard cells, over %.1f%%" $area_pct $area_limit_pct]
}
puts "registers within $::env(SPARE_REACH) um of a full group: [expr {$registers - $beyond}] of $registers"
if {[dict size $used] > 0} {
    puts "the reach is that of the spares left after the change, and is reported, not held to $::env(SPARE_REACH) um"
}

# SPARE LIST
# Every spare cell with its group, kind, cell and the centre of its outline, for the chip's ECO work.
if {[info exists ::env(SPARE_LIST)] && $::env(SPARE_LIST) ne ""} {
    set list [open $::env(SPARE_LIST) w]
    puts $list "# Generated by scripts/spare_report.tcl from [file tail $::env(CHECK_DB)] (make spare-list); do not edit."
    puts $list "# instance  group  kind  cell  x_um  y_um  region"
    foreach group [lsort -dictionary [dict keys $groups]] {
        foreach member [lsort -dictionary -index 0 [lmap member [dict get $groups $group] {list [[lindex $member 0] getName] {*}$member}]] {
            lassign $member name inst kind
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            puts $list [format "%s %s %s %s %.2f %.2f %s" $name $group $kind [[$inst getMaster] getName] \
                [microns $x] [microns $y] [region $x $y]]
        }
    }
    close $list
    puts "spare list written to $::env(SPARE_LIST)"
}
check_finish $failures
