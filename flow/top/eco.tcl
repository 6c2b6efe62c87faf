# Top timing ECO on the routed database

source flow/top/top.tcl
source flow/top/routing.tcl
source flow/top/supplies.tcl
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
set block [ord::get_db_block]
set report_path $::env(TOP_REPORT_DIR)/$stage.txt
file delete -force $report_path

# Time the routes on the extraction of the stage before, made as sign-off makes it
# Extraction reorders the routed wires, which the detailed router then refuses as
# non-orthogonal (DRT-1010), so it runs only after the database is written. A net that the
# repair adds has no parasitics until it is routed and extracted, so the repair sees it
# without wire (EST-0027), and the extraction at the end times it.
read_spef $::env(TOP_IN_SPEF_PREFIX)_$corner.spef
session_slack $report_path "$mode $corner extracted"

# Find the standard-cell drivers and the input pads' core-side pins over their capacitance or
# slew limit, or within a margin of it, given as a fraction of the limit
# Pad pins that face the board, whose loads stand above their views' limits, are left to
# sign-off's own reading of them. Every line of the report is read, the pins over their limit
# must match the timer's counts, and the report must reach past the margin, or the stage stops.
# A margin is kept in the first round because the rounds after it route nets again: a crossbar
# gate that this stage had left at 0.2990 pF came out at 0.3019 pF against 0.3 pF after the
# setup rounds (top-run-13).
proc electrical_violators {margin} {
  # The report is kept in a file beside the stage's report
  set count 2000
  set path [file rootname $::report_path]_rules.txt
  report_check_types -max_capacitance -max_slew -max_count $count -digits 5 -no_line_splits > $path
  set file [open $path]
  set text [read $file]
  close $file
  set section ""
  set found [dict create max_capacitance {} max_slew {}]
  set violated [dict create max_capacitance 0 max_slew 0]
  set lines [dict create max_capacitance 0 max_slew 0]
  set last_within [dict create max_capacitance 0 max_slew 0]
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "Pin *" $line] || [regexp {^-+$} $line]} continue
    if {$line eq "max capacitance"} { set section max_capacitance; continue }
    if {$line eq "max slew"} { set section max_slew; continue }
    if {$section eq "" || ![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((VIOLATED|MET)\)$} $line \
          -> pin limit value slack state]} {
      error "eco: unread line in the design rule report: $line"
    }
    dict incr lines $section
    if {$state eq "VIOLATED"} {
      dict incr violated $section
    }
    set within [expr {$slack < $margin * $limit}]
    dict set last_within $section $within
    if {$within} {
      dict lappend found $section $pin
    }
  }
  foreach {section total} [list max_capacitance [sta::max_capacitance_violation_count] max_slew [sta::max_slew_violation_count]] {
    if {[dict get $violated $section] != $total} {
      error "eco: [dict get $violated $section] $section pins read over their limit against $total counted"
    }
    if {[dict get $lines $section] >= $count && [dict get $last_within $section]} {
      error "eco: the $section report ends at $count pins within the margin"
    }
  }
  # A slew read at an input pin is the driver's, so the driver of its net is taken
  set drivers {}
  foreach pin [lsort -unique [concat {*}[dict values $found]]] {
    set object [get_pins -quiet $pin]
    if {![llength $object]} continue
    if {[get_property $object direction] eq "input"} {
      set object [get_pins -quiet -of_objects [get_nets -of_objects $object] -filter "direction == output"]
      if {[llength $object] != 1} continue
      set pin [get_full_name $object]
    }
    set master [get_property [get_cells -of_objects $object] ref_name]
    if {[string match sg13g2_IOPad* $master]} {
      if {[string match */p2c $pin]} {
        lappend drivers $pin
      }
    } elseif {[regexp {^sg13g2_\w+_\d+$} $master]} {
      lappend drivers $pin
    }
  }
  return [lsort -unique $drivers]
}

