# layout picture for the records, without the supply nets
read_db $::env(DATABASE)
save_image -resolution $::env(RESOLUTION) \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(IMAGE)
