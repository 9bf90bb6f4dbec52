# Post-route ECO of jalori_rtb, a scripted stage after detailed routing.
#
# Reads the routed database of the base flow (with fill), extracts its wires,
# and repairs what the estimates before routing missed: the balance of the two
# clock trees, clock slew, slew and load limits (SRAM read-data pins), hold
# (SRAM address pins, scan-in paths) and setup.
# Cells that were there before stay where they are; new and resized cells are
# legalized around them, and the nets the repairs changed are routed again in
# detail along their global routes, which are updated incrementally. Every
# other net keeps its wires. The result is written as 5_4_eco.odb of the flow
# variant 'eco', for the last hold repair (flow/eco_hold.tcl).
#
# Run through the flow's 'run' target with FLOW_VARIANT=eco, so RESULTS_DIR is
# the variant's folder; JALORI_BASE_RESULTS names the routed base results.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set base $::env(JALORI_BASE_RESULTS)
read_db $base/5_route.odb
read_sdc $base/5_route.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set block [ord::get_db_block]

# Wires extracted with the flow's nominal rules, then scaled for each corner
# as sign-off times them: maximum RC at the slow corner, minimum at the fast
package require json
set channel [open $::env(JALORI_ROOT)/flow/rc_scale.json]
set rc_scale [json::json2dict [read $channel]]
close $channel
foreach corner {slow fast} {
  if {![dict exists $rc_scale $corner] || ![string is double -strict [dict get $rc_scale $corner]]} {
    utl::error FLW 955 "ECO: flow/rc_scale.json has no wire scale for the $corner corner"
  }
}
proc extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/eco_$name.spef
  write_spef $spef
  dict for {corner factor} $::rc_scale {
    set scaled $::env(RESULTS_DIR)/eco_${name}_$corner.spef
    exec $::env(PYTHON_EXE) $::env(JALORI_ROOT)/flow/spef_scale.py $spef $scaled $factor >@ stdout
    read_spef -corner $corner $scaled
  }
}

proc summary {label} {
  set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
  puts [format "ECO %s: worst setup %.3f ns, worst hold %.3f ns (both corners)" $label $setup $hold]
  puts "ECO $label: max slew violations [sta::max_slew_violation_count], max capacitance violations [sta::max_capacitance_violation_count]"
  report_tns -digits 3
}

# Pins, masters and places of every net, to find the nets the repair touched
proc net_signatures {} {
  set found [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set special [$net isSpecial]
    if {$special} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]/[$inst getOrient]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins "port/[$bterm getName]"
    }
    dict set found [$net getName] [lsort $pins]
  }
  return $found
}

# 1. Extract the routed wires and report the starting point
extract before
summary before
report_check_types -max_slew -max_capacitance -violators -digits 3

# What the block holds before any change, and the incremental router
# watching from here on
set before_nets [net_signatures]
set before_insts [dict create]
foreach inst [$block getInsts] {
  dict set before_insts [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# 2. The two trees again, on the extracted wires: the flow matched cfg_clk's
# mean register arrival to core_clk's on placement estimates, and the routed
# wires move them apart (0.28 ns at the slow corner in run r05). Chain buffers
# at cfg_clk's root (clock_tuning_buffer_*, flow/clock_tuning.tcl) are taken
# out or added one at a time until the slow corner is within tolerance.
proc corner_arrival {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  set found ""
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp "^\\d+ $corner " [$path tag]]} {
      set found [expr {[$path arrival] * 1e9}]
    }
  }
  $paths finish
  if {$found eq ""} {
    utl::error FLW 950 "No $corner clock arrival at [get_full_name $pin]"
  }
  return $found
}

proc tree_means {corner} {
  sta::worst_slack_cmd max
  set result {}
  foreach clock {core_clk cfg_clk} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
      if {![regexp {^sg13g2_s?df} [get_property [get_cells -of_objects $pin] ref_name]]} continue
      set total [expr {$total + [corner_arrival $pin $corner]}]
      incr count
    }
    lappend result [expr {$total / $count}]
  }
  return [expr {[lindex $result 0] - [lindex $result 1]}]
}

