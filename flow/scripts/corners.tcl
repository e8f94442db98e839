# A stage's database with the corners of this session. Its written
# constraints name the slow library in set_driving_cell, so the constraints
# are read from the source.
proc load_stage { odb } {
  source_env_var_if_exists PLATFORM_TCL
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(RESULTS_DIR)/$odb
  source $::env(LAYER_PARASITICS_FILE)
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
}

# extracted parasitics, and the constraints read again on them, so that the
# port budgets count from this layout's mean clock arrival
proc extract_and_constrain { } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/extracted_[join $::env(CORNERS) _].spef
  write_spef $spef
  # one set of rules serves every corner, but each corner reads it
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
}

proc clock_pin_slew { } {
  set worst 0
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if { $slew > $worst } { set worst $slew }
  }
  return $worst
}

# arrivals at the flops' clock pins, midway between early and late or late
# alone; macros and clock gates are no sinks of the tree
proc register_arrivals { {kind midway} } {
  set times {}
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if { ![regexp {^(SDF|DFF|DHL|DLL)} [get_property $cell ref_name]] } { continue }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if { $early eq "" || $late eq "" } { continue }
    # spare flops take no clock, and their arrivals are infinite
    if { ![string is double -strict $late] || abs($late) > 1e6 || abs($early) > 1e6 } { continue }
    lappend times [expr {$kind eq "late" ? $late : ($early + $late) / 2.0}]
  }
  return $times
}

proc report_register_arrivals { {kind midway} } {
  set times [register_arrivals $kind]
  if { ![llength $times] } { return }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  puts [format "register clock arrivals ($kind): %d pins, mean %.1f, from %.1f to %.1f, at most %.1f from the mean" \
    [llength $times] $mean $low $high [expr {max($high - $mean, $mean - $low)}]]
  return $mean
}

proc report_stage { } {
  puts "timing at corners $::env(CORNERS), constraints $::env(FLOW_SDC)"
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_clock_skew -digits 1
  puts "largest slew at a register clock pin [format %.1f [clock_pin_slew]]"
  report_register_arrivals
  report_checks -path_delay max -group_path_count 20 -format end
  report_checks -path_delay min -group_path_count 20 -format end
  report_checks -path_delay max -group_path_count 2 -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -group_path_count 2 -fields {slew cap fanout} -digits 1
}
