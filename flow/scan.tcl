proc clock_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set input [expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" ? "CLK" : "A"}]
        set net [[$inst findITerm $input] getNet]
    }
    return ""
}

# LAST FLOP
# scan_out must be known from the assertion of reset on, also while the block idles after it. Every chain
# therefore ends on a flop that the reset clears and that loads, within two register stages, neither SRAM
# read data nor a data bus, which stay unknown until written or driven. A synchronizer's first stage never
# ends a chain, as it would shift out a metastable value. The nearest such flop before the end moves to the
# end, which keeps the order by location.
proc has_reset {flop} {
    set net [[$flop findITerm RESET_B] getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]] > 0} {
            return 1
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set master [[[$driver getInst] getMaster] getName]
        if {[string match sg13g2_tie* $master]} break
        if {![regexp {^sg13g2_(buf|inv)_} $master]} {
            return 1
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

set ::scan_data_ports {fill_data* strobe_data* reg_addr* reg_wdata* reg_we}

proc loads_unknown_data {flop} {
    set block [ord::get_db_block]
    set pending [list [sta::db_to_sta_pin [$flop findITerm D]]]
    for {set stage 0} {$stage < 2 && [llength $pending] > 0} {incr stage} {
        set next {}
        foreach start [get_fanin -to $pending -startpoints_only] {
            if {[get_property $start is_port]} {
                foreach pattern $::scan_data_ports {
                    if {[string match $pattern [get_full_name $start]]} {
                        return 1
                    }
                }
                continue
            }
            set inst [sta::sta_to_db_inst [get_cells -of_objects $start]]
            if {[[$inst getMaster] isBlock]} {
                return 1
            }
            set data [$inst findITerm D]
            if {$data ne "NULL" && ![dict exists $::seen [$inst getName]]} {
                dict set ::seen [$inst getName] 1
                lappend next [sta::db_to_sta_pin $data]
            }
        }
        set pending $next
    }
    return 0
}

proc may_end_chain {flop} {
    set ::seen {}
    return [expr {[has_reset $flop] && ![string match $::env(SYNC_FIRST_STAGE) [$flop getName]]
        && ![loads_unknown_data $flop]}]
}

proc end_chains {chains} {
    set ordered {}
    foreach chain $chains {
        set last [expr {[llength $chain] - 1}]
        while {$last >= 0 && ![may_end_chain [lindex $chain $last]]} {
            incr last -1
        }
        if {$last < 0} {
            error "chain [llength $ordered] holds no flop with a reset"
        }
        lappend ordered [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
    }
    return $ordered
}

# STITCHING
# A chain starts at its scan_in port, or behind the port's buffer where one has been added.
proc chain_head {index} {
    set net [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
    if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        return [[[[lindex $loads 0] getInst] findITerm X] getNet]
    }
    return $net
}

proc stitch_chains {chains report_path} {
    set block [ord::get_db_block]
    set report [open $report_path w]
    set index 0
    foreach chain $chains {
        set previous [chain_head $index]
        foreach flop $chain {
            [$flop findITerm SCD] connect $previous
            set previous [[$flop findITerm Q] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_q_[$flop getName]"]
                [$flop findITerm Q] connect $previous
            }
        }

        # The RTL drives every scan output from a constant, through a port buffer where synthesis added one.
        # The first stitching puts a buffer of its own there, and a later one moves it to the new last flop.
        set buffer [$block findInst "scan_out_buffer_$index"]
        if {$buffer eq "NULL"} {
            set output [[$block findBTerm "scan_out\[$index\]"] getNet]
            set driver [$output getFirstOutput]
            if {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
                set buffer [$driver getInst]
            } else {
                if {$driver ne "NULL"} {
                    odb::dbInst_destroy [$driver getInst]
                }
                set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "scan_out_buffer_$index"]
                [$buffer findITerm X] connect $output
            }
        }
        if {[string match scan_out_buffer_* [$buffer getName]]} {
            $buffer setLocation {*}[[lindex $chain end] getLocation]
            $buffer setPlacementStatus PLACED
        }
        [$buffer findITerm A] connect $previous

        set clock [clock_port [[[lindex $chain 0] findITerm CLK] getNet]]
        puts $report "chain $index clock $clock length [llength $chain] first [[lindex $chain 0] getName] last [[lindex $chain end] getName]"
        incr index
    }
    close $report
}
