source [file join [file dirname [info script]] corners.tcl]
load_corners $::env(FLOW_BUILD)/9_1_spare_cells.odb
file mkdir $::env(ROUTE_BUILD)/reports
set block [ord::get_db_block]

proc macro_box {path} {
    set inst [[ord::get_db_block] findInst $path]
    if {$inst eq "NULL"} {
        error "no macro $path"
    }
    set box [$inst getBBox]
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $value}]
}

# Places a buffer at x y, drives it from the given net and returns the new net behind it. New nets never take
# the name of an instance, because a SPEF reader takes NAME:N for a pin of instance NAME and drops the node.
proc add_stage {name master x y input} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_net]
    [$inst findITerm X] connect $output
    return $output
}

proc move_sink {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

# Loads are split by halving their spread until each group has at most 8, the Liberty fanout limit, which
# holds on clock nets too, and spans at most 300 um across. Without the span bound, three registers of one gate
# in the 30 um strip between the timing-set SRAMs, 940 um apart, shared a copy whose buffer the legalizer put
# on the far side of an SRAM (the all-layer path of release 2.0).
proc pin_location {pin} {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] - x y
    return [list $x $y]
}

proc load_groups {pins} {
    set points [lmap pin $pins {list $pin {*}[pin_location $pin]}]
    set xs [lsort -integer [lmap point $points {lindex $point 1}]]
    set ys [lsort -integer [lmap point $points {lindex $point 2}]]
    set span [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
    if {[llength $pins] <= 1 || ([llength $pins] <= 8 && $span <= [dbu 300])} {
        return [list $pins]
    }
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 0}]
    set half [expr {[llength $sorted] / 2}]
    return [concat [load_groups [lrange $sorted 0 $half-1]] [load_groups [lrange $sorted $half end]]]
}

# The edges of the SRAMs cut the core into horizontal bands, and each band into columns at the sides of the
# SRAMs that span it. Registers in different regions never share a gate copy, because a trunk net between
# them would go round an SRAM, along its edge, where the router tapers it.
set sram_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend sram_boxes [macro_box [$inst getName]]
    }
}
set sram_edges [lsort -real -unique [concat {*}[lmap box $sram_boxes {list [lindex $box 1] [lindex $box 3]}]]]

proc load_region {pin} {
    lassign [pin_location $pin] x y
    set x [microns $x]
    set y [microns $y]
    set band 0
    foreach edge $::sram_edges {
        if {$y > $edge} {
            incr band
        }
    }
    set column 0
    foreach box $::sram_boxes {
        lassign $box left bottom right top
        if {$y > $bottom && $y < $top && $x > $right} {
            incr column
        }
    }
    return "$band $column"
}

proc band_groups {pins} {
    set regions {}
    foreach pin $pins {
        dict lappend regions [load_region $pin] $pin
    }
    set groups {}
    dict for {region members} $regions {
        lappend groups {*}[load_groups $members]
    }
    return $groups
}

# FLOORPLAN ANCHORS
set core [$block getCoreArea]
set core_x [microns [$core xMin]]
set core_y [microns [$core yMin]]
set core_width [microns [$core dx]]
set middle [expr {$core_x + $core_width / 2}]
set prefetch_bottom [lindex [macro_box u_prefetch.u_sram_pins.u_macro] 1]
lassign [macro_box u_replay.u_sram.u_macro] - replay_bottom - replay_top
set set_top [lindex [macro_box u_formatter.u_sram_1.u_macro] 3]

# CLOCK GATE COPIES
# The registers of one compare entry are spread over most of the compare rows and the decision channel, so a
# tree under each of the 64 entry gates covered the same area as all the others. Their trunk wires then ran
# out of room for the trunk rule and the router fell back to Metal2 and Metal3. Every gate is therefore
# split into copies with the same enables, one for each group of at most 8 registers that lie together,
# and each copy is placed in the middle of its group. Above the gates the registers and the copies share
# one tree.
set copies 0
set placed_gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    regsub -all {[^A-Za-z0-9_]} [$inst getName] _ suffix
    set gated_net [[$inst findITerm GCLK] getNet]
    set loads [lmap iterm [$gated_net getITerms] {expr {[$iterm getInst] eq $inst ? [continue] : [sta::db_to_sta_pin $iterm]}}]
    set index 0
    foreach group [band_groups $loads] {
        set gate $inst
        if {$index > 0} {
            set gate [odb::dbInst_create $block [$inst getMaster] clock_gate_copy_${suffix}_$index]
            foreach pin {CLK GATE SCE} {
                [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
            }
            set copy_net [odb::dbNet_create $block clock_gated_${suffix}_$index]
            $copy_net setSigType CLOCK
            [$gate findITerm GCLK] connect $copy_net
            foreach pin $group {
                move_sink [sta::sta_to_db_pin $pin] $copy_net
            }
            incr copies
        }
        set points [lmap pin $group {pin_location $pin}]
        set x [expr {round([::tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points])}]
        set y [expr {round([::tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points])}]
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
        lappend placed_gates [list $gate [load_region [lindex $group 0]] $group]
        incr index
    }
}
detailed_placement
puts "clock gate copies: $copies"

