# Flow targets of jalori_rtb. Each stage runs OpenROAD-flow-scripts' own steps
# and is redone only when the content of its inputs changes (flow/stamp.py).

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_PYTHON ?= python3
FLOW_IMAGE_PYTHON ?= $(or $(PYTHON_EXE),python3)
FLOW_WORK ?= $(FLOW_ROOT)/build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/jalori_rtb/base
FLOW_REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/jalori_rtb/base
# The post-route ECO writes the flow variant 'eco', from which the block is
# finished and streamed (make gds). make base-gds streams the routed base
# variant as it was before the ECO, for comparison.
FLOW_ECO := $(FLOW_WORK)/results/ihp-sg13g2/jalori_rtb/eco
FLOW_FINAL := $(FLOW_ECO)
FLOW_STAMPS := $(FLOW_WORK)/stamps
FLOW_DESIGN_JSON ?= $(FLOW_ROOT)/design.json
FLOW_ORFS := $(MAKE) --no-print-directory -C $(FLOW_ROOT) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk WORK_HOME=$(FLOW_WORK) DESIGN_JSON=$(FLOW_DESIGN_JSON) \
  $(if $(DISTANCE_UNITS),DISTANCE_UNITS=$(DISTANCE_UNITS))
FLOW_STAMP := $(FLOW_PYTHON) $(FLOW_ROOT)/flow/stamp.py
FLOW_RTL = $(shell $(FLOW_PYTHON) -c 'import json, os, sys; root = os.path.dirname(sys.argv[1]); print(" ".join(os.path.join(root, f) for f in json.load(open(sys.argv[1]))["files"]))' $(FLOW_DESIGN_JSON))
FLOW_CONFIG := $(FLOW_ROOT)/flow/config.mk
FLOW_LAYOUT := $(FLOW_CONFIG) $(FLOW_ROOT)/flow/layout.mk
FLOW_SDC := $(addprefix $(FLOW_ROOT)/constraints/,jalori_rtb_flow.sdc jalori_rtb_func.sdc)
FLOW_FLOORPLAN ?= $(FLOW_ROOT)/flow/floorplan.toml
FLOW_SLOW_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

.PHONY: synth floorplan place place-detail cts route eco eco-hold gds base-gds place-image gds-image \
  check-floorplan check-floorplan-selftest

# Liberty copies for the layout's timing sessions (flow/config.mk)
FLOW_KIT_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
FLOW_LIBERTY := $(FLOW_WORK)/liberty
FLOW_LIBERTY_COPIES := $(addprefix $(FLOW_LIBERTY)/,sg13g2_stdcell_slow_1p08V_125C.lib sg13g2_stdcell_fast_1p32V_m40C.lib)

$(FLOW_LIBERTY)/%.lib: $(FLOW_KIT_LIB)/%.lib $(FLOW_ROOT)/flow/liberty_copy.py
	@mkdir -p $(@D)
	$(FLOW_PYTHON) $(FLOW_ROOT)/flow/liberty_copy.py $< $@

synth: $(FLOW_LIBERTY_COPIES)
	$(FLOW_STAMP) $(FLOW_STAMPS)/synth \
	  --inputs $(FLOW_DESIGN_JSON) $(FLOW_RTL) $(FLOW_CONFIG) $(FLOW_SDC) \
	  --outputs $(addprefix $(FLOW_RESULTS)/,1_2_yosys.v 1_synth.odb 1_synth.sdc) \
	  -- $(FLOW_ORFS) do-yosys-canonicalize do-yosys do-1_synth

floorplan: synth
	$(FLOW_STAMP) $(FLOW_STAMPS)/floorplan \
	  --inputs $(addprefix $(FLOW_RESULTS)/,1_2_yosys.v 1_synth.odb 1_synth.sdc) $(FLOW_LAYOUT) \
	    $(FLOW_FLOORPLAN) $(addprefix $(FLOW_ROOT)/flow/,floorplan.py floorplan.toml make_tracks.tcl fastroute.tcl \
	      tapcell.tcl pdn.tcl scan_replace.tcl keep_ties.tcl liberty_copy.py) \
	  --outputs $(addprefix $(FLOW_RESULTS)/,2_floorplan.odb 2_floorplan.sdc) \
	  -- $(FLOW_PYTHON) $(FLOW_ROOT)/flow/floorplan.py --settings $(FLOW_FLOORPLAN) \
	    --netlist $(FLOW_RESULTS)/1_2_yosys.v --liberty $(FLOW_SLOW_LIB) --out $(FLOW_WORK)/floorplan \
	  '&&' $(FLOW_ORFS) do-floorplan

