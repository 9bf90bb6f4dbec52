# Settings of jalori_rtb from the floorplan on, included by flow/config.mk

# Floorplan: outline, macros and pins come from flow/floorplan.py
-include $(FLOORPLAN_DIR)/floorplan.mk
export MACRO_PLACEMENT_TCL = $(FLOORPLAN_DIR)/floorplan.tcl
export IO_CONSTRAINTS = $(FLOORPLAN_DIR)/pins.tcl
# The SRAMs are placed by floorplan.tcl, which also sets their halos, and the
# rows inside the halos are cut by TAPCELL_TCL (SRAM_HALO in floorplan.mk).
# The macro placer then only meets fixed macros.
export MACRO_PLACE_HALO = 0 0
export MAKE_TRACKS = $(FLOW_DIR)/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Placement. Routability mode is off: with only Metal5 free over the SRAMs its
# congestion estimate stays above target, and it repeats the placement many
# times over. Congestion is judged at global routing instead. The cells fill
# about a quarter of the free rows; at a target density of 0.6 the register
# file and its clock gates overflowed Metal3 in global routing.
export PLACE_DENSITY = 0.45
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl

# Clock tree: Liberty's fanout limit of 8 holds on the tree too
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 100
# The stock list puts sg13g2_buf_16 everywhere, which cost 0.087 mm2 in the first
# tree; the middle sizes drive the tree's fanout of eight just as well.
export CTS_BUF_LIST = sg13g2_buf_4 sg13g2_buf_8
export SKIP_CTS_REPAIR_TIMING = 1
# The SRAM clock pins leave the tree before it is built and come back on
# buffers of their own afterwards (flow/pre_cts.tcl, flow/clock_tuning.tcl)
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
# 0.05 ns left 0.13 to 0.22 ns of hold misses after routing in the first
# routed run; the post-route repair takes the rest
export HOLD_SLACK_MARGIN = 0.08

# Slew and load repair leaves room for the wires that routing adds: run r08's
# routed base layout, repaired without margins, missed sign-off's limits on 4
# SRAM A_DIN pins (0.628 ns against 0.595 at slow) and 18 long nets (361.8 fF
# against 300 fF)
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
