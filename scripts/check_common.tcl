proc check_fail {reason} {
    puts "FAIL $::check_name: $reason"
    exit 1
}

proc check_finish {failures} {
    if {[llength $failures] == 0} {
        puts "PASS $::check_name"
        exit 0
    }
    set more [expr {[llength $failures] > 1 ? " (and [expr {[llength $failures] - 1}] more)" : ""}]
    check_fail "[lindex $failures 0]$more"
}

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# A DEF needs the kit's views first, and an .odb carries its own.
proc load_database {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        check_fail "$path is missing or empty"
    }
    if {[file extension $path] eq ".def"} {
        read_lef $::env(TECH_LEF)
        read_lef $::env(CELL_LEF)
        foreach lef $::env(MACRO_LEFS) {
            read_lef $lef
        }
        read_def $path
    } else {
        read_db $path
    }
    if {[ord::get_db_block] eq "NULL"} {
        check_fail "$path holds no design"
    }
    puts [format "%-22s %s" database $path]
}
