# Antenna diodes at the gates that input ports drive
#
# An input port's driver lies outside the block and joins the port's net only
# through the chip's wiring, so inside the block such a net has no diffusion.
# The router's check passes nets that the kit's deck, counting the port's own
# metal, puts just over the limit. Each gate that an input port drives gets a
# diode of its own beside it, placed, reconnected and checked with the SRAM
# pins' diodes (flow/macro_diodes.tcl, which must be sourced first). The
# post-route ECO adds them.

proc port_diode_targets {} {
  set targets {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL"} continue
    foreach load [$net getITerms] {
      set master [[$load getInst] getMaster]
      if {[$master isBlock] || [$master getType] eq "CORE_ANTENNACELL" || ![$load isInputSignal]} continue
      lassign [$load getAvgXY] found x y
      lappend targets [list port $load $x $y $x $y [ord::microns_to_dbu $::macro_diode_reach_sink]]
    }
  }
  return $targets
}

# The SRAM pins' targets and the ports' together
if {[info procs macro_diode_sram_targets] eq ""} {
  rename macro_diode_targets macro_diode_sram_targets
  proc macro_diode_targets {} {
    concat [macro_diode_sram_targets] [port_diode_targets]
  }
}
