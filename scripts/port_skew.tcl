proc setting { name } {
  if { ![info exists ::env($name)] || [string trim $::env($name)] eq "" } {
    error "port_skew: $name is not set"
  }
  return [string trim $::env($name)]
}

proc input_file { path } {
  if { ![file isfile $path] } { error "port_skew: $path is missing" }
  return $path
}

set mode [setting MODE]
set corner [setting CORNER]

foreach lib [setting LIBS] {
  read_liberty [input_file $lib]
}
if { [info exists ::env(DEF)] && $::env(DEF) ne "" } {
  foreach lef [setting LEFS] {
    read_lef [input_file $lef]
  }
  read_def [input_file $::env(DEF)]
} else {
  read_db [input_file [setting ODB]]
}
source [input_file [setting WIRE_RC]]
if { [info exists ::env(SPEF)] && $::env(SPEF) ne "" } {
  read_spef [input_file $::env(SPEF)]
} else {
  estimate_parasitics -placement
}

# constraints on the built tree
# They are read twice, so that the port budgets count from the propagated
# mean arrival, as in the flow's own reports.
set ::clock_tree_built 1
set sdc [input_file [setting SDC]]
foreach pass {1 2} {
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

# a clock port that still drives its registers directly has no tree
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $source] -filter "direction == input"]
    if { [llength $loads] > 32 } {
      error "port_skew: no clock tree, [get_full_name $source] drives [llength $loads] pins"
    }
  }
}

# clock insertion at the registers that capture from inputs or launch to outputs
# A hardened partition's clock pin stands for registers inside it, whose
# arrival its own run and flat timing judge, so it is left out here.
proc clock_pin { pin } {
  if { [sta::Pin_is_top_level_port $pin] } { return "" }
  set instance [sta::Pin_instance $pin]
  if { [get_property [get_lib_cells -of_objects $instance] is_macro] } { return "" }
  foreach candidate [get_pins -of_objects $instance] {
    if { [get_property $candidate is_register_clock] } { return $candidate }
  }
  return ""
}

set count 1000000
set registers {}
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
foreach end [expr {[llength $inputs] ? [find_timing_paths -from $inputs -path_delay max \
                     -group_path_count $count -endpoint_path_count 1] : {}}] {
  if { [$end is_gated_clock] || [$end target_clk] eq "NULL" } { continue }
  dict set registers [clock_pin [$end pin]] [get_name [$end target_clk]]
}
foreach end [expr {[llength $outputs] ? [find_timing_paths -to $outputs -path_delay max \
                     -group_path_count $count -endpoint_path_count $count -unique_paths_to_endpoint] : {}}] {
  if { [$end startpoint_clock] eq "NULL" } { continue }
  dict set registers [clock_pin [$end startpoint]] [get_name [$end startpoint_clock]]
}
set arrivals {}
dict for {pin clock} $registers {
  if { $pin eq "" } { continue }
  dict set arrivals $clock [get_full_name $pin] [get_property $pin arrival_max_rise]
}
if { ![dict size $arrivals] } {
  error "port_skew: no register on a port path in $mode at $corner"
}

# Skew to the mean in ps. A register passes within 5% of the period or within
# 30 ps, so the limit is the larger of the two (35.7 ps on core_clk).
dict for {clock pins} $arrivals {
  set period [get_property [get_clocks $clock] period]
  set limit [expr {max(0.05 * $period, 30.0)}]
  set values [dict values $pins]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set worst [expr {max($high - $mean, $mean - $low)}]
  puts [format "port_skew %s %s %s registers %d insertion %.1f skew %.1f worst %.1f limit %.1f" \
    $mode $corner $clock [llength $values] $mean [expr {$high - $low}] $worst $limit]
  set far [lsort -real -decreasing -index 1 [lmap {pin value} $pins {
    list $pin [expr {abs($value - $mean)}]
  }]]
  foreach entry [lrange $far 0 4] {
    puts [format "  %-60s %6.1f from the mean" {*}$entry]
  }
}
puts "port_skew done"
