# Top detailed routing steps: routing with antenna rounds, and extraction

source flow/common/decap.tcl

# Route in detail, then repair the antennas that the routed wires show and route the changed
# nets again, for at most three rounds
# The decap and fill cells make way for the diodes, the decap cells return to their places where
# no diode stands, and plain fill takes the rest. Returns the violations left.
proc route_with_antennas {name} {
  set drc_report $::env(TOP_REPORT_DIR)/${name}_drc.rpt
  set antenna_report $::env(TOP_REPORT_DIR)/${name}_antenna.rpt
  set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
  set violations [check_antennas -report_file $antenna_report]
  for {set round 0} {$violations > 0 && $round < 3} {incr round} {
    set decaps [note_decap]
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
    restore_decap $decaps
    filler_placement $::fill_cells
    detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
    set violations [check_antennas -report_file $antenna_report]
  }
  puts "route: $violations antenna violations"
  return $violations
}

# Extract the routed parasitics as sign-off does, write one SPEF for each corner, and annotate
# the timer from the file of the session's corner, since extraction alone leaves it on the
# estimate
# A corner's file differs from the nominal one only in its capacitance unit.
proc extract_routed {prefix corner} {
  dict for {layer ohms} $::via_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
  write_spef ${prefix}_nominal.spef
  set file [open ${prefix}_nominal.spef]
  set text [read $file]
  close $file
  if {![regexp -line {^\*C_UNIT 1 PF$} $text]} {
    error "extraction: ${prefix}_nominal.spef has no capacitance unit of 1 PF to scale"
  }
  dict for {name scale} $::corner_capacitance_scale {
    set file [open ${prefix}_${name}.spef w]
    puts -nonewline $file [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
    close $file
  }
  read_spef ${prefix}_${corner}.spef
}
