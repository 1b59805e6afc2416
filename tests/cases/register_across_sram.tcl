source flow/common.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# A gate copy of the compare rows goes above the replay SRAM and one of its registers below it, as a repair
# that moves cells along late paths could leave them.
set replay [[$block findInst u_replay.u_sram.u_macro] getBBox]
set middle [expr {([$replay xMin] + [$replay xMax]) / 2}]
set gap [dbu 20]
foreach gate [$block getInsts] {
    if {![string match clock_gate_copy_u_compare_* [$gate getName]]} continue
    $gate setLocation $middle [expr {[$replay yMax] + $gap}]
    foreach iterm [[[[$block findInst clock_gate_buffer_[$gate getName]] findITerm X] getNet] getITerms] {
        set register [$iterm getInst]
        if {[$iterm isOutputSignal] || ![[$register getMaster] isSequential]} continue
        $register setLocation $middle [expr {[$replay yMin] - $gap}]
        puts "moved [$gate getName] above and [$register getName] below the replay SRAM"
        break
    }
    break
}

set across [clock_gates_across_srams]
if {[llength $across] > 0} {
    puts "FAIL clock_gates: [llength $across] clock gates drive pins across an SRAM, first [lindex $across 0]"
    exit 1
}
puts "PASS clock_gates"
