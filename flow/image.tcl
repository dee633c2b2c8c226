# Layout picture from a DEF
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Microns a pixel: 4 gives a picture about 550 pixels wide for the README
set resolution 2
if {[info exists ::env(IMAGE_RESOLUTION)]} {
    set resolution $::env(IMAGE_RESOLUTION)
}
save_image -resolution $resolution $::env(IMAGE)