set cfg_port_net [[$block findBTerm cfg_clk] getNet]
proc chain_head {} {
  foreach iterm [$::cfg_port_net getITerms] {
    if {[$iterm isInputSignal] && [string match clock_tuning_buffer_* [[$iterm getInst] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc chain_shorten {} {
  set head [chain_head]
  if {$head eq ""} { utl::error FLW 951 "No chain buffer left on cfg_clk" }
  set net [[$head findITerm X] getNet]
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $::cfg_port_net
  }
  odb::dbInst_destroy $head
  odb::dbNet_destroy $net
}

set eco_chain_count 0
proc chain_lengthen {} {
  set head [chain_head]
  if {$head eq ""} { utl::error FLW 952 "No chain buffer on cfg_clk to copy" }
  incr ::eco_chain_count
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_2]
  # Named like the flow's chain, so that a later step finds it as the head
  set inst [odb::dbInst_create $block $master clock_tuning_buffer_eco_$::eco_chain_count]
  set net [odb::dbNet_create $block eco_chain_net_$::eco_chain_count]
  $net setSigType CLOCK
  set loads [lmap iterm [$::cfg_port_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$inst findITerm A] connect $::cfg_port_net
  [$inst findITerm X] connect $net
  # Beside the present head; legalized with the repairs' cells below
  lassign [$head getLocation] x y
  $inst setLocation [expr {$x + 4800}] $y
  $inst setPlacementStatus PLACED
}

set balance_tolerance 0.05
set difference [tree_means slow]
puts [format "ECO trees: core_clk - cfg_clk mean insertion %.3f ns at slow, %.3f ns at fast" \
  $difference [tree_means fast]]
set steps 0
while {abs($difference) > $balance_tolerance && $steps < 8} {
  if {$difference < 0} { chain_shorten } else { chain_lengthen }
  incr steps
  set previous $difference
  set difference [tree_means slow]
  puts [format "ECO trees: after step %d, %.3f ns at slow" $steps $difference]
  if {$previous * $difference < 0 && abs($difference) > abs($previous)} {
    if {$difference < 0} { chain_shorten } else { chain_lengthen }
    set difference [tree_means slow]
    break
  }
}
puts [format "ECO trees: %d chain steps, core_clk - cfg_clk %.3f ns at slow, %.3f ns at fast" \
  $steps $difference [tree_means fast]]

# 2a. Registers at ports. Sign-off wants each core_clk register that a port
# reaches through logic within 0.5 ns of their mean arrival at the slow
# corner. Since the capture's sample registers and the point registers sit
# behind clock gates of their own, the output registers of the sum, behind the
# lane gate, arrive 0.55 ns ahead of that mean (run r14's base). Registers
# more than port_skew_target ahead get a buffer in front of their clock pins,
# one round at a time.
set port_skew_target 0.35
proc pin_um {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
  return [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

proc port_register_pins {} {
  set block [ord::get_db_block]
  set found [dict create]
  foreach bterm [$block getBTerms] {
    if {[regexp {clk|rst_n|^scan_en$|^test_mode$} [$bterm getName]]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set pending [list $net]
    set seen [dict create]
    while {[llength $pending]} {
      set pending [lassign $pending net]
      if {[dict exists $seen [$net getId]]} continue
      dict set seen [$net getId] 1
      foreach iterm [$net getITerms] {
        if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock]} continue
        if {[regexp {^sg13g2_s?df} $master]} {
          dict set found [$inst getName] 1
          continue
        }
        if {[regexp {lgcp} $master]} continue
        foreach next [$inst getITerms] {
          set next_net [$next getNet]
          if {$next_net eq "NULL" || [$next_net getSigType] in {POWER GROUND}} continue
          if {$forward ? [$next isOutputSignal] : [$next isInputSignal]} { lappend pending $next_net }
        }
      }
    }
  }
  set pins {}
  foreach name [dict keys $found] {
    set pin [get_pins [string map {\\ ""} $name]/CLK]
    if {[get_full_name [lindex [get_property $pin clocks] 0]] eq "core_clk"} { lappend pins $pin }
  }
  return $pins
}

set port_pins [port_register_pins]
set port_buffers 0
for {set round 1} {$round <= 3} {incr round} {
  sta::worst_slack_cmd max
  set arrivals [dict create]
  set total 0.0
  foreach pin $port_pins {
    set arrival [corner_arrival $pin slow]
    dict set arrivals $pin $arrival
    set total [expr {$total + $arrival}]
  }
  set mean [expr {$total / [llength $port_pins]}]
  set early [dict create]
  dict for {pin arrival} $arrivals {
    if {$arrival < $mean - $port_skew_target} {
      dict lappend early [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  puts [format "ECO ports: round %d, %d core_clk registers at ports, mean %.3f ns at slow, %d more than %.2f ns ahead" \
    $round [llength $port_pins] $mean [llength [concat {*}[dict values $early]]] $port_skew_target]
  if {[dict size $early] == 0} break
  dict for {net pins} $early {
    set x 0.0
    set y 0.0
    foreach pin $pins {
      lassign [pin_um $pin] px py
      set x [expr {$x + $px / [llength $pins]}]
      set y [expr {$y + $py / [llength $pins]}]
    }
    incr port_buffers
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pins -location [list $x $y] \
      -buffer_name eco_port_clock_${port_buffers}_ -net_name eco_port_clock_net_${port_buffers}_
    # insert_buffer may add a number to the names it is given
    set buffer [get_cells -quiet eco_port_clock_${port_buffers}_*]
    if {[llength $buffer] != 1} { utl::error FLW 954 "ECO: no single buffer eco_port_clock_${port_buffers}_* after insert_buffer" }
    [[[sta::sta_to_db_inst $buffer] findITerm X] getNet] setSigType CLOCK
  }
}
puts "ECO ports: $port_buffers clock buffers in front of registers at ports"

# 2b. SRAM clock lead. Each SRAM's clock pins sit on a buffer of their own
# that flow/clock_tuning.tcl hangs about 0.5 ns ahead of the registers around
# the SRAM, judged on placement estimates. Behind the read-data gates those
# registers arrive later on the routed wires, and bank 1 led by 0.717 ns at
# slow in run r14 (window 0.3 to 0.7 ns). The clock buffer of an SRAM that
# leads by more than sram_lead_high steps down one size at a time. A new
# buffer in front of the pins was tried first: its net had no extracted wire
# while hold was repaired, and an address pin of bank 0 missed hold by 6 ps
# at sign-off.
set sram_lead_high 0.62
proc sram_registers {inst} {
  set found [dict create]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[regexp {^(A_ADDR|A_DIN|B_ADDR)\[|^(A_WEN|A_MEN|B_REN|B_MEN)$} [[$iterm getMTerm] getName]]} {
      lappend nets [$iterm getNet]
    }
  }
  set seen [dict create]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set source [$iterm getInst]
      set master [[$source getMaster] getName]
      if {[regexp {^sg13g2_s?df} $master]} {
        dict set found [$source getName] 1
      } elseif {![regexp {^sg13g2_tie|^RM_IHPSG13_} $master]} {
        foreach input [$source getITerms] {
          if {[$input isInputSignal]} { lappend nets [$input getNet] }
        }
      }
    }
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set nets [list [$iterm getNet]]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set master [[[$load getInst] getMaster] getName]
        if {[regexp {^sg13g2_s?df} $master]} {
          dict set found [[$load getInst] getName] 1
        } elseif {[regexp {^sg13g2_(buf|inv)_\d+$|^sg13g2_dlygate} $master]} {
          lappend nets [[[$load getInst] findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] getNet]
        }
      }
    }
  }
  return [lmap name [dict keys $found] { get_pins [string map {\\ ""} $name]/CLK }]
}

set sram_buffer_sizes {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1}
set sram_steps 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [string map {\\ ""} [$inst getName]]
  set registers [sram_registers $inst]
  set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $name/A_CLK]] -filter "direction==output"]]
  while 1 {
    sta::worst_slack_cmd max
    set total 0.0
    foreach pin $registers { set total [expr {$total + [corner_arrival $pin slow]}] }
    set lead [expr {$total / [llength $registers] - [corner_arrival [get_pins $name/A_CLK] slow]}]
    set master [get_property $driver ref_name]
    puts [format "ECO SRAM lead: %s %.3f ns ahead of %d registers at slow, clock buffer %s" $name $lead [llength $registers] $master]
    set index [lsearch -exact $sram_buffer_sizes $master]
    if {$lead <= $sram_lead_high || $index < 0 || $index == [llength $sram_buffer_sizes] - 1} break
    replace_cell $driver [lindex $sram_buffer_sizes [expr {$index + 1}]]
    incr sram_steps
  }
}
puts "ECO SRAM lead: $sram_steps size steps down on SRAM clock buffers"