# Size a driver up to the next drive strength of its own function, or buffer an input pad's
# core-side pin at the core's edge beside it
# In the first run of this flow the test_mode pad drove 459 fF of wire to two buffers 900 and
# 1,350 um away, and its p2c pin's edge took 1.243 ns at the slow corner against 1.2 ns.
proc upsize_driver {pin} {
  set cell [get_cells -of_objects [get_pins $pin]]
  set master [get_property $cell ref_name]
  if {[string match sg13g2_IOPad* $master]} {
    set block [ord::get_db_block]
    set pad [get_full_name $cell]
    set box [[[$block findInst $pad] findITerm p2c] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + 5000), [$core xMax] - 5000) / 1000.0}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + 5000), [$core yMax] - 5000) / 1000.0}]
    set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
    # The new net has no parasitics until it is routed, so a pad is buffered once a stage
    if {[info exists ::buffered_pads] && $pad in $::buffered_pads} {
      puts "eco: $pin is buffered already"
      return 0
    }
    lappend ::buffered_pads $pad
    insert_buffer -net $net -buffer_cell sg13g2_buf_16 -location [list $x $y] \
      -buffer_name ${pad}_eco_buffer -net_name ${pad}_eco_net
    puts [format "eco: %s buffered by %s_eco_buffer at (%.1f, %.1f)" $pin $pad $x $y]
    return 1
  }
  regexp {^(sg13g2_\w+)_(\d+)$} $master -> base drive
  set sizes {}
  foreach lib_cell [get_lib_cells */${base}_*] {
    set name [get_name $lib_cell]
    if {[regexp "^${base}_(\\d+)\$" $name -> size] && $size > $drive} {
      lappend sizes [list $size $name]
    }
  }
  if {![llength $sizes]} {
    puts "eco: $pin ($master) has no stronger size"
    return 0
  }
  set next [lindex [lsort -integer -index 0 $sizes] 0 1]
  replace_cell [get_full_name $cell] $next
  puts "eco: $pin sized from $master to $next"
  return 1
}

# Wire capacitance of a net as the extraction gives it (pF)
proc net_wire_capacitance {net} {
  # with_output_to_variable runs its body in its own scope, so the command is passed built
  with_output_to_variable text [list report_net -digits 5 $net]
  # It is one figure, or the least and the most with a hyphen between them
  if {![regexp {Wire capacitance: ([0-9.eE+]+)(-([0-9.eE+]+))?\s} $text -> least - most]} {
    error "eco: no wire capacitance read for $net"
  }
  return [expr {$most eq "" ? $least : max($least, $most)}]
}

# Time the two nets of a buffer that insert_buffer has put on an extracted net
# The timer keeps the driver's old extracted load and its delays after insert_buffer: a
# buffer after a two-input NAND on a 0.29 pF wire read the NAND at 1.74 ns still, where it
# drove the buffer's input alone (top-run-13 database, setup round two). So the net from the
# driver to the buffer, which is short, is estimated from placement; the buffer's own net,
# which carries the routed wire, takes that wire's extracted capacitance as a load, without
# its resistance; and the delays are computed again. Other nets keep their extraction.
proc time_buffered {buffer wire} {
  set input_net [get_nets -of_objects [get_pins $buffer/A]]
  set output_net [get_nets -of_objects [get_pins $buffer/X]]
  set_load 0 $input_net
  est::set_parasitics_src placement
  est::estimate_parasitic_net $input_net
  set_load $wire $output_net
  sta::delays_invalid
}

