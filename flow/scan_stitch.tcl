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

# A chain that ends on a synchronizer's first stage would shift a metastable value out, so such a flop
# trades places with the one before it.
set ordered {}
foreach chain $chains {
    set end [expr {[llength $chain] - 1}]
    while {$end > 0 && [string match $::env(SYNC_FIRST_STAGE) [[lindex $chain $end] getName]]} {
        set chain [lreplace $chain $end-1 $end [lindex $chain $end] [lindex $chain $end-1]]
        incr end -1
    }
    lappend ordered $chain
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
