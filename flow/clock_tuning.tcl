# Clock tuning after the tree is built and its gated branches balanced,
# before timing repair. The SRAM clock pins are moved onto buffers of their own
# that arrive about 0.5 ns ahead of the registers around each SRAM, and cfg_clk
# gets a delay chain at its root so that its mean insertion delay matches
# core_clk's within 100 ps.

set sram_master RM_IHPSG13_2P_1024x32_c2_bm_bist
set sram_lead 0.5
set balance_tolerance 0.05
set sram_buffer_master sg13g2_buf_8
set ::chain_master sg13g2_buf_2

# Registers right beside an SRAM: those that drive its address pins and those
# that take its read data
proc sram_neighbours {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[regexp {^(A_ADDR|B_ADDR)\[} $pin]} {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [regexp {^sg13g2_s?df} [[[$other getInst] getMaster] getName]]} {
          lappend found [$other getInst]
        }
      }
    } elseif {[regexp {^B_DOUT\[} $pin]} {
      foreach other [$net getITerms] {
        if {[$other isInputSignal] && [regexp {^sg13g2_s?df} [[[$other getInst] getMaster] getName]]} {
          lappend found [$other getInst]
        }
      }
    }
  }
  return [lsort -unique $found]
}

proc mean_instance_arrival {insts} {
  set total 0.0
  foreach inst $insts {
    set total [expr {$total + [slow_arrival [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"]]}]
  }
  return [expr {$total / [llength $insts]}]
}

# Nets of the core_clk tree with the slow arrival at their driver and their load count
proc tree_nets {clock_port} {
  global tuning_block
  set found {}
  set nets [list [[$tuning_block findBTerm $clock_port] getNet]]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr loads
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
    if {$driver ne ""} {
      set arrival [slow_arrival [get_pins [string map {\\ ""} "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]] 0]
      if {$arrival ne ""} {
        lappend found [list $net $arrival $loads [pin_location $driver]]
      }
    }
  }
  return $found
}

estimate_parasitics -placement
sta::worst_slack_cmd max

# SRAM clock lead
set core_nets [tree_nets core_clk]
foreach inst [$tuning_block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set neighbours [sram_neighbours $inst]
  if {[llength $neighbours] == 0} {
    utl::error FLW 932 "No registers found beside [$inst getName]"
  }
  set target [expr {[mean_instance_arrival $neighbours] - $sram_lead}]
  set clock_pin [$inst findITerm A_CLK]
  lassign [pin_location $clock_pin] pin_x pin_y

  # Take the tree net nearest to the SRAM among those whose driver arrives
  # about 0.2 ns before the target, which is what the new buffer and its
  # wires add at the slow corner (0.12 ns measured on the first placed tree
  # left the SRAMs 0.34 to 0.46 ns ahead, and routing took more).
  set best ""
  set best_cost 1e30
  foreach candidate $core_nets {
    lassign $candidate net arrival loads location
    if {$loads >= 7} continue
    lassign $location x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / 1000.0}]
    set cost [expr {abs($arrival + 0.2 - $target) * 1000.0 + $distance * 0.2}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $net
    }
  }
  # Pins face down on an unrotated SRAM and up on a mirrored one
  set step [expr {[$inst getOrient] eq "MX" ? 8000 : -8000}]
  lassign [new_clock_buffer $sram_buffer_master $best [list $pin_x [expr {$pin_y + $step}]]] buffer net
  foreach name {A_CLK B_CLK} {
    set iterm [$inst findITerm $name]
    $iterm disconnect
    $iterm connect $net
  }
}

estimate_parasitics -placement
sta::worst_slack_cmd max
foreach inst [$tuning_block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set around [mean_instance_arrival [sram_neighbours $inst]]
  set at [slow_arrival [get_pins -of_objects [get_cells [$inst getName]] -filter "name == A_CLK"]]
  puts [format "SRAM clock %s: %.3f ns ahead of its registers at the slow corner" [$inst getName] [expr {$around - $at}]]
}

# cfg_clk delay chain at the root
set ::cfg_port_net [[$tuning_block findBTerm cfg_clk] getNet]
lassign [[lindex [$::cfg_port_net getBTerms] 0] getFirstPinLocation] found port_x port_y
set ::port_location [list $port_x $port_y]
set cfg_port_net $::cfg_port_net
set port_location $::port_location

# Put the port's loads behind one more buffer, count times. The buffers go in
# a row beside the port, a few sites apart, so that legalization moves them
# little and the chain keeps the delay it was measured with.
set ::chain_length 0
proc lengthen_chain {port_net location count} {
  global chain_master
  for {set k 0} {$k < $count} {incr k} {
    set loads [lmap iterm [$port_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    lassign $location x y
    set column [expr {$::chain_length % 12}]
    set row [expr {$::chain_length / 12}]
    set here [list [expr {$x + 20000 + $column * 4800}] [expr {$y + ($row - 2) * 3780}]]
    incr ::chain_length
    lassign [new_clock_buffer $chain_master $port_net $here] buffer net
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $net
    }
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  return [expr {[mean_register_arrival core_clk] - [mean_register_arrival cfg_clk]}]
}

# One buffer first, to measure a stage's delay, then the rest at once, then
# single buffers until the difference is within tolerance
set difference [expr {[mean_register_arrival core_clk] - [mean_register_arrival cfg_clk]}]
puts [format "core_clk - cfg_clk mean insertion before the chain: %.3f ns" $difference]
set chain 0
if {$difference > $balance_tolerance} {
  set before $difference
  set difference [lengthen_chain $cfg_port_net $port_location 1]
  incr chain
  set stage [expr {$before - $difference}]
  if {$stage <= 0.0} {
    utl::error FLW 933 "A chain buffer on cfg_clk added no delay"
  }
  set more [expr {int(floor($difference / $stage))}]
  if {$more > 0} {
    set difference [lengthen_chain $cfg_port_net $port_location $more]
    incr chain $more
  }
  while {$difference > $balance_tolerance && $chain < 60} {
    set difference [lengthen_chain $cfg_port_net $port_location 1]
    incr chain
  }
}
puts [format "core_clk - cfg_clk mean insertion with %d chain buffers: %.3f ns" $chain $difference]
if {abs($difference) > 2 * $balance_tolerance} {
  utl::error FLW 934 "cfg_clk could not be matched to core_clk: [format %.3f $difference] ns apart"
}
global_connect
