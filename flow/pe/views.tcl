# Element timing view for one corner

source flow/common/kit.tcl
source flow/pe/corners.tcl
read_corner_views $::env(PE_CORNER)
read_db $::env(PE_IN_ODB)

# Extract the routed wires at the corner's RC
# extract_parasitics alone leaves the timer without wires, so the SPEF is written and read back.
step "extracting parasitics"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
set scale [dict get $::corner_capacitance_scale $::env(PE_CORNER)]
adjust_rc -gndc_factor $scale -cc_factor $scale
write_spef $::env(PE_OUT_SPEF)
read_spef $::env(PE_OUT_SPEF)

# Read the view's constraints, which have no boundary drivers and leave scan free
set ::env(PE_MODE) view
set ::clock_tree_built 1
read_sdc $::env(PE_SDC)
set_propagated_clock [all_clocks]

# Write the clock sinks' arrivals from the clock pin, which the top's tree aims at
# The sinks are the registers and the microcode SRAM. The view gives only the latest of them,
# and the earliest stand 0.36 ns before it once the late input registers are delayed. The
# constraints put the clock's edge at the pin at time 0.
set arrivals {}
foreach pin [all_registers -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {![string match sg13g2_* $master] && $master ne $::env(UCODE_SRAM)} continue
  lappend arrivals [get_property $pin arrival_max_rise]
}
if {![llength $arrivals]} {
  error "views: no clock sink arrival to write"
}
set clock_file [open $::env(PE_OUT_CLOCK) w]
puts $clock_file "# Clock sink arrivals (ns) from the clk pin, registers and the microcode SRAM, late, at the $::env(PE_CORNER_NAME) corner"
puts $clock_file [format "sinks %d" [llength $arrivals]]
puts $clock_file [format "earliest %.4f" [tcl::mathfunc::min {*}$arrivals]]
puts $clock_file [format "mean %.4f" [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
puts $clock_file [format "latest %.4f" [tcl::mathfunc::max {*}$arrivals]]
close $clock_file
puts [format "views: %d clock sink arrivals, %.3f to %.3f ns" [llength $arrivals] \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]

# Write the view under a temporary name and move it in place, because the top reads it
step "writing the $::env(PE_CORNER) view"
set partial $::env(PE_OUT_LIB).partial
write_timing_model -library_name pe_$::env(PE_CORNER_NAME) -cell_name pe $partial
file rename -force $partial $::env(PE_OUT_LIB)
puts "views: wrote $::env(PE_OUT_LIB)"
