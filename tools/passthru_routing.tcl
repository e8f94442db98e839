# the pass-through bus crosses the partition row on M6 and M7, so that its
# estimates and repairs see the wide layers it will be routed on
set stages [get_cells -quiet "$::env(TOP_PASSTHRU).*"]
set pins [get_pins -quiet -of_objects $stages -filter "name == D || name == QN"]
set bus [get_nets -quiet -of_objects $pins]
if { [llength $bus] < 1000 } {
  utl::error FLW 950 "pass-through bus of [llength $bus] nets, from [llength $stages] cells"
}
set_net_routing -layers M6-M7 $bus
utl::info FLW 951 "[llength $bus] pass-through nets on M6 and M7"
