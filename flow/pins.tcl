source [file join [file dirname [info script]] common.tcl]
load_stage 3_macros
set block [ord::get_db_block]

# FROZEN PINS
# The chip places every release in the outline and at the pins of release 1.3, so each pin goes exactly where
# the list written from that block puts it. There the south edge gives each channel an eighth, with its 32
# edge-code bits and two strobe bits in bit order and the two valid pins between channels 3 and 4, the fill
# stream, the clock and its reset come in over the gap between the prefetch SRAMs on the north edge, the register
# port is on the west edge and the scan ports on the east. A port missing from the list, or a listed pin that is
# no port, stops the stage.
set ports [lmap bterm [$block getBTerms] {
    expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : [$bterm getName]}
}]
set listed {}
set file [open $::env(PIN_LIST)]
while {[gets $file line] >= 0} {
    if {[string match #* $line]} continue
    lassign $line name layer x y width height status
    if {[lsearch -exact $ports $name] < 0} {
        error "$::env(PIN_LIST) lists $name, which is no port"
    }
    set options [expr {$status eq "placed" ? "-placed_status" : ""}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height] {*}$options
    lappend listed $name
}
close $file
foreach name $ports {
    if {[lsearch -exact $listed $name] < 0} {
        error "port $name is not in $::env(PIN_LIST)"
    }
}
puts "pins placed from $::env(PIN_LIST): [llength $listed]"
save_stage 4_pins
