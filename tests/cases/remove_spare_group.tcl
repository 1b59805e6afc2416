read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# The full group nearest the middle of the compare rows is taken out, as a script that lost a lattice point would
# leave it. Its neighbours lie two lattice steps away.
set core [$block getCoreArea]
set x [expr {([$core xMin] + [$core xMax]) / 2}]
set y [expr {([$core yMin] + 2 * [$core yMax]) / 3}]
set best {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(g\d+)_flop_0$} [$inst getName] - group]} continue
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $group $distance]
    }
}
set removed 0
foreach inst [$block getInsts] {
    if {[string match "spare_[lindex $best 0]_*" [$inst getName]]} {
        $inst setDoNotTouch 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                [$iterm getNet] setDoNotTouch 0
            }
        }
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "removed $removed cells of spare group [lindex $best 0]"
file mkdir [file dirname $::env(CASE_DB)]
write_db $::env(CASE_DB)
