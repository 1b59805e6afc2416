read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
foreach lib $::env(EM_LIBS) {
    read_liberty $lib
}
read_def $::env(EM_DEF)
set_cmd_units -capacitance pF

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set out [open $::env(EM_WIRES) w]

proc microns {value} {
    return [format %.4f [expr {double($value) / $::units}]]
}

proc box_microns {box} {
    return "[microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
}

# A pin shape of the master, placed with the instance's orientation.
proc placed_box {inst box} {
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    lassign [$inst getLocation] x y
    set x_low [$box xMin]
    set y_low [$box yMin]
    set x_high [$box xMax]
    set y_high [$box yMax]
    switch [$inst getOrient] {
        R0 {}
        MX { lassign [list [expr {$height - $y_high}] [expr {$height - $y_low}]] y_low y_high }
        MY { lassign [list [expr {$width - $x_high}] [expr {$width - $x_low}]] x_low x_high }
        R180 {
            lassign [list [expr {$width - $x_high}] [expr {$width - $x_low}]] x_low x_high
            lassign [list [expr {$height - $y_high}] [expr {$height - $y_low}]] y_low y_high
        }
        default {
            puts "EM-ERROR [$inst getName] has orientation [$inst getOrient]"
            exit 1
        }
    }
    return "[microns [expr {$x + $x_low}]] [microns [expr {$y + $y_low}]] [microns [expr {$x + $x_high}]]\
        [microns [expr {$y + $y_high}]]"
}

# TREE NETS
# A clock tree runs from its port through buffers, inverters, delay cells and clock gates. A control tree runs
# from its root pin through buffers and inverters only, and every other pin on it is a sink.
proc repeater_input {iterm kind} {
    set master [[$iterm getInst] getMaster]
    set pin [[$iterm getMTerm] getName]
    if {$kind eq "clock" && [regexp {^sg13g2_(slgcp|lgcp)_} [$master getName]]} {
        return [expr {$pin eq "CLK"}]
    }
    if {$kind eq "clock" && [regexp {^sg13g2_dlygate} [$master getName]]} {
        return [expr {$pin eq "A"}]
    }
    return [expr {[regexp {^sg13g2_(buf|inv)_} [$master getName]] && $pin eq "A"}]
}

proc root_net {root} {
    set bterm [$::block findBTerm $root]
    if {$bterm ne "NULL"} {
        return [$bterm getNet]
    }
    lassign [split $root /] name pin
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        puts "EM-ERROR root $root is neither a port nor an instance pin"
        exit 1
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || ![$iterm isOutputSignal]} {
        puts "EM-ERROR root $root is not an output pin"
        exit 1
    }
    return [$iterm getNet]
}

set trees {}
foreach {tree root} $::env(EM_CLOCK_ROOTS) {
    lappend trees clock $tree $root
}
foreach {tree root} $::env(EM_CONTROL_ROOTS) {
    lappend trees control $tree $root
}

set tree_nets {}
set seen {}
foreach {kind tree root} $trees {
    set pending [list [root_net $root]]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        lappend tree_nets [list $kind $tree $net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || ![repeater_input $iterm $kind]} continue
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
}

# CUTS PER VIA
proc cut_count {via} {
    set cuts 0
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
            incr cuts
        }
    }
    return $cuts
}

# LIBERTY PIN CAPACITANCE
set pin_caps {}

proc pin_cap {master pin} {
    set name $master/$pin
    if {![dict exists $::pin_caps $name]} {
        set lib_pin [get_lib_pins -quiet $name]
        dict set ::pin_caps $name [expr {$lib_pin eq "" ? "none" : [get_property $lib_pin capacitance]}]
    }
    return [dict get $::pin_caps $name]
}

