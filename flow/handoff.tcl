source [file join [file dirname [info script]] common.tcl]
set view $::env(VIEW)
set design $::env(DESIGN)
set handoff $::env(HANDOFF)

# LIBRARIES AND LAYOUT
# Each corner is written in a session of its own. With both corners loaded, the fast model would take the
# slow clock-to-output delays. The timing model is written by the router from its database, and the other
# views by OpenROAD from the DEF, as the sign-off reads the layout.
foreach library $::env(LIBRARIES) {
    read_liberty $library
}
if {$view eq "model"} {
    read_db $::env(ROUTE_BUILD)/$::env(FINAL_STAGE).odb
    source $::env(RC_FILE)
} else {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
    }
    read_def $::env(ROUTE_BUILD)/$::env(FINAL_STAGE).def
}
set ::clock_tree_built 1

# PARASITICS
# The router's own extraction reads up to a fifth more capacitance on the clock nets than the sign-off's,
# which took 65 ps of setup at the slow corner. This view is therefore extracted in OpenROAD with the kit's
# rules and the technology LEF's via resistance, as the sign-off does, and scaled to each corner as in the
# flow. The typical corner keeps the nominal capacitance.
if {$view eq "parasitics"} {
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $handoff/work/$design.spef
    set file [open $handoff/work/$design.spef]
    set text [read $file]
    close $file
    foreach {corner scale} {slow 1.12 typ 1 fast 0.88} {
        set file [open $handoff/${design}_$corner.spef w]
        puts -nonewline $file [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
        close $file
    }
}

# TIMING MODEL
# The model SDC has no set_driving_cell, because write_timing_model would count the driver of the clock
# port into every arc. The model takes the SDC's derates into its setup and hold values only, and the
# chip's derates reach its clock-to-output arcs but not its clock tree delays. Those delays are therefore
# scaled by the SDC's cell derates once the model is written, the late one on the latest insertion and the
# early one on the earliest. Without that the insertion read up to 215 ps short of flat timing at slow.
proc cell_derates {sdc} {
    set derates {late 1.0 early 1.0}
    set file [open $sdc]
    set text [read $file]
    close $file
    foreach {- sourced} [regexp -all -inline {source \[file join \[file dirname \[info script\]\] (\S+)\]} $text] {
        set file [open [file join [file dirname $sdc] $sourced]]
        append text \n [read $file]
        close $file
    }
    foreach {- side value} [regexp -all -inline -line {^set_timing_derate -(late|early) -cell_delay (\S+)$} $text] {
        dict set derates $side $value
    }
    return $derates
}

proc derate_clock_tree_paths {library derates} {
    set file [open $library]
    set lines [split [read $file] \n]
    close $file
    set scale ""
    set scaled 0
    set output {}
    foreach line $lines {
        if {[regexp {timing_type : (max|min)_clock_tree_path;} $line -> side]} {
            set scale [dict get $derates [expr {$side eq "max" ? "late" : "early"}]]
        } elseif {[regexp {timing_type :} $line]} {
            set scale ""
        }
        if {$scale ne "" && [regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head values tail]} {
            set values [lmap value [split $values ,] {format %.5f [expr {$value * $scale}]}]
            set line $head[join $values ,]$tail
            incr scaled
        }
        lappend output $line
    }
    if {$scaled == 0} {
        error "no clock tree path tables in $library"
    }
    set file [open $library w]
    puts -nonewline $file [join $output \n]
    close $file
    puts "clock tree path tables derated: $scaled ($derates)"
}

if {$view eq "model"} {
    set corner $::env(CORNER)
    read_sdc $::env(MODEL_SDC)
    read_spef $handoff/${design}_$corner.spef
    write_timing_model -library_name ${design}_$corner -cell_name $design $handoff/${design}_$corner.lib
    derate_clock_tree_paths $handoff/${design}_$corner.lib [cell_derates $::env(MODEL_SDC)]
    # Every layer that the block uses is blocked over the whole die, pins aside. The abstract then follows
    # the outline and the pins alone, not the routing, and the chip routes nothing over the block below
    # TopMetal2.
    if {$corner eq "slow"} {
        write_abstract_lef -bloat_occupied_layers $handoff/$design.lef
    }
}

# CONSTRAINTS
# The mode SDC counts every port delay from the clock arrival at one register, which it names with
# -reference_pin. A black box has no such pin, so each delay is written as a number from the clock edge,
# with that register's late arrival added to an input's maximum and taken from an output's, and its early
# arrival likewise for the minimum, as the timer counts a reference pin. The arrivals differ by corner, so
# every mode has an SDC for each corner, and current_design is left out, because the chip reads the file
# under its own top.
if {$view in {func shift}} {
    set corner $::env(CORNER)
    read_spef $handoff/${design}_$corner.spef
    read_sdc constraints/${design}_$view.sdc
    read_spef $handoff/${design}_$corner.spef
    set written $handoff/work/${design}_${view}_$corner.sdc
    write_sdc -map_hpins -no_timestamp $written

    set file [open $written]
    set lines [split [read $file] \n]
    close $file
    set output [open $handoff/${design}_${view}_$corner.sdc w]
    set rewritten 0
    foreach line $lines {
        if {[regexp {^current_design } $line]} {
            continue
        }
        if {![regexp {^(set_input_delay|set_output_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} \
                  $line -> command value options pin ports]} {
            if {[string match *-reference_pin* $line]} {
                error "unexpected reference pin in: $line"
            }
            puts $output $line
            continue
        }
        if {[regexp -- {-clock_fall|-rise|-fall|latency_included} $options]} {
            error "unexpected port delay option in: $line"
        }
        set early [get_property [get_pins $pin] arrival_min_rise]
        set late [get_property [get_pins $pin] arrival_max_rise]
        set sides [regexp -all -inline -- {-min|-max} $options]
        if {[llength $sides] == 0} {
            set sides {-min -max}
        }
        regsub -all -- { -min| -max} $options "" options
        foreach side $sides {
            set arrival [expr {$side eq "-max" ? $late : $early}]
            set delay [expr {$command eq "set_input_delay" ? $value + $arrival : $value - $arrival}]
            puts $output [format "%s %.4f %s %s %s" $command $delay $options $side $ports]
            incr rewritten
        }
    }
    close $output
    puts "port delays written from the clock edge: $rewritten"
}
