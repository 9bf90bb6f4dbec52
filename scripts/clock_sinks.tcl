# Clock arrival and tree path of every register, for make clock-picture

set clocks {core_clk cfg_clk}
set corners {slow fast}

proc fail {reason} {
  puts "FAIL clock_picture: $reason"
  exit 1
}

foreach name {CLOCK_PICTURE_ODB CLOCK_PICTURE_WORK JALORI_ROOT} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
set odb $::env(CLOCK_PICTURE_ODB)
set sdc [expr {[info exists ::env(CLOCK_PICTURE_SDC)] ? $::env(CLOCK_PICTURE_SDC) : "[file rootname $odb].sdc"}]
set work $::env(CLOCK_PICTURE_WORK)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist
# The flow's Liberty copies (flow/liberty_copy.py), in which the spare flops
# behind their closed gates have a clock as in shift
set liberty [expr {[info exists ::env(JALORI_LIBERTY)] ? $::env(JALORI_LIBERTY) : "$::env(JALORI_ROOT)/build/flow/liberty"}]
set libraries [dict create \
  slow [list $liberty/sg13g2_stdcell_slow_1p08V_125C.lib ${sram}_slow_1p08V_125C.lib] \
  fast [list $liberty/sg13g2_stdcell_fast_1p32V_m40C.lib ${sram}_fast_1p32V_m55C.lib]]
foreach file [list $odb {*}[dict get $libraries slow] {*}[dict get $libraries fast] $platform/setRC.tcl] {
  if {![file exists $file]} { fail "missing $file" }
}
file mkdir $work

define_corners {*}$corners
foreach corner $corners {
  foreach lib [dict get $libraries $corner] { read_liberty -corner $corner $lib }
}
read_db $odb
set block [ord::get_db_block]

proc clean {name} { string map {\\ ""} $name }

proc output_of {inst} {
  set master [[$inst getMaster] getName]
  if {[string match *lgcp* $master]} { return GCLK }
  if {[string match sg13g2_inv* $master]} { return Y }
  return X
}

proc input_of {inst} {
  expr {[string match *lgcp* [[$inst getMaster] getName]] ? "CLK" : "A"}
}

# A built tree has buffers between each clock port and its registers
foreach clock $clocks {
  set port [$block findBTerm $clock]
  if {$port eq "NULL"} { fail "no port $clock" }
  set nets [list [$port getNet]]
  set buffers 0
  set sinks 0
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|inv|s?lgcp)_\d+$} [[$inst getMaster] getName] -> type]} {
        if {![string match *lgcp $type]} { incr buffers }
        set next [[$inst findITerm [output_of $inst]] getNet]
        if {$next ne "NULL"} { lappend nets $next }
      } else {
        incr sinks
      }
    }
  }
  if {$buffers == 0} { fail "no clock tree in $odb: $clock reaches $sinks sinks through no buffer" }
}

if {![file exists $sdc]} { fail "missing $sdc" }
read_sdc $sdc

# Cells from the clock port down to the driver of a net
set upstream [dict create]
proc upstream {net} {
  global upstream
  set id [$net getId]
  if {[dict exists $upstream $id]} { return [dict get $upstream $id] }
  set result {}
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver ne ""} {
    set input [$driver findITerm [input_of $driver]]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} { set result [upstream [$input getNet]] }
    lappend result $driver
  }
  dict set upstream $id $result
  return $result
}

proc is_register_pin {pin} {
  set cell [[[$pin instance] cell] name]
  expr {![string match RM_IHPSG13_* $cell] && ![regexp {^sg13g2_s?lgcp_} $cell]}
}

# Register paths
set registers {}
set tree_cells [dict create]
foreach clock $clocks {
  set pins [lmap pin [all_registers -clock $clock -clock_pins] { expr {[is_register_pin $pin] ? $pin : [continue]} }]
  if {![llength $pins]} { fail "no register on $clock" }
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    set cells [upstream [$iterm getNet]]
    foreach inst $cells { dict set tree_cells [$inst getName] $inst }
    lappend registers [list $clock $pin $iterm $cells]
  }
}
foreach inst [$block getInsts] {
  if {[string match clock_tuning_buffer_* [$inst getName]]} { dict set tree_cells [$inst getName] $inst }
}

