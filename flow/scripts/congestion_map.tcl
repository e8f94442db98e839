foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# routing demand estimated from the placement (RUDY), and cell density
foreach {map image} [list {Heat Maps/Estimated Congestion (RUDY)} $::env(IMAGE_RUDY) {Heat Maps/Placement Density} $::env(IMAGE_DENSITY)] {
  save_image -width 1000 \
    -display_option [list $map true] \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    $image
}
