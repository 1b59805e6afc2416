read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# A width of 900 pixels keeps the picture under 300 kB while the macros, channels and clock trunk stay visible.
save_image -width 900 $::env(PICTURE)
