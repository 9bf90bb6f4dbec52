# Clock-tree report of a database after CTS, named by CLOCK_TREE_ODB (and CLOCK_TREE_SDC, else its own .sdc)

set clocks {core_clk cfg_clk}
set corners {slow fast}
set balance_limit 0.100
set lead_window {0.3 0.7}

proc fail {reason} {
  puts "FAIL clock_tree: $reason"
  exit 1
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

if {![info exists ::env(CLOCK_TREE_ODB)]} { fail "CLOCK_TREE_ODB is not set" }
set odb $::env(CLOCK_TREE_ODB)
set sdc [expr {[info exists ::env(CLOCK_TREE_SDC)] ? $::env(CLOCK_TREE_SDC) : "[file rootname $odb].sdc"}]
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

# Flow corners
define_corners {*}$corners
foreach corner $corners {
  foreach lib [dict get $libraries $corner] { read_liberty -corner $corner $lib }
}
read_db $odb
set block [ord::get_db_block]

# A built tree has buffers between each clock port and its sinks
proc clock_network {port} {
  set buffers 0
  set sinks 0
  set widest 0
  set nets [list [$port getNet]]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      # antenna diodes at SRAM clock pins are no sinks
      if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} continue
      incr loads
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv)_\d+$} $master]} {
        incr buffers
        lappend nets [[$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] getNet]
      } elseif {[regexp {^sg13g2_s?lgcp_\d+$} $master]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } else {
        incr sinks
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  return [list $buffers $sinks $widest]
}

foreach clock $clocks {
  set port [$block findBTerm $clock]
  if {$port eq "NULL"} { fail "no port $clock" }
  lassign [clock_network $port] buffers sinks widest
  puts [format "%-8s tree: %d buffers and inverters, %d sinks, widest net %d loads" $clock $buffers $sinks $widest]
  if {$buffers == 0} { fail "no clock tree in $odb: $clock reaches $sinks sinks through no buffer" }
}

# Timing as the flow sees it, on nominal delays
if {![file exists $sdc]} { fail "missing $sdc" }
read_sdc $sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
unset_timing_derate
# A routed database is measured on its extracted wires, scaled to each corner's
# RC (maximum at slow, minimum at fast) as the post-route ECO times them;
# before routing, on the platform's wire RC over placement estimates
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
  set work [expr {[info exists ::env(CLOCK_TREE_WORK)] ? $::env(CLOCK_TREE_WORK) : "build/checks"}]
  file mkdir $work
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
  write_spef $work/clock_tree_nominal.spef
  foreach corner $corners {
    set factor [dict get $rc_scale $corner]
    if {[catch {exec python3 $::env(JALORI_ROOT)/flow/spef_scale.py $work/clock_tree_nominal.spef \
        $work/clock_tree_$corner.spef $factor} message]} {
      fail "scaling the extracted wires failed: $message"
    }
    read_spef -corner $corner $work/clock_tree_$corner.spef
  }
  sta::worst_slack_cmd max
  puts "arrivals: late rising edge, without OCV derates, on extracted wires\
    (slow x[dict get $rc_scale slow], fast x[dict get $rc_scale fast])"
} else {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  puts "arrivals: late rising edge, without OCV derates, wires estimated from placement"
}

# Late arrival of the rising clock edge at a clock pin, in ns, for each corner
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
  return $found
}

proc is_register_pin {pin} {
  set cell [[[$pin instance] cell] name]
  expr {![string match RM_IHPSG13_* $cell] && ![regexp {^sg13g2_s?lgcp_} $cell]}
}

# Insertion delay and skew of each tree
set failures {}
set register_arrival {}
foreach clock $clocks {
  set pins [lmap pin [all_registers -clock $clock -clock_pins] { expr {[is_register_pin $pin] ? $pin : [continue]} }]
  if {![llength $pins]} { fail "no register on $clock" }
  set times {}
  foreach pin $pins {
    set found [arrivals $pin]
    foreach corner $corners {
      if {![dict exists $found $corner]} { fail "no $corner arrival at [get_full_name $pin]" }
      dict lappend times $corner [dict get $found $corner]
      dict set register_arrival [get_full_name $pin] $corner [dict get $found $corner]
    }
  }
  foreach corner $corners {
    set values [dict get $times $corner]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    dict set means $clock $corner [mean $values]
    puts [format "info  %-8s %-4s insertion mean %.3f min %.3f max %.3f ns, skew %.3f ns over %d registers" \
      $clock $corner [mean $values] $low $high [expr {$high - $low}] [llength $values]]
  }
}

# The two trees are balanced at every corner
foreach corner $corners {
  set difference [expr {[dict get $means core_clk $corner] - [dict get $means cfg_clk $corner]}]
  set verdict [expr {abs($difference) <= $balance_limit ? "ok  " : "FAIL"}]
  puts [format "%s  balance %-4s core_clk - cfg_clk mean insertion %+.3f ns (limit %.3f)" $verdict $corner $difference $balance_limit]
  if {$verdict eq "FAIL"} { lappend failures "trees [format %.3f $difference] ns apart at $corner" }
}

# Registers on an SRAM's pins: the fan-in of its inputs through logic, and the loads of its outputs
proc sram_neighbours {inst} {
  set found {}
  set nets {}
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^(A_ADDR|A_DIN|B_ADDR)\[|^(A_WEN|A_MEN|B_REN|B_MEN)$} $pin]} { lappend nets [$iterm getNet] }
  }
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set source [$iterm getInst]
      set master [[$source getMaster] getName]
      if {[regexp {^sg13g2_s?df} $master]} {
        lappend found [$source getName]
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
          lappend found [[$load getInst] getName]
        } elseif {[regexp {^sg13g2_(buf|inv)_\d+$} $master]} {
          lappend nets [[[$load getInst] findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] getNet]
        }
      }
    }
  }
  lsort -unique [lmap name $found { string cat [string map {\\ ""} $name] /CLK }]
}

# Each SRAM clock leads the registers around it (judged at slow)
lassign $lead_window earliest latest
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]] {
  set label [string map {\\ ""} [$inst getName]]
  set neighbours [lmap name [sram_neighbours $inst] { expr {[dict exists $register_arrival $name] ? $name : [continue]} }]
  if {![llength $neighbours]} { fail "no register around $label" }
  foreach corner $corners {
    dict set around $corner [mean [lmap name $neighbours { dict get $register_arrival $name $corner }]]
  }
  foreach clock_pin {A_CLK B_CLK} {
    set pin [get_pins [$inst getName]/$clock_pin]
    set found [arrivals $pin]
    set leads {}
    foreach corner $corners {
      if {![dict exists $found $corner]} { fail "no $corner arrival at $label/$clock_pin" }
      dict set leads $corner [expr {[dict get $around $corner] - [dict get $found $corner]}]
    }
    set lead [dict get $leads slow]
    set verdict [expr {$lead >= $earliest && $lead <= $latest ? "ok  " : "FAIL"}]
    puts [format "%s  lead %s/%s %.3f ns ahead of %d registers at slow (%.3f at fast, window %.1f to %.1f)" \
      $verdict $label $clock_pin $lead [llength $neighbours] [dict get $leads fast] $earliest $latest]
    if {$verdict eq "FAIL"} { lappend failures "$label/$clock_pin leads by [format %.3f $lead] ns" }
  }
}

if {[llength $failures]} {
  puts "FAIL clock_tree: [llength $failures] items out of target, first [lindex $failures 0]"
  exit 1
}
puts "PASS clock_tree"
exit 0
