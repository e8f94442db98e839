# Spare cells for metal-only changes, placed after global placement. Each
# cluster holds one set of the mix in two rows next to its centre, the gates
# in one row and the flops in the other, with a tie cell that holds every
# input low. Clusters stand on a grid over each region of SPARE_REGIONS
# (name, box in um, columns, rows and, for a fence, its group), and a grid
# point that falls in a macro's halo or in another unit's fence is skipped.

proc spare_mix { path } {
  set file [open $path]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  set mix {}
  foreach line [lrange $lines 1 end] {
    lassign [split $line ,] kind cell count
    lappend mix [list $kind $cell $count]
  }
  return $mix
}

proc spare_is_flop { master } {
  return [regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]]
}

proc spare_master { cell } {
  set master [[ord::get_db] findMaster $cell]
  if { $master eq "NULL" } {
    utl::error FLW 985 "spare cell $cell is not in the libraries"
  }
  return $master
}

# boxes, in database units, that no cluster may overlap
proc spare_keepouts { block group_name } {
  set boxes {}
  set halo_x [ord::microns_to_dbu [lindex $::env(SPARE_HALO) 0]]
  set halo_y [ord::microns_to_dbu [lindex $::env(SPARE_HALO) 1]]
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } { continue }
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  }
  foreach region [$block getRegions] {
    if { [$region getName] eq $group_name } { continue }
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc spare_overlaps { boxes x0 y0 x1 y1 } {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if { $x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0 } { return 1 }
  }
  return 0
}

# fixed cells (taps, port buffers) already in a row, as x intervals
proc spare_row_fixed { fixed row } {
  set box [$row getBBox]
  set taken {}
  foreach span $fixed {
    lassign $span x0 y0 x1 y1
    if { $y0 < [$box yMax] && $y1 > [$box yMin] } {
      lappend taken [list $x0 $x1]
    }
  }
  return $taken
}

# the free x nearest to start, on the row's sites, for width within lo and hi
proc spare_free_x { row taken start width lo hi } {
  set site [[$row getSite] getWidth]
  set origin [lindex [$row getOrigin] 0]
  set lo [expr {max($lo, $origin)}]
  set hi [expr {min($hi, [[$row getBBox] xMax])}]
  set first [expr {$origin + int(ceil(double($lo - $origin) / $site)) * $site}]
  set last [expr {$origin + int(floor(double($hi - $width - $origin) / $site)) * $site}]
  if { $last < $first } { return -1 }
  set base [expr {$origin + int(round(double($start - $origin) / $site)) * $site}]
  set base [expr {min(max($base, $first), $last)}]
  for { set step 0 } { $step <= ($last - $first) / $site } { incr step } {
    foreach x [list [expr {$base + $step * $site}] [expr {$base - $step * $site}]] {
      if { $x < $first || $x > $last } { continue }
      set clash 0
      foreach span $taken {
        lassign $span t0 t1
        if { $x < $t1 && $x + $width > $t0 } { set clash 1; break }
      }
      if { !$clash } { return $x }
    }
  }
  return -1
}

proc place_spare_row { block row x cells } {
  foreach cell $cells {
    lassign $cell name master
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [lindex [$row getOrigin] 1]
    $inst setPlacementStatus FIRM
    incr x [$master getWidth]
  }
}

# the row that holds y and x, and the one above it
proc spare_row_at { rows x y } {
  foreach row $rows {
    set box [$row getBBox]
    if { [$box yMin] <= $y && [$box yMax] > $y && [$box xMin] <= $x && [$box xMax] > $x } { return $row }
  }
  return ""
}

proc spare_line_width { line } {
  set width 0
  foreach cell $line { incr width [[lindex $cell 1] getWidth] }
  return $width
}

# Lines of one cluster, row by row from the centre up, each centred on x but
# kept inside the region's box and clear of fixed cells; empty when the
# cluster does not fit there.
proc spare_fit { rows fixed keepouts lines cx cy rx0 rx1 } {
  set fits {}
  set y $cy
  foreach line $lines {
    set row [spare_row_at $rows $cx $y]
    if { $row eq "" } { return {} }
    set box [$row getBBox]
    set width [spare_line_width $line]
    set taken [concat [spare_row_fixed $fixed $row] [spare_row_fixed $keepouts $row]]
    set reach [ord::microns_to_dbu 10]
    set lo [expr {max($rx0, $cx - $width / 2 - $reach)}]
    set hi [expr {min($rx1, $cx + $width / 2 + $reach)}]
    set x [spare_free_x $row $taken [expr {$cx - $width / 2}] $width $lo $hi]
    if { $x < 0 } {
      return {}
    }
    lappend fits [list $row $x $line]
    set y [expr {[$box yMax] + 1}]
  }
  return $fits
}

