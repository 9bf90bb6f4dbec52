# Antenna diodes at the SRAMs
#
# check_antennas does not see the metal and gates inside an SRAM, so a net
# into or out of one can break the antenna rule in the GDS while the router's
# check passes. Every SRAM input gets an sg13g2_antennanp just outside the
# halo opposite its pin, and every gate that an SRAM output drives gets one
# beside it. A diode counts only for the layers from the one that joins it to
# the net upward, so it stands as near its pin as the rows allow.
#
# The inputs' diodes are placed before detailed placement and held there.
# The gates' diodes follow before global routing, once the gates are legal.
# macro_diodes_place adds what is missing, and connects a pin's own diode
# back to the pin's net where a buffer has come in between. It runs again in
# the post-route ECO.

set ::macro_diode_master sg13g2_antennanp
# Manhattan reach from the pin, past the halo for SRAM inputs
set ::macro_diode_reach_input 30.0
set ::macro_diode_reach_sink 40.0

proc macro_diode_name {kind iterm} {
  set name "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"
  return "macro_diode_${kind}_[regsub -all {[^A-Za-z0-9]+} $name _]"
}

# Pins to protect: kind, pin, target point and reach, all in DBU
proc macro_diode_targets {} {
  set block [ord::get_db_block]
  set halo [ord::microns_to_dbu $::env(SRAM_HALO)]
  set row [ord::microns_to_dbu 3.78]
  set targets {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$iterm getSigType] in {POWER GROUND}} continue
      lassign [$iterm getAvgXY] found x y
      if {$y - [$box yMin] < [$box yMax] - $y} {
        set edge [$box yMin]
        set target_y [expr {$edge - $halo - $row / 2}]
      } else {
        set edge [$box yMax]
        set target_y [expr {$edge + $halo + $row / 2}]
      }
      if {[$iterm isInputSignal]} {
        set reach [expr {abs($target_y - $edge) + [ord::microns_to_dbu $::macro_diode_reach_input]}]
        lappend targets [list input $iterm $x $edge $x $target_y $reach]
        continue
      }
      if {![$iterm isOutputSignal]} continue
      foreach load [$net getITerms] {
        set master [[$load getInst] getMaster]
        if {$load eq $iterm || [$master isBlock] || [$master getType] eq "CORE_ANTENNACELL"} continue
        if {![$load isInputSignal]} continue
        lassign [$load getAvgXY] found lx ly
        lappend targets [list sink $load $lx $ly $lx $ly [ord::microns_to_dbu $::macro_diode_reach_sink]]
      }
    }
  }
  return $targets
}

# The pin's own diode, if it is on the pin's net within reach
proc macro_diode_near {kind iterm x y reach} {
  set diode [[ord::get_db_block] findInst [macro_diode_name $kind $iterm]]
  if {$diode eq "NULL"} { return NULL }
  set pin [$diode findITerm A]
  if {[$pin getNet] ne [$iterm getNet]} { return NULL }
  lassign [$pin getAvgXY] found dx dy
  if {abs($dx - $x) + abs($dy - $y) > $reach} { return NULL }
  return $diode
}

proc macro_diodes_place {kinds} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::macro_diode_master]
  set added {}
  set moved 0
  set kept 0
  foreach target [macro_diode_targets] {
    lassign $target kind iterm px py tx ty reach
    if {$kind ni $kinds} continue
    set net [$iterm getNet]
    if {[macro_diode_near $kind $iterm $px $py $reach] ne "NULL"} {
      incr kept
      continue
    }

    # A pin's own diode left on the far side of a new buffer goes back to the pin
    set name [macro_diode_name $kind $iterm]
    set diode [$block findInst $name]
    if {$diode eq "NULL"} {
      set diode [odb::dbInst_create $block $master $name]
    } else {
      [$diode findITerm A] disconnect
      incr moved
    }
    [$diode findITerm A] connect $net
    if {[macro_diode_near $kind $iterm $px $py $reach] eq "NULL"} {
      $diode setPlacementStatus PLACED
      $diode setLocation [expr {$tx - [$master getWidth] / 2}] [expr {$ty - [$master getHeight] / 2}]
      lappend added $diode
    }
  }
  utl::info FLW 980 "SRAM antenna diodes: [llength $added] placed anew, $moved reconnected, $kept in place"
  return $added
}

