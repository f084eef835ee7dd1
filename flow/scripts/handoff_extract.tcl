# Hand-off parasitics of one corner

# Extract the routed database with the platform's rules
# The ASAP7 rules hold a single process corner (model 0), so every corner is
# extracted with it, as in the flow's final report. Sign-off likewise times
# all three corners on one extraction.
set corner $::env(HANDOFF_CORNER)
read_db $::env(HANDOFF_DB)
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(RCX_RULES)

write_spef $::env(HANDOFF_SPEF)
utl::info FLW 976 "Wrote $::env(HANDOFF_SPEF) for corner $corner"