# PINS AND WIRES
# Points and vias are written as the router left them. Each path takes its rule's width, or the layer's own
# width where no rule record precedes it, which is how tapered pieces into pins are encoded.
proc write_net {out kind tree net} {
    puts $out "NET $kind $tree [$net getName]"
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set mterm [$iterm getMTerm]
        set direction [expr {[$iterm isOutputSignal] ? "out" : "in"}]
        set cap [pin_cap [[$inst getMaster] getName] [$mterm getName]]
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
                puts $out "PIN [$inst getName] [$mterm getName] [[$inst getMaster] getName] $direction $cap\
                    [$layer getName] [placed_box $inst $box]"
            }
        }
    }
    foreach bterm [$net getBTerms] {
        set direction [expr {[$bterm getIoType] eq "INPUT" ? "out" : "in"}]
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                puts $out "PIN [$bterm getName] port port $direction 0 [[$box getTechLayer] getName] [box_microns $box]"
            }
        }
    }

    set wire [$net getWire]
    if {$wire eq "NULL"} {
        puts $out "UNROUTED"
        return
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set junctions {}
    set previous {}
    set width 0
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_SHORT ||
            $op == $odb::dbWireDecoder_VWIRE} {
            set layer [$decoder getLayer]
            set width [$layer getWidth]
            set previous {}
        } elseif {$op == $odb::dbWireDecoder_JUNCTION} {
            set layer [$decoder getLayer]
            set width [$layer getWidth]
            set previous [dict get $junctions [$decoder getJunctionValue]]
        } elseif {$op == $odb::dbWireDecoder_RULE} {
            set width [[$decoder getRule] getWidth]
        } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            lassign [$decoder getPoint] x y
            dict set junctions [$decoder getJunctionId] [list $x $y]
            if {[llength $previous] == 2} {
                lassign $previous x_start y_start
                puts $out "SEG [$layer getName] [microns $width] [microns $x_start] [microns $y_start]\
                    [microns $x] [microns $y]"
            }
            set previous [list $x $y]
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
            set via [expr {$op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
            lassign [$decoder getPoint] x y
            dict set junctions [$decoder getJunctionId] [list $x $y]
            puts $out "VIA [$via getName] [[$via getBottomLayer] getName] [[$via getTopLayer] getName]\
                [cut_count $via] [microns $x] [microns $y]"
            set layer [$decoder getLayer]
            set width [$layer getWidth]
            set previous [list $x $y]
        }
    }
}

foreach entry $tree_nets {
    write_net $out {*}$entry
}
close $out
puts "EM-WIRES [llength $tree_nets] nets"

# SIGNAL NETS
# Every other net but the supplies, with a port or the SRAM outputs among its pins or not.
set out [open $::env(EM_SIGNALS) w]
set signal_count 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $seen [$net getName]]} continue
    write_net $out signal data $net
    incr signal_count
}
close $out
puts "EM-SIGNALS $signal_count nets"

# SUPPLY SHAPES
# Straps, rails and via arrays of both supplies, and the supply pins of the SRAMs that the grid reaches.
set out [open $::env(EM_SUPPLY) w]
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        puts "EM-ERROR no supply net $name"
        exit 1
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                puts $out "SVIA $name [$via getName] [[$via getBottomLayer] getName] [[$via getTopLayer] getName]\
                    [cut_count $via] [box_microns $box]"
                lassign [$box getViaXY] x y
                foreach pad [$via getBoxes] {
                    set layer [$pad getTechLayer]
                    if {[$layer getType] eq "ROUTING"} {
                        puts $out "VBOX $name [$layer getName] [microns [expr {$x + [$pad xMin]}]]\
                            [microns [expr {$y + [$pad yMin]}]] [microns [expr {$x + [$pad xMax]}]]\
                            [microns [expr {$y + [$pad yMax]}]]"
                    }
                }
            } else {
                puts $out "SBOX $name [[$box getTechLayer] getName] [box_microns $box]"
            }
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock]} continue
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
                puts $out "MPIN $name [$inst getName] [[$iterm getMTerm] getName] [$layer getName] [placed_box $inst $box]"
            }
        }
    }
}
close $out
