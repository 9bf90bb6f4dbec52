# Last hold repair on the routed ECO database
#
# The post-route ECO (flow/eco.tcl) repairs hold on its extracted wires, but
# the buffers of its later slew and load round are timed on placement
# estimates, which read up to 0.1 ns of hold slack more than the extracted
# wires at an SRAM's data pin. Here the routed database is timed on the
# ECO's own extracted wires, each endpoint that still misses hold gets a
# delay cell in front of its pin, and only the nets this changes are routed
# again. Run through the flow's 'run' target with FLOW_VARIANT=eco.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_4_eco.odb
read_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_after_$corner.spef
}
set block [ord::get_db_block]

set hold_target 0.02
set delay_cell sg13g2_dlygate4sd1_1

# Endpoints under the target at either corner
set missed {}
foreach corner {slow fast} {
  foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max $hold_target] {
    set pin [get_full_name [get_property $path endpoint]]
    if {$pin ni $missed} { lappend missed $pin }
    puts [format "ECO hold: %s %.3f ns at %s" $pin [get_property $path slack] $corner]
  }
}
puts "ECO hold: [llength $missed] endpoints under $hold_target ns"

# Fill out, delay cells in, the other cells held while the new ones are legalized
set kept [dict create]
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    continue
  }
  dict set kept [$inst getName] 1
}
global_route -start_incremental
set count 0
foreach name $missed {
  set pin [get_pins $name]
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  incr count
  insert_buffer -buffer_cell $delay_cell -load_pins $pin \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name eco_hold_$count -net_name eco_hold_net_$count
}
source $::env(JALORI_ROOT)/flow/macro_diodes.tcl
source $::env(JALORI_ROOT)/flow/port_diodes.tcl
macro_diodes_legalize [macro_diodes_place {input sink port}] {PLACED FIRM LOCKED FIXED}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $kept [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left 0 -right 0
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
if {[macro_diodes_report]} {
  utl::error FLW 987 "ECO hold: SRAM pins without an antenna diode within reach"
}

# Only the nets with new pins lose their wires
set changed 0
foreach inst [$block getInsts] {
  if {[dict exists $kept [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr changed
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_hold.rpt
puts "ECO hold: $count delay cells, $changed nets routed again"

set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc_eco_hold.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
# The router would check the kept clock wires' pin vias with the clock rule's
# spacing and never settle (as in flow/eco.tcl), so the clock nets route
# without their rule. Afterwards they get it back, and those the router left
# alone take their marked wires again from the database as read.
set clock_rules {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    lappend clock_rules $net $rule
    $net setNonDefaultRule NULL
  }
}

proc wire_path {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set path {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_RULE} continue
    lappend path $opcode
    if {$opcode == $odb::dbWireDecoder_POINT} {
      lappend path [$decoder getPoint]
    } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
      lappend path [$decoder getPoint_ext]
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      lappend path [[$decoder getTechVia] getName]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      lappend path [[$decoder getVia] getName]
    } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      lappend path [[$decoder getLayer] getName]
    }
  }
  return $path
}

if {$count} {
  detailed_route {*}$route_args
  proc antenna_cells {} {
    llength [lmap inst [[ord::get_db_block] getInsts] {
      expr {[[$inst getMaster] getType] eq "CORE_ANTENNACELL" ? $inst : [continue]}}]
  }
  for {set round 0} {$round < 3} {incr round} {
    set diodes [antenna_cells]
    repair_antennas -ratio_margin 10
    if {[antenna_cells] == $diodes} break
    detailed_route {*}$route_args
  }
}
set as_read [odb::dbDatabase_create]
odb::read_db $as_read $::env(RESULTS_DIR)/5_4_eco.odb
set read_block [[$as_read getChip] getBlock]
set rerouted 0
foreach {net rule} $clock_rules {
  $net setNonDefaultRule $rule
  set wire [$net getWire]
  set read_wire [[$read_block findNet [$net getName]] getWire]
  if {$wire eq "NULL" || $read_wire eq "NULL" || [wire_path $wire] ne [wire_path $read_wire]} {
    incr rerouted
    continue
  }
  odb::dbWire_destroy $wire
  [odb::dbWire_create $net] append $read_wire
}
odb::dbDatabase_destroy $as_read
puts "ECO hold: [expr {[llength $clock_rules] / 2}] clock nets, $rerouted of them changed by the router"
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas_eco_hold.log
if {![design_is_routed]} {
  error "ECO hold: the design has unrouted nets"
}

# Fill again and write, then measure on newly extracted wires
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc

package require json
set channel [open $::env(JALORI_ROOT)/flow/rc_scale.json]
set rc_scale [json::json2dict [read $channel]]
close $channel
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_hold.spef
dict for {corner factor} $rc_scale {
  set scaled $::env(RESULTS_DIR)/eco_hold_$corner.spef
  exec $::env(PYTHON_EXE) $::env(JALORI_ROOT)/flow/spef_scale.py $::env(RESULTS_DIR)/eco_hold.spef $scaled $factor >@ stdout
  read_spef -corner $corner $scaled
}
puts [format "ECO hold after: worst setup %.3f ns, worst hold %.3f ns (both corners)" \
  [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]
