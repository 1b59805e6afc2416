source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
load_corners $::env(ROUTE_BUILD)/10_clock_tree.odb
file mkdir $::env(ROUTE_BUILD)/reports
set block [ord::get_db_block]
set reports $::env(ROUTE_BUILD)/reports

# The placement repairs build these trees net by net, in strings of up to 24 buffers. Here each tree is taken
# out and built again from the places of its sinks. The reset trees start at their synchronizer's bypass
# multiplexer. The scan trees start at their port, whose net has no port buffer at this stage, and the root
# buffer of the new tree stands next to the port in that role.

# TREES
# Each tree has a depth limit in buffer levels between root and sink, and the two large ones a buffer budget.
set trees {
    vec_reset  u_vec_reset_sync.u_bypass/X                    7 1040
    reg_reset  u_reg_bridge.u_reg_side_reset_sync.u_bypass/X  4 {}
    scan_en    scan_en                                        7 1220
    scan_mode  scan_mode                                      5 {}
}
# The scan mode tree took a fourth pin with release 2.0, the FAIL_MASK write strobe gate in the register block, at
# about 2,300 um of walk from the port on the east edge, which its 600 um repeaters reach in 5 levels.

set fanout_limit 8

# Leaves are planned for 7.5 sinks on average, which leaves the cuts room to find the gaps between groups of
# registers and stays inside the buffer budgets.
set leaf_fill 7.5
set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# The slow Liberty gives a 0.42 ns output transition for buf_1 at 65 fF, and each size up carries twice the
# load for the same transition. A driver is sized to 60 fF per unit of strength, about 0.4 ns, which leaves
# room for the wire under the 0.5 ns aim at the far pins.
set capacity {sg13g2_buf_1 0.06 sg13g2_buf_2 0.12 sg13g2_buf_4 0.24 sg13g2_buf_8 0.48 sg13g2_buf_16 0.96}
set slew_target 0.5

# An edge from a driver to a load longer than this gets repeaters, evenly spaced. Such edges lie above the
# leaves, on the trunk rule and layers below, where the wire has about a quarter of the resistance of the
# average signal wire that the placement estimate takes.
set repeat_length [dbu 1200]

# The scan mode tree runs across the die to its pins within few levels, so its repeaters stand closer.
set repeat_lengths [dict create scan_mode [dbu 600]]

set sram_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend sram_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Signal wire capacitance of the platform's RC settings, in pF per um, for the sizes given before placement.
set wire_capacitance 0.000173

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc tree_cell {inst} {
    return [regexp {^sg13g2_(buf_|inv_|dlygate)} [[$inst getMaster] getName]]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc pin_capacitance {master pin} {
    if {![info exists ::pin_caps($master/$pin)]} {
        set ::pin_caps($master/$pin) [get_property [lindex [get_lib_pins */$master/$pin] 0] capacitance]
    }
    return $::pin_caps($master/$pin)
}

# ROOTS
proc root_net {tree source} {
    set block [ord::get_db_block]
    if {[regexp {^(.+)/([^/]+)$} $source - inst_name pin_name]} {
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
            error "tree $tree: root pin $source not found"
        }
        set iterm [$inst findITerm $pin_name]
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            error "tree $tree: root pin $source is not a connected output"
        }
        return [$iterm getNet]
    }
    set bterm [$block findBTerm $source]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "tree $tree: root port $source not found"
    }
    return [$bterm getNet]
}