# The middle of a group can lie in an SRAM's halo, from where legalization once moved a gate to the far side
# of the SRAM. Such a gate goes to the register of its group nearest the middle.
set moved 0
foreach entry $placed_gates {
    lassign $entry gate region group
    if {[load_region [sta::db_to_sta_pin [$gate findITerm GCLK]]] eq $region} continue
    lassign [$gate getLocation] x y
    set nearest [lindex [lsort -integer -index 0 [lmap pin $group {
        lassign [pin_location $pin] pin_x pin_y
        list [expr {abs($pin_x - $x) + abs($pin_y - $y)}] $pin_x $pin_y
    }]] 0]
    $gate setLocation [lindex $nearest 1] [lindex $nearest 2]
    incr moved
}
detailed_placement
puts "clock gates moved back into the region of their registers: $moved"

# VEC_CLK SINKS BY REGION
set port_net [[$block findBTerm vec_clk] getNet]
set regions {decision compare formatter_west formatter_east}
foreach region $regions {
    dict set sinks $region {}
}
foreach iterm [$port_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {!([$master isSequential] || [$master isBlock] || [$master getName] eq "sg13g2_slgcp_1")} {
        error "vec_clk drives [[$iterm getInst] getName] ([$master getName]) ahead of the tree"
    }
    lassign [$iterm getAvgXY] - x y
    set x [microns $x]
    set y [microns $y]
    if {$y >= $replay_top} {
        set region decision
    } elseif {$y >= $set_top} {
        set region compare
    } elseif {$x < $middle} {
        set region formatter_west
    } else {
        set region formatter_east
    }
    dict lappend sinks $region $iterm
}

# ROOT AND TRUNK
# One buf_16 below the gap between the prefetch SRAMs drives a trunk down the middle channel. The trunk is
# repeated at each band it crosses, so that no trunk net is longer than about 450 um. The formatter taps sit
# at the quarter points of the formatter band and each drives half of the south edge.
set decision_y [expr {($prefetch_bottom + $replay_top) / 2}]
set compare_y [expr {($replay_bottom + $set_top) / 2}]
set band_y [expr {$core_y + $::env(FORMATTER_BAND) / 2}]

# Each root buffer has its input pin straight in front of its port. The wire from the port then leaves the
# die edge at once, because along the edge the router cannot keep the trunk rule and tapers it.
proc input_offset {master} {
    set box [[[[ord::get_db] findMaster $master] findMTerm A] getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Legalization once moved the vec_clk root 5.3 um away from the line of its port, and the wire then ran along
# the die edge at single width, so each root takes the site under its place and keeps it.
proc hold_in_place {inst} {
    lassign [$inst getLocation] x y
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
            set site [[$row getSite] getWidth]
            $inst setOrient [$row getOrient]
            $inst setLocation [expr {[$box xMin] + $site * round(double($x - [$box xMin]) / $site)}] [$box yMin]
            $inst setPlacementStatus FIRM
            return
        }
    }
    error "no row under [$inst getName]"
}

