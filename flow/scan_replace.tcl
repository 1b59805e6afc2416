source [file join [file dirname [info script]] common.tcl]
load_stage 4_pins
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLOP SWAP
# The scan twin has two more pins than the flop, which rules out swapping the master in place, so each flop is
# rebuilt under its own name with the same connections and the shift enable on SCE. SCD stays open until the
# chains are stitched.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regsub {^sg13g2_dfrbp} $name sg13g2_sdfrbp twin]} continue

    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block [$db findMaster $twin] $inst_name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    incr swapped
}

set remaining 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_dfrbp* [[$inst getMaster] getName]]} {
        incr remaining
    }
}
if {$remaining > 0 || $swapped == 0} {
    error "scan swap left $remaining plain flops after swapping $swapped"
}
puts "scan flops: $swapped"

save_stage 5_scan
