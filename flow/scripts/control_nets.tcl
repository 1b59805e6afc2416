set check_name control_nets
source [file join [file dirname [info script]] .. .. scripts check_common.tcl]

load_database $::env(CONTROL_DB)

# CELL KINDS
# Delay cells count as buffers, because the hold repair may put them on these nets.
proc cell_kind {master} {
    set name [$master getName]
    if {[regexp {^sg13g2_inv_} $name]} {
        return inverter
    }
    if {[regexp {^sg13g2_(buf_|dlygate)} $name]} {
        return buffer
    }
    return sink
}

# Names are compared without the escapes that the netlist and DEF writers add.
proc plain {name} {
    return [string map {\\ {}} $name]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# ROOT NET
proc root_net {tree source} {
    set block [ord::get_db_block]
    if {[regexp {^(.+)/([^/]+)$} $source - inst_name pin_name]} {
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            check_fail "tree $tree: root instance $inst_name not found"
        }
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL" || ![$iterm isOutputSignal]} {
            check_fail "tree $tree: root $source is not an output pin"
        }
        set net [$iterm getNet]
    } else {
        set bterm [$block findBTerm $source]
        if {$bterm eq "NULL"} {
            check_fail "tree $tree: root port $source not found"
        }
        set net [$bterm getNet]
    }
    if {$net eq "NULL"} {
        check_fail "tree $tree: root $source drives no net"
    }
    return $net
}

# TREE WALK
# A load is either a buffer or inverter, whose output net is walked in turn, or a sink. Each buffer keeps
# its level and its driver, and each sink its level and the buffer that drives it.
proc trace_tree {tree net} {
    set pending [list [list $net 0 {}]]
    set buffers {}
    set sinks {}
    set seen [dict create [$net getName] 1]
    while {[llength $pending] > 0} {
        set pending [lassign $pending item]
        lassign $item net level driver
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || [$iterm getSigType] in {POWER GROUND}} continue
            incr loads
            set inst [$iterm getInst]
            set kind [cell_kind [$inst getMaster]]
            if {$kind eq "sink"} {
                dict set sinks "[$inst getName]/[[$iterm getMTerm] getName]" \
                    [list [$inst getMaster] $level $driver]
                continue
            }
            set next [output_net $inst]
            if {$next eq "NULL"} {
                check_fail "tree $tree: $kind [$inst getName] drives no net"
            }
            if {[dict exists $seen [$next getName]]} {
                check_fail "tree $tree: net [$next getName] is reached twice"
            }
            dict set seen [$next getName] 1
            dict set buffers [$inst getName] [list $inst $kind [expr {$level + 1}] $driver]
            lappend pending [list $next [expr {$level + 1}] [$inst getName]]
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                dict set sinks "port [$bterm getName]" [list NULL $level $driver]
                incr loads
            }
        }
        if {$loads == 0} {
            check_fail "tree $tree: net [$net getName] has no loads"
        }
    }
    if {[dict size $sinks] == 0} {
        check_fail "tree $tree: no sink reached"
    }
    return [list $buffers $sinks]
}

set trees {}
foreach {tree source} $::env(CONTROL_ROOTS) {
    set net [root_net $tree $source]
    dict set trees $tree [list $source [$net getName] {*}[trace_tree $tree $net]]
}

# STAGE FILES
# Each stage file gives the instances that exist after that stage. The component count in a DEF header
# must match its entries, so a file cut short is caught.
proc stage_label {path} {
    if {[file extension $path] eq ".v"} {
        return synthesis
    }
    return [file rootname [file tail $path]]
}