# Each new diode takes the free site nearest its place, the nearest rows
# first, and is held FIRM. Cells whose status is in `blocking` keep their
# sites. Before detailed placement only the held cells block, so the diodes
# stand right at their pins and the legalizer moves the other cells instead.
proc macro_diodes_legalize {added blocking} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::macro_diode_master]
  set width [$master getWidth]
  set height [$master getHeight]

  set segments [dict create]
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set spacing [$row getSpacing]
    dict lappend segments $y [list $x [expr {$x + [$row getSiteCount] * $spacing}] [$row getOrient]]
  }
  set site $spacing
  set origin [[$block getCoreArea] xMin]

  # Sites taken, by row and site index
  set taken [dict create]
  set movable [dict create]
  foreach diode $added {
    dict set movable [$diode getName] 1
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [dict exists $movable [$inst getName]]} continue
    if {[$inst getPlacementStatus] ni $blocking} continue
    set box [$inst getBBox]
    set first [expr {([$box xMin] - $origin) / $site}]
    set last [expr {([$box xMax] - $origin + $site - 1) / $site}]
    for {set index $first} {$index < $last} {incr index} {
      dict set taken [$box yMin],$index 1
    }
  }

  set rows [dict keys $segments]
  set sites [expr {$width / $site}]
  set span [expr {[ord::microns_to_dbu $::macro_diode_reach_sink] / $site}]
  set farthest 0
  foreach diode $added {
    lassign [$diode getLocation] x y
    set near {}
    foreach row_y $rows {
      set dy [expr {abs($row_y - $y)}]
      if {$dy <= 8 * $height} { lappend near [list $dy $row_y] }
    }
    set best ""
    foreach candidate [lsort -integer -index 0 $near] {
      lassign $candidate dy row_y
      if {$best ne "" && $dy >= [lindex $best 0]} break
      set start [expr {round(double($x - $origin) / $site)}]
      for {set step 0} {$step <= $span} {incr step} {
        set dx [expr {$step * $site}]
        if {$best ne "" && $dx + $dy >= [lindex $best 0]} break
        foreach index [list [expr {$start - $step}] [expr {$start + $step}]] {
          set left [expr {$origin + $index * $site}]
          set inside ""
          foreach segment [dict get $segments $row_y] {
            lassign $segment low high orient
            if {$left >= $low && $left + $width <= $high} { set inside $orient }
          }
          if {$inside eq ""} continue
          set free 1
          for {set next $index} {$next < $index + $sites} {incr next} {
            if {[dict exists $taken $row_y,$next]} { set free 0 ; break }
          }
          if {$free} {
            set best [list [expr {$dx + $dy}] $left $row_y $index $inside]
            break
          }
        }
        if {$best ne "" && [lindex $best 0] <= $dx + $dy} break
      }
    }
    if {$best eq ""} {
      utl::error FLW 985 "No free site within reach for [$diode getName]"
    }
    lassign $best cost left row_y index orient
    for {set next $index} {$next < $index + $sites} {incr next} {
      dict set taken $row_y,$next 1
    }
    $diode setOrient $orient
    $diode setLocation $left $row_y
    $diode setPlacementStatus FIRM
    set farthest [expr {max($farthest, $cost)}]
  }
  global_connect
  utl::info FLW 986 [format "SRAM antenna diodes: %d placed, farthest %.1f um from its place" \
    [llength $added] [ord::dbu_to_microns $farthest]]
}

# Every target must have its diode within reach once legalized
proc macro_diodes_report {} {
  set missing 0
  set worst 0
  set count 0
  foreach target [macro_diode_targets] {
    lassign $target kind iterm px py tx ty reach
    incr count
    set diode [macro_diode_near $kind $iterm $px $py $reach]
    if {$diode eq "NULL"} {
      incr missing
      utl::warn FLW 981 "No antenna diode within reach of [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      continue
    }
    lassign [[$diode findITerm A] getAvgXY] found dx dy
    set worst [expr {max($worst, abs($dx - $px) + abs($dy - $py) - abs($ty - $py))}]
  }
  utl::info FLW 982 [format "SRAM antenna diodes: %d pins, %d without a diode, farthest %.1f um from its place" \
    $count $missing [ord::dbu_to_microns $worst]]
  return $missing
}
