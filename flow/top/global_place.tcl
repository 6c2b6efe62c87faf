# Top global placement

source flow/top/top.tcl
read_db $::env(TOP_IN_ODB)
read_top_views slow
set_top_rc
read_top_constraints func
protect_pads

# Remove the synthesis buffers, keeping the AFE clock buffer
step "removing synthesis buffers"
remove_buffers
puts "place: [llength [get_cells -hierarchical *]] instances after buffer removal"

# Give every tied pin a tie cell of its own, placed beside it
# Synthesis leaves one tie cell for the whole die, and the constant inputs (resets of flops
# that have none, the SRAMs' A_DLY) then hang on a net across the die. The revision's own tie
# cells are held first, since the repair would replace them by ties named after their loads.
set_dont_touch [get_cells -quiet -hierarchical *u_revision*]
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO

# Hold each bank's read register at its SRAM's data pins
# The placer pulls these registers toward the crossbar, and the SRAMs' outputs, limited to
# 64 fF, then drive long wires. Each register is fixed beside its pin in the two rows outside
# the pin edge, alternating, and freed again after global placement.
step "placing the bank read registers at the SRAMs"
set block [ord::get_db_block]
set held {}
foreach sram [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist"] {
  set sram_inst [sta::sta_to_db_inst $sram]
  set sram_box [$sram_inst getBBox]
  set pins_below [expr {[$sram_inst getOrient] eq "R0"}]
  set levels {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= [$sram_box xMin] || [$box xMin] >= [$sram_box xMax]} continue
    if {$pins_below && [$box yMax] <= [$sram_box yMin]} {
      lappend levels [$box yMin]
    } elseif {!$pins_below && [$box yMin] >= [$sram_box yMax]} {
      lappend levels [$box yMin]
    }
  }
  set levels [lsort -integer -unique [expr {$pins_below ? "-decreasing" : "-increasing"}] $levels]
  set levels [lrange $levels 0 1]
  set data_pins {}
  foreach pin [get_pins [get_full_name $sram]/A_DOUT*] {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    lappend data_pins [list $x $pin]
  }
  set next_free {0 0}
  set index 0
  foreach entry [lsort -integer -index 0 $data_pins] {
    lassign $entry pin_x pin
    set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
    if {[llength $loads] != 1 || [get_property $loads lib_pin_name] ne "D"} {
      error "placement: [get_full_name $pin] should feed one register input, not [llength $loads] pins"
    }
    set register [sta::sta_to_db_inst [get_cells -of_objects $loads]]
    set side [expr {$index % 2}]
    set level [lindex $levels $side]
    set row ""
    foreach candidate [$block getRows] {
      set box [$candidate getBBox]
      if {[$box yMin] == $level && [$box xMin] <= $pin_x && [$box xMax] > $pin_x} {
        set row $candidate
      }
    }
    if {$row eq ""} {
      error "placement: no row beside [get_full_name $pin]"
    }
    set site [[$row getSite] getWidth]
    set origin [[$row getBBox] xMin]
    set width [[$register getMaster] getWidth]
    set x [expr {$origin + round(double($pin_x - $width / 2 - $origin) / $site) * $site}]
    set x [expr {max($x, [lindex $next_free $side])}]
    $register setOrient [$row getOrient]
    $register setLocation $x $level
    $register setPlacementStatus FIRM
    lset next_free $side [expr {$x + $width}]
    lappend held $register
    incr index
  }
}
puts "placement: [llength $held] bank read register bits at the SRAMs"

# Spread cells where routing crowds, with the global router's view of the layers
step "placing globally"
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
global_placement -density 0.30 -pad_left 1 -pad_right 1 -routability_driven

# Free the read registers for legalization and repair
foreach register $held {
  $register setPlacementStatus PLACED
}

write_db $::env(TOP_OUT_ODB)
