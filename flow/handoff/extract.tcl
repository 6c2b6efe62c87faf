# Element parasitics at one corner

source flow/pe/corners.tcl
source flow/top/top.tcl
read_db $::env(HANDOFF_IN_ODB)

# Set the cut resistances that sign-off sets before it extracts
# The database holds the platform's figures, a tenth of these. The installed OpenRCX writes
# the same SPEF with either, and these are set so that it stays sign-off's extraction if a
# later one uses them.
dict for {layer ohms} $::via_resistance {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Extract with the kit's rules and scale the capacitance to the corner
set corner $::env(HANDOFF_CORNER)
set scale [dict get $::corner_capacitance_scale $corner]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(KIT_RCX_RULES)
adjust_rc -gndc_factor $scale -cc_factor $scale
puts "handoff: $corner capacitance scaled by $scale"

# Write under a temporary name and move in place
set partial $::env(HANDOFF_OUT_SPEF).partial
write_spef $partial
file rename -force $partial $::env(HANDOFF_OUT_SPEF)
puts "handoff: wrote $::env(HANDOFF_OUT_SPEF)"
