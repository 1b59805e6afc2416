source [file join [file dirname [info script]] common.tcl]
load_stage 2_floorplan
set block [ord::get_db_block]

set core [$block getCoreArea]
set core_x [microns [$core xMin]]
set core_y [microns [$core yMin]]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set middle [expr {$core_width / 2}]
set halo $::env(MACRO_HALO)
set row [lindex [$block getRows] 0]
set site_width [microns [[$row getSite] getWidth]]
set row_height [microns [[$row getSite] getHeight]]

proc macro_size {path} {
    set master [[[ord::get_db_block] findInst $path] getMaster]
    return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# Macros snap down to whole sites and rows, so the rows cut around them stay in step with the rest.
proc place_sram {path x y orientation} {
    set master [[[ord::get_db_block] findInst $path] getMaster]
    if {![$master isBlock]} {
        error "$path is no macro"
    }
    set x [expr {$::core_x + $::site_width * floor($x / $::site_width)}]
    set y [expr {$::core_y + $::row_height * floor($y / $::row_height)}]
    place_macro -macro_name $path -location [list $x $y] -orientation $orientation -exact
}

lassign [macro_size u_prefetch.u_sram_pins.u_macro] prefetch_width prefetch_height
lassign [macro_size u_replay.u_sram.u_macro] replay_width replay_height
lassign [macro_size u_capture.u_sram.u_macro] capture_width capture_height
lassign [macro_size u_formatter.u_sram_0.u_macro] set_width set_height

# PREFETCH ROW
# P0 and P1 sit against the north edge with their pins facing south into the decision channel, leaving a gap
# between them for the fill pins and the clock.
set prefetch_y [expr {$core_height - $prefetch_height}]
set prefetch_west [expr {$middle - $::env(NORTH_PIN_GAP) / 2 - $prefetch_width}]
set prefetch_east [expr {$middle + $::env(NORTH_PIN_GAP) / 2}]
place_sram u_prefetch.u_sram_pins.u_macro $prefetch_west $prefetch_y R0
place_sram u_prefetch.u_sram_instr.u_macro $prefetch_east $prefetch_y R0

# CAPTURE AND REPLAY ROW
# Mirrored so that their pins face north across the decision channel, with the pin edges in line.
set decision_bottom [expr {$prefetch_y - $::env(DECISION_CHANNEL)}]
place_sram u_capture.u_sram.u_macro $prefetch_west [expr {$decision_bottom - $capture_height}] MX
place_sram u_replay.u_sram.u_macro $prefetch_east [expr {$decision_bottom - $replay_height}] MX

# TIMING-SET SRAMS
# T0 and T3 sit in the south corners facing the formatter band, T1 and T2 above them face north, and the
# middle channel between T1 and T2 carries the strobes north. The register port's pins on the west edge run
# from below T0 to above it, so the reg_clk tree and the bridge's nets pass T0's west end. T0 stands off the
# core's west edge by a passage of rows, because in the die margin alone the router narrowed trunk wires.
set outer_y $::env(FORMATTER_BAND)
set inner_y [expr {$outer_y + $set_height + $::env(TIMING_SET_GAP)}]
place_sram u_formatter.u_sram_0.u_macro $::env(WEST_PASSAGE) $outer_y R0
place_sram u_formatter.u_sram_3.u_macro [expr {$core_width - $set_width}] $outer_y R0
place_sram u_formatter.u_sram_1.u_macro [expr {$middle - $::env(MIDDLE_GAP) / 2 - $set_width}] $inner_y MX
place_sram u_formatter.u_sram_2.u_macro [expr {$middle + $::env(MIDDLE_GAP) / 2}] $inner_y MX

# HALOS AND FIXING
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set margin [dbu $halo]
    odb::dbBox_create $inst $margin $margin $margin $margin
    $inst setPlacementStatus FIRM
}
if {[llength $macros] != 8} {
    error "expected eight SRAM macros, found [llength $macros]"
}

# LEGALITY
set grid [[[ord::get_db] getTech] getManufacturingGrid]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "[$inst getName] lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        error "[$inst getName] is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set second [$other getBBox]
        if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
            error "[$inst getName] overlaps [$other getName]"
        }
    }
}
cut_rows -halo_width_x $halo -halo_width_y $halo

# CHANNEL BLOCKAGES
# Channels between macros side by side carry the nets that cross the block, so they are kept up to
# SIDE_CHANNEL_BLOCKAGE wide. Between stacked macros only the narrow gaps are kept, because the decision
# channel and the compare rows lie between stacked macros too. The blockages are soft here, to keep the
# global placer out, and detailed placement makes them hard.
set side_limit [dbu $::env(SIDE_CHANNEL_BLOCKAGE)]
set stacked_limit [dbu $::env(STACKED_CHANNEL_BLOCKAGE)]
foreach first $macros {
    set a [$first getBBox]
    foreach second $macros {
        if {[$first getName] >= [$second getName]} continue
        set b [$second getBBox]
        set x_low [expr {max([$a xMin], [$b xMin])}]
        set x_high [expr {min([$a xMax], [$b xMax])}]
        set y_low [expr {max([$a yMin], [$b yMin])}]
        set y_high [expr {min([$a yMax], [$b yMax])}]
        if {$x_high > $x_low && $y_low > $y_high && $y_low - $y_high < $stacked_limit} {
            create_blockage -soft -region [list [microns $x_low] [microns $y_high] [microns $x_high] [microns $y_low]]
        }
        if {$y_high > $y_low && $x_low > $x_high && $x_low - $x_high < $side_limit} {
            create_blockage -soft -region [list [microns $x_high] [microns $y_low] [microns $x_low] [microns $y_high]]
        }
    }
}

# REPORT
set report [open $::env(FLOW_BUILD)/reports/macros.rpt w]
foreach inst $macros {
    set box [$inst getBBox]
    puts $report [format "%s %s %s %.2f %.2f %.2f %.2f" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
close $report

save_stage 3_macros
