# Scan replacement: every flop becomes its scan twin. SCE and SCD stay open
# until the chains are stitched after global placement: a scan_en net with
# 5,000 loads would pull on global placement, and rebuffering it there across
# the I/O band stopped the placer with RSZ-2008.
# scan_replace and execute_dft_plan are not used: the first crashes on this kit
# once the grid exists, the second adds ports and mixes clocks within a chain.

set ::scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set block [ord::get_db_block]
set db [ord::get_db]

set replaced 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $::scan_twins $master_name]} continue
  set twin [$db findMaster [dict get $::scan_twins $master_name]]

  # Keep name, place and connections
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { dict set nets [[$iterm getMTerm] getName] $net }
  }
  set status [$inst getPlacementStatus]
  lassign [$inst getOrigin] x y
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets { [$scan findITerm $pin] connect $net }
  if {$status ne "NONE"} {
    $scan setOrient $orient
    $scan setOrigin $x $y
    $scan setPlacementStatus $status
  }
  incr replaced
}

utl::info FLW 911 "Scan replacement: $replaced flops now scan flops."
