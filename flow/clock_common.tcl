# Procedures shared by the clock steps after the tree

# The flow sources the hooks inside a procedure, so what the procedures share
# lives in the global namespace.
set ::tuning_db [ord::get_db]
set ::tuning_block [ord::get_db_block]
set ::tuning_count 0
set tuning_block $::tuning_block

# Late rising arrival of the clock at a pin, at the slow corner, in ns
proc slow_arrival {pin {required 1}} {
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  set found ""
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\d+ slow } [$path tag]]} {
      set found [expr {[$path arrival] * 1e9}]
    }
  }
  $paths finish
  if {$found eq "" && $required} {
    utl::error FLW 930 "No slow-corner clock arrival at [get_full_name $pin]"
  }
  return $found
}

proc mean_register_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![regexp {^sg13g2_s?df} [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set total [expr {$total + [slow_arrival $pin]}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 931 "No registers on $clock"
  }
  return [expr {$total / $count}]
}

proc new_clock_buffer {master_name input_net location {prefix clock_tuning}} {
  global tuning_block tuning_db tuning_count
  incr tuning_count
  set master [$tuning_db findMaster $master_name]
  set inst [odb::dbInst_create $tuning_block $master ${prefix}_buffer_$tuning_count]
  set net [odb::dbNet_create $tuning_block ${prefix}_net_$tuning_count]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $net
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return [list $inst $net]
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] ok x y
  return [list $x $y]
}
