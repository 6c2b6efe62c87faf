# Hand-off netlist

read_db $::env(HANDOFF_IN_ODB)

# Find the masters without a signal pin
# Fill, decap, pad filler, corner and supply pad cells carry no logic, so the netlist leaves
# them out, as sign-off's own export does.
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
set physical {}
dict for {name master} $masters {
  set signals 0
  foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {!$signals} {
    lappend physical $name
  }
}
puts "handoff: netlist leaves out [join [lsort $physical] {, }]"

# Write under a temporary name and move in place
set partial $::env(HANDOFF_OUT_NETLIST).partial
write_verilog -remove_cells $physical $partial
file rename -force $partial $::env(HANDOFF_OUT_NETLIST)
puts "handoff: wrote $::env(HANDOFF_OUT_NETLIST)"
