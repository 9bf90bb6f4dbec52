# Read-data registers beside their SRAM pins
#
# B_DOUT runs along the whole pin edge of an SRAM, and global placement pulls
# each read-data register toward the lane that it feeds. In run r10 that took
# the corner pairs' registers out to the channel mouths, up to 610 um from
# their pins, and in run r09 two read-data nets missed the load limit. So
# after global placement every register that B_DOUT drives is moved opposite
# its pin, just outside the halo, and legalization takes it from there.
set read_halo [ord::microns_to_dbu $::env(SRAM_HALO)]
set read_row [ord::microns_to_dbu 3.78]
set read_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![string match B_DOUT* [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lassign [$iterm getAvgXY] found x y

    # Second row outside the halo, on the side of the pin edge
    if {$y - [$box yMin] < [$box yMax] - $y} {
      set row_y [expr {[$box yMin] - $read_halo - 2 * $read_row}]
    } else {
      set row_y [expr {[$box yMax] + $read_halo + $read_row}]
    }
    foreach load [$net getITerms] {
      set register [$load getInst]
      if {[[$load getMTerm] getName] ne "D" || ![regexp {^sg13g2_s?df} [[$register getMaster] getName]]} continue
      $register setLocation [expr {$x - [[$register getMaster] getWidth] / 2}] $row_y
      incr read_count
    }
  }
}
utl::info FLW 905 "$read_count read-data registers moved beside their SRAM pins."
