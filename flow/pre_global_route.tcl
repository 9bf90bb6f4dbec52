# Keep Metal2 and Metal3 light so that detailed routing converges quickly
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Antenna diodes at the SRAM pins, before the first route
source $::env(JALORI_ROOT)/flow/macro_diodes.tcl
macro_diodes_legalize [macro_diodes_place {input sink}] {PLACED FIRM LOCKED FIXED}
if {[macro_diodes_report]} {
  utl::error FLW 983 "SRAM pins without an antenna diode within reach"
}