proc stage_instances {path wanted} {
    if {![file isfile $path] || ![file readable $path]} {
        check_fail "cannot read stage file $path"
    }
    set channel [open $path r]
    set found {}
    set entries 0
    set complete 0
    if {[file extension $path] eq ".v"} {
        while {[gets $channel line] >= 0} {
            if {[regexp {^\s*endmodule} $line]} {
                set complete 1
            } elseif {[regexp {^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|[\w$]+)\s*\(} $line - master name]} {
                incr entries
                set name [plain $name]
                if {[dict exists $wanted $name]} {
                    dict set found $name $master
                }
            }
        }
        set declared $entries
    } else {
        set declared -1
        while {[gets $channel line] >= 0} {
            if {[regexp {^COMPONENTS\s+(\d+)\s*;} $line - declared]} continue
            if {$declared < 0} continue
            if {[regexp {^END COMPONENTS} $line]} {
                set complete 1
                break
            }
            if {[regexp {^\s*-\s+(\S+)\s+(\S+)} $line - name master]} {
                incr entries
                set name [plain $name]
                if {[dict exists $wanted $name]} {
                    dict set found $name $master
                }
            }
        }
    }
    close $channel
    if {!$complete} {
        check_fail "cannot read stage file $path: cut short after $entries instances"
    }
    if {$entries == 0 || $entries != $declared} {
        check_fail "cannot read stage file $path: $entries instances where it declares $declared"
    }
    return $found
}

set wanted {}
dict for {tree record} $trees {
    foreach name [dict keys [lindex $record 2]] {
        dict set wanted [plain $name] 1
    }
}

set stages $::env(CONTROL_STAGES)
if {[file rootname $::env(CONTROL_DB)] ne [file rootname [lindex $stages end]]} {
    check_fail "the last stage file [lindex $stages end] is not the database's stage"
}
set presence {}
foreach path $stages {
    lappend presence [stage_instances $path $wanted]
}

# ORIGIN
# A buffer was created by the first stage of the unbroken run of stages that ends with the final one.
# Counting from the first stage alone would be wrong where a name was removed and later given out again.
set last [expr {[llength $stages] - 1}]
set origins {}
set reused 0
foreach name [dict keys $wanted] {
    if {![dict exists [lindex $presence $last] $name]} {
        check_fail "$name is in the database but not in [lindex $stages end]"
    }
    set first $last
    while {$first > 0 && [dict exists [lindex $presence [expr {$first - 1}]] $name]} {
        incr first -1
    }
    for {set index 0} {$index < $first} {incr index} {
        if {[dict exists [lindex $presence $index] $name]} {
            incr reused
            break
        }
    }
    dict set origins $name [list $first [dict get [lindex $presence $first] $name]]
}

proc prefix {name} {
    if {[regexp {^([A-Za-z_]*[A-Za-z])_?\d+$} $name - stem]} {
        return $stem
    }
    return other
}

# REPORT
proc center {box} {
    return [list [microns [$box xCenter]] [microns [$box yCenter]]]
}

