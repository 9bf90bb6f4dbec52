# Spare cells for metal-only ECOs, after global placement and before scan stitching

# Every point of the standard-cell rows gets spare_reach groups within
# spare_radius (flow/spare_sites.py). The radius is the specification's 300 um
# less the group's own extent and legalization. Logic spares are dont_touch;
# the flops and their gate are left free, since a dont_touch flop stops the
# tree builder.
# The flow sources this inside a procedure
global spare_block spare_db spare_registers spare_vote spare_tie_fanout reset_roots spare_group_cells spare_tie_state

set spare_pitch [ord::microns_to_dbu 180]
set spare_radius [ord::microns_to_dbu 270]
set spare_reach 5
set spare_separation [ord::microns_to_dbu 45]
set spare_sample [ord::microns_to_dbu 20]
set spare_block_width [ord::microns_to_dbu 30]
# Flops within this distance vote for a group's clock domain
set spare_vote [ord::microns_to_dbu 150]

# kind master count tie; tie is the polarity of the inputs' tie cells
set spare_kinds {
  inv   sg13g2_inv_1     4 lo
  nand  sg13g2_nand2_1   4 lo
  nor   sg13g2_nor2_1    4 hi
  xor   sg13g2_xor2_1    2 lo
  xnor  sg13g2_xnor2_1   1 lo
  mux   sg13g2_mux2_1    2 lo
  aoi   sg13g2_a21oi_1   2 lo
  oai   sg13g2_o21ai_1   1 hi
  buf   sg13g2_buf_4     1 lo
  diode sg13g2_antennanp 2 -
}
set spare_flops 4
set spare_flop_master sg13g2_sdfrbp_1
set spare_gate_master sg13g2_slgcp_1
# The Liberty's fanout limit of 8 holds on the tie nets too
set spare_tie_fanout 8

set spare_block [ord::get_db_block]
set spare_db [ord::get_db]
set core [$spare_block getCoreArea]

proc spare_master {name} {
  set master [$::spare_db findMaster $name]
  if {$master eq "NULL"} { utl::error FLW 960 "No master $name for the spare cells" }
  return $master
}

# Group sites from the rows
set rows_file $::env(REPORTS_DIR)/spare_rows.txt
set sites_file $::env(REPORTS_DIR)/spare_sites.txt
set rows_out [open $rows_file w]
foreach row [$spare_block getRows] {
  set box [$row getBBox]
  puts $rows_out "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $rows_out
set spare_row_boxes {}
foreach row [$spare_block getRows] {
  set box [$row getBBox]
  lappend spare_row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts [exec python3 $::env(JALORI_ROOT)/flow/spare_sites.py --rows $rows_file \
  --core [$core xMin] [$core yMin] [$core xMax] [$core yMax] --pitch $spare_pitch \
  --radius $spare_radius --reach $spare_reach --separation $spare_separation --spacing $spare_sample --out $sites_file]
set spare_sites {}
set sites_in [open $sites_file]
foreach line [split [string trim [read $sites_in]] "\n"] {
  lappend spare_sites [list {*}$line]
}
close $sites_in

# Clock domain of each register placed so far, through buffers and clock gates
proc spare_clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach it [$net getITerms] {
      if {[$it isOutputSignal]} { set driver [$it getInst] }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_\d+$} $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[regexp {^sg13g2_s?lgcp_\d+$} $master]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      break
    }
  }
  return ""
}
set spare_registers {}
foreach inst [$spare_block getInsts] {
  if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} continue
  set clock [spare_clock_port [$inst findITerm CLK]]
  if {$clock ni {core_clk cfg_clk}} continue
  lassign [$inst getLocation] x y
  lappend spare_registers [list $x $y $clock]
}

proc spare_domain {sx sy} {
  set votes [dict create core_clk 0 cfg_clk 0]
  set nearest ""
  set nearest_d2 ""
  set v2 [expr {double($::spare_vote) ** 2}]
  foreach register $::spare_registers {
    lassign $register x y clock
    set d2 [expr {double($x - $sx) ** 2 + double($y - $sy) ** 2}]
    if {$d2 <= $v2} { dict incr votes $clock }
    if {$nearest eq "" || $d2 < $nearest_d2} { set nearest $clock; set nearest_d2 $d2 }
  }
  if {[dict get $votes core_clk] + [dict get $votes cfg_clk] == 0} { return $nearest }
  return [expr {[dict get $votes cfg_clk] > [dict get $votes core_clk] ? "cfg_clk" : "core_clk"}]
}

