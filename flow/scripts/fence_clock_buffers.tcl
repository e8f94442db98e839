# The stock tree step legalizes before the post-tree hook, and an exclusive
# fence turns away every cell outside its group. The leaves of fenced
# registers therefore stand in the first free rows past the fence's edge,
# where the rails are fed by fewer straps. Each tree buffer whose loads all
# belong to one group joins that group at the centre of its loads.
proc fence_clock_buffers {} {
  set block [ord::get_db_block]
  set joined 0
  foreach inst [$block getInsts] {
    if { [$inst getGroup] ne "NULL" || ![string match clkbuf_* [$inst getName]] } { continue }
    set output "NULL"
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] } { set output [$iterm getNet] }
    }
    if { $output eq "NULL" } { continue }
    set groups {}
    set xs 0
    set ys 0
    set loads 0
    foreach iterm [$output getITerms] {
      if { [$iterm isOutputSignal] } { continue }
      set load [$iterm getInst]
      lappend groups [$load getGroup]
      set box [$load getBBox]
      incr xs [expr {([$box xMin] + [$box xMax]) / 2}]
      incr ys [expr {([$box yMin] + [$box yMax]) / 2}]
      incr loads
    }
    set groups [lsort -unique $groups]
    if { !$loads || [llength $groups] != 1 || $groups eq "NULL" } { continue }
    $groups addInst $inst
    $inst setLocation [expr {$xs / $loads}] [expr {$ys / $loads}]
    incr joined
  }
  utl::info FLW 938 "$joined tree buffers joined the fence of their loads"
  detailed_placement
}
