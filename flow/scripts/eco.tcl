source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_DIR)/flow/scripts/corners.tcl
source $::env(PROJECT_DIR)/flow/scripts/passthru_bus.tcl
load_stage 5_3_fillcell.odb

# Repair put single-size repeaters on the long wires of the bus over the
# partitions, and sign-off found slow edges behind them. Each repeater that
# drives more than 40 um of wire and is smaller than x8 becomes INVx8 or
# BUFx12f of its flavour.
set ::eco_moved_nets {}
proc upsize_bus_repeaters { bus } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach net $bus {
    set dbnet [$block findNet [get_full_name $net]]
    set driver NULL
    set xs {}
    set ys {}
    foreach iterm [$dbnet getITerms] {
      if { [$iterm isOutputSignal] } { set driver $iterm }
      lassign [$iterm getAvgXY] found x y
      if { $found } { lappend xs $x; lappend ys $y }
    }
    if { $driver eq "NULL" || [llength $xs] < 2 } { continue }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    set inst [$driver getInst]
    if { $span < 40 || ![regexp {^(INV|BUF)x(\d+)f?_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> kind size flavour] } { continue }
    set target [expr {$kind eq "INV" ? "INVx8" : "BUFx12f"}]_ASAP7_75t_$flavour
    if { $size >= 8 } { continue }
    replace_cell [$inst getName] $target
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial] } { lappend ::eco_moved_nets [$iterm getNet] }
    }
    incr count
  }
  utl::info FLW 974 "$count repeaters of the pass-through bus upsized"
}

# nets whose cells the ECO changed by hand lose their wires, to be routed again
proc destroy_moved_wires { } {
  foreach net [lsort -unique $::eco_moved_nets] {
    set wire [$net getWire]
    if { $wire ne "NULL" } { odb::dbWire_destroy $wire }
  }
}
source $::env(PROJECT_DIR)/flow/scripts/vt_cap.tcl
set_dont_use $::env(DONT_USE_CELLS)
extract_and_constrain

set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set slews [sta::max_slew_violation_count]
utl::info FLW 970 "routed: setup [format %.1f $setup], hold [format %.1f $hold], $slews slew violations"

# Each round repairs on extracted wires and routes the changed nets again,
# which moves their neighbours' wires too, so a round can leave new misses
# of a few ps. Rounds go on while a miss is left, up to ECO_ROUNDS.
set bus [passthru_bus_nets]
utl::info FLW 973 "[llength $bus] nets of the pass-through bus kept out of the slew repair, [llength [long_bus_nets $bus]] of them longer than the split span"
set round 0
set rounds $::env(ECO_ROUNDS)
while { ($setup < 0 || $hold < 0 || $slews > 0) && $round < $rounds } {
  incr round
  remove_fillers
  global_route -start_incremental
  # Detours in detailed routing leave long nets with slow edges. The
  # pass-through bus crosses the partitions, where new buffers could stand
  # only in the channels, so its repeaters are upsized instead and the bus
  # is kept out of the buffering.
  set ::eco_moved_nets {}
  if { [llength $bus] } {
    upsize_bus_repeaters $bus
    set_dont_touch $bus
  }
  repair_design
  if { [llength $bus] } {
    unset_dont_touch $bus
  }
  repair_timing -setup_margin $setup_margin -hold_margin $hold_margin -verbose
  # Hold buffers inserted here can drive the long nets to the band macros'
  # pins with too slow an edge (two of them in 1.1, 360 ps against 320 ps),
  # so the slew repair runs once more after the timing repair.
  if { [sta::max_slew_violation_count] > 0 } {
    if { [llength $bus] } { set_dont_touch $bus }
    repair_design
    if { [llength $bus] } { unset_dont_touch $bus }
  }
  cap_slvt $::env(SLVT_SHARE) $::env(SLVT_SWAP_MARGIN)
  detailed_placement
  destroy_moved_wires
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement

  extract_and_constrain
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  set slews [sta::max_slew_violation_count]
  utl::info FLW 971 "after ECO round $round: setup [format %.1f $setup], hold [format %.1f $hold], $slews slew violations"
}
if { $round == 0 } {
  utl::info FLW 972 "no timing violation, the routed database is kept"
}
if { $slews > 0 } {
  utl::error FLW 977 "$slews slew violations left after the ECO"
}

report_stage
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