# Buffer a weak driver's routed net right after the driver, sized by the net's wire
# The buffer is found as the driver's new load, since insert_buffer numbers its name.
proc buffer_driver {pin} {
  set block [ord::get_db_block]
  set net [get_nets -of_objects [get_pins $pin]]
  set net_name [get_full_name $net]
  # The database's names escape bus brackets, so its objects are found through the timer's
  set db_net [sta::sta_to_db_net $net]
  set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]]
  if {[$db_net isDoNotTouch] || [$inst isDoNotTouch]} {
    puts "eco: $pin is held, so it is not buffered"
    return 0
  }
  set wire [net_wire_capacitance $net_name]
  set master [expr {$wire < 0.08 ? "sg13g2_buf_4" : ($wire < 0.16 ? "sg13g2_buf_8" : "sg13g2_buf_16")}]
  set box [[sta::sta_to_db_pin [get_pins $pin]] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
  insert_buffer -net $net_name -buffer_cell $master -location [list $x $y] \
    -buffer_name drive_buffer_ -net_name drive_net_
  set buffer ""
  foreach load [get_pins -of_objects [get_nets -of_objects [get_pins $pin]]] {
    if {[get_property $load direction] eq "input" && [string match drive_buffer_* [get_full_name [get_cells -of_objects $load]]]} {
      set buffer [get_full_name [get_cells -of_objects $load]]
    }
  }
  if {$buffer eq ""} {
    error "eco: no buffer found after $pin"
  }
  time_buffered $buffer $wire
  puts [format "eco: %s buffered by %s (%s) over %.4f pF of wire" $pin $buffer $master $wire]
  return 1
}

# Drivers on paths short of the margin that are slow for their routed wire
# These nets were buffered for the estimate at global routing and came out longer once routed:
# an element's output drove 0.245 pF at a 1.55 ns slew, and a two-input NAND, which has no
# stronger size, drove 0.299 pF to a line buffer's address pin at a 1.59 ns slew, on the path
# that the setup rounds left at -0.128 ns (top-run-13). Sizing cannot reach such a driver, and
# the repair's own buffering would see the new nets without wire.
proc slow_drivers {margin} {
  set drivers {}
  foreach end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[regexp {^sg13g2_(buf_(8|16)|IOPad\w*)$} $master] || ![regexp {^(sg13g2_\w+|pe)$} $master]} continue
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew < 0.35} continue
      set net [get_full_name [get_nets -of_objects $pin]]
      if {[net_wire_capacitance $net] < 0.04} continue
      lappend drivers [get_full_name $pin]
    }
  }
  return [lsort -unique $drivers]
}

# Largest slew at a net's input pins, rising or falling
proc load_slew {net} {
  set slew 0.0
  foreach pin [get_pins -of_objects [get_nets $net]] {
    if {[get_property $pin direction] ne "input"} continue
    set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $slew
}

# Core clock sinks and elements, grouped by the cell that drives their clock pins
# The sinks are the registers and the line-buffer SRAMs, as the flat skew check takes every
# sink. An element's registers are taken at its clock pin plus the arrivals that its views give. The
# AFE capture cluster is one group under its branch buffer, so that it moves as a whole and its
# capture keeps its place against sclk.
# Arrivals are late ones at the slow corner from the core_clk pad, as the flat skew check takes
# them.
proc clock_groups {} {
  set element [element_clock]
  set pad [get_property [get_pins u_pad_core_clk/pad] arrival_max_rise]
  set groups [dict create]
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match sg13g2_* $master] && $master ne $::env(LB_SRAM)} continue
    set driver [clock_driver $pin]
    if {[string match afe_cluster_leaf_* $driver]} {
      set driver afe_cluster_branch
    }
    dict lappend groups $driver [list [get_full_name $pin] 0.0]
  }
  foreach cell [get_cells -hierarchical -filter "ref_name == pe"] {
    set pin [get_full_name $cell]/clk
    dict lappend groups [clock_driver $pin] [list $pin [dict get $element earliest]] [list $pin [dict get $element latest]]
  }
  return $groups
}

proc clock_driver {pin} {
  set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $pin]]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  error "eco: no driver on the clock net of $pin"
}

