# Flat clock insertion and skew

set flat_timing_library 1
source [file join [file dirname [info script]] flat_timing.tcl]

file mkdir $report_dir
set results {}

proc result {verdict text} {
  lappend ::results $verdict
  puts "clock_insertion: $verdict $text"
}

# Read the flat design in func at the slow corner
if {[catch {read_flat_design func slow} problems]} {
  result FAIL "the design could not be read: $problems"
  puts "clock_insertion: FAIL, 0 of 1 items passed"
  exit 1
}
if {[string match "missing *" [lindex $problems 0]]} {
  result FAIL "inputs [lindex $problems 0]"
  puts "clock_insertion: FAIL, 0 of 1 items passed"
  exit 1
}
foreach problem $problems {
  result FAIL "design: $problem"
}

# Take the late arrival of the rising core_clk edge at every clock sink
# Count from the pad, so the board driver's delay at the port is taken off every arrival
puts "clock_insertion: measuring core_clk arrivals from its pad"
sta::worst_slack_cmd max
set pad_pin [get_pins -of_objects [get_nets core_clk] -filter "direction == input"]
set pad_path [sta::vertex_worst_arrival_path_rf [lindex [[lindex $pad_pin 0] vertices] 0] rise max]
set pad_time [expr {$pad_path eq "NULL" ? 0.0 : [sta::time_sta_ui [$pad_path arrival]]}]
puts [format "clock_insertion: core_clk reaches %s at %.3f ns" [get_full_name [lindex $pad_pin 0]] $pad_time]
set elements [lmap cell [get_cells -filter "ref_name == pe"] {get_full_name $cell}]
set registers {}
set memories {}
set unreached {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  set late [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$late eq "NULL"} {
    lappend unreached [get_full_name $pin]
    continue
  }
  set arrival [expr {[sta::time_sta_ui [$late arrival]] - $pad_time}]
  set name [get_full_name $pin]
  if {[string match "sg13g2_*" [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend registers [list $arrival $name]
  } else {
    lappend memories [list $arrival $name]
  }
}
set registers [lsort -real -index 0 $registers]
set memories [lsort -real -index 0 $memories]
set sinks [lsort -real -index 0 [concat $registers $memories]]
if {[llength $unreached]} {
  result FAIL "[llength $unreached] clock pins have no core_clk arrival, such as [lrange $unreached 0 2]"
}

# Keep every arrival
set report [open $report_dir/clock_arrivals.txt w]
puts $report "# core_clk late arrival (ns) from its pad at every clock sink, registers then SRAMs, func mode, slow corner"
foreach entry [concat $registers $memories] {
  puts $report [format "%7.3f %s" {*}$entry]
}
close $report

if {![llength $registers] || ![llength $memories]} {
  result FAIL "[llength $registers] registers and [llength $memories] SRAMs are clocked by core_clk"
  puts "clock_insertion: FAIL, 0 of [llength $results] items passed"
  exit 1
}

# Spread at each level, registers and SRAMs apart
proc level_of {name} {
  foreach element $::elements {
    if {[string first "$element/" $name] == 0} {
      return $element
    }
  }
  return top
}
set spread {}
foreach entry $registers {
  dict lappend spread "[level_of [lindex $entry 1]] registers" [lindex $entry 0]
}
foreach entry $memories {
  dict lappend spread "[level_of [lindex $entry 1]] SRAMs" [lindex $entry 0]
}
foreach level [lsort [dict keys $spread]] {
  set times [dict get $spread $level]
  puts [format "clock_insertion: %s: %d, arrivals %.3f to %.3f ns" $level [llength $times] \
          [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
puts [format "clock_insertion: registers alone span %.3f to %.3f ns, SRAMs alone %.3f to %.3f ns" \
        [lindex $registers 0 0] [lindex $registers end 0] [lindex $memories 0 0] [lindex $memories end 0]]

# Judge insertion and skew over every sink
set insertion_limit 3.5
set skew_limit 0.6
set count [format "%d sinks (%d registers, %d SRAMs)" [llength $sinks] [llength $registers] [llength $memories]]
set earliest [lindex $sinks 0]
set latest [lindex $sinks end]
set worst [lmap entry [lrange [lreverse $sinks] 0 2] {format "%s %.3f" [lindex $entry 1] [lindex $entry 0]}]
result [expr {[lindex $latest 0] <= $insertion_limit ? "PASS" : "FAIL"}] \
  [format "insertion %.3f ns from the core_clk pad over %s (limit %.1f ns), latest %s" \
     [lindex $latest 0] $count $insertion_limit [join $worst {, }]]
set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
result [expr {$skew <= $skew_limit ? "PASS" : "FAIL"}] \
  [format "skew %.3f ns over %s (limit %.1f ns), earliest %s at %.3f ns, latest %s at %.3f ns" \
     $skew $count $skew_limit [lindex $earliest 1] [lindex $earliest 0] [lindex $latest 1] [lindex $latest 0]]

set failed [llength [lsearch -all $results FAIL]]
puts "clock_insertion: [expr {$failed ? "FAIL" : "PASS"}], [expr {[llength $results] - $failed}] of [llength $results] items passed"
exit [expr {$failed ? 1 : 0}]
