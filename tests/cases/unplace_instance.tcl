read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# One standard cell is taken out of the placement, as a stage that stopped before legalization would leave it.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
        $inst setPlacementStatus NONE
        puts "unplaced [$inst getName]"
        break
    }
}
file mkdir [file dirname $::env(CASE_DB)]
write_db $::env(CASE_DB)
