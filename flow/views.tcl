# Hand-off views of the finished block for one corner (JALORI_CORNER), in a
# session of its own: with several corners loaded, write_timing_model gives the
# fast view the slow clock-to-output.
set corner $::env(JALORI_CORNER)
set results $::env(JALORI_RESULTS)
set views $::env(JALORI_VIEWS_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist
set libraries [dict create \
  slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib ${sram}_slow_1p08V_125C.lib] \
  fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib ${sram}_fast_1p32V_m55C.lib]]

foreach lib [dict get $libraries $corner] {
  read_liberty $lib
}
read_db $results/6_final.odb

# The functional constraints, less the driver on the clock pins, because
# write_timing_model would count its delay into every arc
file mkdir $views
set source [open $::env(JALORI_ROOT)/constraints/jalori_rtb_func.sdc]
set text [read $source]
close $source
set count [regsub {set_driving_cell -lib_cell sg13g2_buf_2 -pin X \[all_inputs\]} $text \
  {set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]} text]
if {$count != 1} {
  error "views: the driver line of the functional constraints was not found"
}
set sdc_file $views/jalori_rtb_views_$corner.sdc
set target [open $sdc_file w]
puts $target $text
close $target
read_sdc $sdc_file
source $platform/setRC.tcl
# Wires extracted with the flow's nominal rules and scaled to the corner's RC,
# maximum at slow and minimum at fast, as in the post-route ECO (flow/eco.tcl)
set rc_scale [dict create slow 1.11 fast 0.89]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $views/nominal_$corner.spef
exec $::env(PYTHON_EXE) $::env(JALORI_ROOT)/flow/spef_scale.py $views/nominal_$corner.spef \
  $views/jalori_rtb_$corner.spef [dict get $rc_scale $corner] >@ stdout
file delete $views/nominal_$corner.spef
read_spef $views/jalori_rtb_$corner.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name jalori_rtb_$corner $views/jalori_rtb_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/jalori_rtb.lef
  write_verilog $views/jalori_rtb.v
  write_sdc -no_timestamp $views/jalori_rtb.sdc
}
