# Extraction of a routed database for the repair after detailed routing

read_db $::env(ROUTE_EXTRACT_ODB)

# cut resistances, as the platform gives them for estimates
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ROUTE_EXTRACT_SPEF)
