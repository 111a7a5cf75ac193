# Layout picture of a placed level

source flow/platform.tcl
read_db $out/4_place.odb

# Draw cells and macros without the supply grid; finer steps than this leave the cells out
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} $out/4_place_picture.png
