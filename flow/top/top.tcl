# Top stage helpers

# Print a stage's progress
proc step {text} {
  puts "\n== $text"
}

# Read the Liberty of one corner (slow or fast), or of both
proc read_top_views {corners} {
  if {[llength $corners] == 1} {
    foreach lib $::env(TOP_LIBS_[string toupper $corners]) {
      read_liberty $lib
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::env(TOP_LIBS_[string toupper $corner]) {
      read_liberty -corner $corner $lib
    }
  }
}

# Sign-off extracts with the platform's rules and the via resistances below, and scales every
# capacitance by 1.12 at the slow corner and 0.88 at the fast one, resistance unchanged. The
# flow's estimates and its own extraction are scaled the same way, so that repair aims at the
# figures that sign-off will see.
set ::corner_capacitance_scale {slow 1.12 typ 1.0 fast 0.88}
set ::via_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

# Set the kit's wire parasitics at a corner, and the routing layers
# Clock nets run on Metal4 and Metal5, whose resistance is a quarter of the lower layers'.
proc set_top_rc {{corner slow}} {
  set scale [dict get $::corner_capacitance_scale $corner]
  set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance [expr {1e-10 * $scale}]
  set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance [expr {1.69121E-04 * $scale}]
  set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance [expr {1.82832E-04 * $scale}]
  set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance [expr {1.66454E-04 * $scale}]
  set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance [expr {8.57431E-05 * $scale}]
  set_wire_rc -signal -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * $scale}]
  # Clock nets are estimated with the mean of Metal3 and Metal4, the layers the register tree is
  # routed on. With Metal4 alone the registers read 0.178 ns earlier than extracted after routing
  # on average, and with this mean 0.012 ns later, with 0.046 ns of scatter either way
  # (top-run-10, 5_cts against 6_final). The tree builder balances with these figures too.
  set_wire_rc -clock -layers {Metal3 Metal4}
  set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
}

# Read the constraints of one mode, before or after the tree
proc read_top_constraints {mode {tree_built 0}} {
  set ::env(RODINGITE_MODE) $mode
  set ::clock_tree_built $tree_built
  read_sdc $::env(TOP_SDC)
}

# Keep repair off the analog nets, the pad nets and the AFE clock buffer
# The two weakest buffers are left out too, because fanout trees of them strung a nanosecond
# onto the line buffers' read paths, and so are the delay cells, which only hold repair takes.
proc protect_pads {} {
  set analog_pads [get_cells -hierarchical -filter "ref_name == sg13g2_IOPadAnalog"]
  set_dont_touch [get_nets -of_objects [get_pins -of_objects $analog_pads]]
  foreach pad [get_cells -hierarchical -filter "ref_name =~ sg13g2_IOPad*"] {
    set pin [get_pins -quiet [get_full_name $pad]/pad]
    if {[llength $pin]} {
      set_dont_touch [get_nets -of_objects $pin]
    }
  }
  set_dont_touch [get_cells -hierarchical *u_afe_if*u_afe_clk_buf*]
  set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate* sg13g2_IOPad*}
}

# Sum the standard-cell area, macros and pads aside
proc cell_area_um2 {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" && ![string match "CORE_*" [$master getType]]} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

# Write a stage's area and timing report, and print its summary
proc stage_report {name} {
  set path $::env(TOP_REPORT_DIR)/$name.txt
  set cells [cell_area_um2]
  set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set report [open $path w]
  puts $report "cell area [format %.0f $cells] um2"
  puts $report "worst setup slack [format %.3f $worst] ns"
  puts $report "total negative setup slack [format %.3f $total] ns"
  close $report
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $path
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $path
  puts "report: $name, [format %.0f $cells] um2 of cells, worst setup slack [format %.3f $worst] ns, total [format %.3f $total] ns"
}

# Print and append the setup and hold slack of a one-corner session to a report
proc session_slack {path label} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set line [format "%-24s setup %7.3f ns  tns %8.3f ns  hold %7.3f ns" $label $setup $tns $hold]
  puts "report: $line"
  set report [open $path a]
  puts $report $line
  close $report
}

