# nets from a pass-through register through repeaters to the next register
proc passthru_bus_nets { } {
  if { ![info exists ::env(TOP_PASSTHRU)] } { return {} }
  set found [dict create]
  set queue {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match "$::env(TOP_PASSTHRU).*" [$inst getName]] } { continue }
    set iterm [$inst findITerm QN]
    if { $iterm ne "NULL" && [$iterm getNet] ne "NULL" } { lappend queue [$iterm getNet] }
  }
  while { [llength $queue] } {
    set queue [lassign $queue net]
    if { [dict exists $found [$net getName]] } { continue }
    dict set found [$net getName] $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] } { continue }
      set output [$inst findITerm Y]
      if { $output ne "NULL" && [$output getNet] ne "NULL" } { lappend queue [$output getNet] }
    }
  }
  set nets {}
  foreach net [dict values $found] {
    lappend nets [sta::find_net [$net getName]]
  }
  return $nets
}

# A few nets of the bus ran 245 to 255 um from the first channel to the
# third with no repeater in the middle one. The flow's extraction read 12 ps
# of slew at the far end of one of them and sign-off 349 ps, so after
# placement the bus's long nets get a repeater halfway, which lands in the
# middle channel.
proc long_bus_nets { bus } {
  if { ![info exists ::env(PASSTHRU_MAX_SPAN)] } { return {} }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set long {}
  foreach net $bus {
    set dbnet [$block findNet [get_full_name $net]]
    set xs {}
    set ys {}
    foreach iterm [$dbnet getITerms] {
      lassign [$iterm getAvgXY] found x y
      if { $found } { lappend xs $x; lappend ys $y }
    }
    if { [llength $xs] < 2 } { continue }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    if { $span > $::env(PASSTHRU_MAX_SPAN) } {
      lappend long [list $net [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2.0 / $dbu}] \
        [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2.0 / $dbu}]]
    }
  }
  return $long
}

proc split_long_bus_nets { long } {
  foreach entry $long {
    lassign $entry net x y
    insert_buffer -buffer_cell $::env(PASSTHRU_SPLIT_BUFFER) -net $net -location [list $x $y] \
      -buffer_name bus_midpoint -net_name bus_midpoint]
  }
  utl::info FLW 978 "[llength $long] long nets of the pass-through bus split halfway"
}

# The bus enters on the west edge and its first registers stand in the first
# channel, some 120 um away over u_ru0. Port buffers of the default size
# drove that wire with 230 ps of slew in sign-off's extraction, 12 ps slower
# than the flow read, and left the first registers 7.5 ps short in flat
# timing. Port buffers whose net spans more than PASSTHRU_INPUT_SPAN are
# upsized after placement.
proc upsize_bus_input_buffers { } {
  if { ![info exists ::env(PASSTHRU_INPUTS)] } { return }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::env(PASSTHRU_INPUT_BUFFER)]
  set upsized 0
  foreach bterm [$block getBTerms] {
    if { ![string match $::env(PASSTHRU_INPUTS) [$bterm getName]] } { continue }
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if { ![regexp {^BUF} [[$inst getMaster] getName]] } { continue }
      set output [$inst findITerm Y]
      if { $output eq "NULL" || [$output getNet] eq "NULL" } { continue }
      lassign [$output getAvgXY] found x0 y0
      set span 0.0
      foreach load [[$output getNet] getITerms] {
        lassign [$load getAvgXY] found x y
        if { $found } {
          set span [expr {max($span, (abs($x - $x0) + abs($y - $y0)) / double($dbu))}]
        }
      }
      if { $span > $::env(PASSTHRU_INPUT_SPAN) } {
        $inst swapMaster $master
        incr upsized
      }
    }
  }
  utl::info FLW 979 "$upsized port buffers of the pass-through bus upsized to $::env(PASSTHRU_INPUT_BUFFER)"
}
