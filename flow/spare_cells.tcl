source [file join [file dirname [info script]] common.tcl]
load_stage 8_scan_stitch
set block [ord::get_db_block]
set db [ord::get_db]

# GROUP MIXES
# A full group serves a next-state term, a reset value or a flag bit on its own, and one bit of a new register.
# The register and gating groups stand where a new register of the map and its compare gating would land. Each
# mix has a whole number of eight tied inputs, the fanout of a tie cell, and a NOR2 with one input left tied
# serves as a second inverter.
set mixes {
    full     {sg13g2_sdfrbpq_1 1 sg13g2_mux2_1 1 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_inv_1 1
              sg13g2_a21oi_1 1 sg13g2_o21ai_1 1 sg13g2_xor2_1 1 sg13g2_buf_2 1}
    register {sg13g2_sdfrbpq_1 4 sg13g2_mux2_1 4 sg13g2_a21oi_1 4 sg13g2_inv_1 4 sg13g2_nand2_1 2 sg13g2_nor2_1 2}
    gating   {sg13g2_nor2b_1 8 sg13g2_inv_1 8}
}
set kinds {
    sg13g2_sdfrbpq_1 flop  sg13g2_mux2_1 mux  sg13g2_nand2_1 nand  sg13g2_nor2_1 nor  sg13g2_inv_1 inv
    sg13g2_a21oi_1 aoi  sg13g2_o21ai_1 oai  sg13g2_xor2_1 xor  sg13g2_buf_2 buf  sg13g2_nor2b_1 norb
}

# Groups at the registers that the planned changes touch, each at the listed register nearest their middle.
set anchors {
    readback   register u_regs.bus_read_data*
    flags      register u_regs.flags*
    compare    gating   u_compare.result_mask*
    sequencer  full     u_sequencer.running*
}

# REGISTERS
set registers {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    lappend registers [list $inst $x $y]
}

proc distance {a b} {
    return [expr {abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}]
}

proc nearest {point candidates} {
    set best {}
    set best_distance {}
    foreach candidate $candidates {
        set d [distance $point $candidate]
        if {$best eq "" || $d < $best_distance} {
            set best $candidate
            set best_distance $d
        }
    }
    return $best
}

# FULL GROUP SITES
# Lattice points on a diagonal grid, whose Manhattan circles of the lattice reach tile the core. Each point that
# has registers within reach takes a group at the register nearest to it. A register that is still farther than
# the placement aim from every group then gets a group of its own, which leaves room for legalization below
# the target of SPARE_REACH.
set reach [dbu $::env(SPARE_LATTICE)]
set aim [dbu [expr {$::env(SPARE_REACH) - $::env(SPARE_SPREAD)}]]
set core [$block getCoreArea]
set sites {}
for {set i [expr {[$core xMin] / $reach - 1}]} {$i * $reach <= [$core xMax] + $reach} {incr i} {
    for {set j [expr {[$core yMin] / $reach - 1}]} {$j * $reach <= [$core yMax] + $reach} {incr j} {
        if {($i + $j) % 2 != 0} continue
        set point [list {} [expr {$i * $reach}] [expr {$j * $reach}]]
        set near [lmap register $registers {expr {[distance $point $register] <= $reach ? $register : [continue]}}]
        if {[llength $near] > 0} {
            lappend sites [nearest $point $near]
        }
    }
}
set lattice_sites [llength $sites]
foreach register [lsort -integer -index 2 [lsort -integer -index 1 $registers]] {
    if {[distance $register [nearest $register $sites]] > $aim} {
        lappend sites $register
    }
}
puts "full groups: $lattice_sites on the lattice, [expr {[llength $sites] - $lattice_sites}] added for far registers"

set groups {}
set index 0
foreach site $sites {
    lappend groups [list g$index full [lindex $site 1] [lindex $site 2]]
    incr index
}
foreach {name mix pattern} $anchors {
    set members [lmap register $registers {expr {[string match $pattern [[lindex $register 0] getName]] ? $register : [continue]}}]
    if {[llength $members] == 0} {
        error "spare anchor $name: no register matches $pattern"
    }
    set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / [llength $members]}]
    set site [nearest [list {} $x $y] $members]
    lappend groups [list $name $mix [lindex $site 1] [lindex $site 2]]
}

# CELLS
# The cells of a group are laid in rows of about 24 um around the site, so that legalization only shifts them.
# Every input but a register's clock and reset is tied low. The tie cell here is temporary: the tie cell step of
# the placement shares tie cells between these pins and the design's own.
set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] spare_tie_low]
set tie_net [odb::dbNet_create $block spare_tie_low_net]
[$tie findITerm L_LO] connect $tie_net
$tie setLocation [$core xMin] [$core yMin]
$tie setPlacementStatus PLACED

set clock_net [[$block findBTerm vec_clk] getNet]
set reset_net [[[$block findInst u_vec_reset_sync.u_bypass] findITerm X] getNet]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set row_width [dbu 24]

set spare_count 0
set spare_area 0
foreach group $groups {
    lassign $group name mix site_x site_y
    set cells {}
    foreach {master count} [dict get $mixes $mix] {
        for {set n 0} {$n < $count} {incr n} {
            lappend cells $master
        }
    }
    set widths [lmap master $cells {[$db findMaster $master] getWidth}]
    set rows [expr {int(ceil([tcl::mathop::+ {*}$widths] / double($row_width)))}]
    set x [expr {$site_x - $row_width / 2}]
    set y [expr {$site_y - ($rows * $row_height) / 2}]
    set counters {}
    foreach master $cells width $widths {
        set kind [dict get $kinds $master]
        dict incr counters $kind
        set inst [odb::dbInst_create $block [$db findMaster $master] spare_${name}_${kind}_[expr {[dict get $counters $kind] - 1}]]
        if {$x + $width > $site_x + $row_width / 2} {
            set x [expr {$site_x - $row_width / 2}]
            incr y $row_height
        }
        $inst setLocation [expr {max([$core xMin], min($x, [$core xMax] - $width))}] \
            [expr {max([$core yMin], min($y, [$core yMax] - $row_height))}]
        $inst setPlacementStatus PLACED
        incr x $width
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] || [$iterm getSigType] in {POWER GROUND}} continue
            switch [[$iterm getMTerm] getName] {
                CLK     {$iterm connect $clock_net}
                RESET_B {$iterm connect $reset_net}
                default {$iterm connect $tie_net}
            }
        }
        incr spare_count
        set spare_area [expr {$spare_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
    }
}
puts [format "spare cells: %d in %d groups, %.0f um2" $spare_count [llength $groups] \
    [expr {$spare_area / double([$block getDbUnitsPerMicron]) ** 2}]]

global_connect
check_supply_pins
save_stage 8_1_spare_cells
write_verilog $::env(FLOW_BUILD)/8_1_spare_cells.v
