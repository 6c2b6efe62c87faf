# Stand-alone constraints of one mode

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_IN_ODB)
read_spef $::env(HANDOFF_IN_SPEF)

# Read the committed constraints on the routed tree, after the parasitics as sign-off does
# The element's port budgets count from the register nearest the mean clock arrival, which
# is picked as the SDC is read and written out as a reference pin.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# Write the constraints as the timer holds them
set partial $::env(HANDOFF_OUT_SDC).partial
write_sdc -no_timestamp $partial

# Drop the library from library cell names
# write_sdc names the library of the corner read here, which a session at another corner does
# not hold.
set file [open $partial]
set text [read $file]
close $file
set count [regsub -all {get_lib_cells \{[^/\}]+/} $text "get_lib_cells \{*/" text]
set file [open $partial w]
puts -nonewline $file $text
close $file
puts "handoff: $count library cell names now match any library"

# Move in place
file rename -force $partial $::env(HANDOFF_OUT_SDC)
puts "handoff: wrote $::env(HANDOFF_OUT_SDC)"