proc root_place {source} {
    set block [ord::get_db_block]
    if {[regexp {^(.+)/([^/]+)$} $source - inst_name pin_name]} {
        lassign [[[$block findInst $inst_name] findITerm $pin_name] getAvgXY] - x y
        return [list $x $y]
    }
    set box [[lindex [[$block findBTerm $source] getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# TREE WALK
# Buffers and inverters are followed from the root, with the polarity of each branch. Every other load is a
# sink. Returns the tree cells with their levels and the sinks with level and polarity.
proc walk_tree {tree net} {
    set pending [list [list $net 0 0]]
    set cells {}
    set sinks {}
    set seen [dict create [$net getName] 1]
    while {[llength $pending] > 0} {
        set pending [lassign $pending item]
        lassign $item net level inverted
        if {[llength [$net getBTerms]] > 0 && $level > 0} {
            error "tree $tree: net [$net getName] reaches a port"
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || [$iterm getSigType] in {POWER GROUND}} continue
            set inst [$iterm getInst]
            if {![tree_cell $inst]} {
                lappend sinks [list $iterm $level $inverted]
                continue
            }
            set next [output_net $inst]
            if {$next eq "NULL"} {
                error "tree $tree: [$inst getName] drives no net"
            }
            if {[dict exists $seen [$next getName]]} {
                error "tree $tree: net [$next getName] is reached twice"
            }
            dict set seen [$next getName] 1
            set flip [string match sg13g2_inv_* [[$inst getMaster] getName]]
            lappend cells [list $inst [expr {$level + 1}]]
            lappend pending [list $next [expr {$level + 1}] [expr {$inverted ^ $flip}]]
        }
    }
    if {[llength $sinks] == 0} {
        error "tree $tree: no sink reached"
    }
    return [list $cells $sinks]
}

proc cell_counts {cells} {
    set counts {}
    foreach cell $cells {
        dict incr counts [[[lindex $cell 0] getMaster] getName]
    }
    return [lsort -dictionary -stride 2 $counts]
}

# Levels count the tree cells between root and sink, so a sink on the root net is at level 0.
proc deepest {sinks} {
    set depth 0
    foreach sink $sinks {
        set depth [expr {max($depth, [lindex $sink 1])}]
    }
    return $depth
}

# CLUSTERING
# Items are {kind object x y capacitance}, a sink pin or a new buffer. A set is cut in two along its wider
# spread until every group is one, and each side gets half the groups. The cut lies at the widest gap between
# neighbouring items among the places that leave no group empty or over the fanout limit, so that a group
# does not take registers from both sides of a channel.
#
# A set with items on both sides of an SRAM, within its span, is cut at the SRAM first. A net across an SRAM is
# routed round its end, and in release 1.2 such nets took three to five times their spread in wire and were
# the most exposed to coupling. Each side gets groups in proportion to its items. Sinks may take one group
# more for the cut, and buffers keep their count, so that the levels stay as planned.
proc sram_cut {items count spare} {
    set total [llength $items]
    set best {}
    set balance 0
    foreach box $::sram_boxes {
        lassign $box x_low y_low x_high y_high
        foreach {axis across span_low span_high cut_low cut_high} \
            [list 3 2 $x_low $x_high $y_low $y_high 2 3 $y_low $y_high $x_low $x_high] {
            set before 0
            set after 0
            set lower {}
            set upper {}
            foreach item $items {
                set at [lindex $item $axis]
                set along [lindex $item $across]
                if {$along >= $span_low && $along <= $span_high} {
                    if {$at < $cut_low} {
                        incr before
                    } elseif {$at > $cut_high} {
                        incr after
                    }
                }
                if {2 * $at < $cut_low + $cut_high} {
                    lappend lower $item
                } else {
                    lappend upper $item
                }
            }
            if {$before == 0 || $after == 0} continue
            set lower_least [expr {([llength $lower] + $::fanout_limit - 1) / $::fanout_limit}]
            set upper_least [expr {([llength $upper] + $::fanout_limit - 1) / $::fanout_limit}]
            set groups [expr {max($count, min($count + $spare, $lower_least + $upper_least))}]
            if {$lower_least + $upper_least > $groups} continue
            set lower_groups [expr {round(double($groups) * [llength $lower] / $total)}]
            set lower_groups [expr {min(max($lower_groups, $lower_least, $groups - [llength $upper]), \
                $groups - $upper_least, [llength $lower])}]
            if {min([llength $lower], [llength $upper]) > $balance} {
                set balance [expr {min([llength $lower], [llength $upper])}]
                set best [list $lower $lower_groups $upper [expr {$groups - $lower_groups}]]
            }
        }
    }
    return $best
}

proc split_groups {items count {spare 0}} {
    if {$count <= 1} {
        return [list $items]
    }
    set cut [sram_cut $items $count $spare]
    if {[llength $cut] > 0} {
        lassign $cut lower lower_groups upper upper_groups
        return [concat [split_groups $lower $lower_groups $spare] [split_groups $upper $upper_groups $spare]]
    }
    set xs [lsort -integer [lmap item $items {lindex $item 2}]]
    set ys [lsort -integer [lmap item $items {lindex $item 3}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 2 : 3}]
    set sorted [lsort -integer -index $axis $items]
    set total [llength $items]
    set first [expr {$count / 2}]
    set even [expr {round(double($total) * $first / $count)}]
    set low [expr {max($first, $total - $::fanout_limit * ($count - $first))}]
    set high [expr {min($total - $count + $first, $::fanout_limit * $first)}]
    set size $even
    set widest -1
    for {set index $low} {$index <= $high} {incr index} {
        set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted $index-1 $axis]}]
        if {$gap > $widest || ($gap == $widest && abs($index - $even) < abs($size - $even))} {
            set widest $gap
            set size $index
        }
    }
    return [concat [split_groups [lrange $sorted 0 $size-1] $first $spare] \
        [split_groups [lrange $sorted $size end] [expr {$count - $first}] $spare]]
}