proc distance {from to} {
    return [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
}

proc root_center {source} {
    set block [ord::get_db_block]
    if {[regexp {^(.+)/[^/]+$} $source - inst_name]} {
        return [center [[$block findInst $inst_name] getBBox]]
    }
    return [center [[$block findBTerm $source] getBBox]]
}

proc print_origins {counts} {
    foreach key [lsort -integer -index 0 [lsort -index 1 [dict keys $counts]]] {
        lassign $key first prefix
        puts [format "    %-18s %-12s %6d" [stage_label [lindex $::stages $first]] $prefix [dict get $counts $key]]
    }
}

puts [format "%-22s %s" stages "[llength $stages], [stage_label [lindex $stages 0]] to [stage_label [lindex $stages end]]"]
if {$reused > 0} {
    puts [format "%-22s %d" "names given out again" $reused]
}
set listing [open $::env(CONTROL_BUFFERS) w]
puts $listing [format "%-10s %-22s %-22s %5s %5s %-18s %-22s %s" tree buffer cell level loads stage "cell at stage" driver]
set by_origin {}
dict for {tree record} $trees {
    lassign $record source root_name buffers sinks
    puts ""
    puts "tree $tree, root $source (net $root_name)"

    set sink_pins {}
    set depths {}
    set deepest -1
    set deepest_sink {}
    foreach sink [lsort [dict keys $sinks]] {
        lassign [dict get $sinks $sink] master level driver
        set pin [expr {$master eq "NULL" ? "port" : "[$master getName]/[lindex [split $sink /] end]"}]
        dict incr sink_pins $pin
        dict incr depths $level
        if {$level > $deepest} {
            set deepest $level
            set deepest_sink $sink
        }
    }
    puts [format "  %-20s %d" sinks [dict size $sinks]]
    foreach pin [lsort [dict keys $sink_pins]] {
        puts [format "    %-30s %6d" $pin [dict get $sink_pins $pin]]
    }

    set cells {}
    set loads_of {}
    dict for {name buffer} $buffers {
        lassign $buffer inst kind level driver
        dict incr cells [[$inst getMaster] getName]
        if {$driver ne ""} {
            dict incr loads_of $driver
        }
    }
    dict for {sink entry} $sinks {
        set driver [lindex $entry 2]
        if {$driver ne ""} {
            dict incr loads_of $driver
        }
    }
    puts [format "  %-20s %d" "buffers, inverters" [dict size $buffers]]
    foreach cell [lsort -dictionary [dict keys $cells]] {
        puts [format "    %-30s %6d" $cell [dict get $cells $cell]]
    }

    puts [format "  %-20s %d" "depth, max" $deepest]
    foreach level [lsort -integer [dict keys $depths]] {
        puts [format "    sinks at level %-15d %6d" $level [dict get $depths $level]]
    }

    # LONGEST CHAIN
    # The walk between the cells of the chain, against the straight distance from root to sink, shows how
    # far the chain wanders. Both are taken between cell centers in x plus y.
    set chain {}
    set driver [lindex [dict get $sinks $deepest_sink] 2]
    while {$driver ne ""} {
        set chain [linsert $chain 0 $driver]
        set driver [lindex [dict get $buffers $driver] 3]
    }
    puts "  longest chain, $deepest cells, root to $deepest_sink"
    set start [root_center $source]
    set previous $start
    set walk 0.0
    set chain_cells {}
    foreach name $chain {
        set inst [lindex [dict get $buffers $name] 0]
        set stage [stage_label [lindex $stages [lindex [dict get $origins [plain $name]] 0]]]
        set center [center [$inst getBBox]]
        set walk [expr {$walk + [distance $previous $center]}]
        set previous $center
        dict incr chain_cells [[$inst getMaster] getName]
        puts [format "    %-22s %-22s %5d %-18s %8.1f %8.1f" $name [[$inst getMaster] getName] \
            [dict get $loads_of $name] $stage {*}$center]
    }
    set end [center [[[ord::get_db_block] findInst [lindex [split $deepest_sink /] 0]] getBBox]]
    set walk [expr {$walk + [distance $previous $end]}]
    puts -nonewline "    cells:"
    foreach cell [lsort -dictionary [dict keys $chain_cells]] {
        puts -nonewline " [dict get $chain_cells $cell] $cell"
    }
    puts ""
    puts [format "    walk %.0f um, root to sink %.0f um" $walk [distance $start $end]]

    # ORIGIN OF EACH BUFFER
    set tree_origin {}
    foreach name [lsort -dictionary [dict keys $buffers]] {
        lassign [dict get $buffers $name] inst kind level driver
        lassign [dict get $origins [plain $name]] first first_master
        set stage [stage_label [lindex $stages $first]]
        set key [list $first [prefix $name]]
        dict incr tree_origin $key
        dict incr by_origin $key
        puts $listing [format "%-10s %-22s %-22s %5d %5d %-18s %-22s %s" $tree $name [[$inst getMaster] getName] \
            $level [dict get $loads_of $name] $stage $first_master [expr {$driver eq "" ? "root" : $driver}]]
    }
    puts "  buffers by stage and prefix"
    print_origins $tree_origin
}
close $listing

puts ""
puts "all trees, buffers by stage and prefix"
print_origins $by_origin
puts "buffer list in $::env(CONTROL_BUFFERS)"
puts "PASS $check_name: [dict size $trees] trees traced"
