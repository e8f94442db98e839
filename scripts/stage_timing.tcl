foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_def $::env(DEF)
read_sdc $::env(SDC)
source $::env(WIRE_RC)
estimate_parasitics -placement

# worst and total slack in ps
set side $::env(SIDE)
set path [dict get {setup max hold min} $side]
set worst [sta::worst_slack_cmd $path]
if { $worst > 1e20 } {
  error "no $side path is timed in $::env(DEF)"
}
set total [sta::total_negative_slack_cmd $path]
puts [format "slack %s %s %s %.1f %.1f" $side $::env(MODE) $::env(CORNER) \
  [sta::time_sta_ui $worst] [sta::time_sta_ui $total]]
report_checks -path_delay $path -group_path_count 5 -format end
report_checks -path_delay $path -fields {slew cap fanout} -digits 1