set port_box [[lindex [[$block findBTerm vec_clk] getBPins] 0] getBBox]
set port_x [microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
lassign [input_offset sg13g2_buf_16] offset_x offset_y
set trunk [add_stage clock_root sg13g2_buf_16 [expr {$port_x - $offset_x}] [expr {$prefetch_bottom - 10}] $port_net]
hold_in_place [$block findInst clock_root]

set reg_port_net [[$block findBTerm reg_clk] getNet]
set reg_sinks [$reg_port_net getITerms]
set port_box [[lindex [[$block findBTerm reg_clk] getBPins] 0] getBBox]
set port_y [microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
lassign [input_offset sg13g2_buf_8] offset_x offset_y
set reg_net [add_stage clock_root_reg sg13g2_buf_8 $core_x [expr {$port_y - $offset_y}] $reg_port_net]
hold_in_place [$block findInst clock_root_reg]
foreach iterm $reg_sinks {
    move_sink $iterm $reg_net
}
set trunk [add_stage clock_trunk_decision sg13g2_buf_16 $middle $decision_y $trunk]
dict set tap_inputs decision $trunk
set trunk [add_stage clock_trunk_compare sg13g2_buf_16 $middle $compare_y $trunk]
dict set tap_inputs compare $trunk
set trunk [add_stage clock_trunk_band sg13g2_buf_16 $middle $band_y $trunk]
dict set tap_inputs formatter_west $trunk
dict set tap_inputs formatter_east $trunk

dict set tap_places decision [list $middle $decision_y]
dict set tap_places compare [list $middle $compare_y]
dict set tap_places formatter_west [list [expr {$core_x + $core_width / 4}] $band_y]
dict set tap_places formatter_east [list [expr {$core_x + 3 * $core_width / 4}] $band_y]

set tap_nets {}
foreach region $regions {
    set net [add_stage clock_tap_$region sg13g2_buf_16 {*}[dict get $tap_places $region] [dict get $tap_inputs $region]]
    foreach iterm [dict get $sinks $region] {
        move_sink $iterm $net
    }
    lappend tap_nets $net
    puts [format "tap %-15s %5d sinks" $region [llength [dict get $sinks $region]]]
}
set branch_nets {}

# TWO-PORT SRAM BRANCHES
# A two-port macro's clock pins and its DOUT registers hang close together. The registers get a branch buffer,
# under which the tree builder puts their leaves, and the macro pins get a leaf of their own beside that
# branch, from the same net, so that they are clocked one stage (about 0.15 ns) ahead of the registers. The
# read data, 7.3 ns after the clock at slow with the derate, bound the 8.0 ns grade (run 141), and the earlier
# clock also eases the hold of the macro's inputs. Put on the branch net itself, the macro pins were given
# leaves of the tree builder and balancing stages, and came 0.45 ns late. The DOUT
# registers load straight from the macro pins, so they are found through DOUT. Where they sit behind clock
# gates, as those of the capture SRAM do, the gates move onto the branch instead.
foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_2P_* [[$inst getMaster] getName]]} continue
    set clock_pin [$inst findITerm B_CLK]
    lassign [$clock_pin getAvgXY] - x y
    regsub -all {[^A-Za-z0-9_]} [$inst getName] _ suffix
    set parent_net [$clock_pin getNet]
    set branch_net [add_stage clock_branch_$suffix sg13g2_buf_8 [microns $x] [microns $y] $parent_net]
    set leaf_net [add_stage clock_leaf_$suffix sg13g2_buf_8 [microns $x] [microns $y] $parent_net]
    move_sink [$inst findITerm A_CLK] $leaf_net
    move_sink $clock_pin $leaf_net
    set registers 0
    foreach iterm [$inst getITerms] {
        if {![string match B_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            set load_inst [$load getInst]
            if {$load_inst eq $inst || ![[$load_inst getMaster] isSequential]} continue
            set register_clock [$load_inst findITerm CLK]
            set gate [[[$register_clock getNet] getFirstOutput] getInst]
            if {[[$gate getMaster] getName] eq "sg13g2_slgcp_1"} {
                set register_clock [$gate findITerm CLK]
            }
            if {[lsearch -exact $tap_nets [$register_clock getNet]] >= 0} {
                move_sink $register_clock $branch_net
                incr registers
            }
        }
    }
    puts "branch [$inst getName]: $registers clock pins of DOUT registers or their gates"
    lappend branch_nets $branch_net
}

# CLOCK GATES
# sg13g2_slgcp_1 is the only gate size, so each gate drives its registers through one buf_8 under it. The
# tree drives the gates' clock pins directly. A net into gates alone lies above the leaves and takes the trunk
# rule, and the routing hook holds such nets to the trunk layers.
set gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    regsub -all {[^A-Za-z0-9_]} [$inst getName] _ suffix
    lassign [$inst getLocation] x y
    set gated_net [[$inst findITerm GCLK] getNet]
    set loads [lmap iterm [$gated_net getITerms] {expr {[$iterm getInst] eq $inst ? [continue] : $iterm}}]
    set buffered_net [add_stage clock_gate_buffer_$suffix sg13g2_buf_8 [microns $x] [microns $y] $gated_net]
    foreach iterm $loads {
        move_sink $iterm $buffered_net
    }
    lappend branch_nets $buffered_net
    incr gates
}
puts "clock gates buffered: $gates"

