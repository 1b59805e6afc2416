source [file join [file dirname [info script]] common.tcl]
load_stage 1_setup
set block [ord::get_db_block]
set db [ord::get_db]

# CELL AND MACRO AREA
# Flops count at the size of their scan twins, which replace them before placement.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[regsub {^sg13g2_dfrbp} $name sg13g2_sdfrbp twin]} {
        set master [$db findMaster $twin]
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# OUTLINE
set site [[lindex [$db getLibs] 0] findSite CoreSite]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set core_width [expr {$site_width * round($::env(CORE_WIDTH) / $site_width)}]
set core_height [expr {$row_height * round($::env(CORE_HEIGHT) / $row_height)}]

# The margins are whole sites and rows, so cell pins fall on the Metal2 and Metal3 tracks. The north and south
# margins are what is left of the 1.6:1 die once the core and the east and west margins are set.
set margin_x [expr {$site_width * round($::env(CORE_MARGIN) / $site_width)}]
set die_width [expr {$core_width + 2 * $margin_x}]
set margin_rows [expr {round(($die_width / $::env(DIE_ASPECT) - $core_height) / (2 * $row_height))}]
set margin_y [expr {$row_height * $margin_rows}]
set die_height [expr {$core_height + 2 * $margin_y}]
set aspect [expr {$die_width / $die_height}]
if {abs($aspect / $::env(DIE_ASPECT) - 1) > 0.001} {
    error [format "die %.2f x %.2f um has aspect %.4f, not %s within 0.1%%" $die_width $die_height $aspect $::env(DIE_ASPECT)]
}

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# TRACKS
# The kit's default tracks miss the cell pin grid, so Metal1 to Metal5 use the cell pitches.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_pitch 0.48 -x_offset 0 -y_pitch 0.42 -y_offset 0
}
make_tracks TopMetal1
make_tracks TopMetal2
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $clock_trunk_layers

# REPORT
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
set report [open $::env(FLOW_BUILD)/reports/floorplan.rpt w]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "core_um %.2f %.2f" $core_width $core_height]
puts $report [format "die_um %.2f %.2f" $die_width $die_height]
puts $report [format "utilization_pct %.2f" $utilization]
close $report

save_stage 2_floorplan