proc weighted_centre {items} {
    set total 0.0
    set x 0.0
    set y 0.0
    foreach item $items {
        lassign $item - - item_x item_y weight
        set total [expr {$total + $weight}]
        set x [expr {$x + $weight * $item_x}]
        set y [expr {$y + $weight * $item_y}]
    }
    return [list [expr {round($x / $total)}] [expr {round($y / $total)}]]
}

# NEW CELLS
proc add_buffer {name x y {master_name sg13g2_buf_1}} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    set core [$block getCoreArea]
    set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect [odb::dbNet_create $block ${name}_net]
        }
    }
    lappend ::new_cells($::tree) $inst
    return $inst
}

proc attach {net item} {
    lassign $item kind object
    if {$kind eq "pin"} {
        $object connect $net
    } else {
        [$object findITerm A] connect $net
    }
}

# Connects a load to a driver's output, with repeaters on the way where the load is far.
proc connect_load {driver item} {
    set net [output_net $driver]
    lassign [centre $driver] from_x from_y
    lassign $item - - to_x to_y
    set distance [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
    set length [expr {[dict exists $::repeat_lengths $::tree] ? [dict get $::repeat_lengths $::tree] : $::repeat_length}]
    set steps [expr {int(ceil(double($distance) / $length)) - 1}]
    set chain {}
    for {set step 1} {$step <= $steps} {incr step} {
        set x [expr {$from_x + ($to_x - $from_x) * $step / ($steps + 1)}]
        set y [expr {$from_y + ($to_y - $from_y) * $step / ($steps + 1)}]
        set repeater [add_buffer control_tree_${::tree}_repeater[incr ::repeaters($::tree)] $x $y]
        [$repeater findITerm A] connect $net
        set net [output_net $repeater]
        set chain [linsert $chain 0 $repeater]
    }
    attach $net $item
    foreach repeater $chain {
        size_from_estimate $repeater
    }
}

proc smallest_size {load} {
    foreach {master limit} $::capacity {
        if {$load <= $limit} {
            return $master
        }
    }
    return [lindex $::sizes end]
}

proc resize {inst master} {
    if {[[$inst getMaster] getName] eq $master} {
        return 0
    }
    $inst swapMaster [[ord::get_db] findMaster $master]
    return 1
}

# Before placement the load is the pins plus the half perimeter of the net, raised for the Steiner tree of
# a net of many pins by 5% for each pin over three.
proc size_from_estimate {inst} {
    set net [output_net $inst]
    set load 0.0
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] - x y
        lappend xs $x
        lappend ys $y
        if {![$iterm isOutputSignal]} {
            set load [expr {$load + [pin_capacitance [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]]}]
        }
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set length [microns [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]]
    set factor [expr {1.0 + 0.05 * max(0, [llength $xs] - 3)}]
    resize $inst [smallest_size [expr {$load + $length * $factor * $::wire_capacitance}]]
}

proc item_of {inst} {
    lassign [centre $inst] x y
    return [list cell $inst $x $y [pin_capacitance [[$inst getMaster] getName] A]]
}

# TREE BUILDING
# Sinks are grouped by place, eight at most, and each group gets a buffer at its load-weighted centre. The
# buffers are grouped again until one is left, in the fewest levels that the fanout limit allows. Above the
# leaves the fanout is evened out over those levels, which keeps the upper nets short where a strict eight
# would leave two or three buffers each driving half the die. The root buffer stands beside the root, so
# that the net of the weak root cell stays short, and drives that last buffer.
proc group_count {items rounds} {
    set count [llength $items]
    set even [expr {int(ceil(pow($count, double($rounds - 1) / $rounds) - 1e-9))}]
    return [expr {max($even, ($count + $::fanout_limit - 1) / $::fanout_limit)}]
}