# Nets of each domain: the clock port's net and the synchronized reset
set spare_clock_net [dict create]
foreach clock {core_clk cfg_clk} {
  set net [[$spare_block findBTerm $clock] getNet]
  if {$net eq "NULL"} { utl::error FLW 964 "The port $clock has no net" }
  dict set spare_clock_net $clock $net
}
# The domain's synchronized reset: the first net after its synchronizer's last
# stage that drives register resets through buffers
proc spare_buffer_root {net} {
  for {set depth 0} {$depth < 50} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^sg13g2_buf_\d+$} [[$driver getMaster] getName]]} { return $net }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}
set reset_roots [dict create]
foreach inst [$spare_block getInsts] {
  set iterm [$inst findITerm RESET_B]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  dict incr reset_roots [spare_buffer_root [$iterm getNet]]
}
# Registers in the fan-in of a net, a few levels deep: the domain's own reset
# has only its synchronizer's last stage there, the point pipeline's has the
# other domain's synchronizer too
proc spare_cone_registers {net} {
  set registers {}
  set frontier [list $net]
  for {set depth 0} {$depth < 4} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
          if {[$inst getName] ni $registers} { lappend registers [$inst getName] }
          continue
        }
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend next [$input getNet] }
        }
      }
    }
    set frontier $next
  }
  return $registers
}
proc spare_reset {synchronizer} {
  set last ""
  foreach inst [$::spare_block getInsts] {
    if {[string first "$synchronizer.stage\\\[1\\\]" [$inst getName]] == 0} { set last $inst }
  }
  if {$last eq ""} { utl::error FLW 963 "No last stage of $synchronizer for the spare flops" }
  set frontier [list [[$last findITerm Q] getNet]]
  for {set depth 0} {$depth < 4} {incr depth} {
    set next {}
    foreach net $frontier {
      if {[dict exists $::reset_roots $net] && [dict get $::reset_roots $net] > 8
          && [spare_cone_registers $net] eq [list [$last getName]]} { return $net }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} continue
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
        }
      }
    }
    set frontier $next
  }
  utl::error FLW 968 "No reset net found after $synchronizer"
}
set spare_reset_net [dict create \
  core_clk [spare_reset u_core_reset_sync] \
  cfg_clk [spare_reset u_cfg_reset_sync]]
dict for {domain net} $spare_reset_net {
  utl::info FLW 969 "Spare flops on $domain reset from [$net getName] ([dict get $reset_roots $net] register resets)."
}
set spare_scan_enable [[$spare_block findBTerm scan_en] getNet]
if {$spare_scan_enable eq "NULL"} { utl::error FLW 965 "The port scan_en has no net" }

# Tie cells of a group, each with at most spare_tie_fanout loads
proc spare_tie {group polarity} {
  upvar #0 spare_tie_state state
  set key "$group,$polarity"
  if {![info exists state($key)] || [lindex $state($key) 1] >= $::spare_tie_fanout} {
    set n [expr {[info exists state(count,$key)] ? $state(count,$key) : 0}]
    set state(count,$key) [expr {$n + 1}]
    set name "spare_${group}_tie$polarity$n"
    set inst [odb::dbInst_create $::spare_block [spare_master sg13g2_tie$polarity] $name]
    lappend ::spare_group_cells $inst
    set net [odb::dbNet_create $::spare_block "${name}_net"]
    [$inst findITerm [expr {$polarity eq "hi" ? "L_HI" : "L_LO"}]] connect $net
    $inst setDoNotTouch 1
    set state($key) [list $net 0]
  }
  lassign $state($key) net loads
  set state($key) [list $net [expr {$loads + 1}]]
  return $net
}

