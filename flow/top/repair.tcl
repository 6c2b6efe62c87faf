# Top timing repair in one mode at one corner

source flow/top/top.tcl
set mode $::env(TOP_MODE)
set corner $::env(TOP_CORNER)
set repair $::env(TOP_REPAIR)
set stage $::env(TOP_STAGE)
read_top_views $corner
read_db $::env(TOP_IN_ODB)
set_top_rc $corner
read_top_constraints $mode 1
set_propagated_clock [all_clocks]
protect_pads
set report_path $::env(TOP_REPORT_DIR)/$stage.txt
file delete -force $report_path
set block [ord::get_db_block]
estimate_parasitics -placement
session_slack $report_path "$mode $corner before"

step "repairing $repair in $mode at the $corner corner"
if {$repair eq "setup"} {
  repair_timing -setup -setup_margin 0.05 -repair_tns 100
} else {
  unset_dont_use sg13g2_dlygate*
  repair_timing -hold -hold_margin 0.1
}

# Delay host_ready ahead of its pad
# At the fast corner the register and the pad into 10 pF give host_ready too little time
# after host_clk for its 2 ns hold, and hold repair leaves output ports alone. Delay cells go
# in front of the pad until the hold slack reaches 0.25 ns.
if {$repair eq "hold" && $mode eq "func"} {
  step "delaying host_ready"
  set ready_net [get_full_name [get_nets -of_objects [get_pins u_pad_host_ready/c2p]]]
  set ready_delay 0.0
  for {set index 0} {$index < 4} {incr index} {
    set path [find_timing_paths -to [get_ports host_ready] -path_delay min]
    set slack [get_property $path slack]
    puts [format "host_ready: hold slack %.3f ns" $slack]
    if {$slack >= 0.25} break
    set before [get_property [get_pins u_pad_host_ready/c2p] arrival_min_rise]
    set pin_box [[[$block findInst u_pad_host_ready] findITerm c2p] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin] + 5000), [$core xMax] - 5000) / 1000.0}]
    set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin] + 5000), [$core yMax] - 5000) / 1000.0}]
    insert_buffer -net $ready_net -load_pins [get_pins u_pad_host_ready/c2p] -buffer_cell sg13g2_dlygate4sd3_1 \
      -location [list $x $y] -buffer_name host_ready_delay_$index -net_name host_ready_delayed_$index
    set delay_cell [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins u_pad_host_ready/c2p]] -filter "direction == output"]]
    join_region [sta::sta_to_db_inst $delay_cell]
    set ready_net [get_full_name [get_nets -of_objects [get_pins u_pad_host_ready/c2p]]]
    global_connect
    set_dont_touch $delay_cell
    estimate_parasitics -placement
    set ready_delay [expr {$ready_delay + [get_property [get_pins u_pad_host_ready/c2p] arrival_min_rise] - $before}]
  }
  set line [format "host_ready: %d delay cells, %.3f ns at the fast corner" $index $ready_delay]
  puts $line
  set report [open $report_path a]
  puts $report $line
  close $report
}

step "placing in detail"
legalize 600
check_placement -verbose
global_connect

estimate_parasitics -placement
session_slack $report_path "$mode $corner after"
write_db $::env(TOP_OUT_ODB)
