# Gated branches of core_clk balanced against its ungated registers

# The tree builder delays the gates by chains of its own delay buffers, sized
# on its estimate of each branch before the leaves are split and resized, and
# the gated branches came out up to 0.7 ns apart at slow. Each gate whose
# registers are centred away from the ungated ones is moved onto the tree net
# that makes up the difference.

set gate_tolerance 0.03
set gate_passes 3
# The flow sources this file inside a procedure, so best_tap reads its
# settings from the global namespace: the reach of a new tap in um, and its
# wire delay and the cost of its length in ns per um
set ::gate_reach 250.0
set ::gate_wire_delay 0.0003
set ::gate_wire_cost 0.0002
set gate_delay_master sg13g2_buf_2
set gate_delay_step 0.08

proc gate_distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {(abs($ax - $bx) + abs($ay - $by)) / 1000.0}]
}

proc gate_pin {iterm} {
  get_pins [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc is_register {inst} {
  regexp {^sg13g2_s?df} [[$inst getMaster] getName]
}

proc is_gate {inst} {
  regexp {^sg13g2_s?lgcp_\d+$} [[$inst getMaster] getName]
}

proc is_clock_buffer {inst} {
  regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]
}

# Midrange of the slow arrivals at the registers behind a net, through buffers
proc branch_midrange {net arrivals} {
  set low ""
  set high ""
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_clock_buffer $inst]} {
        lappend nets [[$inst findITerm X] getNet]
      } elseif {[is_register $inst] && [dict exists $arrivals [$inst getName]]} {
        set arrival [dict get $arrivals [$inst getName]]
        if {$low eq "" || $arrival < $low} { set low $arrival }
        if {$high eq "" || $arrival > $high} { set high $arrival }
      }
    }
  }
  if {$low eq ""} { return "" }
  return [expr {($low + $high) / 2.0}]
}

# The ungated part of a tree: its nets, with every pin's location and slow
# arrival, and the gates and registers hung on it
proc root_tree {port arrivals} {
  set nets [list [[$::tuning_block findBTerm $port] getNet]]
  set tree [dict create nets {} gates {} registers {}]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set pins {}
    set loads 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set arrival [slow_arrival [gate_pin $iterm] 0]
      } elseif {[$iterm isInputSignal]} {
        incr loads
        if {[is_clock_buffer $inst]} {
          lappend nets [[$inst findITerm X] getNet]
          set arrival [slow_arrival [gate_pin $iterm] 0]
        } elseif {[is_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
          dict lappend tree gates $inst
          set arrival [slow_arrival [gate_pin $iterm] 0]
        } elseif {[is_register $inst] && [dict exists $arrivals [$inst getName]]} {
          dict lappend tree registers $inst
          set arrival [dict get $arrivals [$inst getName]]
        } else {
          continue
        }
      } else {
        continue
      }
      if {$arrival ne ""} { lappend pins [list [pin_location $iterm] $arrival] }
    }
    if {[llength $pins]} { dict lappend tree nets [list $net $loads $pins] }
  }
  return $tree
}

# Tree net whose nearest point in reach, with room for one more load, comes
# closest to the wanted arrival at a gate's clock pin; the cost of staying is
# the arrival error that a move must beat
proc best_tap {tree loads here wanted stay current} {
  global gate_reach gate_wire_delay gate_wire_cost
  set best ""
  set best_cost $stay
  foreach candidate [dict get $tree nets] {
    lassign $candidate net count pins
    if {$net eq $current || [dict get $loads [$net getId]] >= 8 || [dict exists $::gate_full [$net getId]]} continue
    foreach pin $pins {
      lassign $pin location arrival
      set distance [gate_distance $here $location]
      if {$distance > $gate_reach} continue
      set estimate [expr {$arrival + $distance * $gate_wire_delay}]
      set cost [expr {abs($estimate - $wanted) + $distance * $gate_wire_cost}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best $net
      }
    }
  }
  return $best
}

