set handoff $::env(HANDOFF)
set design $::env(DESIGN)
set corner $::env(CORNER)
set mode $::env(MODE)
set results [open $::env(RESULTS) w]

proc record {args} {
    puts $::results [join $args " "]
    flush $::results
}

proc ns {seconds} {
    return [format %.4f [expr {$seconds * 1e9}]]
}

# Worst path end of one kind
proc worst_path {args} {
    set paths [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        return {}
    }
    return [lindex $paths 0]
}

set_cmd_units -time ns -capacitance pF
set_thread_count $::env(THREADS)
set libraries $::env(LIBRARIES)
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)

# BLACK BOX
# The wrapper has the block's own port names, so that the hand-off SDC reads at its top as it does at the
# block's. Only the cell library comes with the block's Liberty, for the driving cell of the SDC.
if {$::env(READ) eq "blackbox"} {
    read_lef $handoff/$design.lef
    read_liberty [lindex $libraries 0]
    read_liberty $handoff/${design}_$corner.lib
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
        error "the LEF holds no macro $design"
    }
    set directions {}
    set bits {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set name [$mterm getName]
        if {[regexp {^(.*)\[(\d+)\]$} $name -> name bit]} {
            dict lappend bits $name $bit
        }
        dict set directions $name [string tolower [$mterm getIoType]]
    }
    set wrapper [file join [file dirname $::env(RESULTS)] ${design}_wrapper.v]
    set file [open $wrapper w]
    puts $file "module ${design}_wrapper ([join [dict keys $directions] {, }]);"
    dict for {name direction} $directions {
        set range ""
        if {[dict exists $bits $name]} {
            set range "\[[tcl::mathfunc::max {*}[dict get $bits $name]]:[tcl::mathfunc::min {*}[dict get $bits $name]]\] "
        }
        puts $file "    $direction $range$name;"
    }
    puts $file "    $design u_block ([join [lmap name [dict keys $directions] {format .%s(%s) $name $name}] {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $wrapper
    link_design ${design}_wrapper
    read_sdc $handoff/${design}_${mode}_$corner.sdc

    set block_cell [get_lib_cells */$design]
    record library [get_name [get_property $block_cell library]]

    # PORT REQUIREMENTS
    # Setup and hold are the model's check values against the block's clock pin, and an output's delay is
    # its arrival less the clock's arrival at that pin.
    set requirements {}
    foreach pin [get_pins u_block/*] {
        set name [regsub {\[\d+\]$} [get_property $pin lib_pin_name] ""]
        if {[get_property $pin direction] eq "input"} {
            foreach {kind side} {setup max hold min} {
                set path [worst_path -to $pin -path_delay $side]
                if {$path eq "" || ![$path is_check]} continue
                set key "input $name [get_name [get_property $path endpoint_clock]] $kind"
                set value [ns [$path margin]]
                if {![dict exists $requirements $key] || $value > [dict get $requirements $key]} {
                    dict set requirements $key $value
                }
            }
        } elseif {[set path [worst_path -to [get_ports [get_property $pin lib_pin_name]] -path_delay max]] ne ""} {
            set clock [get_name [get_property $path startpoint_clock]]
            set clock_pin [get_pins u_block/[get_name [get_property [get_clocks $clock] sources]]]
            set late [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])
                            - [get_property $clock_pin arrival_max_rise]}]
            set early [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])
                             - [get_property $clock_pin arrival_min_rise]}]
            set key "output $name $clock"
            if {![dict exists $requirements "$key max"] || $late > [dict get $requirements "$key max"]} {
                dict set requirements "$key max" $late
            }
            if {![dict exists $requirements "$key min"] || $early < [dict get $requirements "$key min"]} {
                dict set requirements "$key min" $early
            }
        }
    }
    dict for {key value} $requirements {
        record {*}$key [format %.4f $value]
    }

    # INSERTION
    # The model's clock tree delays show as the internal latency of the clock pin.
    set report [file join [file dirname $::env(RESULTS)] latency_$corner.rpt]
    foreach clock [get_clocks *] {
        report_clock_latency -clock $clock -include_internal_latency -digits 4 > $report
        set file [open $report]
        set text [read $file]
        close $file
        if {![regexp {rise -> rise\s.*?\s(\S+)\s+(\S+) internal clock latency} $text -> early late]} {
            error "no internal latency of [get_name $clock] in the model"
        }
        record insertion [get_name $clock] min $early max $late
    }
}

# NETLIST AND PARASITICS
# The timer is set as the sign-off's is: on-chip variation, with recovery, removal and clock gating checks.
if {$::env(READ) eq "netlist"} {
    foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
    }
    foreach library $libraries {
        read_liberty $library
    }
    read_verilog $handoff/$design.v
    link_design $design
    read_sdc $handoff/${design}_${mode}_$corner.sdc
    read_spef $handoff/${design}_$corner.spef
    # Drivers of nets with no load, such as unused SRAM outputs, have no parasitics in the SPEF either.
    set report [file join [file dirname $::env(RESULTS)] annotation_${mode}_$corner.rpt]
    report_parasitic_annotation -report_unannotated > $report
    set file [open $report]
    set text [read $file]
    close $file
    if {![regexp {Found (\d+) unannotated drivers} $text]} {
        error "no parasitic annotation report"
    }
    set unannotated 0
    foreach line [split $text \n] {
        if {![regexp {^ (\S+)$} $line -> name]} continue
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} {
            incr unannotated
            continue
        }
        set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
        incr unannotated [expr {[llength $loads] > 0}]
    }
    record unannotated $unannotated
    set_operating_conditions -analysis_type on_chip_variation
    set ::sta_recovery_removal_checks_enabled 1
    set ::sta_gated_clock_checks_enabled 1
    foreach {kind side} {setup max hold min} {
        set path [worst_path -path_delay $side]
        if {$path eq ""} {
            error "no $kind path"
        }
        record slack $kind [format %.4f [get_property $path slack]] [get_full_name [get_property $path endpoint]]
    }
}
