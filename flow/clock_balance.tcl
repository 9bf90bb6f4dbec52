# After legalization: match cfg_clk's mean register arrival to core_clk's
# again, adding or taking out chain buffers at cfg_clk's root one at a time.
# Uses the procedures of flow/clock_common.tcl and flow/clock_tuning.tcl from
# the same session.

# Take out the chain buffer next to the port: its loads go back on the port net
proc shorten_chain {port_net} {
  set first ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && [string match clock_tuning_buffer_* [[$iterm getInst] getName]]} {
      set first [$iterm getInst]
    }
  }
  if {$first eq ""} {
    utl::error FLW 936 "No chain buffer left on cfg_clk to take out"
  }
  set net [[$first findITerm X] getNet]
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $port_net
  }
  odb::dbInst_destroy $first
  odb::dbNet_destroy $net
}

proc tree_difference {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  return [expr {[mean_register_arrival core_clk] - [mean_register_arrival cfg_clk]}]
}

set difference [tree_difference]
puts [format "core_clk - cfg_clk mean insertion after legalization: %.3f ns" $difference]
set steps 0
while {abs($difference) > $balance_tolerance && $steps < 10} {
  if {$difference > 0} {
    lengthen_chain $::cfg_port_net $::port_location 1
  } else {
    shorten_chain $::cfg_port_net
  }
  incr steps
  detailed_placement
  set previous $difference
  set difference [tree_difference]
  puts [format "core_clk - cfg_clk mean insertion after step %d: %.3f ns" $steps $difference]
  # A step that crosses zero and lands farther away is undone, and the loop ends
  if {$previous * $difference < 0 && abs($difference) > abs($previous)} {
    if {$difference > 0} {
      lengthen_chain $::cfg_port_net $::port_location 1
    } else {
      shorten_chain $::cfg_port_net
    }
    detailed_placement
    set difference [tree_difference]
    break
  }
}
puts [format "core_clk - cfg_clk mean insertion after %d steps: %.3f ns" $steps $difference]
if {abs($difference) > 2 * $balance_tolerance} {
  utl::error FLW 935 "cfg_clk could not be matched to core_clk after legalization: [format %.3f $difference] ns apart"
}
