# Hand-off abstract

read_db $::env(HANDOFF_IN_ODB)

# Write under a temporary name and move in place
set partial $::env(HANDOFF_OUT_LEF).partial
write_abstract_lef -bloat_occupied_layers $partial
file rename -force $partial $::env(HANDOFF_OUT_LEF)
puts "handoff: wrote $::env(HANDOFF_OUT_LEF)"
