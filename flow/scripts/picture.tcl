foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# cells and macros over the outline, and the signal wires once routed
set routed [expr {[info exists ::env(ROUTED)] && $::env(ROUTED)}]
save_image -width 800 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option [list Nets/Signal [expr {$routed ? "true" : "false"}]] \
  -display_option [list Nets/Clock [expr {$routed ? "true" : "false"}]] \
  $::env(IMAGE)
