# Top hold repair at global route

source flow/top/top.tcl
source flow/common/decap.tcl
set mode $::env(TOP_MODE)
set corner $::env(TOP_CORNER)
set stage $::env(TOP_STAGE)
read_top_views $corner
read_db $::env(TOP_IN_ODB)
set_top_rc $corner
read_top_constraints $mode 1
set_propagated_clock [all_clocks]
protect_pads
set report_path $::env(TOP_REPORT_DIR)/$stage.txt
file delete -force $report_path

# Route globally as the routing stage does
step "routing globally"
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
global_route -congestion_iterations 20 -allow_congestion
estimate_parasitics -global_routing
session_slack $report_path "$mode $corner routed"

# Repair hold on the routes
# The placement estimate gives the long pad and scan wires the resistance of the lower layers
# and the element clocks less delay than their routes, so on the paths from the scan inputs
# into the elements it shows hold up to a nanosecond better than extraction does.
# In func at the fast corner the margin is wider, because an element's pe_status into the
# configuration registers read 0.18 ns less hold once extracted than here (top-run-6).
step "repairing hold in $mode at the $corner corner"
unset_dont_use sg13g2_dlygate*
set hold_margin [expr {$mode eq "func" && $corner eq "fast" ? 0.25 : 0.15}]
# The repair runs outside incremental routing, whose legalizer moves a cell at most 500 sites
# and 100 rows: a delay cell that the repair put by a pad, beyond that from any row, stopped it
# (DPL-0036, hold4172 in the first run of this flow). The wider legalization below places it,
# and the netlist is routed again afresh.
repair_timing -hold -hold_margin $hold_margin
legalize 600
global_connect

# Route the repaired netlist afresh
step "routing the repaired netlist"
global_route -congestion_iterations 20 -allow_congestion -congestion_report_file $::env(TOP_REPORT_DIR)/${stage}_congestion.rpt
estimate_parasitics -global_routing
session_slack $report_path "$mode $corner repaired"

# Repair antennas and fill the rows in the last of these sessions
if {$::env(TOP_FILL)} {
  step "repairing antennas"
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20

  # Place decap cells near the logic ahead of detailed routing, so that the router keeps its
  # Metal1 off their supply shapes, and plain fill cells in the rest of the rows
  step "placing decap and fill cells"
  place_decap 6.0
  filler_placement $::fill_cells
  global_connect
}
check_placement
stage_report ${stage}_stage
write_db $::env(TOP_OUT_ODB)
