proc setting { name {default ""} } {
  if { [info exists ::env($name)] && [string trim $::env($name)] ne "" } {
    return [string trim $::env($name)]
  }
  if { $default ne "" } { return $default }
  error "top_ir: $name is not set"
}

proc input_file { path } {
  if { ![file isfile $path] } { error "top_ir: $path is missing" }
  return $path
}

proc microns { value } { return [expr {double($value) / $::dbu}] }

set label [setting LABEL]
set out [setting OUT]
set nets [setting NETS "VDD VSS"]
set supply [setting SUPPLY 0.7]
set limit_pct [setting LIMIT_PCT 2.0]
set unmatched_limit_pct [setting UNMATCHED_PCT 1.0]
set partition_master [setting PARTITION_MASTER srsf_ru]
set landing_layer [setting LANDING_LAYER M5]
set macro_mw [expr {[info exists ::env(MACRO_MW)] ? $::env(MACRO_MW) : ""}]
file mkdir $out

read_db [input_file [setting ODB]]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# kit resistances, ohm per square and ohm per cut
# The database holds the flow's lower M8 and M9 values from mesh_rc.tcl.
# Sign-off takes the kit's values on every layer, so the same are set here.
set resistances {
  M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8
  M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401 V9 6.3 Pad 0.401
}
dict for {layer ohms} $resistances {
  set tech_layer [$tech findLayer $layer]
  if { $tech_layer eq "NULL" } { error "top_ir: the database has no layer $layer" }
  $tech_layer setResistance $ohms
}

# power tables
proc read_power { path } {
  set file [open [input_file $path]]
  set header [split [gets $file] "\t"]
  set columns [lmap column {instance cell total_w} { lsearch -exact $header $column }]
  if { -1 in $columns } { error "top_ir: $path has no instance, cell and total_w columns" }
  set rows {}
  set number 1
  while { [gets $file line] >= 0 } {
    incr number
    set fields [split $line "\t"]
    lassign [lmap column $columns { lindex $fields $column }] name cell watts
    if { [llength $fields] != [llength $header] || ![string is double -strict $watts] } {
      error "top_ir: unparsed line $number of $path"
    }
    dict set rows $name [list $cell $watts]
  }
  close $file
  if { ![dict size $rows] } { error "top_ir: $path lists no instance" }
  return $rows
}

# Sign-off adds a fixed power to each macro of a kind on top of its view's
# own, so the same is added here, in the partition's table too.
proc cell_watts { cell watts } {
  if { [dict exists $::macro_mw $cell] } {
    return [expr {$watts + 1e-3 * [dict get $::macro_mw $cell]}]
  }
  return $watts
}

set table [read_power [setting POWER]]
set table_watts 0.0
dict for {name row} $table { set table_watts [expr {$table_watts + [cell_watts {*}$row]}] }
set partition_watts 0.0
dict for {name row} [read_power [setting PARTITION_POWER]] {
  set partition_watts [expr {$partition_watts + [cell_watts {*}$row]}]
}

# instance powers
# Instances that the table does not list get 0 W, so that no estimate of
# the solver's own enters the sum.
set partitions {}
set matched 0
set recelled 0
set unlisted 0
set own_watts 0.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set key [string map {\\ {}} $name]
  set master [[$inst getMaster] getName]
  if { $master eq $partition_master } {
    lappend partitions $inst
    set_pdnsim_inst_power -inst $name -power 0
    dict unset table $key
  } elseif { [dict exists $table $key] } {
    lassign [dict get $table $key] cell watts
    if { $cell ne $master } { incr recelled }
    set watts [cell_watts $master $watts]
    set_pdnsim_inst_power -inst $name -power $watts
    set own_watts [expr {$own_watts + $watts}]
    dict unset table $key
    incr matched
  } else {
    set_pdnsim_inst_power -inst $name -power 0
    incr unlisted
  }
}
if { !$matched } { error "top_ir: no instance of the database is in the power table" }
if { ![llength $partitions] } { error "top_ir: no instance of $partition_master" }
set unmatched_watts 0.0
dict for {name row} $table { set unmatched_watts [expr {$unmatched_watts + [cell_watts {*}$row]}] }
puts [format "top_ir power: %d instances matched, %.3f mW, %d of them now of another cell" \
  $matched [expr {1e3 * $own_watts}] $recelled]