proc build_tree {name root_net root_xy pins} {
    set items {}
    foreach iterm $pins {
        lassign [$iterm getAvgXY] - x y
        lappend items [list pin $iterm $x $y \
            [pin_capacitance [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]]]
    }
    set rounds [expr {max(1, int(ceil(log([llength $items]) / log($::fanout_limit) - 1e-9)))}]
    if {ceil([llength $items] / $::leaf_fill) > pow($::fanout_limit, $rounds - 1)} {
        incr rounds
    }
    while {1} {
        set count [expr {[lindex $items 0 0] eq "pin" ? int(ceil([llength $items] / $::leaf_fill)) : [group_count $items $rounds]}]
        set groups [split_groups $items $count [expr {[lindex $items 0 0] eq "pin" ? 1 : 0}]]
        incr rounds -1
        set parents {}
        foreach group $groups {
            # The one buffer under the root takes a name of its own, which the coupling list can hold to.
            if {[llength $groups] == 1 && [lindex $items 0 0] ne "pin"} {
                set buffer_name ${name}_top
            } else {
                set buffer_name ${name}_[expr {[lindex $items 0 0] eq "pin" ? "leaf" : "branch"}][incr ::clusters($name)]
            }
            set buffer [add_buffer $buffer_name {*}[weighted_centre $group]]
            foreach item $group {
                connect_load $buffer $item
            }
            size_from_estimate $buffer
            lappend parents [item_of $buffer]
        }
        set items $parents
        if {[llength $items] == 1} break
    }
    set root [add_buffer ${name}_root {*}$root_xy]
    [$root findITerm A] connect $root_net
    connect_load $root [lindex $items 0]
    size_from_estimate $root
    return $root
}

# OLD TREES
# All four trees are taken apart before any is built, so that each is walked on the netlist of the previous
# stage. The sinks keep their places and only change nets.
set plans {}
foreach {tree source depth_limit buffer_limit} $trees {
    set net [root_net $tree $source]
    lassign [walk_tree $tree $net] cells sinks
    set flipped [llength [lsearch -all -index 2 $sinks 1]]
    puts [format "tree %-10s before: %d sinks, %d cells %s, depth %d, %d sinks of inverted polarity" $tree \
        [llength $sinks] [llength $cells] [cell_counts $cells] [deepest $sinks] $flipped]
    dict set plans $tree [list $source $net $sinks [llength $cells] [cell_counts $cells] [deepest $sinks]]
    foreach sink $sinks {
        [lindex $sink 0] disconnect
    }
    foreach cell $cells {
        set inst [lindex $cell 0]
        set output [output_net $inst]
        odb::dbInst_destroy $inst
        if {$output ne "NULL" && [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
            odb::dbNet_destroy $output
        }
    }
}

# NEW TREES
# Sinks that took the inverted signal, of which these trees have none today, get a tree of their own under
# one inverter beside the root.
foreach {tree source depth_limit buffer_limit} $trees {
    lassign [dict get $plans $tree] source net sinks
    set ::tree $tree
    set ::new_cells($tree) {}
    set ::repeaters($tree) 0
    set root_xy [root_place $source]
    set true_pins [lmap sink $sinks {expr {[lindex $sink 2] ? [continue] : [lindex $sink 0]}}]
    set inverted_pins [lmap sink $sinks {expr {[lindex $sink 2] ? [lindex $sink 0] : [continue]}}]
    if {[llength $true_pins] > 0} {
        build_tree control_tree_$tree $net $root_xy $true_pins
    }
    if {[llength $inverted_pins] > 0} {
        set inverter [add_buffer control_tree_${tree}_invert {*}$root_xy sg13g2_inv_4]
        [$inverter findITerm A] connect $net
        build_tree control_tree_${tree}_inverted [output_net $inverter] $root_xy $inverted_pins
    }
}
detailed_placement

# SIZING
# Each buffer is sized from its net's estimated capacitance, pins and wire together. A driver's load changes
# with the sizes of the buffers it drives, so the pass runs until no size changes. After the first pass a
# buffer only grows, because a swap moves its pins and a load near a step would otherwise flip back and forth.
proc new_buffers {} {
    set buffers {}
    foreach tree [array names ::new_cells] {
        foreach inst $::new_cells($tree) {
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                lappend buffers $inst
            }
        }
    }
    return $buffers
}