# A trial of the steps above alone stops here and writes nothing
if {[info exists ::env(JALORI_ECO_TRIAL)] && $::env(JALORI_ECO_TRIAL) eq "trees"} {
  puts "ECO trial: stopped after the tree balance"
  exit
}

# 3. Clock slew. repair_design leaves clock nets alone, so the driver of a
# clock net on which a clock pin sees more than clock_slew_limit at the slow
# corner (extracted wires) is swapped for the next buffer size up. Sign-off's
# limit is 150 ps at the typical corner; on run r08's routed base layout the
# one pin over it (157 ps there) read 0.256 ns at slow, and the next worst
# read 0.197 ns, so 0.2 ns here takes the first and leaves the second.
set clock_slew_limit 0.2
set clock_buffer_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set slow_clock_drivers [dict create]
foreach pin [concat [all_registers -clock_pins] [get_pins -quiet -hierarchical */CLK]] {
  set slew [get_property $pin slew_max]
  if {$slew <= $clock_slew_limit} continue
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} continue
  foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
    set cell [get_cells -of_objects $driver]
    set name [get_full_name $cell]
    if {![dict exists $slow_clock_drivers $name] || [dict get $slow_clock_drivers $name] < $slew} {
      dict set slow_clock_drivers $name $slew
    }
  }
}
dict for {name slew} $slow_clock_drivers {
  set cell [get_cells $name]
  set master [get_property $cell ref_name]
  set index [lsearch -exact $clock_buffer_sizes $master]
  if {$index < 0 || $index == [llength $clock_buffer_sizes] - 1} {
    puts [format "ECO clock slew: %s (%s) drives %.3f ns at slow and has no larger size here" $name $master $slew]
    continue
  }
  set larger [lindex $clock_buffer_sizes [expr {$index + 1}]]
  replace_cell $cell $larger
  puts [format "ECO clock slew: %s %s -> %s (%.3f ns at slow)" $name $master $larger $slew]
}