puts [format "top_ir power: %d table rows unmatched, %.3f mW (%.2f %%); %d instances unlisted, at 0 W" \
  [dict size $table] [expr {1e3 * $unmatched_watts}] [expr {100.0 * $unmatched_watts / $table_watts}] $unlisted]
puts [format "top_ir power: %d partitions of %.3f mW, %.3f mW in all" \
  [llength $partitions] [expr {1e3 * $partition_watts}] [expr {1e3 * ($own_watts + [llength $partitions] * $partition_watts)}]]
if { 100.0 * $unmatched_watts / $table_watts > $unmatched_limit_pct } {
  error [format "top_ir: %.2f %% of the table's power matches no instance, over %s %%" \
    [expr {100.0 * $unmatched_watts / $table_watts}] $unmatched_limit_pct]
}

# feed points of the partitions
# Every via stack of the net that lands on a partition's own strap feeds it.
proc via_bottom { via } {
  set shape [expr {[$via getTechVia] ne "NULL" ? [$via getTechVia] : [$via getBlockVia]}]
  return [[$shape getBottomLayer] getName]
}

# The routers differ in how their odb bindings take a transform, so the
# orientation is applied here by hand.
proc place_box { inst box } {
  lassign [$inst getOrigin] origin_x origin_y
  set corners {}
  foreach {x y} [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    switch [$inst getOrient] {
      R0 { lappend corners $x $y }
      R90 { lappend corners [expr {-$y}] $x }
      R180 { lappend corners [expr {-$x}] [expr {-$y}] }
      R270 { lappend corners $y [expr {-$x}] }
      MX { lappend corners $x [expr {-$y}] }
      MY { lappend corners [expr {-$x}] $y }
      MXR90 { lappend corners $y $x }
      MYR90 { lappend corners [expr {-$y}] [expr {-$x}] }
      default { error "top_ir: [$inst getName] has an unknown orientation [$inst getOrient]" }
    }
  }
  lassign $corners x1 y1 x2 y2
  return [list [expr {min($x1, $x2) + $origin_x}] [expr {min($y1, $y2) + $origin_y}] \
    [expr {max($x1, $x2) + $origin_x}] [expr {max($y1, $y2) + $origin_y}]]
}

proc landings { net inst vias } {
  set mterm [[$inst getMaster] findMTerm [$net getName]]
  if { $mterm eq "NULL" } { error "top_ir: [$inst getName] has no [$net getName] pin" }
  set straps {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if { [$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $::landing_layer } { continue }
      lappend straps [place_box $inst $box]
    }
  }
  set bbox [$inst getBBox]
  set points {}
  foreach via $vias {
    lassign $via x y
    if { $x <= [$bbox xMin] || $x >= [$bbox xMax] || $y <= [$bbox yMin] || $y >= [$bbox yMax] } { continue }
    foreach strap $straps {
      lassign $strap x1 y1 x2 y2
      if { $x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2 } {
        lappend points $via
        break
      }
    }
  }
  if { ![llength $points] } { error "top_ir: no via stack of [$net getName] lands on [$inst getName]" }
  return $points
}

set feeds {}
set pin_width 0
set pin_height 0
foreach net_name $nets {
  set net [$block findNet $net_name]
  if { $net eq "NULL" } { error "top_ir: the database has no net $net_name" }
  set vias {}
  foreach wire [$net getSWires] {
    foreach via [$wire getWires] {
      if { [$via isVia] && [via_bottom $via] eq $landing_layer } {
        lappend vias [list [expr {([$via xMin] + [$via xMax]) / 2}] [expr {([$via yMin] + [$via yMax]) / 2}] \
          [$via getDX] [$via getDY]]
      }
    }
  }
  foreach inst $partitions {
    set points [landings $net $inst $vias]
    dict set feeds $net_name [$inst getName] $points
    foreach point $points {
      set pin_width [expr {max($pin_width, [lindex $point 2])}]
      set pin_height [expr {max($pin_height, [lindex $point 3])}]
    }
  }
}

