add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps; the M5 straps are the partition's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The core's straps run on over the slice banks, which block M1 to M4 only,
# and the banks take them on their M4 supply pins. Straps of the banks' own
# grid would stand apart from the core's, and leave the banks unsupplied.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram_256x64 -halo {2 1 2 1}
add_pdn_connect -grid banks -layers {M4 M5}