# Through global placement and scan stitching, then the placement checks
place: floorplan
	$(FLOW_STAMP) $(FLOW_STAMPS)/place \
	  --inputs $(addprefix $(FLOW_RESULTS)/,2_floorplan.odb 2_floorplan.sdc) $(FLOW_LAYOUT) \
	    $(addprefix $(FLOW_ROOT)/flow/,post_global_place.tcl read_registers.tcl spares.tcl spare_sites.py scan_stitch.tcl) \
	  --outputs $(FLOW_RESULTS)/3_3_place_gp.odb \
	  -- $(FLOW_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/check_place.tcl RUN_LOG_NAME_STEM=3_check \
	  JALORI_CHECK_ODB=3_3_place_gp.odb

place-detail: place
	$(FLOW_STAMP) $(FLOW_STAMPS)/place-detail \
	  --inputs $(FLOW_RESULTS)/3_3_place_gp.odb $(FLOW_LAYOUT) $(FLOW_ROOT)/flow/spare_legalize.tcl $(FLOW_ROOT)/flow/macro_diodes.tcl \
	  --outputs $(addprefix $(FLOW_RESULTS)/,3_place.odb 3_place.sdc) \
	  -- $(FLOW_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# Clock tree and routing (variant base)
cts: place-detail
	$(FLOW_STAMP) $(FLOW_STAMPS)/cts \
	  --inputs $(addprefix $(FLOW_RESULTS)/,3_place.odb 3_place.sdc) $(FLOW_LAYOUT) $(FLOW_SDC) \
	    $(addprefix $(FLOW_ROOT)/flow/,macro_diodes.tcl pre_cts.tcl post_cts.tcl clock_common.tcl clock_spares.tcl clock_leaves.tcl \
	      clock_resize.tcl clock_gates.tcl clock_tuning.tcl clock_balance.tcl) \
	  --outputs $(addprefix $(FLOW_RESULTS)/,4_cts.odb 4_cts.sdc) \
	  -- $(FLOW_ORFS) do-cts SKIP_REPORT_METRICS=1

route: cts
	$(FLOW_STAMP) $(FLOW_STAMPS)/route \
	  --inputs $(addprefix $(FLOW_RESULTS)/,4_cts.odb 4_cts.sdc) $(FLOW_LAYOUT) \
	    $(FLOW_ROOT)/flow/pre_global_route.tcl $(FLOW_ROOT)/flow/macro_diodes.tcl \
	  --outputs $(addprefix $(FLOW_RESULTS)/,5_route.odb 5_route.sdc) \
	  -- $(FLOW_ORFS) do-route SKIP_REPORT_METRICS=1

# The routed base variant, finished and streamed before the ECO
base-gds: route
	$(FLOW_STAMP) $(FLOW_STAMPS)/gds \
	  --inputs $(addprefix $(FLOW_RESULTS)/,5_route.odb 5_route.sdc) $(FLOW_LAYOUT) \
	  --outputs $(addprefix $(FLOW_RESULTS)/,6_final.odb 6_final.gds) \
	  -- $(FLOW_ORFS) do-finish do-gds SKIP_REPORT_METRICS=1

# Post-route repair of slew, load, hold and setup on the extracted wires, then
# routed again (flow/eco.tcl), as the flow variant 'eco'
eco: route
	$(FLOW_STAMP) $(FLOW_STAMPS)/eco \
	  --inputs $(addprefix $(FLOW_RESULTS)/,5_route.odb 5_route.sdc) $(FLOW_LAYOUT) $(FLOW_ROOT)/flow/eco.tcl \
	    $(FLOW_ROOT)/flow/rc_scale.json $(FLOW_ROOT)/flow/macro_diodes.tcl $(FLOW_ROOT)/flow/port_diodes.tcl \
	  --outputs $(addprefix $(FLOW_ECO)/,5_4_eco.odb 5_4_eco.sdc eco_after_slow.spef eco_after_fast.spef) \
	  -- $(FLOW_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	    JALORI_BASE_RESULTS=$(FLOW_RESULTS)

# Delay cells at the endpoints that still miss hold on the ECO's extracted
# wires, and their nets routed again (flow/eco_hold.tcl)
eco-hold: eco
	$(FLOW_STAMP) $(FLOW_STAMPS)/eco-hold \
	  --inputs $(addprefix $(FLOW_ECO)/,5_4_eco.odb 5_4_eco.sdc eco_after_slow.spef eco_after_fast.spef) \
	    $(FLOW_LAYOUT) $(FLOW_ROOT)/flow/eco_hold.tcl $(FLOW_ROOT)/flow/macro_diodes.tcl $(FLOW_ROOT)/flow/port_diodes.tcl \
	    $(FLOW_ROOT)/flow/rc_scale.json \
	  --outputs $(addprefix $(FLOW_ECO)/,5_route.odb 5_route.sdc) \
	  -- $(FLOW_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_hold.tcl RUN_LOG_NAME_STEM=5_5_eco_hold

# The delivered layout: the ECO's database finished and streamed
gds: eco-hold
	$(FLOW_STAMP) $(FLOW_STAMPS)/eco-gds \
	  --inputs $(addprefix $(FLOW_ECO)/,5_route.odb 5_route.sdc) $(FLOW_LAYOUT) \
	  --outputs $(addprefix $(FLOW_ECO)/,6_final.odb 6_final.gds) \
	  -- $(FLOW_ORFS) FLOW_VARIANT=eco do-finish do-gds SKIP_REPORT_METRICS=1

place-image:
	$(FLOW_ORFS) 3_3_place_gp.odb.def
	$(FLOW_IMAGE_PYTHON) $(FLOW_ROOT)/flow/image.py --def $(FLOW_RESULTS)/3_3_place_gp.odb.def \
	  --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef \
	  --png $(FLOW_WORK)/place.png

check-floorplan:
	$(FLOW_PYTHON) $(FLOW_ROOT)/scripts/check_floorplan.py --settings $(FLOW_FLOORPLAN) \
	  --odb $(FLOW_RESULTS)/3_3_place_gp.odb

# The check must reject the placed database against a wrong aspect ratio
check-floorplan-selftest:
	@if $(FLOW_PYTHON) $(FLOW_ROOT)/scripts/check_floorplan.py \
	    --settings $(FLOW_ROOT)/tests/cases/floorplan_wrong_aspect.toml \
	    --odb $(FLOW_RESULTS)/3_3_place_gp.odb > $(FLOW_WORK)/check_floorplan_selftest.log 2>&1; then \
	  cat $(FLOW_WORK)/check_floorplan_selftest.log; echo "selftest: the wrong aspect ratio was accepted"; exit 1; \
	elif grep -q '^FAIL  *die aspect' $(FLOW_WORK)/check_floorplan_selftest.log; then \
	  grep '^FAIL' $(FLOW_WORK)/check_floorplan_selftest.log; echo "selftest: rejected as expected"; \
	else \
	  cat $(FLOW_WORK)/check_floorplan_selftest.log; echo "selftest: failed for another reason"; exit 1; \
	fi

# Hand-off views: LEF, Liberty at the slow and fast corners (a session each),
# netlist, SPEF and SDC, next to the GDS
FLOW_VIEWS := $(FLOW_WORK)/views

.PHONY: views
views: gds
	for corner in slow fast; do \
	  JALORI_CORNER=$$corner JALORI_RESULTS=$(FLOW_FINAL) JALORI_VIEWS_DIR=$(FLOW_VIEWS) \
	  JALORI_ROOT=$(FLOW_ROOT) FLOW_HOME=$(FLOW_HOME) PYTHON_EXE=$(FLOW_PYTHON) \
	  openroad -exit -no_init -threads 1 $(FLOW_ROOT)/flow/views.tcl > $(FLOW_VIEWS)_$$corner.log 2>&1 \
	    || { tail -20 $(FLOW_VIEWS)_$$corner.log; exit 1; }; \
	done
	cp $(FLOW_FINAL)/6_final.gds $(FLOW_VIEWS)/jalori_rtb.gds

gds-image:
	$(FLOW_IMAGE_PYTHON) $(FLOW_ROOT)/flow/gds_image.py --gds $(FLOW_FINAL)/6_final.gds \
	  --layers $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp --png $(FLOW_WORK)/route.png
