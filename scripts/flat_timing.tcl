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

# port-to-port paths, from the clock's edge
source [file join [file dirname [info script]] feedthroughs.tcl]
set feed [time_feedthroughs]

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
cut_feedthroughs $feed

# worst and total slack in ps over both models, and the endpoints that miss
foreach side {setup hold} path {max min} {
  set worst [sta::worst_slack_cmd $path]
  if { $worst > 1e20 && ![dict size [dict get $feed slack $side]] } {
    error "flat_timing: no $side path is timed in $mode at $corner"
  }
  set worst [sta::time_sta_ui $worst]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $path]]
  set failing [sta::endpoint_violation_count $path]
  lassign [fold_feedthroughs $feed $side $path $worst $total $failing] worst total failing
  puts [format "flat_timing %s %s %s %.1f %.1f %d" $mode $corner $side $worst $total $failing]
  report_checks -path_delay $path -group_path_count 10 -format end
  report_checks -path_delay $path -fields {slew cap fanout} -digits 1
}

# crossings of the partition boundary
foreach instance [setting PARTITION_INSTANCES] {
  report_checks -path_delay max -through [get_pins $instance/*] -format end -group_path_count 3
}
puts "flat_timing done"
