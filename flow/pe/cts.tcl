# Element clock tree

source flow/common/kit.tcl
source flow/pe/corners.tcl
read_repair_corners
read_db $::env(PE_IN_ODB)
read_sdc $::env(PE_SDC)
set_repair_rc
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set report_path $::env(PE_REPORT_DIR)/5_1_cts.txt
file delete -force $report_path

# Build the tree
# The kit's fanout limit of 8 binds clock nets too, so leaves take at most eight sinks.
step "building the clock tree"
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 50 \
  -distance_between_buffers 100 -repair_clock_nets

# Read the constraints again, so that the port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(PE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
corner_slack $report_path "tree"

# Repair setup at both corners
step "repairing setup"
repair_timing -setup -repair_tns 100

# Give late input registers a later clock
# The 1.2 ns input budget holds a port buffer, one gate and a scan flop's setup with little to
# spare, and a register on an early leaf, or behind logic that synthesis mapped two gates deep,
# still misses once routed. The input registers under the setup margin at the slow corner take
# their clock, on each leaf net, through the shortest of these chains that restores the margin.
# Even the longest stays within the 0.5 ns that port registers may lie from the mean arrival.
step "delaying the clock of late input registers"
set margin $::env(PE_SETUP_MARGIN)
set skew_chains {
  0.12 {sg13g2_buf_2}
  0.20 {sg13g2_dlygate4sd1_1}
  0.27 {sg13g2_dlygate4sd2_1}
  0.39 {sg13g2_dlygate4sd2_1 sg13g2_buf_2}
}
set late_pins [dict create]
foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 200 \
    -endpoint_path_count 1 -slack_max $margin] {
  set register [get_cells -of_objects [get_property $path endpoint]]
  set clock_pin [get_pins -of_objects $register -filter "lib_pin_name == CLK"]
  set leaf [get_full_name [get_nets -of_objects $clock_pin]]
  set need [expr {$margin - [get_property $path slack]}]
  foreach {delay chain} $skew_chains {
    if {$delay >= $need} break
  }
  dict lappend late_pins [list $leaf $chain] $clock_pin
}
set index 0
dict for {key pins} $late_pins {
  lassign $key leaf chain
  foreach cell [lreverse $chain] {
    set net_option [expr {[llength $pins] > 1 ? [list -net $leaf] : {}}]
    set buffer [insert_buffer {*}$net_option -load_pins $pins -buffer_cell $cell -buffer_name input_skew_$index]
    set pins [get_pins -of_objects $buffer -filter "direction == input"]
    incr index
  }
  puts "skew: [llength [dict get $late_pins $key]] registers of $leaf behind $chain"
}
global_connect
write_db $::env(PE_OUT_ODB)
