# Before detailed placement: the spare groups are legalized where they stand
# and then held FIRM, so that the placement improvement that follows, and every
# later legalization, leaves them in place
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
set spare_firm 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    incr spare_firm
  }
}
utl::info FLW 972 "Spare cells legalized and held: $spare_firm"

# The metal revision cells side by side: the unused tie cell of each bit is
# put against the one that carries the bit's net, and both are held. The
# detailed placement that follows moves whatever stood there.
set block [ord::get_db_block]
for {set b 0} {$b < 4} {incr b} {
  set hi [$block findInst "u_regs.u_revision.g_bit\\\[$b\\\].u_hi"]
  set lo [$block findInst "u_regs.u_revision.g_bit\\\[$b\\\].u_lo"]
  if {$hi eq "NULL" || $lo eq "NULL"} { utl::error FLW 974 "Metal revision bit $b has lost a tie cell" }
  set used [expr {[llength [[[$hi findITerm L_HI] getNet] getITerms]] > 1 ? $hi : $lo}]
  set other [expr {$used eq $hi ? $lo : $hi}]
  lassign [$used getLocation] x y
  set core [$block getCoreArea]
  if {$x + [[$used getMaster] getWidth] + [[$other getMaster] getWidth] > [$core xMax]} {
    set x [expr {[$core xMax] - [[$used getMaster] getWidth] - [[$other getMaster] getWidth]}]
  }
  $other setOrient [$used getOrient]
  $used setLocation $x $y
  $other setLocation [expr {$x + [[$used getMaster] getWidth]}] $y
  $used setPlacementStatus FIRM
  $other setPlacementStatus FIRM
}
utl::info FLW 975 "Metal revision cells paired and held."

# Antenna diodes at the SRAM inputs, held beside their pins
source $::env(JALORI_ROOT)/flow/macro_diodes.tcl
macro_diodes_legalize [macro_diodes_place input] {FIRM LOCKED FIXED}
