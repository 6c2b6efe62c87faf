# Top repair and detailed placement

source flow/top/top.tcl
read_db $::env(TOP_IN_ODB)
read_top_views slow
set_top_rc
read_top_constraints func
protect_pads
set report_dir $::env(TOP_REPORT_DIR)

# Give the divided clocks the latency of their sources
# Before the tree every clock is ideal, which leaves out the divider register, the AFE clock
# buffer and the output pads ahead of afe_clk, out_clk and sensor_clk, while the data paths
# beside them count their own register and pad. The delay to each clock's pin is measured
# from the core clock and set as its source latency, again after every change.
set afe_clock_buffer [get_cells -hierarchical *u_afe_if*u_afe_clk_buf*]
proc set_divided_clock_latency {afe_clock_buffer} {
  estimate_parasitics -placement
  set input [get_pins -of_objects $afe_clock_buffer -filter "direction == input"]
  set output [get_pins -of_objects $afe_clock_buffer -filter "direction == output"]
  set buffer_delay [get_property [get_timing_edges -from $input -to $output] delay_max_rise]
  set latency(afe_clk) [expr {[get_property $input arrival_max_rise] + $buffer_delay}]
  set latency(out_clk) [get_property [get_pins u_pad_out_clk/pad] arrival_max_rise]
  set latency(sensor_clk) [get_property [get_pins u_pad_sensor_clk/pad] arrival_max_rise]
  foreach clock {afe_clk out_clk sensor_clk} {
    set_clock_latency -source $latency($clock) [get_clocks $clock]
    puts [format "place: %s source latency %.3f ns" $clock $latency($clock)]
  }
}
set_propagated_clock [get_clocks afe_clk]
set_divided_clock_latency $afe_clock_buffer

# Repair slew, capacitance and fanout
# The board's 10 pF lies beyond every output pad's Liberty limit and no buffer can drive it
# either, so the repair runs without it. The repair also skips nets held by case analysis,
# so test_mode and scan_en are freed for it, which buffers test_mode and the chains; the
# scan enable tree from scan stitching is kept as built. Both are restored for timing.
# Fanout is held to the kit's 8 here too, since a long-wire buffer of this repair that drove
# 11 loads stayed so to sign-off in top-signoff-5.
step "repairing design rules"
set_load 0 [all_outputs]
unset_case_analysis [get_ports {test_mode scan_en}]
estimate_parasitics -placement
set_max_fanout 8 [current_design]
repair_design -slew_margin 20 -cap_margin 20

# Split the nets that repair leaves with more than 8 loads
# Repair left six buffers driving 10 line-buffer write data and mask pins each, which sign-off
# counts against the kit's fanout of 8 (top-run-6). The loads beyond the first half go to a
# new buffer at their centre.
set block [ord::get_db_block]
set split_master [[ord::get_db] findMaster sg13g2_buf_4]
set split_count 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y $iterm]
    }
  }
  if {[llength $loads] <= 8} continue
  set loads [lsort -integer -index 0 $loads]
  set moved [lrange $loads [expr {[llength $loads] / 2}] end]
  set buffer [odb::dbInst_create $block $split_master "fanout_split_$split_count"]
  set output [odb::dbNet_create $block "fanout_split_net_$split_count"]
  set sum_x 0
  set sum_y 0
  foreach load $moved {
    lassign $load x y iterm
    $iterm disconnect
    $iterm connect $output
    incr sum_x $x
    incr sum_y $y
  }
  [$buffer findITerm X] connect $output
  [$buffer findITerm A] connect $net
  $buffer setLocation [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
  $buffer setPlacementStatus PLACED
  join_region $buffer
  incr split_count
}
puts "place: $split_count nets over 8 loads split"
foreach port [all_outputs] {
  if {![string match ana_* [get_full_name $port]] && ![string match AV* [get_full_name $port]]} {
    set_load 10.0 $port
  }
}
set_case_analysis 0 [get_ports {test_mode scan_en}]
set_divided_clock_latency $afe_clock_buffer

# Legalize, letting a buffer that landed over a macro or the pad ring travel to the nearest row
step "placing in detail"
legalize 1200
check_placement -verbose

step "repairing setup"
set_divided_clock_latency $afe_clock_buffer
repair_timing -setup -setup_margin 0.05 -repair_tns 100
legalize 1200
check_placement
global_connect

write_db $::env(TOP_OUT_ODB)
write_def $::env(TOP_OUT_DEF)

# Report placed timing at the slow corner
set_divided_clock_latency $afe_clock_buffer
stage_report 4_place
report_worst_slack -max > $report_dir/place_wns.rpt
report_tns > $report_dir/place_tns.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 > $report_dir/place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_drv.rpt
report_design_area