# Report the trunk, the AFE cluster and the flat skew of core_clk at the slow corner
# Arrivals are late ones counted from the core_clk pad, and an element's registers are
# taken at its clock pin plus the earliest and latest register arrivals that its views give.
proc clock_report {path label} {
  set element [element_clock]
  set pad [get_property [get_pins u_pad_core_clk/pad] arrival_max_rise]
  set lines {}
  set previous $pad
  foreach pin {u_pad_core_clk/p2c core_clk_root/X core_clk_trunk_1/X core_clk_trunk_2/X core_clk_trunk_3/X} {
    if {![llength [get_pins -quiet $pin]]} continue
    set time [get_property [get_pins $pin] arrival_max_rise]
    lappend lines [format "%-8s trunk %-20s %.3f ns, %.3f ns after the previous" $label $pin [expr {$time - $pad}] [expr {$time - $previous}]]
    set previous $time
  }
  set flat {}
  set top {}
  foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_cells -of_objects $pin]
    if {![string match "sg13g2_sdfrbp*" [get_property $cell ref_name]]} continue
    set net [get_full_name [get_nets -of_objects $pin]]
    if {[string match *host_clk* $net]} continue
    lappend top [expr {[get_property $pin arrival_max_rise] - $pad}]
  }
  set flat $top
  foreach cell [get_cells -hierarchical -filter "ref_name == pe"] {
    set pin [get_pins [get_full_name $cell]/clk]
    set time [expr {[get_property $pin arrival_max_rise] - $pad}]
    set earliest [expr {$time + [dict get $element earliest]}]
    set latest [expr {$time + [dict get $element latest]}]
    lappend flat $earliest $latest
    lappend lines [format "%-8s element %-28s pin %.3f ns, registers %.3f to %.3f ns" $label [get_full_name $cell] $time $earliest $latest]
  }
  foreach pin [get_pins -hierarchical */A_CLK] {
    lappend lines [format "%-8s line buffer %-40s %.3f ns" $label [get_full_name $pin] [expr {[get_property $pin arrival_max_rise] - $pad}]]
  }
  set cluster {}
  foreach leaf [get_cells -quiet afe_cluster_leaf_*] {
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins [get_full_name $leaf]/X]] -filter "direction == input"] {
      lappend cluster [expr {[get_property $pin arrival_max_rise] - $pad}]
    }
  }
  if {[llength $cluster]} {
    lappend lines [format "%-8s AFE cluster %d registers %.3f to %.3f ns, sclk pin %.3f ns" $label [llength $cluster] \
      [tcl::mathfunc::min {*}$cluster] [tcl::mathfunc::max {*}$cluster] \
      [expr {[get_property [get_pins u_afe/sclk] arrival_max_rise] - $pad}]]
  }
  set host {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {[string match *host_clk* [get_full_name [get_nets -of_objects $pin]]]} {
      lappend host [get_property $pin arrival_max_rise]
    }
  }
  set host_pad [get_property [get_pins u_pad_host_clk/pad] arrival_max_rise]
  lappend lines [format "%-8s top core_clk registers %d, %.3f to %.3f ns" $label [llength $top] \
    [tcl::mathfunc::min {*}$top] [tcl::mathfunc::max {*}$top]]
  lappend lines [format "%-8s flat core_clk insertion %.3f to %.3f ns, skew %.3f ns" $label \
    [tcl::mathfunc::min {*}$flat] [tcl::mathfunc::max {*}$flat] \
    [expr {[tcl::mathfunc::max {*}$flat] - [tcl::mathfunc::min {*}$flat]}]]
  if {[llength $host]} {
    lappend lines [format "%-8s host_clk registers %d, %.3f to %.3f ns, skew %.3f ns" $label [llength $host] \
      [expr {[tcl::mathfunc::min {*}$host] - $host_pad}] [expr {[tcl::mathfunc::max {*}$host] - $host_pad}] \
      [expr {[tcl::mathfunc::max {*}$host] - [tcl::mathfunc::min {*}$host]}]]
  }
  set report [open $path a]
  foreach line $lines {
    puts "clock: $line"
    puts $report $line
  }
  close $report
}

# Add a cell to the group of the region that it stands in, since the legalizer keeps others out
proc join_region {inst} {
  set block [ord::get_db_block]
  lassign [$inst getLocation] x y
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} continue
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        $group addInst $inst
        return
      }
    }
  }
}

# Legalize, with every cell that a tree or a repair put inside a region joined to its group
# first, and report the cells that moved far
# The legalizer holds cells outside a region's group out of it: the clock tree's buffers that the
# tree builder put by the formatter's registers were moved up to 304 um out of its region, and
# the leaves that they drove came out late by up to 0.35 ns (top-run-8, 5_2_cts).
proc legalize {displacement} {
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[$inst getGroup] eq "NULL"} {
      join_region $inst
    }
    dict set before [$inst getName] [$inst getLocation]
  }
  detailed_placement -max_displacement [list $displacement $displacement]
  set moves {}
  set units [$block getDbUnitsPerMicron]
  dict for {name place} $before {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    lassign $place x0 y0
    lassign [$inst getLocation] x1 y1
    set distance [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / $units}]
    if {$distance > 50.0} {
      lappend moves [list $distance $name [[$inst getMaster] getName]]
    }
  }
  set moves [lsort -real -decreasing -index 0 $moves]
  puts [format "legalize: %d cells moved over 50 um" [llength $moves]]
  foreach move [lrange $moves 0 4] {
    lassign $move distance name master
    puts [format "legalize: %s (%s) moved %.1f um" $name $master $distance]
  }
}

# Read the element's register clock arrivals from its clock pin, at the slow corner
# The element's views give only the latest, so its flow writes them beside the views.
proc element_clock {} {
  if {![info exists ::env(TOP_PE_CLOCK)] || ![file exists $::env(TOP_PE_CLOCK)]} {
    error "top: the element's clock sink arrivals are missing"
  }
  set file [open $::env(TOP_PE_CLOCK)]
  set arrivals [dict create]
  foreach line [split [read $file] "\n"] {
    if {$line eq "" || [string match "#*" $line]} continue
    if {![regexp {^(sinks|earliest|mean|latest) ([0-9.]+)$} $line -> key value]} {
      error "top: unread line in $::env(TOP_PE_CLOCK): $line"
    }
    dict set arrivals $key $value
  }
  close $file
  foreach key {earliest mean latest} {
    if {![dict exists $arrivals $key]} {
      error "top: no $key clock sink arrival in $::env(TOP_PE_CLOCK)"
    }
  }
  return $arrivals
}
