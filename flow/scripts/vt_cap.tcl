# SLVT share cap: the SLVT cells with the most setup slack go back to their LVT
# twins, one at a time and only while their slack stays above the margin, so
# that the worst slack is kept.
proc cap_slvt { limit margin } {
  set cells 0
  set fast {}
  foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if { [regexp {^(TAPCELL|FILLER|DECAP|fakeram|srsf_)} $master] } { continue }
    incr cells
    if { [string match *_ASAP7_75t_SL $master] && ![drives_clock $inst] } { lappend fast $inst }
  }
  set excess [expr {[llength $fast] - int(floor($limit * $cells))}]
  utl::info FLW 940 "SLVT [llength $fast] of $cells cells, [expr {max($excess, 0)}] over the share of $limit"
  if { $excess <= 0 } { return }

  set ranked {}
  foreach inst $fast {
    lappend ranked [list [worst_output_slack $inst] $inst]
  }
  set swapped 0
  foreach entry [lsort -real -decreasing -index 0 $ranked] {
    if { $swapped >= $excess } { break }
    set inst [lindex $entry 1]
    if { [lindex $entry 0] < $margin || [worst_output_slack $inst] < $margin } { continue }
    regsub {_SL$} [get_property $inst ref_name] {_L} twin
    set lib_cell [get_lib_cells -quiet */$twin]
    if { $lib_cell eq "" || [get_property [lindex $lib_cell 0] dont_use] } { continue }
    replace_cell $inst [lindex $lib_cell 0]
    incr swapped
  }
  utl::info FLW 941 "$swapped SLVT cells back to LVT, [expr {$excess - $swapped}] still over the share"
}

# The tree is built of SLVT buffers (CTS_BUFFERS). Swapped back to LVT they
# had raised the partition's clock skew from 18 to 27 ps in 1.2, and clock
# gates' outputs are never swapped either, so the cap leaves the clock
# network alone.
proc drives_clock { inst } {
  foreach iterm [[sta::sta_to_db_inst $inst] getITerms] {
    set net [$iterm getNet]
    if { [$iterm getIoType] eq "OUTPUT" && $net ne "NULL" && [$net getSigType] eq "CLOCK" } { return 1 }
  }
  return 0
}

proc worst_output_slack { inst } {
  set worst 1e30
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if { $slack < $worst } { set worst $slack }
  }
  return $worst
}
