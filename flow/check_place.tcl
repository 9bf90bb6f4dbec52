# Checks after global placement: constraints, SRAM placement and supply pins,
# then a timing summary at the slow corner. Any finding stops the flow.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db [file join $::env(RESULTS_DIR) $::env(JALORI_CHECK_ODB)]
source $::env(PLATFORM_DIR)/setRC.tcl

set findings {}
proc finding {text} {
  lappend ::findings $text
  puts "CHECK FAIL: $text"
}

# Constraints: every name matches, every endpoint is constrained
utl::teeStringBegin
read_sdc $::env(JALORI_FLOW_SDC)
set messages [utl::teeStringEnd]
foreach line [split $messages "\n"] {
  if {[regexp {\[(WARNING|ERROR)} $line]} { finding "SDC: $line" }
}

utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks -no_output_delay
set messages [string trim [utl::teeStringEnd]]
if {$messages ne ""} {
  foreach line [split $messages "\n"] { finding "check_setup: $line" }
}

# SRAMs: inside the core, on the manufacturing grid, fixed and apart. The
# detailed placer's check_placement covers standard cells only, so it comes
# after detailed placement.
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    finding "$name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} { finding "$name is off the manufacturing grid at ($x, $y)" }
  if {![$inst isFixed]} { finding "$name is not fixed" }
  foreach {other other_box} $macros {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      finding "$name overlaps $other"
    }
  }
  lappend macros $name $box
}
if {[llength $macros] != 16} { finding "[expr {[llength $macros] / 2}] SRAMs placed, 8 expected" }

# Timing at the slow corner in functional mode, for the record. The scan_en
# net reaches 5,000 SCE pins unbuffered until repair_design in the next step,
# so the shift paths are left out here.
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/3_check_timing.rpt
report_checks -path_delay max -scenes slow -format slack_only > $report
report_checks -path_delay max -scenes slow -group_path_count 3 -format end >> $report
report_checks -path_delay max -scenes slow -fields {fanout cap slew} -digits 3 >> $report
report_checks -path_delay max -scenes slow -format slack_only

# Supply pins: every instance on VDD and VSS, and both nets with block pins
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      finding "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} { finding "$net has no block pins" }
}

# Grid and SRAM supply pins. The standard cells only reach the rails once
# legalized, so they are taken out of this session before the check.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}
foreach net {VDD VSS} {
  utl::teeStringBegin
  set failed [catch {check_power_grid -net $net -error_file $::env(REPORTS_DIR)/3_check_grid_$net.rpt} message]
  set messages [utl::teeStringEnd]
  if {$failed} { finding "check_power_grid $net: $message" }
  foreach line [split $messages "\n"] {
    if {[regexp {\[(WARNING|ERROR)} $line]} { finding "check_power_grid $net: $line" }
  }
}

if {[llength $findings]} {
  utl::error FLW 931 "[llength $findings] placement check(s) failed, listed above."
}
puts "CHECK PASS: constraints, SRAM placement and supply pins"
