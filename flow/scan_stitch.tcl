source [file join [file dirname [info script]] common.tcl]
load_stage 7_global_place
set block [ord::get_db_block]
set db [ord::get_db]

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

# FLOPS BY CLOCK
set vec_flops {}
set reg_flops {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} continue
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    lassign [$inst getLocation] x y
    switch $clock {
        vec_clk {lappend vec_flops [list $inst $x $y]}
        reg_clk {lappend reg_flops [list $inst $x $y]}
        default {error "[$inst getName] is clocked from '$clock'"}
    }
}

# CHAIN ORDER
# The scan ports sit on the east edge, so each chain runs west through the upper half of its band and back
# east through the lower half.
proc serpentine {flops} {
    set flops [lsort -integer -index 2 -decreasing $flops]
    set half [expr {[llength $flops] / 2}]
    set upper [lsort -integer -index 1 -decreasing [lrange $flops 0 [expr {$half - 1}]]]
    set lower [lsort -integer -index 1 [lrange $flops $half end]]
    return [lmap flop [concat $upper $lower] {lindex $flop 0}]
}

set vec_chains [expr {$::env(SCAN_CHAINS) - 1}]
set vec_flops [lsort -integer -index 2 -decreasing $vec_flops]
set chains {}
for {set band 0} {$band < $vec_chains} {incr band} {
    set first [expr {$band * [llength $vec_flops] / $vec_chains}]
    set last [expr {($band + 1) * [llength $vec_flops] / $vec_chains - 1}]
    lappend chains [serpentine [lrange $vec_flops $first $last]]
}
set chains [linsert $chains $::env(SCAN_REG_CHAIN) [serpentine $reg_flops]]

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

set data_ports {fill_data* strobe_data* reg_addr* reg_wdata* reg_we}

proc loads_unknown_data {flop} {
    set block [ord::get_db_block]
    set pending [list [sta::db_to_sta_pin [$flop findITerm D]]]
    for {set stage 0} {$stage < 2 && [llength $pending] > 0} {incr stage} {
        set next {}
        foreach start [get_fanin -to $pending -startpoints_only] {
            if {[get_property $start is_port]} {
                foreach pattern $::data_ports {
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

# STITCHING
set report [open $::env(FLOW_BUILD)/reports/scan_chains.rpt w]
set index 0
foreach chain $ordered {
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach flop $chain {
        [$flop findITerm SCD] connect $previous
        set previous [[$flop findITerm Q] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_q_[$flop getName]"]
            [$flop findITerm Q] connect $previous
        }
    }

    # The RTL drives every scan output from a constant, through a port buffer where synthesis added one.
    set output [[$block findBTerm "scan_out\[$index\]"] getNet]
    set driver [$output getFirstOutput]
    if {$driver ne "NULL" && ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$driver getInst]
        set driver NULL
    }
    if {$driver eq "NULL"} {
        set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] "scan_out_buffer_$index"]
        [$buffer findITerm X] connect $output
        $buffer setLocation {*}[[lindex $chain end] getLocation]
        $buffer setPlacementStatus PLACED
        set driver [$buffer findITerm X]
    }
    [[$driver getInst] findITerm A] connect $previous

    set clock [clock_port [[[lindex $chain 0] findITerm CLK] getNet]]
    puts $report "chain $index clock $clock length [llength $chain] first [[lindex $chain 0] getName] last [[lindex $chain end] getName]"
    incr index
}
close $report

# Constant cells that fed only the scan outputs go with them.
foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
            odb::dbInst_destroy $inst
            break
        }
    }
}

global_connect
check_supply_pins

# CONSTRAINT CHECK
check_setup -verbose > $::env(FLOW_BUILD)/reports/check_setup.rpt
save_stage 8_scan_stitch
write_verilog $::env(FLOW_BUILD)/8_scan_stitch.v
