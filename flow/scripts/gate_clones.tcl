# A clock gate that drives hundreds of registers over half the block gets a
# deep tree of its own below a weak cell, and the tree builder then delays
# every other register to match. Each gate is split into copies, one for
# each group of nearby registers, placed among them and fed from the same
# clock, enable and test-enable nets, so that the common tree does the
# distribution and each copy drives a short local branch.

proc clone_point_split { sinks } {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set width [expr { [lindex $xs end] - [lindex $xs 0] }]
  set height [expr { [lindex $ys end] - [lindex $ys 0] }]
  set axis [expr { $width >= $height ? 1 : 2 }]
  set sorted [lsort -real -index $axis $sinks]
  set half [expr { [llength $sorted] / 2 }]
  return [list [expr { $width + $height }] [lrange $sorted 0 [expr { $half - 1 }]] [lrange $sorted $half end]]
}

proc clone_groups { sinks max_sinks max_span } {
  lassign [clone_point_split $sinks] span lower upper
  set count [llength $sinks]
  if { $count > $max_sinks || ($span > $max_span && $count >= 8) } {
    return [concat [clone_groups $lower $max_sinks $max_span] [clone_groups $upper $max_sinks $max_span]]
  }
  return [list $sinks]
}

proc clone_clock_gates { max_sinks max_span_um } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set max_span [expr { $max_span_um * $dbu }]
  set gates {}
  foreach inst [$block getInsts] {
    if { [string match ICG* [[$inst getMaster] getName]] } {
      lappend gates $inst
    }
  }

  set copies 0
  set split 0
  foreach gate $gates {
    set output [$gate findITerm GCLK]
    set net [$output getNet]
    if { $net eq "NULL" } { continue }
    set sinks {}
    foreach iterm [$net getITerms] {
      if { $iterm eq $output } { continue }
      lassign [$iterm getAvgXY] found x y
      if { !$found } {
        lassign [[$iterm getInst] getLocation] x y
      }
      lappend sinks [list $iterm $x $y]
    }
    if { [llength $sinks] < 2 } { continue }
    set groups [clone_groups $sinks $max_sinks $max_span]
    if { [llength $groups] < 2 } { continue }
    incr split

    set index 0
    foreach group $groups {
      set sum_x 0
      set sum_y 0
      foreach sink $group {
        set sum_x [expr { $sum_x + [lindex $sink 1] }]
        set sum_y [expr { $sum_y + [lindex $sink 2] }]
      }
      set centre_x [expr { $sum_x / double([llength $group]) }]
      set centre_y [expr { $sum_y / double([llength $group]) }]
      # A copy starts at the register nearest its group's centre, never
      # between the rows: a centre in a channel of the top had left copies
      # there when the group's registers stood on both sides of it.
      set best {}
      foreach sink $group {
        set distance [expr { abs([lindex $sink 1] - $centre_x) + abs([lindex $sink 2] - $centre_y) }]
        if { $best eq {} || $distance < [lindex $best 0] } {
          set best [list $distance [lindex $sink 1] [lindex $sink 2]]
        }
      }
      lassign $best distance x y
      if { $index == 0 } {
        set copy $gate
      } else {
        set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$index"]
        foreach pin {CLK ENA SE} {
          [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set copy_net [odb::dbNet_create $block "[$net getName]_copy$index"]
        $copy_net setSigType CLOCK
        [$copy findITerm GCLK] connect $copy_net
        foreach sink $group {
          set iterm [lindex $sink 0]
          $iterm disconnect
          $iterm connect $copy_net
        }
        incr copies
      }
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      incr index
    }
  }
  utl::info FLW 981 "$split clock gates split into $copies more copies, at most $max_sinks registers or $max_span_um um across each"
}
