source [file join [file dirname [info script]] common.tcl]
load_stage 9_detail_place
set block [ord::get_db_block]
set db [ord::get_db]

# GROUP MIXES
# A full group serves a next-state term, a reset value or a flag bit on its own, and one bit of a new register.
# The register and gating groups stand where a new register of the map and its compare gating would land. Each
# mix has a whole number of eight tied inputs, the fanout of a tie cell, and a NOR2 with one input left tied
# serves as a second inverter.
set ::mixes {
    full     {sg13g2_sdfrbpq_1 1 sg13g2_mux2_1 1 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_inv_1 1
              sg13g2_a21oi_1 1 sg13g2_o21ai_1 1 sg13g2_xor2_1 1 sg13g2_buf_2 1}
    register {sg13g2_sdfrbpq_1 4 sg13g2_mux2_1 4 sg13g2_a21oi_1 4 sg13g2_inv_1 4 sg13g2_nand2_1 2 sg13g2_nor2_1 2}
    gating   {sg13g2_nor2b_1 8 sg13g2_inv_1 8}
}
set ::kinds {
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

# FREE ROOM
# The design's cells stay where the detailed placement put them, so a group needs free sites near its place.
# Each site moves, within SPARE_SHIFT um, to the window of 42 x 30 um, room for a group at the average free
# share of the rows, that holds the least cell, SRAM and blockage area.
set ::bin [dbu 6]
set core [$block getCoreArea]
set ::bins_x [expr {[$core dx] / $::bin + 1}]
set ::bins_y [expr {[$core dy] / $::bin + 1}]
proc occupy {x0 y0 x1 y1} {
    set core [[ord::get_db_block] getCoreArea]
    set x0 [expr {max($x0, [$core xMin])}]
    set y0 [expr {max($y0, [$core yMin])}]
    set x1 [expr {min($x1, [$core xMax])}]
    set y1 [expr {min($y1, [$core yMax])}]
    for {set i [expr {($x0 - [$core xMin]) / $::bin}]} {$i * $::bin + [$core xMin] < $x1} {incr i} {
        set bx0 [expr {$i * $::bin + [$core xMin]}]
        set dx [expr {min($x1, $bx0 + $::bin) - max($x0, $bx0)}]
        for {set j [expr {($y0 - [$core yMin]) / $::bin}]} {$j * $::bin + [$core yMin] < $y1} {incr j} {
            set by0 [expr {$j * $::bin + [$core yMin]}]
            set dy [expr {min($y1, $by0 + $::bin) - max($y0, $by0)}]
            if {$dx > 0 && $dy > 0} {
                set key $i,$j
                set ::occupied($key) [expr {([info exists ::occupied($key)] ? $::occupied($key) : 0) + double($dx) * $dy}]
            }
        }
    }
}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc window_load {x y} {
    set core [[ord::get_db_block] getCoreArea]
    set i0 [expr {($x - [$core xMin]) / $::bin}]
    set j0 [expr {($y - [$core yMin]) / $::bin}]
    set load 0.0
    for {set i [expr {$i0 - 3}]} {$i <= $i0 + 3} {incr i} {
        for {set j [expr {$j0 - 2}]} {$j <= $j0 + 2} {incr j} {
            if {$i < 0 || $j < 0 || $i >= $::bins_x || $j >= $::bins_y} {
                set load [expr {$load + double($::bin) * $::bin}]
            } elseif {[info exists ::occupied($i,$j)]} {
                set load [expr {$load + $::occupied($i,$j)}]
            }
        }
    }
    return $load
}

# A site moves only where every register that no other site reaches stays within the placement aim.
proc free_site {site {sites {}} {registers {}} {shift_um ""}} {
    lassign $site owner x y
    set shift [dbu [expr {$shift_um eq "" ? $::env(SPARE_SHIFT) : $shift_um}]]
    set own {}
    foreach register $registers {
        if {[distance $register $site] > $::aim} continue
        set covered 0
        foreach other $sites {
            if {$other ne $site && [distance $register $other] <= $::aim} {
                set covered 1
                break
            }
        }
        if {!$covered} {
            lappend own $register
        }
    }
    set best [list [window_load $x $y] 0 $x $y]
    for {set dx [expr {-$shift}]} {$dx <= $shift} {incr dx $::bin} {
        for {set dy [expr {-$shift}]} {$dy <= $shift} {incr dy $::bin} {
            set place [list {} [expr {$x + $dx}] [expr {$y + $dy}]]
            set kept 1
            foreach register $own {
                if {[distance $register $place] > $::aim} {
                    set kept 0
                    break
                }
            }
            if {!$kept} continue
            set load [window_load [lindex $place 1] [lindex $place 2]]
            set moved [expr {abs($dx) + abs($dy)}]
            if {$load < [lindex $best 0] - 1e-6 || (abs($load - [lindex $best 0]) < 1e-6 && $moved < [lindex $best 1])} {
                set best [list $load $moved [lindex $place 1] [lindex $place 2]]
            }
        }
    }
    return [list $owner [lindex $best 2] [lindex $best 3]]
}

# FULL GROUP SITES
# Lattice points on a diagonal grid, whose Manhattan circles of the lattice reach tile the core. Each point that
# has registers within reach takes a group at the register nearest to it. A register that is still farther than
# the placement aim from every group then gets a group of its own, which leaves room for legalization below
# the target of SPARE_REACH.
set reach [dbu $::env(SPARE_LATTICE)]
set ::aim [dbu [expr {$::env(SPARE_REACH) - $::env(SPARE_SPREAD)}]]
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
for {set index 0} {$index < [llength $sites]} {incr index} {
    lset sites $index [free_site [lindex $sites $index] $sites $registers]
}
set lattice_sites [llength $sites]
foreach register [lsort -integer -index 2 [lsort -integer -index 1 $registers]] {
    if {[distance $register [nearest $register $sites]] > $::aim} {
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
# A group at an anchor holds no reach, so it looks for room three shifts around its registers. At one shift the
# flags group of release 2.0 found only the crowded channel between T0 and T3 and spread over 101 um.
foreach {name mix pattern} $anchors {
    set members [lmap register $registers {expr {[string match $pattern [[lindex $register 0] getName]] ? $register : [continue]}}]
    if {[llength $members] == 0} {
        error "spare anchor $name: no register matches $pattern"
    }
    set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / [llength $members]}]
    set site [free_site [nearest [list {} $x $y] $members] {} {} [expr {3 * $::env(SPARE_SHIFT)}]]
    lappend groups [list $name $mix [lindex $site 1] [lindex $site 2]]
}

# CELLS
# The cells of a group are laid in rows of about 24 um around the site. Every input but a register's clock and
# reset is tied low, through tie cells of the group's own, TIE_FANOUT pins each, since groups lie too far apart
# to share one. The spare gates and the tie nets are kept from the repairs at once. The spare registers stay free
# until the clock and reset tree stages have moved their pins onto the new leaves.
set ::clock_net [[$block findBTerm vec_clk] getNet]

# The engine reset reaches the registers through the buffers of the placement repair, which the control tree
# stage takes out and builds again. Until then a spare register's reset pin hangs on the nearest net of that
# tree, so that the root net does not take every spare load at once.
set ::reset_nets {}
set pending [list [[[$block findInst u_vec_reset_sync.u_bypass] findITerm X] getNet]]
while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    lassign [[$net getFirstOutput] getAvgXY] - x y
    lappend ::reset_nets [list $net $x $y]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || ![regexp {^sg13g2_buf_} [[[$iterm getInst] getMaster] getName]]} continue
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }
}