# Timing and wires as the clock-tree report (scripts/clock_tree_report.tcl) sets them
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
unset_timing_derate
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
  set rules $platform/IHP_rcx_patterns.rules
  if {![file exists $rules]} { fail "missing $rules" }
  # Sign-off's wire scale of each corner
  package require json
  if {[catch {
    set channel [open $::env(JALORI_ROOT)/flow/rc_scale.json]
    set rc_scale [json::json2dict [read $channel]]
    close $channel
  } message]} {
    fail "cannot read the wire scales: $message"
  }
  foreach corner $corners {
    if {![dict exists $rc_scale $corner] || ![string is double -strict [dict get $rc_scale $corner]]} {
      fail "flow/rc_scale.json has no wire scale for the $corner corner"
    }
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $work/nominal.spef
  foreach corner $corners {
    set factor [dict get $rc_scale $corner]
    if {[catch {exec python3 $::env(JALORI_ROOT)/flow/spef_scale.py $work/nominal.spef $work/$corner.spef $factor} message]} {
      fail "scaling the extracted wires failed: $message"
    }
    read_spef -corner $corner $work/$corner.spef
  }
  set wires "extracted wires, slow x[dict get $rc_scale slow], fast x[dict get $rc_scale fast]"
} else {
  estimate_parasitics -placement
  set wires "wires estimated from placement"
}
sta::worst_slack_cmd max

# Late rising arrival at a clock pin, in ns, for each corner
proc arrivals {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\d+ (\S+) \^max (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} {
      $paths finish
      fail "unparsed path tag at [get_full_name $pin]: [$path tag]"
    }
    dict set found $corner [expr {[$path arrival] * 1e9}]
  }
  $paths finish
  foreach corner $::corners {
    if {![dict exists $found $corner]} { fail "no $corner arrival at [get_full_name $pin]" }
  }
  return $found
}

proc micron {value} { format %.2f [expr {$value / 1000.0}] }

# Registers
set out [open $work/registers.tsv w]
puts $out [join {name clock x y slow fast path} \t]
foreach entry $registers {
  lassign $entry clock pin iterm cells
  set at [arrivals $pin]
  lassign [$iterm getAvgXY] ok x y
  puts $out [join [list [clean [[$iterm getInst] getName]] $clock [micron $x] [micron $y] \
    [format %.4f [dict get $at slow]] [format %.4f [dict get $at fast]] \
    [join [lmap inst $cells { clean [$inst getName] }] " "]] \t]
}
close $out

# Tree cells, the SRAM clock buffers among them
set out [open $work/cells.tsv w]
puts $out [join {name master x y} \t]
dict for {name inst} $tree_cells {
  set box [$inst getBBox]
  puts $out [join [list [clean $name] [[$inst getMaster] getName] \
    [micron [expr {([$box xMin] + [$box xMax]) / 2}]] [micron [expr {([$box yMin] + [$box yMax]) / 2}]]] \t]
}
close $out

# Die and macros
set out [open $work/macros.tsv w]
puts $out [join {name x0 y0 x1 y1} \t]
set die [$block getDieArea]
puts $out [join [list die [micron [$die xMin]] [micron [$die yMin]] [micron [$die xMax]] [micron [$die yMax]]] \t]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $out [join [list [clean [$inst getName]] [micron [$box xMin]] [micron [$box yMin]] \
    [micron [$box xMax]] [micron [$box yMax]]] \t]
}
close $out

set out [open $work/source.txt w]
puts $out "database $odb"
puts $out "wires $wires"
close $out
puts "clock_sinks: [llength $registers] registers, $wires, tables in $work"
exit 0
