# Before the tree: take the SRAMs' clock pins off core_clk. The tree builder
# would otherwise balance them as a macro tree of their own, with delay buffers
# at the root that lengthen the whole tree (about 4.3 ns of insertion and 1.1 ns
# of skew at the slow corner in the first routed run). flow/clock_tuning.tcl
# hangs each SRAM's clock pins on a buffer of its own after the tree is built.
source $::env(JALORI_ROOT)/flow/macro_diodes.tcl
set ::sram_master RM_IHPSG13_2P_1024x32_c2_bm_bist
set ::sram_clock_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $::sram_master} continue
  foreach name {A_CLK B_CLK} {
    set iterm [$inst findITerm $name]
    if {[$iterm getNet] eq "NULL"} {
      utl::error FLW 940 "[$inst getName]/$name is not connected before the clock tree"
    }
    $iterm disconnect
    # The pin's antenna diode leaves the tree with it, and joins the pin's new
    # net again before global routing
    set diode [[ord::get_db_block] findInst [macro_diode_name input $iterm]]
    if {$diode ne "NULL"} {
      [$diode findITerm A] disconnect
    }
    incr ::sram_clock_count
  }
}
if {$::sram_clock_count != 16} {
  utl::error FLW 941 "Expected 16 SRAM clock pins, took $::sram_clock_count off the tree"
}
puts "SRAM clock pins taken off the tree: $::sram_clock_count"
