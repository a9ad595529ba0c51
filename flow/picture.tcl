# layout picture for the records, without the supply nets; AREA, if set,
# is a window {x0 y0 x1 y1} in microns
read_db $::env(DATABASE)
set window {}
if {[info exists ::env(AREA)] && $::env(AREA) ne ""} {
    set window [list -area $::env(AREA)]
}
save_image -resolution $::env(RESOLUTION) {*}$window \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(IMAGE)
