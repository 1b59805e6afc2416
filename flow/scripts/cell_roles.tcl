read_db $::env(CELL_DB)
set block [ord::get_db_block]

# ROLES BY NAME AND MASTER
# The flow names every cell that it adds by its step, so the name gives the role. Cells with no such name
# come from synthesis.
set roles {
    spare       {^spare_}
    filler      {^FILLER_}
    tie         {^sg13g2_tie}
    antenna     {^sg13g2_antennanp}
    clock_tree  {^(clkbuf_|clock_(root|trunk|tap|branch|leaf|gate_driver|gate_buffer|split|delay))}
    gate_copy   {^clock_gate_copy_}
    control_tree {^control_tree_}
    port_buffer {^(input\d+|output\d+|scan_out_buffer_\d+)$}
    hold_sram   {^hold_sram\d+$}
    hold        {^hold\d+$}
    placement   {^rebuffer\d+$}
    repair      {^(fanout|load_slew|max_cap|wire|split)\d+$}
}

# Spares that a metal-only change took, from its list of spares used.
set used {}
if {[info exists ::env(SPARE_USED)] && [file exists $::env(SPARE_USED)]} {
    set file [open $::env(SPARE_USED)]
    gets $file
    while {[gets $file line] >= 0} {
        if {[llength $line] >= 2} {
            dict set used [lindex $line 1] [lindex $line 0]
        }
    }
    close $file
}

# A tie cell whose loads are all spare cells is counted with the spares.
proc spare_tie {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {![$load isOutputSignal] && ![string match spare_* [[$load getInst] getName]]} {
                return 0
            }
        }
        return 1
    }
    return 0
}

proc role {inst} {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master getType] eq "CORE_SPACER" || [regexp {^sg13g2_(fill|decap)_} [$master getName]]} {
        return filler
    }
    if {[$master isBlock]} {
        return macro
    }
    if {[dict exists $::used $name]} {
        return spare_used
    }
    foreach {role pattern} $::roles {
        if {[regexp $pattern [$master getName]] || [regexp $pattern $name]} {
            if {$role eq "tie" && [spare_tie $inst]} {
                return spare_tie
            }
            return $role
        }
    }
    if {[regexp {^sg13g2_sdfrbp} [$master getName]]} {
        return scan_flop
    }
    return synthesis
}

set counts {}
set members {}
foreach inst [$block getInsts] {
    set role [role $inst]
    dict incr counts $role
    dict lappend members $role $inst
}

# HOLD CELLS BY THE PIN THEY PROTECT
# A hold cell is followed forward through other hold cells to the pins that its delay serves.
proc hold_cell {inst} {
    return [regexp {^hold(_sram)?\d+$} [$inst getName]]
}

proc hold_class {inst} {
    set pending [list $inst]
    set classes {}
    while {[llength $pending] > 0} {
        set pending [lassign $pending current]
        foreach output [$current getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            set net [$output getNet]
            if {[llength [$net getBTerms]] > 0} {
                lappend classes output_port
            }
            foreach load [$net getITerms] {
                if {[$load isOutputSignal]} continue
                set sink [$load getInst]
                set pin [[$load getMTerm] getName]
                if {[hold_cell $sink]} {
                    lappend pending $sink
                } elseif {[[$sink getMaster] isBlock]} {
                    lappend classes sram_input
                } elseif {[regexp {^output\d+$} [$sink getName]]} {
                    lappend classes output_port
                } elseif {$pin eq "SCD"} {
                    lappend classes scan_link
                } else {
                    lappend classes register_path
                }
            }
        }
    }
    foreach class {sram_input output_port scan_link register_path} {
        if {$class in $classes} {
            return $class
        }
    }
    return unconnected
}

set hold_classes {}
foreach role {hold hold_sram} {
    if {![dict exists $members $role]} continue
    foreach inst [dict get $members $role] {
        dict incr hold_classes "$role [hold_class $inst]"
    }
}

# REPORT
puts "database $::env(CELL_DB)"
set placed 0
set spares 0
foreach role {synthesis scan_flop clock_tree gate_copy control_tree port_buffer placement repair hold_sram hold tie antenna
              spare spare_used spare_tie macro filler} {
    set count [expr {[dict exists $counts $role] ? [dict get $counts $role] : 0}]
    puts [format "role %-12s %6d" $role $count]
    if {$role in {spare spare_used spare_tie}} {
        incr spares $count
    } elseif {$role ni {macro filler}} {
        incr placed $count
    }
}
puts [format "role %-12s %6d" cells $placed]
puts [format "role %-12s %6d" spares $spares]
dict for {class count} $hold_classes {
    puts [format "hold %-26s %6d" $class $count]
}
