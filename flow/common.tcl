set flow_dir [file normalize [file dirname [info script]]]

proc load_stage {name} {
    foreach lib $::env(SLOW_LIBS) {
        read_liberty $lib
    }
    read_db $::env(FLOW_BUILD)/$name.odb
    read_sdc $::env(FUNC_SDC)
    source $::env(RC_FILE)
    uplevel #0 [list source $::flow_dir/longlife_ndr.tcl]
}

proc save_stage {name} {
    write_db $::env(FLOW_BUILD)/$name.odb
    write_def $::env(FLOW_BUILD)/$name.def
}

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

set_thread_count $::env(THREADS)
file mkdir $::env(FLOW_BUILD)/reports

proc check_supply_pins {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                puts "open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                incr open
            }
        }
    }
    if {$open > 0} {
        error "$open supply pins are not connected"
    }
}
