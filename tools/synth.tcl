proc setting { name { default "" } } {
  if { [info exists ::env($name)] && [string trim $::env($name)] ne "" } {
    return [string trim $::env($name)]
  }
  if { $default eq "" } { error "synth.tcl: $name is not set" }
  return $default
}

set top [setting SYNTH_TOP]
set out [setting SYNTH_OUT]
file mkdir $out
set_thread_count [setting SYNTH_THREADS 4]

# libraries
read_liberty -dont_use [setting SYNTH_DONT_USE] {*}[setting SYNTH_LIBS]
foreach file [setting SYNTH_LEFS] { read_lef $file }
set_tie_cells -per_port -high [setting SYNTH_TIEHI] -low [setting SYNTH_TIELO]
set_port_buffer [setting SYNTH_PORT_BUFFER]

# sources
set args [list -top $top -ignore_assertions -unit_per_file]
foreach dir [setting SYNTH_INCLUDES .] { lappend args -include $dir }
foreach module [setting SYNTH_BLACKBOXES none] {
  if { $module ne "none" } { lappend args -blackbox $module }
}
read_rtl {*}$args {*}[setting SYNTH_SOURCES]

# registers as written
# Registers keep their names and polarity and are never merged, so that the
# equivalence and RTL checks pair every flop with its source, and every flop
# can later become a scan flop.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_gates -where_needed
set_clock_gating -off

# module names stay on the cells for floorplan queries and counts
set_keep_hierarchy -all -across -min_size 0

# layout estimate
# A leakage price of 0.3 keeps SLVT near a fifth of the cells, with RVT
# where paths have room; placement then caps the SLVT share.
set_layout_estimate -figures [list leak_price [setting SYNTH_LEAK_PRICE 0.3]]

# constraints
read_sdc -read_dir [setting SYNTH_SDC_DIR] [setting SYNTH_SDC]

synthesize -effort [setting SYNTH_EFFORT high]

# results
write_netlist -flat -paths $out/synth.v
report_results > $out/results.txt
report_cell_usage > $out/cells_by_module.txt
report_cell_usage -flat > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_memories > $out/memories.txt
