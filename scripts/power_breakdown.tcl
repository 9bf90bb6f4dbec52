# Netlist and register clock slews of a sign-off layout, for power_breakdown.py

proc fail {reason} {
  puts "FAIL power_breakdown: $reason"
  exit 1
}

foreach name {ODB LIBS SPEF SDC OUT} {
  if {![info exists ::env(POWER_BREAKDOWN_$name)]} { fail "POWER_BREAKDOWN_$name is not set" }
}
foreach file [list $::env(POWER_BREAKDOWN_ODB) $::env(POWER_BREAKDOWN_SPEF) $::env(POWER_BREAKDOWN_SDC) {*}$::env(POWER_BREAKDOWN_LIBS)] {
  if {![file exists $file]} { fail "missing $file" }
}

# Timing view of the power run
foreach lib $::env(POWER_BREAKDOWN_LIBS) { read_liberty $lib }
read_db $::env(POWER_BREAKDOWN_ODB)
set spef $::env(POWER_BREAKDOWN_SPEF)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(POWER_BREAKDOWN_SDC)

set block [ord::get_db_block]
set out [open $::env(POWER_BREAKDOWN_OUT) w]

# Ports
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  puts $out [join [list port [$bterm getName] [$bterm getIoType] [$net getName]] \t]
}

# Cells and their signal pins
set signal_pins {}
set cells 0
set pins 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $signal_pins $master]} {
    set names {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { lappend names [$mterm getName] }
    }
    dict set signal_pins $master $names
  }
  set name [$inst getName]
  puts $out [join [list cell $name [$master getName]] \t]
  incr cells
  foreach pin [dict get $signal_pins $master] {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    puts $out [join [list pin $name $pin [$iterm getIoType] [$net getName] [$net getSigType]] \t]
    incr pins
  }
}

# Register clock pins
set slews 0
foreach pin [all_registers -clock_pins] {
  set full [get_full_name $pin]
  set cut [string last / $full]
  set rise [get_property $pin slew_max_rise]
  set fall [get_property $pin slew_max_fall]
  puts $out [join [list slew [string range $full 0 [expr {$cut - 1}]] [string range $full [expr {$cut + 1}] end] $rise $fall] \t]
  incr slews
}

puts $out [join [list end $cells $pins $slews] \t]
close $out
puts "netlist: $cells cells, $pins pins, $slews register clock pins"
