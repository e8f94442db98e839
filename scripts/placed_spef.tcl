foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
source $::env(WIRE_RC)
estimate_parasitics -placement -spef_file $::env(SPEF)
if { ![file isfile $::env(SPEF)] } {
  error "placed_spef: $::env(SPEF) was not written"
}
