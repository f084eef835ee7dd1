# Hand-off layout view

read_db $::env(HANDOFF_DB)
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
utl::info FLW 979 "Wrote $::env(HANDOFF_LEF)"
