set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)
set first_bit $::env(SCAN_FIRST_BIT)
set async_ports [expr {[info exists ::env(SCAN_ASYNC_PORTS)] ? $::env(SCAN_ASYNC_PORTS) : {}}]
set strip [expr {round(5.4 * $dbu)}]

# The chains are stitched by the cells' places after a first placement
# without pins. With every pin fixed by the level's pin file, the stock flow
# skips that placement, so it runs here with the same settings.
set unplaced 0
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } { incr unplaced }
}
if { $unplaced > 0 } {
  utl::info FLW 958 "$unplaced cells unplaced: first placement before stitching"
  global_placement -skip_io -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    {*}[env_var_or_empty GLOBAL_PLACEMENT_ARGS]
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { return $iterm }
  }
  return NULL
}

# the clock port behind a clock pin, through gates and buffers
proc clock_root { net } {
  for { set depth 0 } { $depth < 32 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } { return [$bterm getName] }
    }
    set iterm [driver_of $net]
    if { $iterm eq "NULL" } { return "" }
    set inst [$iterm getInst]
    set input NULL
    foreach pin {CLK A} {
      set term [$inst findITerm $pin]
      if { $term ne "NULL" && [$term getNet] ne "NULL" } { set input $term; break }
    }
    if { $input eq "NULL" } { return "" }
    set net [$input getNet]
  }
  return ""
}

proc centre { inst } {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# serpentine order: strips from south to north, west to east in even strips
proc serpentine { items strip } {
  set keyed {}
  foreach item $items {
    lassign [lindex $item 1] x y
    set band [expr {$y / $strip}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along [lindex $item 0]]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# scan flops by clock domain and gate branch
set flops {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } { lappend flops $inst }
}
set domains {}
set members {}
set branch_root {}
foreach inst $flops {
  set clock_net [[$inst findITerm CLK] getNet]
  set branch [$clock_net getName]
  if { ![dict exists $branch_root $branch] } {
    set root [clock_root $clock_net]
    if { $root eq "" } {
      utl::error FLW 920 "no clock port found behind [$inst getName]"
    }
    dict set branch_root $branch $root
  }
  set root [dict get $branch_root $branch]
  dict lappend members $branch $inst
  dict incr domains $root
}

# a synchronizer's first stage samples another domain or an asynchronous
# port, through a few gates at most (the reset gate before its data pin)
proc first_stage { inst root async_ports } {
  set nets [list [[$inst findITerm D] getNet]]
  for { set depth 0 } { $depth < 4 && [llength $nets] } { incr depth } {
    set next {}
    foreach net $nets {
      if { $net eq "NULL" } { continue }
      foreach bterm [$net getBTerms] {
        if { [$bterm getName] in $async_ports } { return 1 }
      }
      set iterm [driver_of $net]
      if { $iterm eq "NULL" } { continue }
      set source [$iterm getInst]
      if { [string match SDFH* [[$source getMaster] getName]] } {
        if { [clock_root [[$source findITerm CLK] getNet]] ne $root } { return 1 }
        continue
      }
      foreach term [$source getITerms] {
        if { [$term isInputSignal] && [$term getNet] ne "NULL" } { lappend next [$term getNet] }
      }
    }
    set nets $next
  }
  return 0
}

# chains shared out by domain size
set total [llength $flops]
set shares {}
set left $chain_count
# larger domains take the lower bits, so the top's fabric_clk chain is the last
set roots [dict keys [lsort -integer -decreasing -stride 2 -index 1 [lsort -stride 2 -index 0 $domains]]]
foreach root $roots {
  set share [expr {max(1, round(double($chain_count) * [dict get $domains $root] / $total))}]
  dict set shares $root $share
}
set given [tcl::mathop::+ {*}[dict values $shares]]
set largest [lindex [lsort -integer -decreasing -stride 2 -index 1 $shares] 0]
dict incr shares $largest [expr {$chain_count - $given}]

# branches in serpentine order of their centres, flops serpentine inside each
set chain_index 0
set record [open $::env(REPORTS_DIR)/scan_chains.tsv w]
puts $record "chain\tdomain\tflops\tbranches\tfirst\tlast"
foreach root $roots {
  set groups {}
  dict for {branch root_of_branch} $branch_root {
    if { $root_of_branch ne $root } continue
    set xs 0
    set ys 0
    foreach inst [dict get $members $branch] {
      lassign [centre $inst] x y
      incr xs $x
      incr ys $y
    }
    set count [llength [dict get $members $branch]]
    lappend groups [list $branch [list [expr {$xs / $count}] [expr {$ys / $count}]]]
  }
  set order {}
  foreach branch [serpentine $groups $strip] {
    set items [lmap inst [dict get $members $branch] { list $inst [centre $inst] }]
    foreach inst [serpentine $items $strip] { lappend order [list $inst $branch] }
  }

  # equal cuts, so that chains of a domain differ by one flop at most
  set share [dict get $shares $root]
  set count [llength $order]
  for { set part 0 } { $part < $share } { incr part } {
    set from [expr {$part * $count / $share}]
    set to [expr {($part + 1) * $count / $share - 1}]
    set chain [lrange $order $from $to]

    # never end on a synchronizer's first stage
    set last [expr {[llength $chain] - 1}]
    while { $last > 0 && [first_stage [lindex $chain $last 0] $root $async_ports] } { incr last -1 }
    if { $last < [llength $chain] - 1 } {
      set chain [concat [lrange $chain 0 $last-1] [lrange $chain $last+1 end] [list [lindex $chain $last]]]
    }

    set bit [expr {$first_bit + $chain_index}]
    set scan_in [$block findBTerm "scan_in\[$bit\]"]
    set scan_out [$block findBTerm "scan_out\[$bit\]"]
    if { $scan_in eq "NULL" || $scan_out eq "NULL" } {
      utl::error FLW 921 "scan_in\[$bit\] or scan_out\[$bit\] is missing"
    }

    # chain input
    set net [$scan_in getNet]
    if { [llength [$net getITerms]] } {
      utl::error FLW 922 "scan_in\[$bit\] already drives [llength [$net getITerms]] pins"
    }
    foreach entry $chain {
      set inst [lindex $entry 0]
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
      if { $net eq "NULL" } {
        set net [odb::dbNet_create $block "scan_chain_${bit}_[$inst getId]"]
        [$inst findITerm QN] connect $net
      }
    }

    # chain output replaces the tie that held the port low
    set out_net [$scan_out getNet]
    foreach iterm [$out_net getITerms] {
      set tie [$iterm getInst]
      if { ![string match TIELO* [[$tie getMaster] getName]] } {
        utl::error FLW 923 "scan_out\[$bit\] is driven by [$tie getName], not by a tie"
      }
      odb::dbInst_destroy $tie
    }
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$bit"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out_net

    set names [lsort -unique [lmap entry $chain { lindex $entry 1 }]]
    puts $record "$bit\t$root\t[llength $chain]\t[llength $names]\t[[lindex $chain 0 0] getName]\t[[lindex $chain end 0] getName]"
    incr chain_index
  }
}
close $record
if { $chain_index != $chain_count } {
  utl::error FLW 924 "$chain_index chains stitched, $chain_count wanted"
}
utl::info FLW 925 "$total scan flops stitched into $chain_count chains"
