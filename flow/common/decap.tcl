# Decap and fill cells

# The narrowest fill cells complete each gap that the decap cells leave, since the filler
# placement stops on a gap that its cells cannot fill (DPL-0002)
set ::decap_cells {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
set ::fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Fill the row gaps with decap cells ahead of detailed routing, and keep those within a reach of
# a logic cell in the same row
proc place_decap {reach_um} {
  filler_placement $::decap_cells
  set block [ord::get_db_block]
  set reach [expr {round($reach_um * [$block getDbUnitsPerMicron])}]
  set logic [dict create]
  set decaps {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set box [$inst getBBox]
    if {[string match sg13g2_decap_* $name]} {
      lappend decaps $inst
    } elseif {[string match CORE* [$master getType]] && [$master getType] ne "CORE_SPACER"} {
      dict lappend logic [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  dict for {y cells} $logic {
    dict set logic $y [lsort -integer -index 0 $cells]
  }
  set removed 0
  foreach inst $decaps {
    set box [$inst getBBox]
    set near 0
    if {[dict exists $logic [$box yMin]]} {
      set cells [dict get $logic [$box yMin]]
      set index [lsearch -bisect -integer -index 0 $cells [$box xMin]]
      foreach neighbour [lrange $cells [expr {max(0, $index)}] [expr {$index + 1}]] {
        lassign $neighbour x0 x1
        if {$x0 - $reach <= [$box xMax] && [$box xMin] <= $x1 + $reach} {
          set near 1
        }
      }
    }
    if {!$near} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  puts "decap: [expr {[llength $decaps] - $removed}] decap cells within $reach_um um of logic, $removed farther removed"
  refresh_rows
}

# Check the placement, so that the next filler placement sees what the database alone changed
# The filler placement reads the rows only once a session, and filled over the decap cells that
# were put back after it (10,432 overlaps on the element). The check reads them afresh and moves
# nothing, where a legalization with the fill in place stopped on fill cells inside the top's
# regions (DPL-0036).
proc refresh_rows {} {
  check_placement
}

# Note each decap cell's name, master, place and orientation
proc note_decap {} {
  set decaps {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_decap_* $master]} {
      lappend decaps [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  return $decaps
}

# Put the noted decap cells back where no cell stands now
# A decap cell placed anew once the nets are routed breaks the kit's Metal1 spacing (M1.b)
# against the wires and vias that the router laid in its gap, and routing again leaves those
# violations as they are. Back in its own place, it meets only the wires routed around it.
proc restore_decap {decaps} {
  set block [ord::get_db_block]
  set database [ord::get_db]
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED}} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
  dict for {y cells} $taken {
    dict set taken $y [lsort -integer -index 0 $cells]
  }
  set restored 0
  foreach decap $decaps {
    lassign $decap name master_name x y orient
    set master [$database findMaster $master_name]
    set x1 [expr {$x + [$master getWidth]}]
    if {[dict exists $taken $y]} {
      set cells [dict get $taken $y]
      set index [lsearch -bisect -integer -index 0 $cells [expr {$x1 - 1}]]
      if {$index >= 0 && [lindex $cells $index 1] > $x} continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  }
  puts "decap: $restored of [llength $decaps] decap cells back in their places"
  refresh_rows
}
