source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] scan.tcl]
set ::clock_tree_built 1
load_corners $::env(ROUTE_BUILD)/10_1_control_trees.odb
file mkdir $::env(ROUTE_BUILD)/reports
set block [ord::get_db_block]
set reports $::env(ROUTE_BUILD)/reports

# The chains were stitched by location before the tree existed, so neighbours in a chain often hang on
# different branches of it, and every such link that runs from an early clock to a late one needs hold
# cells. Here the chains are stitched again, with the flops of each leaf driver kept together.

# SCAN LINK HOLD
proc scan_links_below {margin} {
    set count 0
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_sdfrbp*" *] -filter "name == SCD"] {
        if {[get_property $pin slack_min] < $margin} {
            incr count
        }
    }
    return $count
}

estimate_parasitics -placement
set links_before [scan_links_below $::env(HOLD_MARGIN)]

# LEAF GROUPS
# Each scan flop joins the group of the cell that drives its clock pin: a leaf buffer, a clock gate's buffer
# or a balancing stage.
set groups {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set clock_net [[$inst findITerm CLK] getNet]
    set clock [clock_port $clock_net]
    if {$clock ni {vec_clk reg_clk}} {
        error "[$inst getName] is clocked from '$clock'"
    }
    set leaf [[[$clock_net getFirstOutput] getInst] getName]
    lassign [$inst getLocation] x y
    dict lappend groups [list $clock $leaf] [list $inst $x $y]
}

proc centre {flops} {
    set count [llength $flops]
    set x [expr {[::tcl::mathop::+ {*}[lmap flop $flops {lindex $flop 1}]] / $count}]
    set y [expr {[::tcl::mathop::+ {*}[lmap flop $flops {lindex $flop 2}]] / $count}]
    return [list $x $y]
}

# CHAIN ORDER
# The groups are laid in order of height and the run is cut into equal chains, one band of the core each, so
# at most one group is shared by two chains. In a band the chain runs west through the upper half of its groups
# and back east through the lower half, as the scan ports sit on the east edge, and inside a group the flops
# follow the direction of travel.
proc by_groups {flops} {
    set groups {}
    foreach flop $flops {
        dict lappend groups $::leaf_of([lindex $flop 0]) $flop
    }
    set points [lmap {leaf members} $groups {list $members {*}[centre $members]}]
    set points [lsort -integer -index 2 -decreasing $points]
    set half [expr {[llength $points] / 2}]
    set upper [lsort -integer -index 1 -decreasing [lrange $points 0 [expr {$half - 1}]]]
    set lower [lsort -integer -index 1 [lrange $points $half end]]
    set chain {}
    foreach point $upper {
        lappend chain {*}[lmap flop [lsort -integer -index 1 -decreasing [lindex $point 0]] {lindex $flop 0}]
    }
    foreach point $lower {
        lappend chain {*}[lmap flop [lsort -integer -index 1 [lindex $point 0]] {lindex $flop 0}]
    }
    return $chain
}

set vec_run {}
set reg_run {}
dict for {key flops} $groups {
    lassign $key clock leaf
    foreach flop $flops {
        set ::leaf_of([lindex $flop 0]) $leaf
    }
    if {$clock eq "vec_clk"} {
        lappend vec_run [list $flops {*}[centre $flops]]
    } else {
        lappend reg_run {*}$flops
    }
}
set vec_flops {}
foreach group [lsort -integer -index 2 -decreasing $vec_run] {
    lappend vec_flops {*}[lindex $group 0]
}

set vec_chains [expr {$::env(SCAN_CHAINS) - 1}]
set chains {}
for {set band 0} {$band < $vec_chains} {incr band} {
    set first [expr {$band * [llength $vec_flops] / $vec_chains}]
    set last [expr {($band + 1) * [llength $vec_flops] / $vec_chains - 1}]
    lappend chains [by_groups [lrange $vec_flops $first $last]]
}
set chains [linsert $chains $::env(SCAN_REG_CHAIN) [by_groups $reg_run]]