# The scan nets are constant in the functional mode, so their transitions are timed with the case lifted.
unset_case_analysis [get_ports {scan_en scan_mode}]
set resized 1
for {set pass 0} {$resized > 0 && $pass < 4} {incr pass} {
    estimate_parasitics -placement
    set resized 0
    foreach inst [new_buffers] {
        set load [get_property [sta::db_to_sta_net [output_net $inst]] capacitance]
        set master [smallest_size $load]
        if {$pass == 0 || [lsearch $sizes $master] > [lsearch $sizes [[$inst getMaster] getName]]} {
            incr resized [resize $inst $master]
        }
    }
    puts "control tree buffers resized in pass $pass: $resized"
}
detailed_placement

# HOLDING
# A quiet net is pulled by the edges on its neighbours through the capacitance of its wire, and only its driver
# pulls it back. On the trees ahead of set and reset pins, a driver whose wire outweighs its pins is sized to
# hold that wire, at most 10 fF of estimated wire per unit of strength. Sized for transition alone, at 60 fF a
# unit, the upper nets of release 1.2 were estimated by the router to move by up to 0.76 of the supply.
set held_trees {vec_reset reg_reset scan_mode}
set hold_capacity {sg13g2_buf_1 0.01 sg13g2_buf_2 0.02 sg13g2_buf_4 0.04 sg13g2_buf_8 0.08 sg13g2_buf_16 0.16}

set held 1
for {set pass 0} {$held > 0 && $pass < 3} {incr pass} {
    estimate_parasitics -placement
    set held 0
    foreach tree $held_trees {
        foreach inst $::new_cells($tree) {
            set net [sta::db_to_sta_net [output_net $inst]]
            set wire [get_property $net wire_capacitance]
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || $wire <= [get_property $net pin_capacitance]} continue
            set master [lindex $sizes end]
            foreach {size limit} $hold_capacity {
                if {$wire <= $limit} {
                    set master $size
                    break
                }
            }
            if {[lsearch $sizes $master] > [lsearch $sizes [[$inst getMaster] getName]]} {
                incr held [resize $inst $master]
            }
        }
    }
    puts "control tree buffers raised to hold their wire in pass $pass: $held"
}

# SLEW CHECK
# A driver whose far pins still see more than the aim after sizing goes one size up.
proc worst_load_slew {net} {
    set worst 0.0
    foreach pin [get_pins -of_objects [sta::db_to_sta_net $net] -filter "direction == input"] {
        set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    return $worst
}

set raised 1
for {set pass 0} {$raised > 0 && $pass < 3} {incr pass} {
    estimate_parasitics -placement
    set raised 0
    foreach inst [new_buffers] {
        set master [[$inst getMaster] getName]
        if {$master ne [lindex $sizes end] && [worst_load_slew [output_net $inst]] > $slew_target} {
            incr raised [resize $inst [lindex $sizes [expr {[lsearch $sizes $master] + 1}]]]
        }
    }
    puts "control tree buffers raised for slew in pass $pass: $raised"
}
detailed_placement
global_connect
check_supply_pins

# UPPER NETS
# The nets above the leaves run for hundreds of microns between buffers, and with their loads at the far end
# of that wire, coupling from switching neighbours could flip them ahead of the reset pins. They take the
# clock trunk rule, twice the width and spacing, which the route hook also holds to the trunk layers.
set ruled 0
foreach tree [array names ::new_cells] {
    foreach inst $::new_cells($tree) {
        set net [output_net $inst]
        set above_leaves 1
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal] && ![tree_cell [$iterm getInst]]} {
                set above_leaves 0
            }
        }
        if {$above_leaves} {
            assign_ndr -ndr $::clock_trunk_rule -net [$net getName]
            incr ruled
        }
    }
}
puts "control tree nets on the trunk rule: $ruled"

# LIMITS AND KEEPING
# The nets and cells of the new trees are kept from the later repairs, which would otherwise buffer them net
# by net again.
set tree_nets {}
set kept_cells {}
foreach tree [array names ::new_cells] {
    foreach inst $::new_cells($tree) {
        lappend tree_nets [sta::db_to_sta_net [output_net $inst]]
        lappend kept_cells [sta::db_to_sta_inst $inst]
    }
}
foreach {tree source depth_limit buffer_limit} $trees {
    lappend tree_nets [sta::db_to_sta_net [root_net $tree $source]]
}