# loads on the feed points, in the scratch database only
# Each load's pin covers the landing via, so the solver joins it to the
# nodes of that stack alone.
set lef [open $out/loads.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
foreach net_name $nets {
  set use [expr {[[$block findNet $net_name] getSigType] eq "GROUND" ? "GROUND" : "POWER"}]
  puts $lef "MACRO top_ir_load_$net_name\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;"
  puts $lef [format "  SIZE %.3f BY %.3f ;" [microns $pin_width] [microns $pin_height]]
  puts $lef "  PIN $net_name\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER $landing_layer ;"
  puts $lef [format "        RECT 0 0 %.3f %.3f ;" [microns $pin_width] [microns $pin_height]]
  puts $lef "    END\n  END $net_name\nEND top_ir_load_$net_name\n"
}
puts $lef "END LIBRARY"
close $lef
read_lef -library $out/loads.lef

set loads {}
dict for {net_name by_partition} $feeds {
  set master [[ord::get_db] findMaster top_ir_load_$net_name]
  if { $master eq "NULL" } { error "top_ir: $out/loads.lef gave no load cell" }
  set net [$block findNet $net_name]
  dict for {partition points} $by_partition {
    set share [expr {$partition_watts / [llength $points]}]
    set index 0
    foreach point $points {
      lassign $point x y
      set name "top_ir_load_${net_name}_${partition}_[incr index]"
      set load [odb::dbInst_create $block $master $name]
      $load setLocation [expr {$x - $pin_width / 2}] [expr {$y - $pin_height / 2}]
      $load setPlacementStatus FIRM
      [$load findITerm $net_name] connect $net
      set_pdnsim_inst_power -inst $name -power $share
      dict set loads $name [list $partition $x $y]
    }
    puts [format "top_ir feeds: %s %s %d via stacks, %.1f uW each" $net_name $partition [llength $points] [expr {1e6 * $share}]]
  }
}

# supply voltages
foreach net [$block getNets] {
  switch [$net getSigType] {
    POWER { set_pdnsim_net_voltage -net [$net getName] -voltage $supply }
    GROUND { set_pdnsim_net_voltage -net [$net getName] -voltage 0 }
  }
}

# bump feed points
# Each point becomes a source as wide as the strap that it lies on, and a
# point off the net's wires on its layer stops the check.
proc read_sources { path net_name } {
  set file [open [input_file $path]]
  set text [read $file]
  close $file
  if { ![regexp -line "^sources\\.$net_name\\s*=\\s*(\\\[.*\\\])\\s*$" $text -> list] } {
    error "top_ir: $path has no sources.$net_name"
  }
  set points [regexp -all -inline {\[\s*"(\w+)"\s*,\s*(-?[\d.]+)\s*,\s*(-?[\d.]+)\s*\]} $list]
  if { [llength $points] / 4 != [regexp -all {\[\s*"} $list] } { error "top_ir: unparsed sources.$net_name in $path" }
  return [lmap {- layer x y} $points { list $layer $x $y }]
}

proc write_sources { path net volts sources } {
  set wires {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if { ![$box isVia] } {
        dict lappend wires [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set file [open $path w]
  foreach source $sources {
    lassign $source layer x y
    set x_dbu [expr {round($x * $::dbu)}]
    set y_dbu [expr {round($y * $::dbu)}]
    set width 0
    foreach box [expr {[dict exists $wires $layer] ? [dict get $wires $layer] : {}}] {
      lassign $box x1 y1 x2 y2
      if { $x_dbu >= $x1 && $x_dbu <= $x2 && $y_dbu >= $y1 && $y_dbu <= $y2 } {
        set width [expr {min($x2 - $x1, $y2 - $y1)}]
        break
      }
    }
    if { !$width } { error "top_ir: feed point $layer ($x, $y) is on no wire of [$net getName]" }
    puts $file [format "%s, %s, %.3f, %s" $x $y [microns $width] $volts]
  }
  close $file
}

# solver, one net at a time
proc worst { table key value where } {
  upvar $table worst
  if { ![dict exists $worst $key] || $value > [lindex [dict get $worst $key] 0] } {
    dict set worst $key [list $value {*}$where]
  }
}

set band_y [tcl::mathfunc::max {*}[lmap inst $partitions { [$inst getBBox] yMax }]]
set expected_amps [expr {$partition_watts / $supply}]
set failures {}
set summary {}
foreach net_name $nets {
  set net [$block findNet $net_name]
  set volts [expr {[$net getSigType] eq "GROUND" ? 0 : $supply}]
  set sources [read_sources [setting FEEDS] $net_name]
  write_sources $out/$net_name.sources.csv $net $volts $sources
  puts "top_ir sources: $net_name [llength $sources] feed points"

  set voltage_file $out/$net_name.voltage.csv
  set current_file $out/$net_name.current.csv
  file delete -force $voltage_file $current_file
  if { [catch {
    analyze_power_grid -net $net_name -vsrc $out/$net_name.sources.csv \
      -voltage_file $voltage_file -enable_em -em_outfile $current_file
  } message] } {
    error "top_ir: the solver failed on $net_name: $message"
  }

  # drop by region
  set file [open [input_file $voltage_file]]
  gets $file
  set worst {}
  set own 0
  set fed {}
  while { [gets $file line] >= 0 } {
    set fields [split $line ,]
    lassign [lrange $fields end-4 end] terminal layer x y value
    set inst [join [lrange $fields 0 end-5] ,]
    if { ![string is double -strict $value] || ![string is double -strict $y] } {
      error "top_ir: unparsed line in $voltage_file: $line"
    }
    set value [expr {$volts ? $supply - $value : $value}]
    if { [dict exists $loads $inst] } {
      lassign [dict get $loads $inst] partition load_x load_y
      if { abs($x * $dbu - $load_x) > $pin_width / 2 || abs($y * $dbu - $load_y) > $pin_height / 2 } {
        error "top_ir: $inst sits at ($x, $y), not on its via stack at ([microns $load_x], [microns $load_y])"
      }
      dict set fed $inst 1
      worst worst feed $value [list $inst $x $y]
      continue
    }
    set found [$block findInst $inst]
    if { $found eq "NULL" } { error "top_ir: $voltage_file names $inst, which the database lacks" }
    if { [[$found getMaster] getName] ne $partition_master } {
      incr own
      worst worst own $value [list $inst $x $y]
      if { $y * $dbu > $band_y } { worst worst band $value [list $inst $x $y] }
    }
  }
  close $file
  if { !$own } { error "top_ir: $voltage_file gives no cell of the top" }
  set expected_loads [llength [concat {*}[dict values [dict get $feeds $net_name]]]]
  if { [dict size $fed] != $expected_loads } {
    error "top_ir: $voltage_file gives [dict size $fed] of $expected_loads loads on $net_name"
  }
  foreach region {own band feed} {
    if { ![dict exists $worst $region] } { error "top_ir: no $region node on $net_name in $voltage_file" }
    lassign [dict get $worst $region] value inst x y
    puts [format "top_ir drop: %s %-5s %6.2f mV %5.2f %% at %s (%s, %s)" \
      $net_name $region [expr {1e3 * $value}] [expr {100.0 * $value / $supply}] $inst $x $y]
    dict set summary $net_name $region $value
  }

  # current through the feed points' stacks
  # Inside a partition only its feed stacks reach the landing layer, so all
  # of its current has to pass their lowest cuts, and none may pass elsewhere.
  set above [[[$tech findLayer $landing_layer] getUpperLayer] getUpperLayer]
  set pair [list $landing_layer [$above getName]]
  set columns {}
  dict for {partition points} [dict get $feeds $net_name] {
    set index 0
    foreach point $points {
      lassign $point x y - height
      dict lappend columns $x [list $partition [incr index] [expr {$y - $height / 2}] [expr {$y + $height / 2}]]
    }
  }
  set stack_amps {}
  set stray_amps 0.0
  set file [open [input_file $current_file]]
  gets $file
  set rows 0
  while { [gets $file line] >= 0 } {
    incr rows
    set fields [split $line ,]
    if { [llength $fields] != 7 } { error "top_ir: unparsed line in $current_file: $line" }
    if { [lsort [list [lindex $fields 0] [lindex $fields 3]]] ne [lsort $pair] } { continue }
    set end [expr {[lindex $fields 0] eq $landing_layer ? 1 : 4}]
    set x [expr {round([lindex $fields $end] * $dbu)}]
    set y [expr {round([lindex $fields $end+1] * $dbu)}]
    set amps [lindex $fields 6]
    set stack ""
    if { [dict exists $columns $x] } {
      foreach candidate [dict get $columns $x] {
        lassign $candidate partition index low high
        if { $y >= $low && $y <= $high } { set stack "$partition $index"; break }
      }
    }
    if { $stack ne "" } {
      dict set stack_amps {*}$stack [expr {[dict exists $stack_amps {*}$stack] ? [dict get $stack_amps {*}$stack] + $amps : $amps}]
      continue
    }
    foreach inst $partitions {
      set bbox [$inst getBBox]
      if { $x > [$bbox xMin] && $x < [$bbox xMax] && $y > [$bbox yMin] && $y < [$bbox yMax] } {
        set stray_amps [expr {$stray_amps + $amps}]
      }
    }
  }
  close $file
  if { !$rows } { error "top_ir: $current_file is empty" }
  foreach inst $partitions {
    set partition [$inst getName]
    if { ![dict exists $stack_amps $partition] } { error "top_ir: no current enters $partition on $net_name" }
    set values [dict values [dict get $stack_amps $partition]]
    set total [tcl::mathop::+ {*}$values]
    set stacks [llength [dict get $feeds $net_name $partition]]
    puts [format "top_ir current: %s %s %.2f mA of %.2f mA through %d of %d stacks, %.0f to %.0f uA a stack, share %.0f uA" \
      $net_name $partition [expr {1e3 * $total}] [expr {1e3 * $expected_amps}] [llength $values] $stacks \
      [expr {1e6 * [tcl::mathfunc::min {*}$values]}] [expr {1e6 * [tcl::mathfunc::max {*}$values]}] \
      [expr {1e6 * $expected_amps / $stacks}]]
    if { abs($total - $expected_amps) > 0.02 * $expected_amps } {
      lappend failures [format "%s draws %.2f mA through its stacks on %s, not %.2f" \
        $partition [expr {1e3 * $total}] $net_name [expr {1e3 * $expected_amps}]]
    }
  }
  puts [format "top_ir current: %s %.3f mA through other cuts inside the partitions" $net_name [expr {1e3 * $stray_amps}]]
  if { $stray_amps > 0.01 * $expected_amps } {
    lappend failures [format "%.2f mA of %s enters the partitions off their stacks" [expr {1e3 * $stray_amps}] $net_name]
  }
}

# verdict on the top's own cells
set limit [expr {$limit_pct / 100.0 * $supply}]
set parts {}
dict for {net_name regions} $summary {
  set value [dict get $regions own]
  lappend parts [format "%s %.2f mV (%.2f %%)" $net_name [expr {1e3 * $value}] [expr {100.0 * $value / $supply}]]
  if { $value > $limit } { lappend failures "$net_name drop on the top's cells over $limit_pct %" }
}
set text [format "own cells %s against %.1f mV (%s %%)" [join $parts ", "] [expr {1e3 * $limit}] $limit_pct]
if { [llength $failures] } {
  puts "top_ir $label: FAIL. $text; [join $failures {; }]"
  exit 1
}
puts "top_ir $label: PASS. $text"
