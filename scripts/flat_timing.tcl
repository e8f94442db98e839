proc setting { name } {
  if { ![info exists ::env($name)] || [string trim $::env($name)] eq "" } {
    error "flat_timing: $name is not set"
  }
  return [string trim $::env($name)]
}

proc input_file { path } {
  if { ![file isfile $path] } { error "flat_timing: $path is missing" }
  return $path
}

set mode [setting MODE]
set corner [setting CORNER]

# one corner's libraries
foreach lib [setting LIBS] {
  read_liberty [input_file $lib]
}

# top and partition netlists, linked flat
foreach netlist [setting NETLISTS] {
  read_verilog [input_file $netlist]
}
link_design [setting TOP]

# parasitics of the top and of each partition copy
read_spef [input_file [setting TOP_SPEF]]
set partition_spef [input_file [setting PARTITION_SPEF]]
foreach instance [setting PARTITION_INSTANCES] {
  read_spef -path $instance $partition_spef
}

# every driver with a load must be annotated; open outputs need nothing
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated 0
foreach line [split $annotation "\n"] {
  set name [lindex $line 0]
  if { $name eq "" || $name eq "Found" } { continue }
  set object [get_pins -quiet $name]
  if { $object eq "" } { set object [get_ports -quiet $name] }
  set net [get_nets -quiet -of_objects $object]
  if { $net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] } {
    incr unannotated
    if { $unannotated <= 10 } { puts "flat_timing: $name drives [get_full_name $net] without parasitics" }
  }
}
if { $unannotated } {
  error "flat_timing: $unannotated loaded nets have no parasitics"
}

set sdc [input_file [setting SDC]]
read_sdc $sdc

# Port-to-port paths, such as tready behind tlast in each partition, are
# timed before the tree is built. Both budgets of such a path count from the
# same mean arrival, which cancels, so here both count from the clock's edge.
# Once the tree is built they count from a reference register. The router's
# timer takes its latency late at one end and early at the other and, unlike
# sign-off's timer, gives no reconvergence credit for it.
set feedthroughs {}
set feedthrough_slack {setup {} hold {}}
foreach side {setup hold} path {max min} {
  foreach end [find_timing_paths -from [all_inputs -no_clocks] -to [all_outputs] -path_delay $path \
                 -group_path_count 10000 -endpoint_path_count 10000 -unique_paths_to_endpoint] {
    set launch [$end startpoint_clock]
    set capture [$end target_clk]
    if { $launch eq "NULL" || $capture eq "NULL" || [get_name $launch] ne [get_name $capture] } { continue }
    set start [get_full_name [$end startpoint]]
    set output [get_full_name [$end endpoint]]
    set slack [sta::time_sta_ui [$end slack]]
    if { [lsearch -exact $feedthroughs [list $start $output]] < 0 } {
      lappend feedthroughs [list $start $output]
    }
    if { ![dict exists $feedthrough_slack $side $output] || $slack < [dict get $feedthrough_slack $side $output] } {
      dict set feedthrough_slack $side $output $slack
    }
  }
}
if { [llength $feedthroughs] } {
  set starts [get_ports [lsort -unique [lmap pair $feedthroughs { lindex $pair 0 }]]]
  set ends [get_ports [lsort -unique [lmap pair $feedthroughs { lindex $pair 1 }]]]
  puts "port-to-port paths, both budgets from the clock's edge"
  foreach path {max min} {
    report_checks -from $starts -to $ends -path_delay $path -group_path_count 10 -format end
    report_checks -from $starts -to $ends -path_delay $path -fields {slew cap fanout} -digits 1
  }
}

# Ideal clocks until the tree is built. Once it is, the port budgets count
# from the registers' mean arrival, which the constraints find only with the
# clocks propagated, so they are read a second time.
if { [info exists ::env(CLOCK_TREE)] && $::env(CLOCK_TREE) eq "1" } {
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

# the port-to-port paths are timed above
foreach pair $feedthroughs {
  set_false_path -from [get_ports [lindex $pair 0]] -to [get_ports [lindex $pair 1]]
}

# worst and total slack in ps over both models, and the endpoints that miss
foreach side {setup hold} path {max min} {
  set worst [sta::worst_slack_cmd $path]
  if { $worst > 1e20 && ![dict size [dict get $feedthrough_slack $side]] } {
    error "flat_timing: no $side path is timed in $mode at $corner"
  }
  set worst [sta::time_sta_ui $worst]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $path]]
  set failing [sta::endpoint_violation_count $path]
  dict for {output slack} [dict get $feedthrough_slack $side] {
    set other 0.0
    foreach end [find_timing_paths -to [get_ports $output] -path_delay $path -endpoint_path_count 1] {
      set other [expr {min([sta::time_sta_ui [$end slack]], 0.0)}]
    }
    set both [expr {min($other, $slack, 0.0)}]
    set total [expr {$total + $both - $other}]
    incr failing [expr {($both < 0) - ($other < 0)}]
    set worst [expr {min($worst, $slack)}]
  }
  puts [format "flat_timing %s %s %s %.1f %.1f %d" $mode $corner $side $worst $total $failing]
  report_checks -path_delay $path -group_path_count 10 -format end
  report_checks -path_delay $path -fields {slew cap fanout} -digits 1
}

# crossings of the partition boundary
foreach instance [setting PARTITION_INSTANCES] {
  report_checks -path_delay max -through [get_pins $instance/*] -format end -group_path_count 3
}
puts "flat_timing done"