# 4. Repairs, with fill taken out
remove_fillers
# The repairs time the nets they create without wires (EST-0027), so they get
# slew and load margins. A bound on wire length was tried in run r08's first
# ECO and dropped: at 300 um it buffered 1,853 long nets with 3,081 buffers
# (RSZ-0065) and took the ECO's own worst setup from -0.042 to -0.399 ns.
repair_design -slew_margin 25 -cap_margin 25
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 200
repair_timing -hold -hold_margin 0.06 -allow_setup_violations -max_buffer_percent 5

# 4a. What repair_design leaves. It judges a net by its own estimate of the
# wire, so a net that the router took the long way round keeps its miss: in
# run r09 a nand4_1 read 2.95 ns of slew on its extracted wire (limit 2.51)
# and kept it, and a read-data pin of bank 1 kept 66 fF (limit 64); after the
# ECO's full re-route its neighbour read 68.7 fF at sign-off. So every net
# that still misses a slew or load limit on the extracted wires gets a
# sg13g2_buf_8 beside its driver, which takes all of the net's loads.
# Every SRAM read-data net whose register lies more than sram_reach from the
# pin gets a sg13g2_buf_4 at the pin, which legalization puts on the nearest
# row outside the halo. Since the registers are placed opposite their pins
# (flow/read_registers.tcl) the rule should find nothing. It stays as a guard,
# because a read-data net over the load limit would otherwise reach sign-off.
set sram_reach 200.0
set eco_buffers 0
proc buffer_net {net master location why} {
  incr ::eco_buffers
  insert_buffer -buffer_cell $master -net $net -location $location \
    -buffer_name eco_drive_$::eco_buffers -net_name eco_drive_net_$::eco_buffers
  puts [format "ECO drive: %s on %s at %.1f %.1f um (%s)" $master [get_full_name $net] {*}$location $why]
}

