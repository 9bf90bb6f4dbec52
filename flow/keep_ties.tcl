# At the start of the floorplan (PRE_FLOORPLAN_TCL): the metal revision cells
# of rtb_revision are kept. Dead-logic removal would otherwise drop the unused
# cell of each pair, and the tie repair would replace the used one by a cell
# beside its load, and with them the via or strap that a metal-only ECO needs
# to change a revision bit.
set ::revision_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match {u_regs.u_revision.*} [$inst getName]]} continue
  if {![regexp {^sg13g2_tie(hi|lo)$} [[$inst getMaster] getName]]} {
    utl::error FLW 950 "[$inst getName] is not a tie cell"
  }
  $inst setDoNotTouch 1
  incr ::revision_cells
}
if {$::revision_cells != 8} {
  utl::error FLW 951 "Expected 8 metal revision tie cells, found $::revision_cells"
}
utl::info FLW 952 "Metal revision tie cells kept: $::revision_cells"