set ::spares {}
set ::ties 0
proc add_group {name mix site_x site_y} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set core [$block getCoreArea]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set row_width [dbu 24]
    set cells {}
    foreach {master count} [dict get $::mixes $mix] {
        for {set n 0} {$n < $count} {incr n} {
            lappend cells $master
        }
    }
    set widths [lmap master $cells {[$db findMaster $master] getWidth}]
    set rows [expr {int(ceil([tcl::mathop::+ {*}$widths] / double($row_width)))}]
    set x [expr {$site_x - $row_width / 2}]
    set y [expr {$site_y - ($rows * $row_height) / 2}]
    set counters {}
    set tied {}
    set group_cells {}
    foreach master $cells width $widths {
        set kind [dict get $::kinds $master]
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
                CLK     {$iterm connect $::clock_net}
                RESET_B {$iterm connect [lindex [nearest [list {} $x $y] $::reset_nets] 0]}
                default {lappend tied $iterm}
            }
        }
        lappend group_cells $inst
        lappend ::spares $inst
    }
    for {set first 0; set run 0} {$first < [llength $tied]} {incr first $::env(TIE_FANOUT); incr run} {
        set pins [lrange $tied $first [expr {$first + $::env(TIE_FANOUT) - 1}]]
        set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] tie_spare_${name}_$run]
        set net [odb::dbNet_create $block tie_spare_${name}_${run}_net]
        [$tie findITerm L_LO] connect $net
        foreach pin $pins {
            $pin connect $net
        }
        set points [lmap pin $pins {lrange [[$pin getInst] getLocation] 0 1}]
        $tie setLocation [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
            [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
        $tie setPlacementStatus PLACED
        $net setDoNotTouch 1
        incr ::ties
    }
    foreach inst $group_cells {
        if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} {
            $inst setDoNotTouch 1
        }
    }
}

