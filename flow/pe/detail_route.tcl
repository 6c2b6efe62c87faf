# Element detailed routing

source flow/common/kit.tcl
source flow/common/decap.tcl
read_db $::env(PE_IN_ODB)
set drc_path $::env(PE_REPORT_DIR)/6_3_route_drc.rpt

# Fill the gaps with decap cells, so that the router keeps its Metal1 off their supply shapes
step "placing decap cells"
filler_placement $::decap_cells
global_connect

step "routing in detail"
detailed_route -output_drc $drc_path -droute_end_iter 64 -verbose 1

# Repair antennas on the routed wires, then route the changed nets again
# Global routing repairs with a margin, but a few routed nets can still pass the ratio.
check_antennas
set round 0
while {[ant::antenna_violation_count] > 0 && $round < 3} {
  incr round
  step "repairing antennas, round $round"
  set decaps [note_decap]
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 3
  restore_decap $decaps
  global_connect
  check_placement -verbose
  detailed_route -output_drc $drc_path -droute_end_iter 64 -verbose 1
  check_antennas
}
set violations [drt::detailed_route_num_drvs]

# Report the routing and antennas
step "checking antennas"
check_antennas -report_file $::env(PE_REPORT_DIR)/6_3_antennas.txt
set antennas [ant::antenna_violation_count]
set report [open $::env(PE_REPORT_DIR)/6_3_detail_route.txt w]
puts $report "routing violations $violations"
puts $report "antenna violations $antennas after $round repair rounds"
close $report
puts "report: $violations routing violations, $antennas antenna violations after $round repair rounds"
write_db $::env(PE_OUT_ODB)