# TREE
# The branches under the clock gates and the two-port macros are built first, so that the trees under the
# taps see their delays. reg_clk gets its own tree from its root buffer. Without a root cell of its own the
# tree builder picks the root from the libraries by the load next to it, and it once put a buf_4 above the
# whole west formatter tree, so the trees under the taps and the reg_clk root are given a buf_16 root.
detailed_placement
clock_tree_synthesis -clk_nets [lmap net $branch_nets {$net getName}] \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_size 8 \
    -max_skew 0.3 \
    -apply_ndr none
clock_tree_synthesis -clk_nets [lmap net [concat $tap_nets $reg_net] {$net getName}] \
    -root_buf sg13g2_buf_16 \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_size 8 \
    -max_skew 0.3 \
    -apply_ndr none

# UPPER LEVELS
# Every tree buffer that drives only other tree cells is sized from its load, pins and estimated wire
# together, as the smallest buffer whose input capacitance is at least an eighth of that load. A quarter, the
# usual ratio for speed, made most of them buf_16, which drew a third of the tree's power, while the insertion
# bound leaves room for slower stages. A parent's load changes with its children's sizes, so the pass runs until
# no size changes.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $clock_trunk_layers
set sizes {}
foreach master {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
    lappend sizes $master [get_property [lindex [get_lib_pins */$master/A] 0] capacitance]
}

proc upper_buffers {} {
    set upper {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match clkbuf_* [$inst getName]]} continue
        set above_leaves 1
        foreach iterm [[[$inst findITerm X] getNet] getITerms] {
            if {![$iterm isOutputSignal] && ![regexp {^sg13g2_(buf_|slgcp_)} [[[$iterm getInst] getMaster] getName]]} {
                set above_leaves 0
            }
        }
        if {$above_leaves} {
            lappend upper $inst
        }
    }
    return $upper
}

set resized 1
for {set pass 0} {$resized > 0 && $pass < 4} {incr pass} {
    estimate_parasitics -placement
    set resized 0
    foreach inst [upper_buffers] {
        set load [get_property [get_nets [[[$inst findITerm X] getNet] getName]] capacitance]
        set chosen sg13g2_buf_16
        foreach {master input} $sizes {
            if {8 * $input >= $load} {
                set chosen $master
                break
            }
        }
        if {[[$inst getMaster] getName] ne $chosen} {
            $inst swapMaster [[ord::get_db] findMaster $chosen]
            incr resized
        }
    }
    puts "tree buffers above the leaves resized in pass $pass: $resized"
}
set upper_sizes {}
foreach inst [upper_buffers] {
    dict incr upper_sizes [[$inst getMaster] getName]
}
puts "tree buffers above the leaves: $upper_sizes"
detailed_placement

# CLOCK NETS
proc clock_nets {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf_|inv_|slgcp_)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets {*}[clock_nets [$output getNet]]
                }
            }
        }
    }
    return $nets
}

# FANOUT
# The tree builder leaves a compact group of sinks on one driver whatever its count. Such loads are split into
# groups of at most 8, and every group gets a buf_8.
set split 0
foreach port {vec_clk reg_clk} {
    foreach net [clock_nets [[$block findBTerm $port] getNet]] {
        set loads [get_pins -of_objects [sta::db_to_sta_net $net] -filter "direction == input"]
        if {[llength $loads] <= 8} continue
        foreach group [load_groups $loads] {
            insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $group -buffer_name clock_split -net_name clock_split_net
            incr split
        }
    }
}
puts "buffers added for the fanout limit: $split"
detailed_placement

# TRUNK RULE
# A clock net whose loads are all tree buffers or clock gates lies above the leaves and takes the long-life
# rule. The router keeps such nets on the trunk layers. The rule goes on before the global route that times
# the tree, and again on the stages that balancing adds.
proc apply_trunk_rule {} {
    set ruled 0
    foreach port {vec_clk reg_clk} {
        foreach net [clock_nets [[[ord::get_db_block] findBTerm $port] getNet]] {
            set above_leaves 1
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal] && ![regexp {^sg13g2_(buf_|inv_|slgcp_)} [[[$iterm getInst] getMaster] getName]]} {
                    set above_leaves 0
                }
            }
            if {$above_leaves} {
                assign_ndr -ndr $::clock_trunk_rule -net [$net getName]
                incr ruled
            }
        }
    }
    puts "clock nets on the trunk rule: $ruled"
}
apply_trunk_rule

