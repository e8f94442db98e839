# Every signal pin of the level at the place that its pin file gives: layer
# and corners in database units, as the released layout has them. The pin
# placer then finds nothing left to choose. scripts/pin_file.py writes the
# file from a DEF and checks the final DEF against it.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set path $::env(PIN_FILE)
if { ![file readable $path] } {
  utl::error FLW 952 "pin file $path is missing"
}
set handle [open $path]
set placed {}
while { [gets $handle line] >= 0 } {
  if { [string match "#*" $line] || [string match "name,*" $line] || [string trim $line] eq "" } { continue }
  set fields [split $line ,]
  if { [llength $fields] != 6 } {
    utl::error FLW 953 "pin file $path: unreadable line: $line"
  }
  lassign $fields name layer_name x1 y1 x2 y2
  set bterm [$block findBTerm $name]
  if { $bterm eq "NULL" } {
    utl::error FLW 954 "pin file names $name, which the level has no port for"
  }
  set layer [$tech findLayer $layer_name]
  if { $layer eq "NULL" } {
    utl::error FLW 955 "pin file gives $name the unknown layer $layer_name"
  }
  foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
  $bpin setPlacementStatus FIRM
  dict set placed $name 1
}
close $handle
set missing {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } { continue }
  if { ![dict exists $placed [$bterm getName]] } { lappend missing [$bterm getName] }
}
if { [llength $missing] } {
  utl::error FLW 956 "[llength $missing] ports have no place in $path, among them [lrange $missing 0 4]"
}
utl::info FLW 957 "[dict size $placed] pins placed from $path"