proc register_arrivals {clock} {
  set arrivals [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {![is_register [$iterm getInst]]} continue
    dict set arrivals [[$iterm getInst] getName] [slow_arrival $pin]
  }
  return $arrivals
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# New taps can load a tree net past the slew guard of flow/clock_resize.tcl.
# Its driver steps up to the next size, and a net that stays over the guard
# at the largest size gives its new gates back and takes no more. Returns
# the moves to give back, each a gate's clock pin, its new net and the net it
# came from.
proc hold_slew {moves guard} {
  set by_net [dict create]
  foreach move $moves {
    dict lappend by_net [[lindex $move 1] getId] $move
  }
  set back {}
  estimate_parasitics -placement
  dict for {id net_moves} $by_net {
    set driver [net_driver [lindex $net_moves 0 1]]
    if {$driver eq "" || ![is_clock_buffer $driver]} continue
    while {[leaf_slew $driver] > $guard} {
      set size [lsearch -exact $::gate_sizes [[$driver getMaster] getName]]
      if {$size < 0 || $size == [llength $::gate_sizes] - 1} break
      $driver swapMaster [$::tuning_db findMaster [lindex $::gate_sizes [expr {$size + 1}]]]
      incr ::gate_steps
      estimate_parasitics -placement
    }
    if {[leaf_slew $driver] > $guard} {
      dict set ::gate_full $id 1
      lappend back {*}$net_moves
    }
  }
  return $back
}

proc ungated_centre {tree arrivals} {
  set low ""
  set high ""
  foreach inst [dict get $tree registers] {
    set arrival [dict get $arrivals [$inst getName]]
    if {$low eq "" || $arrival < $low} { set low $arrival }
    if {$high eq "" || $arrival > $high} { set high $arrival }
  }
  if {$low eq ""} { return "" }
  return [expr {($low + $high) / 2.0}]
}

proc tree_loads {tree} {
  set loads [dict create]
  foreach entry [dict get $tree nets] {
    lassign $entry net count pins
    dict set loads [$net getId] $count
  }
  return $loads
}

set ::gate_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set ::gate_full [dict create]
set ::gate_steps 0
set gate_given_back 0
set gate_moves 0
set gate_buffers 0
for {set pass 1} {1} {incr pass} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set arrivals [register_arrivals core_clk]
  set tree [root_tree core_clk $arrivals]
  set target [ungated_centre $tree $arrivals]
  if {$target eq ""} {
    utl::error FLW 980 "No core_clk register outside the clock gates"
  }
  set loads [tree_loads $tree]

  set offsets {}
  set worst 0.0
  foreach gate [dict get $tree gates] {
    set branch [branch_midrange [[$gate findITerm GCLK] getNet] $arrivals]
    if {$branch eq ""} continue
    set shift [expr {$target - $branch}]
    set worst [expr {max($worst, abs($shift))}]
    if {abs($shift) > $gate_tolerance} { lappend offsets [list $gate $shift] }
  }
  puts [format "Clock gates, pass %d: ungated registers centred at %.3f ns, worst branch %.3f ns off, %d gates beyond %.3f ns" \
    $pass $target $worst [llength $offsets] $gate_tolerance]
  if {$pass > $gate_passes || [llength $offsets] == 0} break

  set moved 0
  set moves {}
  foreach entry $offsets {
    lassign $entry gate shift
    set clock_pin [$gate findITerm CLK]
    set here [pin_location $clock_pin]
    set current [$clock_pin getNet]
    set wanted [expr {[slow_arrival [gate_pin $clock_pin]] + $shift}]

    set best [best_tap $tree $loads $here $wanted [expr {abs($shift)}] $current]
    if {$best ne ""} {
      $clock_pin disconnect
      $clock_pin connect $best
      dict incr loads [$best getId]
      dict incr loads [$current getId] -1
      lappend moves [list $clock_pin $best $current]
      incr moved
    } elseif {$shift > $gate_delay_step} {
      # Nothing later in reach: a delay buffer of its own in front of the gate
      lassign [new_clock_buffer $gate_delay_master $current $here clock_gate] buffer net
      $clock_pin disconnect
      $clock_pin connect $net
      incr gate_buffers
      incr moved
    }
  }
  incr gate_moves $moved

  foreach move [hold_slew $moves $slew_guard] {
    lassign $move clock_pin net previous
    $clock_pin disconnect
    $clock_pin connect $previous
    incr gate_given_back
  }
  if {$moved == 0} break
}

# Buffers left driving nothing, back along their chains
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$tuning_block getInsts] {
    if {![is_clock_buffer $inst]} continue
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
    set used 0
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} { set used 1; break }
    }
    if {$used || [llength [$output getBTerms]]} continue
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
    set found 1
  }
}
puts "Clock gates: $gate_moves moves ($gate_given_back given back for slew), $gate_buffers delay buffers added, $::gate_steps tree buffers sized up, $removed idle buffers taken out"
