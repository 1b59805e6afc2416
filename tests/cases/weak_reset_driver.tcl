read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# The longest routed net of the vec_clk reset tree that the list does not accept gets the weakest buffer as its
# driver, as a tree sized for transition alone would give it.
set listed {}
set file [open $::env(COUPLING_LISTED)]
foreach line [split [read $file] \n] {
    if {![regexp {^\s*(#|$)} $line]} {
        lappend listed [lindex $line 0]
    }
}
close $file

set longest {}
set length 0
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match control_tree_vec_reset_* [[$driver getInst] getName]]
        || [$net getName] in $listed} continue
    set wire [$net getWire]
    if {$wire ne "NULL" && [$wire getLength] > $length} {
        set length [$wire getLength]
        set longest $net
    }
}
if {$longest eq ""} {
    error "no routed net of the vec_clk reset tree"
}
set inst [[$longest getFirstOutput] getInst]
$inst swapMaster [[ord::get_db] findMaster sg13g2_buf_1]
puts "weakened [$inst getName] on [$longest getName], [expr {$length / 1000}] um"
file mkdir [file dirname $::env(CASE_DB)]
write_db $::env(CASE_DB)
