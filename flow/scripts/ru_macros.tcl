set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# slice banks
set banks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fakeram_256x64" } {
    lappend banks [$inst getName]
  }
}
set banks [lsort -dictionary $banks]
if { [llength $banks] != 8 } {
  utl::error FLW 901 "expected 8 slice banks, found [llength $banks]"
}

# two columns of four, slices 0 and 1 west, 2 and 3 east
set master [[ord::get_db] findMaster fakeram_256x64]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set row_height 0.27
# Banks that abut leave the wire into the upper one's lowest pin too close to
# the lower one's obstruction on M4, so the column keeps a gap between them.
set gap [expr {round($::env(BANK_GAP) / $row_height) * $row_height}]
set column_bottom [expr {($core_ly + $core_uy - 4 * $height - 3 * $gap) / 2.0}]
set column_bottom [expr {$core_ly + round(($column_bottom - $core_ly) / $row_height) * $row_height}]

# pins face the lanes: mirrored in the west column, as drawn in the east
foreach name $banks index {0 1 2 3 4 5 6 7} {
  set level [expr {$index % 4}]
  set y [expr {$column_bottom + $level * ($height + $gap)}]
  if { $index < 4 } {
    place_macro -macro_name $name -location [list $core_lx $y] -orientation MY
  } else {
    place_macro -macro_name $name -location [list [expr {$core_ux - $width}] $y] -orientation R0
  }
  [$block findInst $name] setPlacementStatus FIRM
}
