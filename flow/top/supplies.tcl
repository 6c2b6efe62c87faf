# Supply pins of the placed cells
# Every supply and ground pin of a cell must be on a net, or the stage stops. global_connect
# passes over cells held with set_dont_touch (ODB-0383), and one clock buffer that was held
# before it ran reached sign-off with both of its supply pins open (top-signoff-9).
proc check_supplies {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        lappend open [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $open]} {
    error "supplies: [llength $open] supply pins on no net: [lrange $open 0 9]"
  }
  puts "supplies: every cell's supply pins are on a net"
}
