read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The supply straps cover the block at this scale, so they are left out, and a width of 560 pixels keeps the
# picture under 300 kB with the SRAMs, channels and signal wiring still visible.
save_image -width 560 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE)
