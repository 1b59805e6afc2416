source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan.tcl]
load_stage 7_global_place
set block [ord::get_db_block]
set db [ord::get_db]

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

# LAST FLOP AND STITCHING
set ordered [end_chains $chains]
stitch_chains $ordered $::env(FLOW_BUILD)/reports/scan_chains.rpt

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
