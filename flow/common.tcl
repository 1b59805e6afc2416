set flow_dir [file normalize [file dirname [info script]]]

proc load_stage {name} {
    foreach lib $::env(SLOW_LIBS) {
        read_liberty $lib
    }
    read_db $::env(FLOW_BUILD)/$name.odb
    read_sdc $::env(FUNC_SDC)
    source $::env(RC_FILE)
    uplevel #0 [list source $::flow_dir/longlife_ndr.tcl]
}

proc save_stage {name} {
    write_db $::env(FLOW_BUILD)/$name.odb
    write_def $::env(FLOW_BUILD)/$name.def
}

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

set_thread_count $::env(THREADS)
file mkdir $::env(FLOW_BUILD)/reports

proc check_supply_pins {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                puts "open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                incr open
            }
        }
    }
    if {$open > 0} {
        error "$open supply pins are not connected"
    }
}

# CLOCK GATES ACROSS SRAMS
# A gated clock net that has to pass an SRAM runs round it on the trunk layers. Every clock gate is followed
# through the tree cells under it, and a gate is listed when a pin below it lies on the other side of an
# SRAM, so that no shortest route between the two passes the SRAM.
proc clock_gates_across_srams {} {
    set block [ord::get_db_block]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set listed {}
    foreach gate [$block getInsts] {
        if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} continue
        lassign [[$gate findITerm GCLK] getAvgXY] - gate_x gate_y
        set pending [list [[$gate findITerm GCLK] getNet]]
        set across {}
        while {[llength $pending] > 0} {
            set pending [lassign $pending net]
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                lassign [$iterm getAvgXY] - x y
                foreach box $boxes {
                    lassign $box left bottom right top
                    set north_south [expr {$left <= min($x, $gate_x) && $right >= max($x, $gate_x) && $bottom >= min($y, $gate_y) && $top <= max($y, $gate_y)}]
                    set east_west [expr {$bottom <= min($y, $gate_y) && $top >= max($y, $gate_y) && $left >= min($x, $gate_x) && $right <= max($x, $gate_x)}]
                    if {($north_south || $east_west) && $across eq ""} {
                        set across [format "%s/%s at %.1f %.1f um" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
                            [microns $x] [microns $y]]
                    }
                }
                set inst [$iterm getInst]
                if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend pending [$output getNet]
                        }
                    }
                }
            }
        }
        if {$across ne ""} {
            lappend listed [format "%s at %.1f %.1f um drives %s" [$gate getName] [microns $gate_x] [microns $gate_y] $across]
        }
    }
    return $listed
}
