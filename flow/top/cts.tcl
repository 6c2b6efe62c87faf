# Top clock tree and repair

source flow/top/top.tcl
read_top_views slow
read_db $::env(TOP_IN_ODB)
set_top_rc
read_top_constraints func
protect_pads
set report_path $::env(TOP_REPORT_DIR)/5_2_cts.txt
file delete -force $report_path
set block [ord::get_db_block]

# Legalize the trunk and cluster buffers, then hold them where they are
step "placing the trunk"
legalize 200
foreach cell [get_cells {core_clk_root core_clk_trunk_* afe_cluster_* element_clock_*}] {
  [sta::sta_to_db_inst $cell] setPlacementStatus FIRM
}
set_dont_touch [get_cells {core_clk_root core_clk_trunk_*}]
set_dont_touch [get_nets afe_cluster_clk*]

# Route the trunk and the element feeds at double width and spacing
# At default width the north feed took Metal3 for half its length and reached element 0 a
# fifth of a nanosecond later than estimated.
create_ndr -name clock_trunk -width {Metal4 0.40 Metal5 0.40} -spacing {Metal4 0.42 Metal5 0.42}
foreach net [get_nets {core_clk_trunk_* element_clock_north_net element_clock_south_net}] {
  assign_ndr -ndr clock_trunk -net [get_full_name $net]
}

# Hold the tree builder off the seam between the two back-to-back line buffers
# The builder steers round macros and hard blockages but saw the 4 um seam, which has no rows,
# as free: it put the tap's root and two branch buffers there, and the legalizer moved them
# 208 um (top-run-8). The blockage stands only while the tree is built, since the global placer
# counts a placement blockage as fixed area in every region.
set seams {}
set line_buffers [lsort -integer -index 0 [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(LB_SRAM)} continue
  set box [$inst getBBox]
  list [$box yMin] [$box yMax] [$box xMin] [$box xMax]
}]]
foreach lower [lrange $line_buffers 0 end-1] upper [lrange $line_buffers 1 end] {
  lassign $lower y0 top x0 x1
  lassign $upper bottom y1
  if {$bottom > $top && $bottom - $top < 20 * [$block getDbUnitsPerMicron]} {
    lappend seams [odb::dbBlockage_create $block $x0 $top $x1 $bottom]
  }
}
puts "cts: [llength $seams] seams between line buffers blocked while the tree is built"

# Build the register trees below the trunk's tap and from the host_clk pad
# The kit's fanout limit of 8 binds clock nets too, so leaves take at most eight sinks. A
# buffer every 200 um keeps the tree to nine levels across the die, and leaves of at least
# sg13g2_buf_8 keep the registers' clock edges under 150 ps at the typical corner.
step "building the clock trees"
clock_tree_synthesis -clk_nets {core_clk_tap host_clk_core} -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 50 \
  -distance_between_buffers 200 -repair_clock_nets -apply_ndr none

foreach seam $seams {
  odb::dbBlockage_destroy $seam
}

# Give a register that the tree hung on a distant branch buffer a leaf of its own
# The tree builder left two crossbar registers on a branch buffer 750 um away, whose clock
# edge then took 202 ps at the typical corner against 150 ps (top-run-6).
set block [ord::get_db_block]
set leaf_master [[ord::get_db] findMaster sg13g2_buf_8]
set far_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || ![string match clkbuf_* [[$driver getInst] getName]]} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $driver_x) + abs($y - $driver_y) < [expr {300 * [$block getDbUnitsPerMicron]}]} continue
    set leaf [odb::dbInst_create $block $leaf_master "clkbuf_far_$far_count"]
    set leaf_net [odb::dbNet_create $block "clknet_far_$far_count"]
    $leaf_net setSigType CLOCK
    $iterm disconnect
    $iterm connect $leaf_net
    [$leaf findITerm X] connect $leaf_net
    [$leaf findITerm A] connect $net
    $leaf setLocation [expr {int($x)}] [expr {int($y)}]
    $leaf setPlacementStatus PLACED
    join_region $leaf
    incr far_count
  }
}
puts "cts: $far_count registers far from their branch buffer given a leaf of their own"
legalize 600
global_connect
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Measure late arrivals at the slow corner, counted from the pad
proc arrival {pin} {
  return [expr {[get_property [get_pins $pin] arrival_max_rise] - $::pad_arrival}]
}
set pad_arrival 0.0
set pad_arrival [arrival u_pad_core_clk/pad]
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
proc register_arrivals {} {
  set times {}
  foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_cells -of_objects $pin]
    if {![string match "sg13g2_sdfrbp*" [get_property $cell ref_name]]} continue
    set net [get_full_name [get_nets -of_objects $pin]]
    if {![string match *core_clk_tap* $net]} continue
    lappend times [arrival [get_full_name $pin]]
  }
  return $times
}
proc clock_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A_CLK clk}} {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  return $pins
}
proc probe_arrival {probes} {
  return [mean [lmap probe $probes {arrival $probe}]]
}

