add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and M5 straps in the band, channels and strips, as in the partitions
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08

# mesh over the whole die
# M8 and M9 carry no signals, so their straps take the deck's largest width.
# The via stacks from M8 down to M5 are cut to a few rows, since their M6
# and M7 pads grow with the cut array and the deck allows 0.64 um at most.
set m8_width $::env(TOP_M8_WIDTH)
set m9_width $::env(TOP_M9_WIDTH)
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {$::env(TOP_M8_PITCH) / 2 - $m8_width}] -pitch $::env(TOP_M8_PITCH) -offset 2.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$::env(TOP_M9_PITCH) / 2 - $m9_width}] -pitch $::env(TOP_M9_PITCH) -offset 4.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# Cut arrays at the grid's default pitch break the deck's via spacing: V6 and
# V7 need 45 nm between 32 nm cuts, V8 57 nm between 40 nm cuts.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows $::env(TOP_STACK_ROWS)
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions: via stacks from the mesh land on their M5 straps
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells srsf_ru -halo {2 1 2 1}
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows $::env(TOP_STACK_ROWS)

# band macros take M5 straps on their M4 supply pins
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram_256x64 -halo {2 1 2 1}
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows $::env(TOP_STACK_ROWS)