# Earliest and latest arrival of a group's registers
proc group_span {members} {
  set pad [get_property [get_pins u_pad_core_clk/pad] arrival_max_rise]
  set times [lmap member $members {
    lassign $member pin offset
    expr {[get_property [get_pins $pin] arrival_max_rise] - $pad + $offset}
  }]
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

proc clock_span {groups} {
  set spans [lmap {driver members} $groups {group_span $members}]
  return [list [tcl::mathfunc::min {*}[lmap span $spans {lindex $span 0}]] \
            [tcl::mathfunc::max {*}[lmap span $spans {lindex $span 1}]]]
}

# Delay every group whose earliest register is more than the budget before the latest register
# Buffers go between the group's driver and its clock pins, at most three in a row, each of the
# size that brings the group nearest to lying within the budget, and none that brings it no
# nearer. They go after the driver because a net that the repair changes loses its extracted
# wires: ahead of an element's driver, the long feed to it then read 0.2 ns fast. An element's
# registers span 0.36 ns, so its slot in a 0.4 ns budget is narrower than one buffer's delay,
# and it takes the buffer that leaves it least outside.
# The routes do not track the tree's estimate closely enough to hold the budget alone: the
# registers' arrivals scatter by 0.046 ns about it after extraction, over 0.26 ns end to end
# (top-run-10).
proc balance_clock {budget} {
  set block [ord::get_db_block]
  set groups [clock_groups]
  lassign [clock_span $groups] earliest latest
  set floor [expr {$latest - $budget}]
  puts [format "eco: core_clk registers %.3f to %.3f ns, skew %.3f ns, budget %.3f ns" $earliest $latest \
    [expr {$latest - $earliest}] $budget]
  set delayed 0
  set added 0
  set left {}
  dict for {driver members} $groups {
    lassign [group_span $members] first last
    set miss [expr {max(0.0, $floor - $first, $last - $latest)}]
    if {$miss <= 0.0} continue
    set inst [$block findInst $driver]
    set output [$inst findITerm X]
    if {$output eq "NULL"} {
      lappend left $driver
      continue
    }
    set pins [lsort -unique [lmap member $members {lindex $member 0}]]
    # The AFE cluster's buffers and nets are held, and are freed only for the insertion
    set held [expr {$driver eq "afe_cluster_branch"}]
    if {$held} {
      set pins {}
      foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
      }
      unset_dont_touch [get_cells afe_cluster_*]
      unset_dont_touch [get_nets afe_cluster_clk*]
    } elseif {[$inst isDoNotTouch] || [[$output getNet] isDoNotTouch]} {
      lappend left $driver
      continue
    }
    lassign [$inst getLocation] x y
    set location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    # The delay buffer drives the group's routed wire, whose extracted capacitance it is timed
    # with; without it the buffers were chosen on their pins' load alone, and six registers behind
    # the smallest of them read 152 ps of clock slew at the typical corner against 150 ps
    # (top-signoff-9)
    set wire [net_wire_capacitance [[$output getNet] getName]]
    for {set count 0} {$count < 3 && $miss > 0.0} {incr count} {
      # The new buffer's name takes a number on, so it is found as the pins' new driver
      insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [get_pins $pins] -location $location \
        -buffer_name clock_delay_ -net_name clock_delay_net_
      set name [clock_driver [lindex $pins 0]]
      if {![string match clock_delay_* $name]} {
        error "eco: no delay buffer found after $driver"
      }
      time_buffered $name $wire
      set loads [get_full_name [get_nets -of_objects [get_pins $name/X]]]
      set best {}
      foreach master {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1} {
        replace_cell $name $master
        if {[load_slew $loads] > $::clock_slew_limit} continue
        lassign [group_span $members] trial_first trial_last
        set trial_miss [expr {max(0.0, $floor - $trial_first, $trial_last - $latest)}]
        if {![llength $best] || $trial_miss < [lindex $best 0]} {
          set best [list $trial_miss $master]
        }
      }
      if {![llength $best] || [lindex $best 0] >= $miss} {
        # Take the buffer out again by hand, since remove_buffers strips every buffer when its
        # argument matches nothing
        set buffer [$block findInst $name]
        set source [[$buffer findITerm A] getNet]
        set joined [[$buffer findITerm X] getNet]
        foreach iterm [$joined getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $source
          }
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $joined
        # The net that drives the group again is estimated from placement
        set source_net [get_nets [$source getName]]
        set_load 0 $source_net
        est::estimate_parasitic_net $source_net
        sta::delays_invalid
        break
      }
      replace_cell $name [lindex $best 1]
      incr added
      set miss [lindex $best 0]
    }
    if {$held} {
      # Hold the cluster again, with the buffers now ahead of its leaves
      # Their supply pins are joined first, since global_connect passes over held cells: a
      # buffer held before it was left without supply (ODB-0383, top-signoff-9).
      global_connect
      set_dont_touch [get_cells afe_cluster_*]
      set_dont_touch [get_nets afe_cluster_clk*]
      set net [$output getNet]
      while {1} {
        set next ""
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal] && [string match clock_delay_* [[$iterm getInst] getName]]} {
            set next [$iterm getInst]
          }
        }
        if {$next eq ""} break
        set net [[$next findITerm X] getNet]
        set_dont_touch [get_cells [$next getName]]
        set_dont_touch [get_nets [$net getName]]
      }
    }
    lassign [group_span $members] first last
    if {$miss > 0.0} {
      lappend left [format "%s (%.3f to %.3f ns)" $driver $first $last]
    }
    incr delayed
  }
  lassign [clock_span [clock_groups]] earliest latest
  set line [format "clock delayed %d groups by %d buffers, skew %.3f ns (%.3f to %.3f ns), %d groups left outside: %s" \
    $delayed $added [expr {$latest - $earliest}] $earliest $latest [llength $left] [join [lrange $left 0 9] ", "]]
  puts "eco: $line"
  set report [open $::report_path a]
  puts $report $line
  close $report
}

