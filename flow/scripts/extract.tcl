# Extraction in a session of its own, which writes only the SPEF: the
# extractor leaves wires in the database that the router can't read again
read_db $::env(EXTRACT_ODB)
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
