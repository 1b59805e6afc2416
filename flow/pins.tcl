source [file join [file dirname [info script]] common.tcl]
load_stage 3_macros
set block [ord::get_db_block]

set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
set middle [expr {$die_width / 2}]

# SOUTH EDGE
# Each channel owns an eighth of the edge, with its 32 edge-code bits and its two strobe bits in bit order, and the
# two valid pins sit in a slot between channels 3 and 4.
set valid_slot 10.0
set channel_width [expr {($die_width - $valid_slot) / 8}]
for {set channel 0} {$channel < 8} {incr channel} {
    set names {}
    for {set bit [expr {32 * $channel}]} {$bit < 32 * $channel + 32} {incr bit} {
        lappend names "edge_code\[$bit\]"
    }
    lappend names "strobe_data\[[expr {2 * $channel}]\]" "strobe_data\[[expr {2 * $channel + 1}]\]"
    set start [expr {$channel * $channel_width + ($channel >= 4 ? $valid_slot : 0)}]
    set step [expr {$channel_width / [llength $names]}]
    set index 0
    foreach name $names {
        set x [expr {$start + ($index + 0.5) * $step}]
        place_pin -pin_name $name -layer Metal4 -location [list $x 0] -force_to_die_boundary
        incr index
    }
}
place_pin -pin_name edge_valid -layer Metal4 -location [list [expr {$middle - 2.5}] 0] -force_to_die_boundary
place_pin -pin_name strobe_valid -layer Metal4 -location [list [expr {$middle + 2.5}] 0] -force_to_die_boundary

# NORTH EDGE
# The fill stream, the clock and its reset come in over the gap between the two prefetch SRAMs.
set gap_start [expr {$middle - $::env(NORTH_PIN_GAP) / 2 + $::env(MACRO_HALO)}]
set gap_end [expr {$middle + $::env(NORTH_PIN_GAP) / 2 - $::env(MACRO_HALO)}]
place_pin -pin_name vec_clk -layer Metal4 -location [list $middle $die_height] -force_to_die_boundary
set_io_pin_constraint -pin_names {fill_valid fill_ready fill_data[*] vec_rst_n} -region top:$gap_start-$gap_end

# WEST AND EAST EDGES
set_io_pin_constraint -pin_names {reg_*} -region left:*
set_io_pin_constraint -pin_names {scan_*} -region right:*

place_pins -hor_layers Metal3 -ver_layers Metal4 -corner_avoidance 30 -min_distance 2 -min_distance_in_tracks
save_stage 4_pins