# Pass the database on unchanged when nothing misses
# Legalization alone moves a few cells, and routing them again once stopped on a clock net
# that no repair had touched (DRT-0206); another such routing left the scripted clock trunk
# and element clock nets open.
# Setup is repaired to 0.25 ns, since the nets that the repair touches come out longer once
# routed again: in the first run of this flow two rounds to 0.05 ns read +0.051 and +0.066 ns
# and then -0.256 and -0.157 ns extracted. Hold keeps 0.05 ns.
set margin [expr {$repair eq "setup" ? 0.25 : 0.05}]
# The core clock's skew budget leaves 0.1 ns of the specification's 0.6 ns to what routing the
# delay buffers and the setup and hold rounds after them add
set skew_budget 0.40
# The delay buffers keep their registers' clock slew at 0.20 ns or less at the slow corner, which
# stands for 125 ps at the typical corner, where the specification's 150 ps applies: the register
# pin over it read 242.7 ps slow and 152.1 ps typical (top-run-13, clock ECO database and
# top-signoff-9), a ratio of 1.60
set clock_slew_limit 0.20
if {$repair eq "clock"} {
  lassign [clock_span [clock_groups]] earliest latest
  set worst [expr {$skew_budget - ($latest - $earliest)}]
} elseif {$repair eq "electrical"} {
  set electrical_margin $::env(TOP_ELECTRICAL_MARGIN)
  set drivers [electrical_violators $electrical_margin]
  set worst [expr {[llength $drivers] ? -1.0 : 0.0}]
  set report [open $report_path a]
  puts $report [format "drivers over or within %.0f%% of their capacitance or slew limit %d: %s" \
    [expr {100.0 * $electrical_margin}] [llength $drivers] [lrange $drivers 0 9]]
  close $report
} else {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd [expr {$repair eq "setup" ? "max" : "min"}]]]
}
if {$worst >= 0.0} {
  puts [format "eco: worst %s slack %.3f ns, nothing to repair" $repair $worst]
  write_db $::env(TOP_OUT_ODB)
  foreach name [concat nominal [dict keys $::corner_capacitance_scale]] {
    file copy -force $::env(TOP_IN_SPEF_PREFIX)_$name.spef $::env(TOP_OUT_SPEF_PREFIX)_$name.spef
  }
  exit
}

# Note each cell's master and place, to find afterwards what the repair touched
# The nets on its pins are noted too, since a pin swap moves a net to another pin of the same
# cell, whose wire must then be routed again
proc cell_state {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}