# LEGALIZATION
# Only the cells added since the last legalization move. The design's cells keep the places of the detailed
# placement, and with them its timing, and placed spares stay where they are.
proc legalize {movable} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $movable $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

proc new_cells {before} {
    return [lmap inst [[ord::get_db_block] getInsts] {expr {[dict exists $before $inst] ? [continue] : $inst}}]
}

proc cell_set {} {
    set known {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set known $inst 1
    }
    return $known
}

set before [cell_set]
foreach group $groups {
    add_group {*}$group
}
legalize [new_cells $before]

# REACH AFTER LEGALIZATION
# A group that legalization spread can leave a register farther than the aim from every cell of a full group.
# Such a register gets a full group of its own, and only the new cells are legalized again. The distance is
# taken to the farthest corner of each group's cells, as the spare report takes it.
proc full_group_boxes {} {
    set boxes {}
    foreach inst $::spares {
        if {![regexp {^spare_(g\d+|sequencer)_} [$inst getName] - group]} continue
        set box [$inst getBBox]
        if {![dict exists $boxes $group]} {
            dict set boxes $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } else {
            lassign [dict get $boxes $group] x0 y0 x1 y1
            dict set boxes $group [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
        }
    }
    return [dict values $boxes]
}

proc reach_of {x y boxes} {
    set best {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set d [expr {max(abs($x - $x0), abs($x - $x1)) + max(abs($y - $y0), abs($y - $y1))}]
        if {$best eq "" || $d < $best} {
            set best $d
        }
    }
    return $best
}

set repair_aim [dbu [expr {$::env(SPARE_REACH) - $::env(SPARE_DRIFT)}]]
set added 0
for {set round 0} {$round < 3} {incr round} {
    set boxes [full_group_boxes]
    set far {}
    foreach register [lsort -integer -index 2 [lsort -integer -index 1 $registers]] {
        lassign $register inst x y
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[reach_of $x $y $boxes] > $repair_aim} {
            lappend far [list $inst $x $y]
        }
    }
    puts "round $round: [llength $far] registers beyond [microns $repair_aim] um of a full group"
    if {[llength $far] == 0} break
    set before [cell_set]
    set placed {}
    foreach register $far {
        if {[llength $placed] > 0 && [distance $register [nearest $register $placed]] <= $::aim} continue
        set site [free_site $register]
        add_group g$index full [lindex $site 1] [lindex $site 2]
        lappend placed $site
        incr index
        incr added
    }
    legalize [new_cells $before]
}
if {[llength $far] > 0} {
    error "[llength $far] registers still lie beyond [microns $repair_aim] um of a full group"
}

set spare_area 0
foreach inst $::spares {
    set spare_area [expr {$spare_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
}
puts [format "spare cells: %d in %d groups, %d of them added after legalization, %.0f um2, with %d tie cells" \
    [llength $::spares] [expr {[llength $groups] + $added}] $added \
    [expr {$spare_area / double([$block getDbUnitsPerMicron]) ** 2}] $::ties]

# The legalization of every later stage moved spare cells by up to 11 um and so stretched their groups, and six
# registers of the first full layout of release 2.0 ended up to 158 um from a full group. The spares and their
# own tie cells keep their places from here on.
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || [string match tie_spare_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}

check_placement -verbose
global_connect
check_supply_pins

save_stage 9_1_spare_cells
write_verilog $::env(FLOW_BUILD)/9_1_spare_cells.v