proc insert_spare_cells { regions } {
  set block [ord::get_db_block]
  set mix [spare_mix $::env(SPARE_MIX)]
  set tie_master [spare_master $::env(SPARE_TIE_CELL)]
  set rows [$block getRows]
  set clusters 0
  set cells 0
  set skipped 0

  # clusters of an earlier call keep their numbers
  set numbers [dict create]
  set fixed {}
  foreach inst [$block getInsts] {
    if { [regexp {^spare_([a-z]+)_(\d+)_tie$} [$inst getName] -> name number] } {
      set number [scan $number %d]
      if { ![dict exists $numbers $name] || [dict get $numbers $name] <= $number } { dict set numbers $name [expr {$number + 1}] }
    }
    if { [lsearch {FIRM LOCKED COVER} [$inst getPlacementStatus]] < 0 || [[$inst getMaster] isBlock] } { continue }
    set box [$inst getBBox]
    lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  foreach region $regions {
    lassign $region name rx0 ry0 rx1 ry1 columns row_count group_name
    set keepouts [spare_keepouts $block $group_name]
    set group "NULL"
    if { $group_name ne "" } { set group [$block findGroup $group_name] }
    if { ![dict exists $numbers $name] } { dict set numbers $name 0 }
    set box_x0 [ord::microns_to_dbu $rx0]
    set box_x1 [ord::microns_to_dbu $rx1]
    for { set j 0 } { $j < $row_count } { incr j } {
      for { set i 0 } { $i < $columns } { incr i } {
        set cx [ord::microns_to_dbu [expr {$rx0 + ($i + 0.5) * ($rx1 - $rx0) / $columns}]]
        set cy [ord::microns_to_dbu [expr {$ry0 + ($j + 0.5) * ($ry1 - $ry0) / $row_count}]]
        set prefix spare_${name}_[format %02d [dict get $numbers $name]]

        set gates [list [list ${prefix}_tie $tie_master]]
        set flops {}
        foreach entry $mix {
          lassign $entry kind cell count
          set master [spare_master $cell]
          for { set k 0 } { $k < $count } { incr k } {
            if { [spare_is_flop $master] } {
              lappend flops [list ${prefix}_${kind}_$k $master]
            } else {
              lappend gates [list ${prefix}_${kind}_$k $master]
            }
          }
        }

        if { [spare_overlaps $keepouts $cx $cy [expr {$cx + 1}] [expr {$cy + 1}]] } {
          incr skipped
          continue
        }

        # gates in one row and flops in the next, or the gates in two rows
        # where the region is narrow (the strips); a line may move up to
        # 10 um off its point for taps, fences and halos
        set half [expr {([llength $gates] + 1) / 2}]
        set fits [spare_fit $rows $fixed $keepouts [list $gates $flops] $cx $cy $box_x0 $box_x1]
        if { ![llength $fits] } {
          set fits [spare_fit $rows $fixed $keepouts [list [lrange $gates 0 [expr {$half - 1}]] [lrange $gates $half end] $flops] \
            $cx $cy $box_x0 $box_x1]
        }
        if { ![llength $fits] } {
          utl::warn FLW 988 "no room for spare cluster $prefix at ([ord::dbu_to_microns $cx], [ord::dbu_to_microns $cy])"
          continue
        }
        foreach fit $fits {
          lassign $fit row x line
          place_spare_row $block $row $x $line
          set box [$row getBBox]
          lappend fixed [list $x [$box yMin] [expr {$x + [spare_line_width $line]}] [$box yMax]]
        }

        # every input on the tie net, outputs open
        set low [odb::dbNet_create $block ${prefix}_low]
        [[$block findInst ${prefix}_tie] findITerm L] connect $low
        foreach cell [concat $gates $flops] {
          set inst [$block findInst [lindex $cell 0]]
          if { $group ne "NULL" } { $group addInst $inst }
          if { [lindex $cell 0] eq "${prefix}_tie" } { continue }
          foreach iterm [$inst getITerms] {
            if { [$iterm getSigType] in {SIGNAL CLOCK} && [$iterm getIoType] eq "INPUT" } {
              $iterm connect $low
            }
          }
          # a flop held by dont_touch stops the tree builder, so flops get it after the tree
          if { ![spare_is_flop [$inst getMaster]] } { $inst setDoNotTouch 1 }
        }
        [$block findInst ${prefix}_tie] setDoNotTouch 1
        $low setDoNotTouch 1
        incr clusters
        incr cells [expr {[llength $gates] + [llength $flops]}]
        dict incr numbers $name
      }
    }
  }
  global_connect
  utl::info FLW 986 "$clusters spare clusters of [llength $mix] kinds, $cells cells, $skipped grid points on macros or fences"
}

proc hold_spare_flops {} {
  set held 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match spare_* [$inst getName]] && [spare_is_flop [$inst getMaster]] } {
      $inst setDoNotTouch 1
      incr held
    }
  }
  utl::info FLW 987 "$held spare flops held"
}