set spare_summary [dict create]
set spare_report [open $::env(REPORTS_DIR)/spare_groups.txt w]
puts $spare_report "# group x_um y_um domain cells"
set group_index 0
foreach site $spare_sites {
  lassign $site sx sy
  set group [format g%03d $group_index]
  set domain [spare_domain $sx $sy]
  set spare_group_cells {}

  foreach {kind master count polarity} $spare_kinds {
    for {set n 0} {$n < $count} {incr n} {
      set inst [odb::dbInst_create $spare_block [spare_master $master] "spare_${group}_$kind$n"]
      lappend spare_group_cells $inst
      if {$polarity ne "-"} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} { $iterm connect [spare_tie $group $polarity] }
        }
      }
      $inst setDoNotTouch 1
      dict incr spare_summary $kind
    }
  }

  # The flops' clock gate: closed in operation, open in shift
  set gate [odb::dbInst_create $spare_block [spare_master $spare_gate_master] "spare_${group}_gate0"]
  lappend spare_group_cells $gate
  [$gate findITerm CLK] connect [dict get $spare_clock_net $domain]
  [$gate findITerm GATE] connect [spare_tie $group lo]
  [$gate findITerm SCE] connect $spare_scan_enable
  set gated [odb::dbNet_create $spare_block "spare_${group}_gclk"]
  [$gate findITerm GCLK] connect $gated
  dict incr spare_summary gate
  for {set n 0} {$n < $spare_flops} {incr n} {
    set flop [odb::dbInst_create $spare_block [spare_master $spare_flop_master] "spare_${group}_flop$n"]
    lappend spare_group_cells $flop
    [$flop findITerm CLK] connect $gated
    [$flop findITerm RESET_B] connect [dict get $spare_reset_net $domain]
    [$flop findITerm D] connect [spare_tie $group lo]
    dict incr spare_summary flop
  }

  # A compact block on the rows nearest the site; legalization takes it from there
  set rows {}
  foreach box $spare_row_boxes {
    lassign $box rx0 ry0 rx1 ry1
    set distance [expr {abs(($ry0 + $ry1) / 2 - $sy)}]
    if {$distance <= 8 * ($ry1 - $ry0) && $rx0 <= $sx && $sx < $rx1} { lappend rows [list $distance {*}$box] }
  }
  set rows [lsort -integer -index 0 $rows]
  set row 0
  set x ""
  foreach inst $spare_group_cells {
    set width [[$inst getMaster] getWidth]
    if {$x eq "" || $x + $width > $limit} {
      if {$row >= [llength $rows]} { utl::error FLW 971 "No room in the rows around spare group $group" }
      lassign [lindex $rows $row] distance rx0 y rx1
      incr row
      set x [expr {min(max($sx - $spare_block_width / 2, $rx0), max($rx0, $rx1 - $spare_block_width))}]
      set limit [expr {min($x + $spare_block_width, $rx1)}]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x $width
  }
  # A group inside a placement region (the south I/O band) joins its group, or
  # legalization would push it out of the band
  foreach region_group [$spare_block getGroups] {
    set region [$region_group getRegion]
    if {$region eq "NULL"} continue
    foreach box [$region getBoundaries] {
      if {[$box xMin] <= $sx && $sx < [$box xMax] && [$box yMin] <= $sy && $sy < [$box yMax]} {
        foreach inst $spare_group_cells { $region_group addInst $inst }
        set domain "$domain [$region_group getName]"
        break
      }
    }
  }
  puts $spare_report [format "%s %.2f %.2f {%s} %d" $group [ord::dbu_to_microns $sx] [ord::dbu_to_microns $sy] $domain [llength $spare_group_cells]]
  incr group_index
}
close $spare_report
set spare_total 0
foreach inst [$spare_block getInsts] {
  if {[string match spare_* [$inst getName]]} { incr spare_total }
}
utl::info FLW 966 "Spare cells: $spare_total in $group_index groups."

# Supply pins: global_connect leaves dont_touch cells out, the revision cells
# among them
set kept {}
foreach inst [$spare_block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend kept $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $kept { $inst setDoNotTouch 1 }
utl::info FLW 970 "Supply pins connected on [llength $kept] dont_touch cells."
