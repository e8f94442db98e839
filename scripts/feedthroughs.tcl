# Port-to-port paths, such as tready behind tlast in each partition. Both
# budgets of such a path count from the registers' mean clock arrival, which
# cancels, so they are timed before the tree is read, from the clock's edge.
# Once the tree is built both budgets count from one reference register, and
# the router's timer takes its latency late at one end and early at the other
# with no reconvergence credit, which sign-off's timer gives.
#
# time_feedthroughs, with the constraints read and clocks still ideal,
# reports those paths and returns {pairs {{input output} ...} slack {setup
# {output slack} hold {output slack}}}; cut_feedthroughs then takes them out
# of the propagated timing; fold_feedthroughs adds their slack back into a
# worst slack, a total and a count of failing ends.

proc time_feedthroughs { } {
  set pairs {}
  set slacks {setup {} hold {}}
  foreach side {setup hold} path {max min} {
    foreach end [find_timing_paths -from [all_inputs -no_clocks] -to [all_outputs] -path_delay $path \
                   -group_path_count 10000 -endpoint_path_count 10000 -unique_paths_to_endpoint] {
      # path-end properties, which both timers give
      set launch [get_property $end startpoint_clock]
      set capture [get_property $end endpoint_clock]
      if { $launch eq "" || $capture eq "" || [get_name $launch] ne [get_name $capture] } { continue }
      set start [get_full_name [get_property $end startpoint]]
      set output [get_full_name [get_property $end endpoint]]
      set slack [sta::time_sta_ui [$end slack]]
      if { [lsearch -exact $pairs [list $start $output]] < 0 } {
        lappend pairs [list $start $output]
      }
      if { ![dict exists $slacks $side $output] || $slack < [dict get $slacks $side $output] } {
        dict set slacks $side $output $slack
      }
    }
  }
  if { [llength $pairs] } {
    set starts [get_ports [lsort -unique [lmap pair $pairs { lindex $pair 0 }]]]
    set ends [get_ports [lsort -unique [lmap pair $pairs { lindex $pair 1 }]]]
    puts "port-to-port paths, both budgets from the clock's edge"
    foreach path {max min} {
      report_checks -from $starts -to $ends -path_delay $path -group_path_count 10 -format end
      report_checks -from $starts -to $ends -path_delay $path -fields {slew cap fanout} -digits 1
    }
  }
  return [dict create pairs $pairs slack $slacks]
}

proc cut_feedthroughs { feed } {
  foreach pair [dict get $feed pairs] {
    set_false_path -from [get_ports [lindex $pair 0]] -to [get_ports [lindex $pair 1]]
  }
}

# returns {worst total failing} with the port-to-port paths counted in
proc fold_feedthroughs { feed side path worst total failing } {
  dict for {output slack} [dict get $feed slack $side] {
    set other 0.0
    foreach end [find_timing_paths -to [get_ports $output] -path_delay $path -endpoint_path_count 1] {
      set other [expr {min([sta::time_sta_ui [$end slack]], 0.0)}]
    }
    set both [expr {min($other, $slack, 0.0)}]
    set total [expr {$total + $both - $other}]
    incr failing [expr {($both < 0) - ($other < 0)}]
    set worst [expr {min($worst, $slack)}]
  }
  return [list $worst $total $failing]
}
