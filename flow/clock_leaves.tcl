# Split long clock leaves. Behind a register-file clock gate the tree builder
# makes leaves of the gate's 16 to 18 flops, and placement spreads those flops
# after their loads, up to 600 um apart: in the first routed run such leaves
# reached 242 ps of slew at the typical corner (limit 150 ps). Here every sink
# farther than leaf_reach from its leaf buffer is moved, with the far sinks
# near it, behind a buffer of its own placed among them.

set leaf_reach 140.0
set group_radius 50.0
set leaf_master sg13g2_buf_4

proc leaf_distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {(abs($ax - $bx) + abs($ay - $by)) / 1000.0}]
}

set split_nets 0
set split_buffers 0
set moved_sinks 0
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  if {$driver eq "" || [llength $sinks] < 2} continue
  # Only leaves: every sink a register's clock pin
  set leaf 1
  foreach iterm $sinks {
    if {![regexp {^sg13g2_s?df} [[[$iterm getInst] getMaster] getName]]} { set leaf 0; break }
  }
  if {!$leaf} continue
  set origin [pin_location $driver]
  set far {}
  foreach iterm $sinks {
    if {[leaf_distance $origin [pin_location $iterm]] > $leaf_reach} { lappend far $iterm }
  }
  if {[llength $far] == 0} continue
  incr split_nets
  # The near sinks go behind a buffer of their own as well, so that the leaf
  # net, which now runs out to the far groups, reaches no register's clock pin
  # (run r07: a flop left on such a net saw 306 ps at the typical corner)
  set near {}
  foreach iterm $sinks {
    if {[lsearch -exact $far $iterm] < 0} { lappend near $iterm }
  }
  if {[llength $near] > 0} {
    set sx 0
    set sy 0
    foreach iterm $near {
      lassign [pin_location $iterm] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set centre [list [expr {$sx / [llength $near]}] [expr {$sy / [llength $near]}]]
    lassign [new_clock_buffer $leaf_master $net $centre] buffer new_net
    foreach iterm $near {
      $iterm disconnect
      $iterm connect $new_net
    }
    incr split_buffers
  }
  while {[llength $far]} {
    set seed [lindex $far 0]
    set seed_at [pin_location $seed]
    set group {}
    set rest {}
    foreach iterm $far {
      if {[leaf_distance $seed_at [pin_location $iterm]] <= 2 * $group_radius} {
        lappend group $iterm
      } else {
        lappend rest $iterm
      }
    }
    set far $rest
    set sx 0
    set sy 0
    foreach iterm $group {
      lassign [pin_location $iterm] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set centre [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
    lassign [new_clock_buffer $leaf_master $net $centre] buffer new_net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $new_net
    }
    incr split_buffers
    incr moved_sinks [llength $group]
  }
}
puts "Clock leaves split: $split_nets nets, $split_buffers buffers for $moved_sinks far sinks"
