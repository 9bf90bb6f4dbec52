# Smaller clock leaves. The tree builder makes every leaf an sg13g2_buf_8,
# although a leaf drives at most eight clock pins over a short net, and the
# leaves draw most of the clock power. Each buffer that drives only register
# clock pins gets the first of leaf_masters. A leaf whose clock pins then see
# more than slew_guard at the slow corner steps up to the next master, and
# after the last one goes back to the master it had.

set leaf_masters {sg13g2_buf_2 sg13g2_buf_4}
set slew_guard 0.150

set resize_db [ord::get_db]
set resize_block [ord::get_db_block]

# Leaves
set resized {}
foreach net [$resize_block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set registers 0
  set others 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[regexp {^sg13g2_s?df} [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    } else {
      incr others
    }
  }
  if {$driver eq "" || $registers == 0 || $others > 0} continue
  set master [[$driver getMaster] getName]
  if {![regexp {^sg13g2_buf_(8|16)$} $master]} continue
  lappend resized [list $driver $master]
  $driver swapMaster [$resize_db findMaster [lindex $leaf_masters 0]]
}

# Slew guard
proc leaf_slew {inst} {
  set worst 0.0
  set output [get_pins [string map {\\ ""} [$inst getName]]/X]
  foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

set pending $resized
foreach step [concat [lrange $leaf_masters 1 end] original] {
  estimate_parasitics -placement
  set over {}
  foreach entry $pending {
    if {[leaf_slew [lindex $entry 0]] > $slew_guard} { lappend over $entry }
  }
  foreach entry $over {
    lassign $entry inst master
    $inst swapMaster [$resize_db findMaster [expr {$step eq "original" ? $master : $step}]]
  }
  set pending $over
}

set sizes [dict create]
foreach entry $resized {
  dict incr sizes [[[lindex $entry 0] getMaster] getName]
}
puts "Clock leaves resized: [llength $resized], now [join [lmap {master count} $sizes {list $count $master}] {, }]"
