# No taps in this kit. Cutting the rows inside the SRAM halos keeps cells out of them.
cut_rows -halo_width_x $::env(SRAM_HALO) -halo_width_y $::env(SRAM_HALO)

# The strips beside the north SRAM row are 10.56 um wide, narrower than a scan
# flop, so no spare group fits there: their rows are cut too
set narrow 0
foreach row [[ord::get_db_block] getRows] {
  if {[[$row getBBox] dx] < [ord::microns_to_dbu 20]} {
    odb::dbRow_destroy $row
    incr narrow
  }
}
utl::info FLW 973 "Rows narrower than 20 um cut: $narrow"