# KEPT ORDER
# Where the settings name a list of chains, the chains keep that order instead, flop for flop, so that a new
# layout of the same netlist shifts exactly as the one that the list was taken from.
if {$::env(SCAN_CHAIN_ORDER) ne ""} {
    set listed {}
    set chains {}
    set file [open $::env(SCAN_CHAIN_ORDER)]
    foreach line [split [read $file] "\n"] {
        if {$line eq "" || [string match "#*" $line]} continue
        if {[regexp {^chain (\d+)$} $line - index]} {
            if {$index != [llength $chains]} {
                error "chain $index of $::env(SCAN_CHAIN_ORDER) is out of order"
            }
            lappend chains {}
            continue
        }
        set flop [$block findInst $line]
        if {$flop eq "NULL" || ![info exists ::leaf_of($flop)] || [dict exists $listed $line]} {
            error "$::env(SCAN_CHAIN_ORDER) lists $line, which is no scan flop or is listed twice"
        }
        dict set listed $line 1
        lset chains end [concat [lindex $chains end] [list $flop]]
    }
    close $file
    if {[dict size $listed] != [array size ::leaf_of]} {
        error "$::env(SCAN_CHAIN_ORDER) lists [dict size $listed] of [array size ::leaf_of] scan flops"
    }
    puts "chains kept in the order of $::env(SCAN_CHAIN_ORDER)"
}

# The links of the stitching by location, by the same leaf groups, for the report.
proc links_between_groups {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![info exists ::leaf_of($inst)]} continue
        set driver [[[$inst findITerm SCD] getNet] getFirstOutput]
        while {$driver ne "NULL" && [regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
            set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
        }
        if {$driver ne "NULL" && [info exists ::leaf_of([$driver getInst])] && $::leaf_of([$driver getInst]) ne $::leaf_of($inst)} {
            incr count
        }
    }
    return $count
}
set crossings_before [links_between_groups]

# STITCHING
# Every scan input is taken off its old net first. A buffer that the placement repair put on a link and that
# now drives nothing goes with it.
foreach chain $chains {
    foreach flop $chain {
        [$flop findITerm SCD] disconnect
    }
}
set ordered [end_chains $chains]
stitch_chains $ordered $reports/scan_chains.rpt

set removed 0
set found 1
while {$found} {
    set found 0
    foreach inst [$block getInsts] {
        if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
        set net [[$inst findITerm [expr {[string match sg13g2_inv_* [[$inst getMaster] getName]] ? "Y" : "X"}]] getNet]
        if {$net ne "NULL" && ([llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1)} continue
        odb::dbInst_destroy $inst
        incr removed
        set found 1
    }
}
detailed_placement
global_connect
check_supply_pins

# CHAIN RULES
foreach chain $ordered {
    set clocks [lsort -unique [lmap flop $chain {clock_port [[$flop findITerm CLK] getNet]}]]
    if {[llength $clocks] != 1} {
        error "a chain mixes the clocks $clocks"
    }
    if {[string match $::env(SYNC_FIRST_STAGE) [[lindex $chain end] getName]]} {
        error "a chain ends on the synchronizer stage [[lindex $chain end] getName]"
    }
}
if {[llength $ordered] != $::env(SCAN_CHAINS)} {
    error "[llength $ordered] chains, not $::env(SCAN_CHAINS)"
}

# SPARE REGISTERS
# The trees are built, so the spare registers are now kept from the repairs like the spare gates.
set spare_registers [get_cells -filter "ref_name == sg13g2_sdfrbpq_1" spare_*]
if {[llength $spare_registers] == 0} {
    error "no spare registers"
}
set_dont_touch $spare_registers

# REPORT
set links 0
set crossings 0
foreach chain $ordered {
    for {set index 1} {$index < [llength $chain]} {incr index} {
        incr links
        if {$::leaf_of([lindex $chain $index]) ne $::leaf_of([lindex $chain [expr {$index - 1}]])} {
            incr crossings
        }
    }
}
estimate_parasitics -placement
set report [open $reports/scan_order.rpt w]
puts $report "scan_links $links"
puts $report "links_between_leaf_groups_before $crossings_before"
puts $report "links_between_leaf_groups $crossings"
puts $report "buffers_removed $removed"
puts $report "scan_links_below_hold_margin_before $links_before"
puts $report "scan_links_below_hold_margin_after [scan_links_below $::env(HOLD_MARGIN)]"
close $report

save_route_stage 11_scan_order
