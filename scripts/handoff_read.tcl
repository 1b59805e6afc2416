set handoff $::env(HANDOFF)
set design $::env(DESIGN)
set corner $::env(CORNER)
set mode $::env(MODE)
set results [open $::env(RESULTS) w]

proc record {args} {
    puts $::results [join $args " "]
    flush $::results
}

# Worst path end of one kind
proc worst_path {args} {
    set paths [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        return {}
    }
    return [lindex $paths 0]
}

# PORT FIGURES
# The black box and the flat netlist are timed alike, from the clock edge and the input delays of the SDC,
# ahead of the cells that the SDC drives the inputs with. Setup and hold are what the block asks at an input,
# the worst over its bus, and the insertion spans the clock arrivals at the registers.
proc record_port_figures {} {
    set clock_ports {}
    foreach clock [get_clocks *] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set figures {}
    foreach port [get_ports *] {
        set name [regsub {\[\d+\]$} [get_full_name $port] ""]
        if {[get_full_name $port] in $clock_ports} continue
        if {[get_property $port direction] eq "input"} {
            foreach {kind side} {setup max hold min} {
                foreach path [find_timing_paths -from $port -path_delay $side -group_path_count 1] {
                    if {![$path is_check]} continue
                    set start [get_property [lindex [get_property $path points] 0] arrival]
                    set data [expr {[$path data_arrival_time] * 1e9 - $start}]
                    set clock [expr {[$path target_clk_delay] * 1e9}]
                    set margin [expr {[$path margin] * 1e9}]
                    set value [expr {$kind eq "setup" ? $data - $clock + $margin : $clock - $data + $margin}]
                    set key "input $name [get_name [get_property $path endpoint_clock]] $kind"
                    if {![dict exists $figures $key] || $value > [dict get $figures $key]} {
                        dict set figures $key $value
                    }
                }
            }
        } else {
            foreach side {max min} {
                foreach path [find_timing_paths -to $port -path_delay $side -group_path_count 1] {
                    set value [expr {[$path data_arrival_time] * 1e9}]
                    set key "output $name [get_name [get_property $path startpoint_clock]] $side"
                    if {![dict exists $figures $key] || ($side eq "max") == ($value > [dict get $figures $key])} {
                        dict set figures $key $value
                    }
                }
            }
        }
    }
    dict for {key value} $figures {
        record {*}$key [format %.4f $value]
    }

    # A black box shows its clock tree delays as the internal latency of its clock pin.
    foreach clock [get_clocks *] {
        with_output_to_variable text [list report_clock_latency -clock $clock -include_internal_latency -digits 4]
        set edge ""
        set found 0
        foreach line [split $text \n] {
            if {[regexp {^(rise|fall) -> } $line -> edge]} continue
            if {$edge eq "rise" && [regexp {^\s*(\S+)\s+(\S+) latency$} $line -> early late]} {
                record insertion [get_name $clock] min $early max $late
                set found 1
                break
            }
        }
        if {!$found} {
            error "no clock latency of [get_name $clock]"
        }
    }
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

    set_operating_conditions -analysis_type on_chip_variation
    record_port_figures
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
        # An open output, such as a spare cell's, drives no net and needs no parasitics.
        if {[[sta::sta_to_db_pin $pin] getNet] eq "NULL"} continue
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
    if {$mode eq "func"} {
        record_port_figures
    }
}
