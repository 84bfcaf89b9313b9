# Parasitics of a routed level at one RC corner, in a session of its own

# The kit has one set of extraction rules, the nominal one. Sign-off reads max
# RC with 12% more wire capacitance and min RC with 12% less, which the ECO
# rounds apply too, so the extracted capacitance is scaled here the same way.
# Resistance stays nominal.
set scale [dict get {max 1.12 min 0.88} $::env(HANDOFF_RC)]

read_db $::env(HANDOFF_ODB)
define_process_corner -ext_model_index 0 $::env(HANDOFF_RC)
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -gndc_factor $scale -cc_factor $scale
write_spef $::env(HANDOFF_SPEF)
