source [file join [file dirname [info script]] common.tcl]

# Hold is repaired at both corners from the clock tree on, so these stages time slow and fast together.
proc load_corners {path} {
    define_corners slow fast
    foreach lib $::env(SLOW_LIBS) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(FAST_LIBS) {
        read_liberty -corner fast $lib
    }
    read_db $path
    read_sdc $::env(FUNC_SDC)
    source $::env(RC_FILE)
    uplevel #0 [list source $::flow_dir/longlife_ndr.tcl]
    set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::clock_trunk_layers
    if {[info exists ::env(ROUTE_HOOK)]} {
        uplevel #0 [list source $::env(ROUTE_HOOK)]
    }
}

# With no cut of Metal2 and Metal3 capacity the detailed router crowds Metal2, restarts several times and takes
# trunk nets off their layers. The widened channels leave room for a small cut.
proc set_layer_adjustments {} {
    set_global_routing_layer_adjustment Metal2 $::env(ADJUST_METAL2)
    set_global_routing_layer_adjustment Metal3 $::env(ADJUST_METAL3)
    set_global_routing_layer_adjustment Metal4-Metal5 $::env(ADJUST_UPPER)
}

proc save_route_stage {name} {
    file mkdir $::env(ROUTE_BUILD)
    write_db $::env(ROUTE_BUILD)/$name.odb
    write_def $::env(ROUTE_BUILD)/$name.def
}

proc worst_slack {corner delay} {
    set paths [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        return inf
    }
    return [get_property [lindex $paths 0] slack]
}

proc report_timing_summary {file} {
    set report [open $file w]
    puts $report [format "setup_slow_wns %.3f" [worst_slack slow max]]
    puts $report [format "setup_tns %.3f" [sta::total_negative_slack -max]]
    puts $report [format "hold_slow_wns %.3f" [worst_slack slow min]]
    puts $report [format "hold_fast_wns %.3f" [worst_slack fast min]]
    close $report
}

# Latency is the late arrival at slow, derate included, at every register and macro clock pin of the clock.
proc report_clock_summary {file} {
    set report [open $file w]
    foreach clock {vec_clk reg_clk} {
        set latencies {}
        foreach pin [get_pins -of_objects [get_cells *] -filter "is_register_clock == 1"] {
            if {[get_name [get_property $pin clocks]] eq $clock} {
                lappend latencies [get_property $pin arrival_max_rise]
            }
        }
        set latencies [lsort -real $latencies]
        puts $report [format "%s sinks %d latency_min %.3f latency_max %.3f spread %.3f" $clock [llength $latencies] \
            [lindex $latencies 0] [lindex $latencies end] [expr {[lindex $latencies end] - [lindex $latencies 0]}]]
    }

    # Each two-port SRAM against the registers that its read data loads, and the transition at its clock pin.
    foreach macro [get_cells -filter "ref_name =~ RM_IHPSG13_2P_*" *] {
        set clock_pin [get_pins -of_objects $macro -filter "name == B_CLK"]
        set arrival [get_property $clock_pin arrival_max_rise]
        set offset 0.0
        foreach output [get_pins -of_objects $macro -filter "name =~ B_DOUT*"] {
            foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
                set register_clock [get_pins -of_objects [get_cells -of_objects $load] -filter "is_register_clock == 1"]
                if {[llength $register_clock] == 1 && ![string match RM_* [get_property [get_cells -of_objects $load] ref_name]]} {
                    set offset [expr {max($offset, abs([get_property $register_clock arrival_max_rise] - $arrival))}]
                }
            }
        }
        puts $report [format "%s clock_pin_slew %.3f dout_register_skew %.3f" [get_full_name $macro] \
            [get_property $clock_pin slew_max_rise] $offset]
    }
    close $report
    report_clock_latency -scenes slow >> $file
    report_clock_skew -scenes slow >> $file
}

# The kit's extraction rules are nominal. Sign-off scales their capacitance by 1.12 at the slow corner and
# 0.88 at the fast one, and so does the flow, in copies of the parasitics written under the given stem.
proc read_extracted {stem} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $stem.spef
    set file [open $stem.spef]
    set text [read $file]
    close $file
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set file [open ${stem}_$corner.spef w]
        puts -nonewline $file [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
        close $file
        read_spef -corner $corner ${stem}_$corner.spef
    }

    # The port budgets refer to the register nearest the mean clock arrival, which the constraints pick when
    # they are read. Read again on the extracted clock, they pick it as the sign-off does.
    read_sdc $::env(FUNC_SDC)
}
