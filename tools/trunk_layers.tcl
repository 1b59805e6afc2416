# Nets on the clock trunk rule are held to the trunk layers in detailed routing too, where the router would
# otherwise walk them along the SRAM edges on Metal2. Ways into pins may still leave the range.
set trunk_nets {}
foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq $::clock_trunk_rule} {
        lappend trunk_nets [sta::db_to_sta_net $net]
    }
}
if {[llength $trunk_nets] > 0} {
    set_net_routing -layers $::clock_trunk_layers $trunk_nets
}
puts "nets held to $::clock_trunk_layers: [llength $trunk_nets]"