estimate_parasitics -placement
set report [open $reports/control_trees.rpt w]
foreach {tree source depth_limit buffer_limit} $trees {
    lassign [dict get $plans $tree] source net - old_count old_cells old_depth
    lassign [walk_tree $tree [root_net $tree $source]] cells sinks
    set depth [deepest $sinks]

    # Walk from root to each sink through the cell centres, in x plus y, against the straight distance.
    lassign [root_place $source] root_x root_y
    set walked($tree) [dict create [$net getName] 0]
    set longest {0 0 {}}
    set pending [list $net]
    while {[llength $pending] > 0} {
        set pending [lassign $pending current]
        set base [dict get $walked($tree) [$current getName]]
        set driver [$current getFirstOutput]
        lassign [expr {$driver eq "NULL" ? [list $root_x $root_y] : [centre [$driver getInst]]}] from_x from_y
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal] || [$iterm getSigType] in {POWER GROUND}} continue
            lassign [centre [$iterm getInst]] x y
            set walk [expr {$base + abs($x - $from_x) + abs($y - $from_y)}]
            if {[tree_cell [$iterm getInst]]} {
                set next [output_net [$iterm getInst]]
                dict set walked($tree) [$next getName] $walk
                lappend pending $next
            } elseif {$walk > [lindex $longest 0]} {
                set longest [list $walk [expr {abs($x - $root_x) + abs($y - $root_y)}] \
                    "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            }
        }
    }
    set slew 0.0
    foreach cell $cells {
        set slew [expr {max($slew, [worst_load_slew [output_net [lindex $cell 0]]])}]
    }
    set line [format "tree %-10s after: %d sinks, %d cells %s, depth %d (limit %d), worst load slew %.3f ns, longest walk %.0f um to %s at %.0f um from the root" \
        $tree [llength $sinks] [llength $cells] [cell_counts $cells] $depth $depth_limit $slew \
        [microns [lindex $longest 0]] [lindex $longest 2] [microns [lindex $longest 1]]]
    puts $line
    puts $report $line
    if {$depth > $depth_limit} {
        error "tree $tree ends $depth levels deep, over its limit of $depth_limit"
    }
    if {$buffer_limit ne "" && [llength $cells] > $buffer_limit} {
        error "tree $tree has [llength $cells] cells, over its budget of $buffer_limit"
    }
}

# Transition, load and fanout of every tree net, at both corners.
set violations 0
set limits [open $reports/control_trees_limits.rpt w]
foreach net $tree_nets {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -max_fanout -violators -net $net
    set text [sta::redirect_string_end]
    if {[string trim $text] ne ""} {
        puts $limits $text
        incr violations [regexp -all -line {VIOLATED} $text]
    }
}
close $limits
puts "control tree nets checked for limits: [llength $tree_nets], violations $violations"
puts $report "limit violations on [llength $tree_nets] tree nets: $violations"
set_case_analysis 0 [get_ports {scan_en scan_mode}]

set_dont_touch $tree_nets
set_dont_touch $kept_cells

# RESET TIMING
# Recovery and removal at the reset pins of both reset trees, at slow and fast.
set reset_pins {}
foreach tree {vec_reset reg_reset} {
    lassign [walk_tree $tree [root_net $tree [lindex [dict get $plans $tree] 0]]] - sinks
    lappend reset_pins {*}[lmap sink $sinks {sta::db_to_sta_pin [lindex $sink 0]}]
}
foreach {corner delay check} {slow max recovery fast max recovery slow min removal fast min removal} {
    set paths [find_timing_paths -to $reset_pins -scenes $corner -path_delay $delay -group_path_count 1 -sort_by_slack]
    set slack [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
    puts "reset $check $corner worst slack $slack"
    puts $report "reset $check $corner worst slack $slack"
}
close $report
report_checks -to $reset_pins -path_delay max -scenes slow -digits 3 > $reports/control_trees_recovery.rpt
report_checks -to $reset_pins -path_delay min -scenes fast -digits 3 > $reports/control_trees_removal.rpt
report_timing_summary $reports/control_trees_timing.rpt

save_route_stage 10_1_control_trees
