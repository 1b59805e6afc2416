read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Supply straps and signal wiring cover the block at this scale, so only the clock nets are drawn over the
# cells, SRAMs and channel blockages. A width of 560 pixels keeps the picture under 300 kB.
save_image -width 560 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} $::env(PICTURE)
