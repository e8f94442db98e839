set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# every flop becomes its scan twin, under its own name
set flops {}
foreach inst [$block getInsts] {
  if { [regexp {^DFFHQNx[123]_ASAP7_75t_} [[$inst getMaster] getName]] } {
    lappend flops $inst
  }
}
foreach inst $flops {
  regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size flavor
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavor]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if { $net ne "NULL" } { [$scan findITerm $pin] connect $net }
  }
  [$scan findITerm SE] connect $scan_enable
}
utl::info FLW 910 "[llength $flops] flops swapped for scan flops"

# no plain flop may remain
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if { [regexp {^(DFF|DHL|DLL)} $cell] } {
    utl::error FLW 911 "[$inst getName] is a $cell, which has no scan twin"
  }
}