# Repair on the extracted parasitics
# Setup is repaired by sizing and pin swaps alone, so that every net keeps its extracted wires:
# a first version of this stage also repaired design rules with buffers, which the repair saw
# without wire, and it read +0.051 ns before routing and -0.758 ns after. Hold needs delay
# cells, whose new nets are timed on the extraction after routing.
step "repairing $repair in $mode at the $corner corner"
set decaps [note_decap]
remove_fillers
global_route -start_incremental
if {$repair eq "electrical"} {
  # Drivers are sized up, a step at a time, until none is over, so that every net keeps its
  # extracted wires; the setup rounds after this stage take up what the larger inputs cost.
  # The global route's 50% capacitance margin had left one crossbar select gate at 314 fF
  # against 300 fF in the routed layout (top-run-8).
  # A driver without a stronger size is buffered after it.
  for {set round 0} {$round < 3 && [llength $drivers]} {incr round} {
    set sized 0
    foreach pin $drivers {
      if {[upsize_driver $pin]} {
        incr sized
      } elseif {![string match sg13g2_IOPad* [get_property [get_cells -of_objects [get_pins $pin]] ref_name]]} {
        incr sized [buffer_driver $pin]
      }
    }
    if {!$sized} break
    set drivers [electrical_violators $electrical_margin]
  }
} elseif {$repair eq "clock"} {
  balance_clock $skew_budget
} elseif {$repair eq "setup"} {
  # The slow drivers are found on the extraction, before the repair changes what the timer sees,
  # and buffered after it
  set weak [slow_drivers $margin]
  repair_timing -setup -setup_margin $margin -repair_tns 100 -skip_buffering -skip_gate_cloning -skip_buffer_removal
  set buffered 0
  foreach pin $weak {
    if {[llength [get_pins -quiet $pin]]} {
      incr buffered [buffer_driver $pin]
    }
  }
  set report [open $report_path a]
  puts $report "slow drivers buffered $buffered of [llength $weak]: [lrange $weak 0 9]"
  close $report
} else {
  unset_dont_use sg13g2_dlygate*
  repair_timing -hold -hold_margin $margin
}
legalize 600
global_route -end_incremental -allow_congestion
check_placement
session_slack $report_path "$mode $corner repaired"

# Take the wires off every net of a cell that is new, resized or moved
set touched_cells 0
set touched_nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]} continue
  incr touched_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    dict set touched_nets [$net getName] $net
  }
}
# Take the wires off the nets with a non-default rule too, the scripted clock trunk and the
# element clock nets: the router's second pass over their double-width routes shortened them
# and left three of them open (top-run-6), so they are routed again from their guides.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    dict set touched_nets [$net getName] $net
  }
}
foreach net [dict values $touched_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts [format "eco: %d cells new, resized or moved, %d nets to route again" $touched_cells [dict size $touched_nets]]
set report [open $report_path a]
puts $report [format "eco cells %d nets %d" $touched_cells [dict size $touched_nets]]
close $report

# Route the touched nets, with antenna rounds, and fill the rows again
# The decap cells return to their places where no new or moved cell stands, and plain fill
# takes the rest.
step "routing the touched nets"
restore_decap $decaps
filler_placement $::fill_cells
global_connect
# Route every signal net again from its guide if a pin is left without access
# The router can stop on a pin without access point (DRT-1231) on nets that the repair did
# not touch, which stopped the first trial of this stage.
if {[catch {set violations [route_with_antennas $stage]} message]} {
  puts "eco: routing stopped ($message), so every signal net is routed again"
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set violations [route_with_antennas $stage]
}
set report [open $report_path a]
puts $report "antenna violations $violations"
close $report
global_connect
check_supplies
check_placement
write_db $::env(TOP_OUT_ODB)

# Extract and report again
step "extracting parasitics"
extract_routed $::env(TOP_OUT_SPEF_PREFIX) $corner
session_slack $report_path "$mode $corner after eco"
if {$mode eq "func" && $corner eq "slow"} {
  clock_report $report_path "eco"
}
stage_report ${stage}_stage
