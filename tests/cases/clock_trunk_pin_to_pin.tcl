read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set layer [$tech findLayer $::env(CASE_LAYER)]
set unit [$block getDbUnitsPerMicron]
set reach [expr {round($::env(PIN_REACH) * $unit)}]

proc center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $box]
}

# A clock net above the leaves loads only tree buffers, inverters and clock gates. The control trees share the
# trunk rule but are no clock nets, and the check does not look at them.
proc above_leaves {net} {
    if {[$net getSigType] ne "CLOCK"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {![regexp {^sg13g2_(buf_|inv_|slgcp_|lgcp_)} [[[$iterm getInst] getMaster] getName]]} {
            return 0
        }
    }
    return 1
}

# FARTHEST PINS IN ONE ROW
set best {}
set distance 0
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$rule getName] ne "clock_trunk" || [$net getWire] eq "NULL"} continue
    if {![above_leaves $net]} continue
    set iterms [$net getITerms]
    foreach first $iterms {
        lassign [center $first] x y
        foreach second $iterms {
            lassign [center $second] x_end - box
            set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
            if {$dy <= $reach && abs($x_end - $x) > $distance} {
                set distance [expr {abs($x_end - $x)}]
                set best [list $net $x $y $x_end]
            }
        }
    }
}
if {$distance <= 4 * $reach} {
    error "no two pins of a trunk net lie in one row farther apart than [expr {4 * $::env(PIN_REACH)}] um"
}

# FAULT
# The piece goes on the net's own wire at the layer's default width, as a detour of the router would.
lassign $best net x y x_end
set piece [odb::dbNet_create $block clock_fault_piece]
set wire [odb::dbWire_create $piece]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $layer ROUTED
$encoder addPoint $x $y
$encoder addPoint $x_end $y
$encoder end
[$net getWire] append $wire
odb::dbNet_destroy $piece
puts [format "%s: %.2f um on %s from (%.2f, %.2f) um" [$net getName] [expr {double($distance) / $unit}] \
    [$layer getName] [expr {double($x) / $unit}] [expr {double($y) / $unit}]]
file mkdir [file dirname $::env(CASE_DB)]
write_db $::env(CASE_DB)
