# Scan stitching by placement: SCE of every scan flop on scan_en, six chains
# on core_clk (scan_in/scan_out 0 to 5) and two on cfg_clk (6 and 7). Each
# domain is cut into horizontal slabs of equal flop count, one chain a slab.
# A chain leaves its east-edge pins going west through the lower half of its
# slab and comes back through the upper half, in columns that alternate up and
# down, so both ends sit near the pins.

set ::chain_domains {core_clk {0 1 2 3 4 5} cfg_clk {6 7}}
set ::scan_column [ord::microns_to_dbu 40]
set ::scan_buffer sg13g2_buf_2

# The iterm or bterm that drives a net
proc scan_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [list iterm $iterm] }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [list bterm $bterm] }
  }
  return {}
}

# The port behind a pin through buffers, inverters and clock gates, and the
# number of inversions on the way
proc scan_trace {iterm} {
  set inversions 0
  set net [$iterm getNet]
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    set driver [scan_net_driver $net]
    if {$driver eq ""} break
    lassign $driver kind object
    if {$kind eq "bterm"} { return [list [$object getName] $inversions] }
    set inst [$object getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_\d+$} $master -> kind]} {
      if {$kind eq "inv"} { incr inversions }
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^sg13g2_s?lgcp_\d+$} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      break
    }
  }
  return [list "" $inversions]
}

proc scan_output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

proc scan_new_buffer {name bterm} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_buffer] $name]
  set core [$block getCoreArea]
  set box [$bterm getBBox]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Remove a tie cell that is left without loads
proc scan_drop_tie {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} return
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} return
  set inst [[lindex $iterms 0] getInst]
  if {![regexp {^sg13g2_tie(hi|lo)$} [[$inst getMaster] getName]]} return
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

# The net behind an input port's buffer, which is added if missing
proc scan_input_net {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [regsub -all {\W} $port _]]
    $bterm connect $net
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[regexp {^sg13g2_buf_\d+$} [$master getName]] && [$iterm isInputSignal]} {
      return [[[$iterm getInst] findITerm X] getNet]
    }
  }
  set name [regsub -all {\W} $port _]
  set buffer [scan_new_buffer "${name}_buffer" $bterm]
  [$buffer findITerm A] connect $net
  set out [odb::dbNet_create [ord::get_db_block] "${name}_buffered"]
  [$buffer findITerm X] connect $out
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $out
    }
  }
  return $out
}

# Drive scan_out from the chain's last flop through the port's output buffer
proc scan_chain_output {chain q_net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set net [$bterm getNet]
  set driver [expr {$net eq "NULL" ? {} : [scan_net_driver $net]}]
  if {$driver ne "" && [lindex $driver 0] eq "iterm"} {
    set inst [[lindex $driver 1] getInst]
    if {[regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]} {
      set input [$inst findITerm A]
      set old [$input getNet]
      $input disconnect
      $input connect $q_net
      scan_drop_tie $old
      return
    }
  }
  if {$net ne "NULL"} {
    $bterm disconnect
    scan_drop_tie $net
  }
  set net [odb::dbNet_create $block "scan_out_$chain"]
  $bterm connect $net
  set buffer [scan_new_buffer "scan_out_buffer_$chain" $bterm]
  [$buffer findITerm A] connect $q_net
  [$buffer findITerm X] connect $net
}

# Order flops into a loop from the east edge and back
proc scan_loop_order {flops} {
  set sorted [lsort -integer -index 2 $flops]
  set half [expr {[llength $sorted] / 2}]
  set order {}
  foreach part [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] east_first {1 0} {
    set keyed {}
    foreach flop $part {
      lassign $flop inst x y
      set column [expr {$x / $::scan_column}]
      if {$east_first} { set column [expr {-$column}] }
      set rank [expr {($column % 2) ? -$y : $y}]
      lappend keyed [list $column $rank $inst]
    }
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend order [lindex $item 2]
    }
  }
  return $order
}

# Collect the scan flops by clock domain, and enable them
set block [ord::get_db_block]
set scan_enable [scan_input_net scan_en]
set domains {}
set synchronizers {}
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_sdfrbp} [[$inst getMaster] getName]]} continue
  [$inst findITerm SCE] connect $scan_enable
  lassign [scan_trace [$inst findITerm CLK]] clock inversions
  if {![dict exists $::chain_domains $clock]} {
    utl::error FLW 920 "Scan flop [$inst getName] is not clocked from core_clk or cfg_clk."
  }
  if {$inversions % 2} {
    utl::error FLW 921 "Scan flop [$inst getName] takes the falling edge of $clock."
  }
  lassign [$inst getLocation] x y
  dict lappend domains $clock [list $inst $x $y]
  # A synchronizer stage has its reset straight from a reset pin
  lassign [scan_trace [$inst findITerm RESET_B]] reset
  if {$reset in {core_rst_n cfg_rst_n}} { dict set synchronizers $inst 1 }
}

# Stitch each domain
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
dict for {clock chains} $::chain_domains {
  if {![dict exists $domains $clock]} {
    utl::error FLW 922 "No scan flops on $clock."
  }
  set flops [lsort -integer -index 2 [dict get $domains $clock]]
  set count [llength $flops]
  set slabs [llength $chains]
  set slab 0
  foreach chain $chains {
    set first [expr {$slab * $count / $slabs}]
    set last [expr {($slab + 1) * $count / $slabs - 1}]
    set order [scan_loop_order [lrange $flops $first $last]]

    # No chain may end on a synchronizer stage: scan_out would load it
    set end [expr {[llength $order] - 1}]
    while {$end > 0 && [dict exists $synchronizers [lindex $order $end]]} { incr end -1 }
    if {$end < [llength $order] - 1} {
      set order [concat [lrange $order 0 [expr {$end - 1}]] [lrange $order [expr {$end + 1}] end] [list [lindex $order $end]]]
    }

    set previous [scan_input_net "scan_in\[$chain\]"]
    foreach inst $order {
      [$inst findITerm SCD] connect $previous
      set previous [scan_output_net $inst]
    }
    scan_chain_output $chain $previous
    puts $report "chain $chain $clock [llength $order] flops: [[lindex $order 0] getName] .. [[lindex $order end] getName]"
    utl::info FLW 923 "Scan chain $chain on $clock: [llength $order] flops."
    incr slab
  }
}
close $report

global_connect