# BALANCING
# The trees under the taps, gates and branches are built one at a time and do not see each other. Each
# subtree whose latest sink comes early gets buf_4 stages at its input until it lies within the window of
# the latest sink of its clock. Placement estimates misjudge the long clock nets by up to 0.4 ns in both
# directions, so the tree is timed on a global route, and the new stages are routed incrementally.
set_layer_adjustments
global_route -allow_congestion
estimate_parasitics -global_routing
global_route -start_incremental
# The SRAM clock pins under the taps reach 0.3 ns and more ahead of the registers and set the skew, so a window
# of 0.2 ns costs none. At 0.08 ns the balancing took 244 stages, most of them inside the taps' trees, and
# delayed the decision rows enough to take 0.1 ns of setup from the sequencer's paths into the compare rows.
set balance_window 0.2
set branch_window 0.04
set balance_limit 6

proc tree_cell {pin} {
    return [regexp {^sg13g2_(buf_|inv_|slgcp_)} [get_property [get_cells -of_objects $pin] ref_name]]
}

proc output_net {pin} {
    return [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]]
}

# Under the taps an SRAM clock pin sets no target and takes no stage. On the first global route of release 1.3
# one such pin read 0.55 ns later than once its net was routed again, and as the latest sink it had set the
# target for the whole tree, which took the skew of the routed block to 0.66 ns. A subtree of SRAM pins alone
# has no latest sink there. The branches of the two-port SRAMs keep their pins, which they are balanced to.
proc latest_sink {pin {with_macros 0}} {
    if {![tree_cell $pin]} {
        if {!$with_macros && [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
            return ""
        }
        return [get_property $pin arrival_max_rise]
    }
    set latest ""
    foreach load [get_pins -of_objects [output_net $pin] -filter "direction == input"] {
        set arrival [latest_sink $load $with_macros]
        if {$arrival ne "" && ($latest eq "" || $arrival > $latest)} {
            set latest $arrival
        }
    }
    return $latest
}

proc balance {net target window {with_macros 0}} {
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
        if {[latest_sink $load $with_macros] eq ""} continue
        set stages 0
        while {$target - [latest_sink $load $with_macros] > $window && $stages < $::balance_limit} {
            insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $load -buffer_name clock_delay -net_name clock_delay_net
            incr stages
        }
        incr ::balance_stages $stages
        if {[tree_cell $load]} {
            balance [output_net $load] $target $window $with_macros
        }
    }
}

foreach port {vec_clk reg_clk} {
    set net [get_nets -of_objects [get_ports $port]]
    set target 0.0
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
        set arrival [latest_sink $load]
        if {$arrival ne ""} {
            set target [expr {max($target, $arrival)}]
        }
    }
    set ::balance_stages 0
    balance $net $target $balance_window
    puts [format "%s balanced to %.3f ns with %d stages" $port $target $::balance_stages]
}

# The read data of a two-port SRAM leaves little time, so its DOUT registers are evened out against its
# clock pins in a tighter window, and never come earlier than them by more than that.
foreach branch [get_cells clock_branch_*] {
    set net [output_net [get_pins -of_objects $branch -filter "direction == input"]]
    set target 0.0
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
        set target [expr {max($target, [latest_sink $load 1])}]
    }
    set ::balance_stages 0
    balance $net $target $branch_window 1
    puts [format "%s balanced to %.3f ns with %d stages" [get_full_name $branch] $target $::balance_stages]
}

# CLOCK CELL SPACING
# In the compare rows the gate copies of several entries, with their drivers and buffers, pile up where the
# bits of one position lie, and the trunk nets at their pins found no room for the trunk rule, so the router
# left Metal4 and Metal5 or narrowed the wire there. Every clock cell keeps one site free on each side.
set clock_cells [get_cells -filter "ref_name =~ sg13g2_slgcp_* || ref_name =~ sg13g2_buf_*" {clock_* clkbuf_*}]
set_placement_padding -instances $clock_cells -left 1 -right 1
detailed_placement
apply_trunk_rule
global_route -end_incremental

# GATES ACROSS SRAMS
set across [clock_gates_across_srams]
if {[llength $across] > 0} {
    error "[llength $across] clock gates drive pins across an SRAM, first [lindex $across 0]"
}
puts "clock gates that drive pins across an SRAM: none"

# REPORTS
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
estimate_parasitics -global_routing
set reports $::env(ROUTE_BUILD)/reports
report_cts -out_file $reports/clock_tree.rpt
report_clock_summary $reports/clock_tree_clocks.rpt
report_check_types -max_slew -max_fanout -max_capacitance -violators > $reports/clock_tree_limits.rpt
report_timing_summary $reports/clock_tree_timing.rpt

save_route_stage 10_clock_tree
