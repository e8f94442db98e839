set ::channel_blockage hard
source $::env(PROJECT_DIR)/flow/scripts/top_channels.tcl

# Where the band is full, global placement leaves some of its units' cells
# over a partition (bank 1's threshold registers, 70 to 140 um below the
# band over u_ru0), and legalization then takes them to the strips, 200 um
# from their nets. Every net of these units lies in the band, so their cells
# go up into the band above the partition before legalization.
set block [ord::get_db_block]
set lifted 0
set partitions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq $::env(PARTITION_CELL) } { lappend partitions [$inst getBBox] }
}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] ne "PLACED" || ![regexp $::env(TOP_BAND_UNITS) [$inst getName]] } { continue }
  lassign [$inst getLocation] x y
  foreach box $partitions {
    if { $x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax] } {
      $inst setLocation $x [$box yMax]
      incr lifted
      break
    }
  }
}
utl::info FLW 989 "$lifted cells of the band's units moved off the partitions before legalization"

# The top's chains are stitched by location after its global placement, not
# after the placement without pins: chained from that one, the energy sum's
# input registers stood along the south strip, 190 um from their data.
source $::env(PROJECT_DIR)/flow/scripts/scan_stitch.tcl

source $::env(PROJECT_DIR)/flow/scripts/spare_cells.tcl
insert_spare_cells $::env(SPARE_REGIONS)
