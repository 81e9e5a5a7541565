# Layout picture of a DEF, run by openroad with QT_QPA_PLATFORM=offscreen.
# PICTURE_DEF and PICTURE_PNG name the files.

source flow/lib/platform.tcl

# PICTURE_LEFS adds the abstracts of hardened blocks, for a top level
set lefs [flow::lefs]
if {[info exists ::env(PICTURE_LEFS)]} {
    lappend lefs {*}$::env(PICTURE_LEFS)
}
foreach lef $lefs {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# PICTURE_RESOLUTION is in um a pixel
set resolution 0.1
if {[info exists ::env(PICTURE_RESOLUTION)]} {
    set resolution $::env(PICTURE_RESOLUTION)
}

# supply straps hidden, so that the cells and macros show
save_image -resolution $resolution \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(PICTURE_PNG)
