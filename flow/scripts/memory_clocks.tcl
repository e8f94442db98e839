# Memories would otherwise share a macro tree with the partitions and come out
# far from the registers, so their clock pins leave the net before the tree is
# built and join a register leaf of the same clock afterwards.

proc memory_clock_pins { } {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $::env(MEMORY_CLOCK_PINS) {
      lassign [split $pattern /] master pin
      if { [string match $master [[$inst getMaster] getName]] } {
        set iterm [$inst findITerm $pin]
        if { $iterm eq "NULL" } {
          utl::error FLW 960 "[$inst getName] has no pin $pin"
        }
        lappend pins $iterm
      }
    }
  }
  return $pins
}

proc detach_memory_clocks { } {
  set ::detached_memory_clocks {}
  foreach iterm [memory_clock_pins] {
    set net [$iterm getNet]
    if { $net eq "NULL" } { continue }
    lappend ::detached_memory_clocks [list $iterm [$net getName]]
    $iterm disconnect
  }
  utl::info FLW 961 "[llength $::detached_memory_clocks] memory clock pins taken off their nets"
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { return $iterm }
  }
  return NULL
}

# the root net behind a leaf, through buffers and inverters only; empty if a
# clock gate or any other cell stands in the way
proc ungated_root { net } {
  for { set depth 0 } { $depth < 40 } { incr depth } {
    if { [llength [$net getBTerms]] } { return [$net getName] }
    set driver [net_driver $net]
    if { $driver eq "NULL" } { return "" }
    set inst [$driver getInst]
    if { ![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]] } { return "" }
    set input [$inst findITerm A]
    if { $input eq "NULL" || [$input getNet] eq "NULL" } { return "" }
    set net [$input getNet]
  }
  return ""
}

# an inverting path has to be matched by the polarity that the leaf's
# registers see, so only leaves that drive rising-edge scan flops directly
# are taken
proc register_leaves { root } {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] ne "CLOCK" } { continue }
    set flops 0
    foreach iterm [$net getITerms] {
      if { [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"
           && [string match SDFH* [[[$iterm getInst] getMaster] getName]] } {
        incr flops
      }
    }
    if { $flops == 0 } { continue }
    set driver [net_driver $net]
    if { $driver eq "NULL" || [ungated_root $net] ne $root } { continue }
    set points {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if { $found } { lappend points [list $x $y] }
    }
    lappend leaves [list $net $points]
  }
  return $leaves
}

# Each memory gets a buffer of its own at its clock pin, fed from the net
# that drives the nearest leaf. Joined to the leaf itself, the memory's pin
# and its long wire slowed the edges at the leaf's registers.
proc attach_memory_clocks { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set roots [lsort -unique [lmap entry $::detached_memory_clocks { lindex $entry 1 }]]
  set count 0
  foreach root $roots {
    set leaves [register_leaves $root]
    if { ![llength $leaves] } {
      utl::error FLW 962 "no ungated register leaf of $root for the memories"
    }
    foreach entry $::detached_memory_clocks {
      lassign $entry iterm name
      if { $name ne $root } { continue }
      lassign [$iterm getAvgXY] found x y

      # the leaf whose nearest pin is closest
      set best ""
      set best_distance 1e30
      foreach leaf $leaves {
        foreach point [lindex $leaf 1] {
          lassign $point leaf_x leaf_y
          set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
          if { $distance < $best_distance } {
            set best [lindex $leaf 0]
            set best_distance $distance
          }
        }
      }
      set driver [[net_driver $best] getInst]
      set feed [[$driver findITerm A] getNet]

      set buffer [odb::dbInst_create $block [$driver getMaster] memory_clock_buffer_$count]
      set net [odb::dbNet_create $block memory_clock_$count]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $net
      $iterm connect $net
      $buffer setLocation [expr {round($x)}] [expr {round($y)}]
      $buffer setPlacementStatus PLACED
      utl::info FLW 963 "[[$iterm getInst] getName] clocked by [$buffer getName] from the net of [$driver getName], [format %.1f [expr {$best_distance / double($dbu)}]] um away"
      incr count
    }
  }
  global_connect
  detailed_placement
}
