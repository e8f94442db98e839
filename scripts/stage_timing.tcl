foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_def $::env(DEF)

# a routed stage is timed on its extracted parasitics and its built tree
set clock_tree [expr {[info exists ::env(CLOCK_TREE)] && $::env(CLOCK_TREE) eq "1"}]
read_sdc $::env(SDC)
if { [info exists ::env(SPEF)] && $::env(SPEF) ne "" } {
  if { ![file exists $::env(SPEF)] } {
    error "parasitics $::env(SPEF) are missing"
  }
  read_spef $::env(SPEF)
} else {
  source $::env(WIRE_RC)
  estimate_parasitics -placement
}

# port-to-port paths, from the clock's edge
source [file join [file dirname [info script]] feedthroughs.tcl]
set feed [time_feedthroughs]

if { $clock_tree } {
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  # the budgets count from the built tree's mean arrival
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
}
cut_feedthroughs $feed

# worst and total slack in ps
set side $::env(SIDE)
set path [dict get {setup max hold min} $side]
set worst [sta::worst_slack_cmd $path]
if { $worst > 1e20 && ![dict size [dict get $feed slack $side]] } {
  error "no $side path is timed in $::env(DEF)"
}
set worst [sta::time_sta_ui $worst]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd $path]]
lassign [fold_feedthroughs $feed $side $path $worst $total 0] worst total
puts [format "slack %s %s %s %.1f %.1f" $side $::env(MODE) $::env(CORNER) $worst $total]
report_checks -path_delay $path -group_path_count 5 -format end
report_checks -path_delay $path -fields {slew cap fanout} -digits 1
