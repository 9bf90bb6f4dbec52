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
# The metal revision cells are kept out of dead-logic removal and the tie repair
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/keep_ties.tcl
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
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/spare_legalize.tcl

# Clock tree: Liberty's fanout limit of 8 holds on the tree too. The stock
# list puts sg13g2_buf_16 everywhere, which cost 0.087 mm2 in the first tree;
# the middle sizes drive the tree's fanout of eight just as well. Repeaters
# every 100 um, clusters of 60 um and dummy loads made 1,810 buffers, most of
# them repeaters and balancing rather than fanout. Repeaters every 250 um and
# clusters of 100 um need a third fewer levels, and the dummy loads are left
# out. CTS_ARGS replaces the separate CTS variables, so the fanout limit is
# repeated here.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
  -sink_clustering_max_diameter 100 -distance_between_buffers 250 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8} -dont_use_dummy_load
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
