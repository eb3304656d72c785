# ==============================================================================
# extract.tcl    Parasitics of a routed layout at one corner
# ==============================================================================

foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# The technology LEF gives the cuts no resistance, so each takes the kit's
# figure per cut, in ohms.
foreach {layer ohms} $::env(VIA_RESISTANCES) {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
