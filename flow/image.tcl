# Layout picture from a DEF
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)
save_image -resolution 2 $::env(IMAGE)