set element [element_clock]
set element_centre [expr {([dict get $element earliest] + [dict get $element latest]) / 2.0}]
puts [format "cts: element sinks %.3f to %.3f ns after its clock pin" [dict get $element earliest] [dict get $element latest]]

# Collect the tree nets of core_clk from the tap down
set tree_nets {}
set frontier [list [$block findNet core_clk_tap]]
while {[llength $frontier]} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  lappend tree_nets $net
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    if {[string match afe_cluster_* [$inst getName]] || [string match element_clock_* [$inst getName]]} continue
    set output [$inst findITerm X]
    if {[$output getNet] ne "NULL"} {
      lappend frontier [$output getNet]
    }
  }
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
proc load_count {net} {
  return [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
}

# Rank the tree nets for a pin by how near they bring its sinks to the desired arrival
# The sinks are taken to follow the net's driver by the offset that they have now.
proc rank_nets {iterm desired offset radius} {
  lassign [[$iterm getInst] getLocation] x y
  set own [[$iterm getInst] findITerm X]
  set own_net [expr {$own eq "NULL" ? "NULL" : [$own getNet]}]
  set ranked {}
  foreach net $::tree_nets {
    if {$net eq $own_net || [load_count $net] >= 8} continue
    set driver [net_driver $net]
    if {$driver eq "NULL"} continue
    lassign [$driver getLocation] dx dy
    set distance [expr {(abs($dx - $x) + abs($dy - $y)) / 1000.0}]
    if {$distance > $radius} continue
    set guess [expr {[arrival [$driver getName]/X] + $offset}]
    lappend ranked [list [expr {abs($guess - $desired) + $distance / 4000.0}] $net $guess]
  }
  return [lsort -real -index 0 $ranked]
}

# Hang a pin by trying the best ranked nets and keeping the one that lands nearest
proc hang {iterm probes desired {radius 1600.0}} {
  set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set offset 0.0
  if {[$iterm getNet] ne "NULL"} {
    set offset [expr {[probe_arrival $probes] - [arrival $pin_name]}]
  }
  set best {}
  foreach trials {1 4} {
    foreach candidate [lrange [rank_nets $iterm $desired $offset $radius] 0 [expr {$trials - 1}]] {
      set net [lindex $candidate 1]
      $iterm connect $net
      estimate_parasitics -placement
      set reached [probe_arrival $probes]
      set error [expr {abs($reached - $desired)}]
      if {![llength $best] || $error < [lindex $best 0]} {
        set best [list $error $net $reached]
      }
      set offset [expr {$reached - [arrival $pin_name]}]
    }
  }
  # A pin with no tree net in reach stays on its own net: the leaf of the spare flop by the
  # south pads had none within 400 um (first run with spare cells)
  if {![llength $best]} {
    return [list Inf [$iterm getNet] 0.0]
  }
  $iterm connect [lindex $best 1]
  return $best
}

# Measure how much later each element's clock pin reads from its row's root with the register
# tree's wire figures than with those of Metal4, on whose double width the feeds are routed
# With Metal4's figures the feeds read within 0.12 ns of their routed delay either way
# (top-run-10), with the register tree's up to 0.4 ns slower.
proc feed_corrections {} {
  set delays [dict create]
  foreach setting {metal4 tree} {
    if {$setting eq "metal4"} {
      set_wire_rc -clock -layer Metal4
    } else {
      set_top_rc
    }
    estimate_parasitics -placement
    foreach row {north south} {
      set root [arrival element_clock_$row/A]
      set feed [[[[ord::get_db_block] findInst element_clock_$row] findITerm X] getNet]
      foreach iterm [$feed getITerms] {
        if {![$iterm isInputSignal]} continue
        foreach pin [clock_pins [[[$iterm getInst] findITerm X] getNet]] {
          dict set delays $pin $setting [expr {[arrival $pin] - $root}]
        }
      }
    }
  }
  set corrections [dict create]
  dict for {pin delay} $delays {
    dict set corrections $pin [expr {[dict get $delay tree] - [dict get $delay metal4]}]
    puts [format "cts: %s feed %.3f ns with Metal4's figures, %.3f ns with the tree's" $pin \
      [dict get $delay metal4] [dict get $delay tree]]
  }
  return $corrections
}

# The roots are free until the first pass hangs them, so the feeds are measured after it
set feed_correction [dict create]

# Hang the line buffers, the element roots and the AFE cluster on the tree
# Each goes on the net that brings its sinks nearest the registers: an element's registers
# centred on the middle of the top's, a line buffer 0.2 ns before the top's mean to give its read
# more of the cycle, the AFE cluster on that mean. The second pass aims again once the first
# pass's loads have moved the registers. The element feeds are held to the tap and below rather
# than reaching back up the trunk. Hung one trunk buffer earlier, their double-width routes
# brought the elements' registers 0.1 to 0.3 ns before the top's median once routed, and flat
# skew read 0.681 ns (top-run-9).
set free_pins {}
foreach cell [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist"] {
  lappend free_pins [[sta::sta_to_db_inst $cell] findITerm A_CLK]
}
foreach row {north south} {
  lappend free_pins [[$block findInst element_clock_$row] findITerm A]
}
lappend free_pins [[$block findInst afe_cluster_branch] findITerm A]
foreach pass {1 2} {
  estimate_parasitics -placement
  set registers [register_arrivals]
  set target [mean $registers]
  set middle [expr {([tcl::mathfunc::min {*}$registers] + [tcl::mathfunc::max {*}$registers]) / 2.0}]
  puts [format "cts: pass %d, %d core_clk registers at %.3f to %.3f ns, mean %.3f ns" $pass [llength $registers] \
    [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers] $target]
  foreach iterm $free_pins {
    set name [[$iterm getInst] getName]
    if {[string match element_clock_* $name]} {
      set probes {}
      foreach driver [[[[$iterm getInst] findITerm X] getNet] getITerms] {
        if {[$driver isInputSignal]} {
          lappend probes {*}[clock_pins [[[$driver getInst] findITerm X] getNet]]
        }
      }
      set correction [mean [lmap probe $probes {expr {[dict exists $feed_correction $probe] ? [dict get $feed_correction $probe] : 0.0}}]]
      set desired [expr {$middle - $element_centre + $correction}]
    } elseif {$name eq "afe_cluster_branch"} {
      set probes {}
      foreach leaf [get_cells afe_cluster_leaf_*] {
        lappend probes {*}[clock_pins [[[sta::sta_to_db_inst $leaf] findITerm X] getNet]]
      }
      set desired $target
    } else {
      set probes [list "$name/A_CLK"]
      set desired [expr {$target - 0.2}]
    }
    lassign [hang $iterm $probes $desired] error net reached
    puts [format "cts: %s on %s, sinks at %.3f ns for %.3f ns" $name [$net getName] $reached $desired]
  }
  if {$pass == 1} {
    set feed_correction [feed_corrections]
  }
}

# Hang again each register leaf that lies far from the registers' mean
# With wire figures that track the routes, the tree builder's leaves spread over 0.52 ns, the
# latest round the line buffers (first trial of this stage). A leaf more than 0.1 ns from the
# mean goes on the tree net within 400 um that brings its registers nearest the mean, and stays
# where it was if none does better. Only leaves whose loads are all registers move, so no tree
# net can end up below itself.
step "balancing the leaves"
set leaves {}
foreach net $tree_nets {
  set pins [clock_pins $net]
  if {![llength $pins] || [llength $pins] != [load_count $net]} continue
  if {[lsearch -glob $pins *A_CLK] >= 0 || [lsearch -glob $pins */clk] >= 0} continue
  set driver [net_driver $net]
  if {$driver eq "NULL" || ![string match clkbuf_* [$driver getName]]} continue
  lappend leaves [list $driver $pins]
}
estimate_parasitics -placement
set registers [register_arrivals]
set target [mean $registers]
puts [format "cts: %d leaves, registers at %.3f to %.3f ns, mean %.3f ns" [llength $leaves] \
  [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers] $target]
set moved 0
foreach leaf $leaves {
  lassign $leaf driver pins
  set now [probe_arrival $pins]
  if {abs($now - $target) <= 0.10} continue
  set input [$driver findITerm A]
  set original [$input getNet]
  lassign [hang $input $pins $target 400.0] error net reached
  if {$error >= abs($now - $target)} {
    $input connect $original
    continue
  }
  incr moved
  puts [format "cts: %s from %.3f to %.3f ns on %s" [$driver getName] $now $reached [$net getName]]
}
puts "cts: $moved leaves hung again"

estimate_parasitics -placement
set registers [register_arrivals]
puts [format "cts: %d core_clk registers at %.3f to %.3f ns, mean %.3f ns" [llength $registers] \
  [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers] [mean $registers]]
set_dont_touch [get_cells afe_cluster_*]
set_dont_touch [get_nets core_clk_trunk_*]

# Read the constraints again with the tree built
read_top_constraints func 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
clock_report $report_path "tree"
session_slack $report_path "func slow tree"

# Repair setup at the slow corner
# Hold is repaired in sessions of the fast corner alone, because with both corners loaded
# a divided clock takes the other corner's latency and the repair chases misses that are not
# there.
step "repairing setup"
repair_timing -setup -setup_margin 0.05 -repair_tns 100

step "placing in detail"
legalize 600
check_placement -verbose
global_connect

# Report the tree and the slack
estimate_parasitics -placement
clock_report $report_path "repaired"
session_slack $report_path "func slow repaired"
stage_report 5_2_cts_stage
write_db $::env(TOP_OUT_ODB)