set report $::env(RESULTS_DIR)/eco_limits.rpt
report_check_types -max_slew -max_capacitance -violators -digits 3 > $report
set missed [dict create]
set channel [open $report]
while {[gets $channel line] >= 0} {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { utl::error FLW 953 "ECO: no pin $name in the limit report" }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} continue
  dict set missed [get_full_name $net] $name
}
close $channel
dict for {name pin_name} $missed {
  set net [get_nets $name]
  if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
    puts "ECO drive: clock net $name left to the clock-slew step ($pin_name)"
    continue
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $driver] != 1} {
    puts "ECO drive: $name has no single driver, left as it is ($pin_name)"
    continue
  }
  buffer_net $net sg13g2_buf_8 [pin_um $driver] "limit missed at $pin_name"
}

set srams [get_cells -quiet -filter "ref_name == $::env(JALORI_SRAM)" *]
foreach pin [get_pins -quiet -of_objects $srams -filter "direction==output"] {
  # the write ports' A_DOUT pins are left open
  if {[[sta::sta_to_db_pin $pin] getNet] eq "NULL"} continue
  set net [get_nets -of_objects $pin]
  if {[dict exists $missed [get_full_name $net]]} continue
  lassign [pin_um $pin] px py
  set farthest 0.0
  foreach sink [get_pins -quiet -of_objects $net -filter "direction==input"] {
    lassign [pin_um $sink] sx sy
    set farthest [expr {max($farthest, abs($sx - $px) + abs($sy - $py))}]
  }
  if {$farthest > $sram_reach} {
    buffer_net $net sg13g2_buf_4 [list $px $py] [format "read data %.0f um from the pin" $farthest]
  }
}
puts "ECO drive: $eco_buffers buffers"

