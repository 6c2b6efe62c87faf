# Chip timing model at one corner

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_IN_ODB)
read_spef $::env(HANDOFF_IN_SPEF)

# Read the functional constraints on the routed tree
set ::env(RODINGITE_MODE) func
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "handoff: %s func setup %.3f ns, hold %.3f ns" $::env(HANDOFF_CORNER_NAME) $setup $hold]

# Write under a temporary name and move in place
set partial $::env(HANDOFF_OUT_LIB).partial
write_timing_model -library_name rodingite_$::env(HANDOFF_CORNER_NAME) -cell_name rodingite $partial
file rename -force $partial $::env(HANDOFF_OUT_LIB)
puts "handoff: wrote $::env(HANDOFF_OUT_LIB)"