# 5. Legalize the new and resized cells only: the others are locked meanwhile
proc legalize_changed {kept} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict exists $kept $name] && [dict get $kept $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -global -left 0 -right 0
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
legalize_changed $before_insts

# 5a. The repairs put their buffers where the nets' wires ran, often inside an
# SRAM halo, and legalization moves them out, up to 156 um in run r08's first
# trial; there a buf_1 left beside bank 0's halo drove its A_DIN pin 0.735 ns
# slow. The new nets are therefore estimated from placement and repaired once
# more, with a load margin of 35%, and the cells this round changes legalized.
set placed_insts [dict create]
foreach inst [$block getInsts] {
  dict set placed_insts [$inst getName] [[$inst getMaster] getName]
}
estimate_parasitics -placement
repair_design -slew_margin 25 -cap_margin 35
# A new sg13g2_buf_1 may drive 0.3 pF at most, and a long net that step 4
# split kept a buf_1 whose routed wire read 317 fF in run r14's second ECO.
# The new buffers therefore start at sg13g2_buf_2 (0.6 pF).
set small_buffers 0
foreach inst [$block getInsts] {
  if {[dict exists $before_insts [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_buf_1"} continue
  $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_2]
  incr small_buffers
}
puts "ECO: $small_buffers new sg13g2_buf_1 made sg13g2_buf_2"

# 5b. The buffers of 5a can speed up a path that step 4 repaired for hold, so
# hold is repaired once more on the same estimates
repair_timing -hold -hold_margin 0.06 -allow_setup_violations -max_buffer_percent 5

# The SRAM pins' antenna diodes again, since a buffer that a repair put in
# front of a pin, or behind a read-data pin, leaves the pin or the new gate
# without one. The gates that input ports drive get theirs here.
source $::env(JALORI_ROOT)/flow/macro_diodes.tcl
source $::env(JALORI_ROOT)/flow/port_diodes.tcl
macro_diodes_legalize [macro_diodes_place {input sink port}] {PLACED FIRM LOCKED FIXED}
legalize_changed $placed_insts
if {[macro_diodes_report]} {
  utl::error FLW 984 "ECO: SRAM pins without an antenna diode within reach"
}

# 6. Routing again, of the changed nets only. The extraction in step 1
# rewrites every wire as a tree from the net's pins and drops the router's
# patches (75,214 in run r10's base), and the router cannot read such wires
# back. At SRAM pins and ports the tree reaches the pin with a diagonal step,
# and it stops with "[ERROR DRT-1010] Unsupported non-orthogonal wire". So the
# nets the repairs left alone take their wires again from the base database,
# and only the changed nets are routed along the global routes, which the
# incremental router keeps.
proc base_block {} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $::base/5_route.odb
  return [[$db getChip] getBlock]
}

set after_nets [net_signatures]
set base_block [base_block]
set changed {}
set kept {}
set clock_rules {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {!([dict exists $before_nets $name] && [dict get $before_nets $name] eq [dict get $after_nets $name])} {
    lappend changed $name
    continue
  }
  set base_wire [[$base_block findNet $name] getWire]
  if {$base_wire eq "NULL"} continue
  [odb::dbWire_create $net] append $base_wire
  lappend kept $name
  # The router checks the pin vias of a clock wire that it reads back with
  # the clock rule's spacing (CTS_NDR_*, 0.36 um on Metal1), though it
  # relaxes the rule on the vias it places itself. In a trial on run r10's
  # base, 1,632 Metal1 spacing violations at 316 clock-cell pins stayed
  # through every pass. The kept nets therefore route without the rule and
  # get it back after routing.
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    lappend clock_rules $net $rule
    $net setNonDefaultRule NULL
  }
}
odb::dbDatabase_destroy [$base_block getDataBase]
set report $::env(REPORTS_DIR)/eco_changed_nets.rpt
set channel [open $report w]
puts $channel [join $changed \n]
close $channel
puts "ECO: [llength $changed] nets changed by the repairs, removed to route again (names in $report)"
puts "ECO: [llength $kept] nets keep their base wires, [expr {[llength $clock_rules] / 2}] of them clock nets routed without their rule"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# The flow's own detailed-routing arguments and antenna rounds
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc_eco.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route {*}$route_args

# The router's antenna check reads a few percent below the kit's deck on the
# GDS (197.6 against 201.5 on an input port's net), so nets within 10% of the
# limit get a diode too
proc antenna_cells {} {
  llength [lmap inst [[ord::get_db_block] getInsts] {
    expr {[[$inst getMaster] getType] eq "CORE_ANTENNACELL" ? $inst : [continue]}}]
}
set antenna_rounds 0
set antenna_limit [expr {[env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT] ? $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) : 3}]
while {$antenna_rounds < $antenna_limit} {
  set diodes [antenna_cells]
  repair_antennas -ratio_margin 10
  if {[antenna_cells] == $diodes} break
  detailed_route {*}$route_args
  incr antenna_rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas_eco.log
if {![design_is_routed]} {
  error "ECO: the design has unrouted nets"
}

# Kept nets that the router changed too. The others take their base wires
# once more, which brings back the clock rule's marks on them.
proc wire_path {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set path {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_RULE} continue
    lappend path $opcode
    if {$opcode == $odb::dbWireDecoder_POINT} {
      lappend path [$decoder getPoint]
    } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
      lappend path [$decoder getPoint_ext]
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      lappend path [[$decoder getTechVia] getName]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      lappend path [[$decoder getVia] getName]
    } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      lappend path [[$decoder getLayer] getName]
    }
  }
  return $path
}

set base_block [base_block]
set also_routed {}
foreach name $kept {
  set net [$block findNet $name]
  set wire [$net getWire]
  set base_wire [[$base_block findNet $name] getWire]
  if {$wire eq "NULL" || [wire_path $wire] ne [wire_path $base_wire]} {
    lappend also_routed $name
    continue
  }
  odb::dbWire_destroy $wire
  [odb::dbWire_create $net] append $base_wire
}
odb::dbDatabase_destroy [$base_block getDataBase]
foreach {net rule} $clock_rules {
  $net setNonDefaultRule $rule
}
puts "ECO: [expr {[llength $changed] + [llength $also_routed]}] nets routed again,\
  [llength $changed] changed by the repairs and [llength $also_routed] more by the router: [join $also_routed { }]"

# 7. Fill again, connect the supplies of new cells, write the result, and
# measure once more. The database is written before the extraction, which
# drops the router's patches from the wires: written after it, run r07's ECO
# layout lost them and failed sign-off's routing check (7,490 Metal2 min-area
# faults).
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
extract after
summary after
report_check_types -max_slew -max_capacitance -violators -digits 3
# The ECO's view uses the flow's SDC, in which scan_en is free: its worst
# endpoints, for comparison with sign-off's modes
report_checks -path_delay max -group_path_count 5 -format end
report_design_area
