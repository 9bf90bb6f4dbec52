# Own sign-off checks of jalori_rtb, for the targets that the sign-off command does not measure

CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
CHECKS_RESULTS ?= $(CHECKS_ROOT)/build/flow/results/ihp-sg13g2/jalori_rtb/base
CHECKS_WORK ?= $(CHECKS_ROOT)/build/checks
CHECKS_THREADS ?= 4
CHECKS_OPENROAD ?= openroad -exit -no_splash -threads $(CHECKS_THREADS)
CHECKS_PYTHON ?= python3

# The delivered layout is the ECO's (flow/flow.mk)
CHECKS_FINAL ?= $(CHECKS_ROOT)/build/flow/results/ihp-sg13g2/jalori_rtb/eco
# The latest database of the flow. With none yet, the checks fail on the missing final one.
CHECKS_STAGES := 1_synth 2_floorplan 3_3_place_gp 3_place 4_cts 5_route
CHECKS_ODB ?= $(or $(wildcard $(CHECKS_FINAL)/6_final.odb),\
  $(lastword $(wildcard $(addprefix $(CHECKS_RESULTS)/,$(addsuffix .odb,$(CHECKS_STAGES))))),\
  $(CHECKS_FINAL)/6_final.odb)

FANOUT_DESIGN ?= $(CHECKS_ODB)
CLOCK_TREE_ODB ?= $(CHECKS_ODB)
SCAN_DESIGN ?= $(CHECKS_ODB)
SRAM_RESETS_DESIGN ?= $(CHECKS_ODB)
XPROP_NETLIST ?= $(CHECKS_RESULTS)/1_2_yosys.v
# Add --stitched for a netlist written from a database with scan chains
XPROP_ARGS ?=

# The placed database has no clock tree, whatever the latest stage is
CLOCK_TREE_BAD_ODB ?= $(CHECKS_RESULTS)/3_3_place_gp.odb

.PHONY: own-checks own-checks-selftest check-outline \
  check-fanout check-fanout-selftest \
  check-clock-tree check-clock-tree-selftest \
  check-scan check-scan-selftest \
  check-xprop check-xprop-rtl check-xprop-netlist check-xprop-selftest \
  check-sram-resets check-sram-resets-selftest check-views check-views-selftest check-views-scale-selftest \
  check-pin-order check-pin-order-selftest pin-table check-antenna check-antenna-selftest

own-checks: check-outline check-fanout check-clock-tree check-scan check-xprop check-sram-resets check-views \
  check-pin-order check-power-estimate check-spares check-antenna

own-checks-selftest: check-floorplan-selftest check-fanout-selftest check-clock-tree-selftest check-scan-selftest \
  check-xprop-selftest check-sram-resets-selftest check-views-selftest check-views-scale-selftest \
  check-pin-order-selftest check-power-estimate-selftest check-spares-selftest check-antenna-selftest

# A selftest passes only when its check fails on the bad input with the expected verdict
CHECKS_EXPECT_FAILURE = $(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/expect_failure.py

# Outline, utilization, macros, ports, scan and layers of the latest database
# (check-floorplan, in flow/flow.mk, runs the same on the placed database;
# its self-test serves both)
check-outline:
	$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/check_floorplan.py --settings $(CHECKS_ROOT)/flow/floorplan.toml \
	  --odb $(CHECKS_ODB)

# Register fanout
check-fanout:
	$(CHECKS_OPENROAD) -python $(CHECKS_ROOT)/scripts/check_fanout.py $(FANOUT_DESIGN)

check-fanout-selftest:
	@mkdir -p $(CHECKS_WORK)
	$(CHECKS_EXPECT_FAILURE) $(CHECKS_WORK)/fanout_selftest.log \
	  '^FAIL fanout: 1 data-path registers drive more than 16 sinks, worst wide_reg/Q \(20\)' \
	  $(CHECKS_OPENROAD) -python $(CHECKS_ROOT)/scripts/check_fanout.py \
	  $(CHECKS_ROOT)/tests/cases/fanout_wide_register.v --top fanout_wide_register

# Clock tree
check-clock-tree:
	CLOCK_TREE_ODB=$(CLOCK_TREE_ODB) CLOCK_TREE_WORK=$(CHECKS_WORK)/clock_tree JALORI_ROOT=$(CHECKS_ROOT) \
	  $(CHECKS_OPENROAD) $(CHECKS_ROOT)/scripts/clock_tree_report.tcl

check-clock-tree-selftest:
	@mkdir -p $(CHECKS_WORK)
	CLOCK_TREE_ODB=$(CLOCK_TREE_BAD_ODB) $(CHECKS_EXPECT_FAILURE) $(CHECKS_WORK)/clock_tree_selftest.log \
	  '^FAIL clock_tree: no clock tree in ' \
	  $(CHECKS_OPENROAD) $(CHECKS_ROOT)/scripts/clock_tree_report.tcl

# Scan shift
check-scan:
	$(CHECKS_OPENROAD) -python $(CHECKS_ROOT)/scripts/check_scan.py $(SCAN_DESIGN) --work $(CHECKS_WORK)/scan

# One scan flop of a copy of the netlist loses its scan enable, and a small
# netlist breaks the two structural rules
check-scan-selftest:
	@mkdir -p $(CHECKS_WORK)/scan_selftest
	$(CHECKS_EXPECT_FAILURE) $(CHECKS_WORK)/scan_selftest_rules.log \
	  '^FAIL scan: chain 0 ends on a synchronizer first stage \(sync_stage_0\), chain 6 crosses clock domains' \
	  $(CHECKS_OPENROAD) -python $(CHECKS_ROOT)/scripts/check_scan.py \
	  $(CHECKS_ROOT)/tests/cases/scan_domain_and_end.v --work $(CHECKS_WORK)/scan_selftest_rules
	$(CHECKS_OPENROAD) -python $(CHECKS_ROOT)/tests/cases/scan_broken_enable.py $(SCAN_DESIGN) \
	  $(CHECKS_WORK)/scan_selftest/scan_broken_enable.v > $(CHECKS_WORK)/scan_selftest/patch.log 2>&1
	$(CHECKS_EXPECT_FAILURE) $(CHECKS_WORK)/scan_selftest.log '^FAIL scan: chain [0-7] broken in simulation' \
	  $(CHECKS_OPENROAD) -python $(CHECKS_ROOT)/scripts/check_scan.py \
	  $(CHECKS_WORK)/scan_selftest/scan_broken_enable.v --work $(CHECKS_WORK)/scan_selftest

# Four-state reset, on the RTL and on a netlist
check-xprop: check-xprop-rtl check-xprop-netlist

check-xprop-rtl:
	$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/check_xprop.py --work $(CHECKS_WORK)/xprop

check-xprop-netlist:
	$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/check_xprop.py --netlist $(XPROP_NETLIST) $(XPROP_ARGS) \
	  --work $(CHECKS_WORK)/xprop

# A copy of the RTL whose s_axi_bvalid register lost its reset
check-xprop-selftest:
	@mkdir -p $(CHECKS_WORK)/xprop_selftest
	sed '0,/^ *s_axi_bvalid <= 1.b0;/{//d}' $(CHECKS_ROOT)/rtl/rtb_axi_regs.sv > $(CHECKS_WORK)/xprop_selftest/rtb_axi_regs.sv
	@if cmp -s $(CHECKS_ROOT)/rtl/rtb_axi_regs.sv $(CHECKS_WORK)/xprop_selftest/rtb_axi_regs.sv; then \
	  echo "selftest: the reset of s_axi_bvalid was not found in rtb_axi_regs.sv"; exit 1; fi
	$(CHECKS_EXPECT_FAILURE) $(CHECKS_WORK)/xprop_selftest.log '^FAIL xprop: rtl: s_axi_bvalid X or Z after reset' \
	  $(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/check_xprop.py \
	  --replace $(CHECKS_WORK)/xprop_selftest/rtb_axi_regs.sv --work $(CHECKS_WORK)/xprop_selftest

# Resets of the registers on SRAM inputs
check-sram-resets:
	$(CHECKS_OPENROAD) -python $(CHECKS_ROOT)/scripts/check_sram_resets.py $(SRAM_RESETS_DESIGN)

check-sram-resets-selftest:
	@mkdir -p $(CHECKS_WORK)
	$(CHECKS_EXPECT_FAILURE) $(CHECKS_WORK)/sram_resets_selftest.log \
	  '^FAIL sram_resets: 1 registers on SRAM inputs have a live asynchronous reset, first address_reg/RESET_B' \
	  $(CHECKS_OPENROAD) -python $(CHECKS_ROOT)/scripts/check_sram_resets.py \
	  $(CHECKS_ROOT)/tests/cases/sram_resets_async_clear.v --top sram_resets_async_clear

# Each reset dropped alone inside a core cycle, around a capture restart and a
# configuration write, and with requests every cycle around a stream of writes,
# on the RTL that RESET_CROSSING_DESIGN lists
RESET_CROSSING_DESIGN ?= $(CHECKS_ROOT)/design.json
RESET_CROSSING_WORK ?= $(CHECKS_WORK)/reset_crossing
RESET_CROSSING_JOBS ?= 2
# -DRESET_CROSSING_PORTS_ONLY builds the bench as sign-off runs it, without its internal monitors
RESET_CROSSING_DEFINES ?=
RESET_CROSSING_KIT ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
RESET_CROSSING_MODELS := $(RESET_CROSSING_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v \
  $(RESET_CROSSING_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  -v $(RESET_CROSSING_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  -v $(RESET_CROSSING_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
RESET_CROSSING_LOG = $(RESET_CROSSING_WORK)/run.log

.PHONY: reset-crossing-bench

reset-crossing-bench:
	rm -rf $(RESET_CROSSING_WORK) && mkdir -p $(RESET_CROSSING_WORK)
	$(CHECKS_PYTHON) -c 'import json, os, sys; root = os.path.dirname(os.path.abspath(sys.argv[1])); \
	  design = json.load(open(sys.argv[1])); \
	  print(*["-I" + os.path.join(root, name) for name in design["inc"]], \
	        *[os.path.join(root, name) for name in design["files"]], sep="\n")' \
	  $(RESET_CROSSING_DESIGN) > $(RESET_CROSSING_WORK)/rtl.f
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -DFUNCTIONAL \
	  $(RESET_CROSSING_DEFINES) -j $(RESET_CROSSING_JOBS) --Mdir $(RESET_CROSSING_WORK)/obj --top-module reset_crossing_tb -o reset_crossing_tb \
	  $(RESET_CROSSING_MODELS) -f $(RESET_CROSSING_WORK)/rtl.f $(CHECKS_ROOT)/tests/reset_crossing_tb.sv \
	  > $(RESET_CROSSING_WORK)/build.log 2>&1 || { tail -20 $(RESET_CROSSING_WORK)/build.log; exit 1; }
	status=0; timeout 300 $(RESET_CROSSING_WORK)/obj/reset_crossing_tb +verilator+quiet > $(RESET_CROSSING_LOG) 2>&1 \
	  || status=$$?; cat $(RESET_CROSSING_LOG); \
	  if [ $$status -ne 0 ] || ! grep -qx 'PASS reset_crossing_tb' $(RESET_CROSSING_LOG); then \
	    grep -q '^FAIL reset_crossing_tb' $(RESET_CROSSING_LOG) || echo "FAIL reset_crossing_tb: no verdict, exit status $$status"; \
	    exit 1; fi

# Spare cells for metal-only ECOs, and the metal revision cells
SPARES_ODB ?= $(CHECKS_ODB)
SPARES_SELFTEST_WORK ?= $(CHECKS_WORK)/spares_selftest

.PHONY: check-spares check-spares-selftest spare-picture

check-spares:
	$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/check_spares.py --odb $(SPARES_ODB)

# A copy of the database without any spare_* instance, so that no point of the
# rows has a spare cell in reach. dont_touch is cleared first, since odb refuses
# to destroy such an instance.
check-spares-selftest:
	@mkdir -p $(SPARES_SELFTEST_WORK)
	printf '%s\n' 'read_db $(SPARES_ODB)' 'set removed 0' \
	  'foreach inst [[ord::get_db_block] getInsts] {' \
	  '  if {[string match spare_* [$$inst getName]]} {' \
	  '    $$inst setDoNotTouch 0' '    odb::dbInst_destroy $$inst' '    incr removed' '  }' '}' \
	  'if {$$removed == 0} { puts "no spare cells in $(SPARES_ODB)"; exit 1 }' \
	  'puts "removed $$removed spare cells"' 'write_db $(SPARES_SELFTEST_WORK)/no_spares.odb' \
	  > $(SPARES_SELFTEST_WORK)/remove_spares.tcl
	$(CHECKS_OPENROAD) $(SPARES_SELFTEST_WORK)/remove_spares.tcl > $(SPARES_SELFTEST_WORK)/remove_spares.log 2>&1 \
	  || { tail -5 $(SPARES_SELFTEST_WORK)/remove_spares.log; exit 1; }
	$(CHECKS_EXPECT_FAILURE) $(SPARES_SELFTEST_WORK)/check_spares.log \
	  '^FAIL spares: capacity: worst point .*: 0 logic gates .*, 0 flops, 0 diodes within 300 um; ([0-9]+) of \1 points' \
	  $(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/check_spares.py --odb $(SPARES_SELFTEST_WORK)/no_spares.odb

# Die picture of the spare groups by clock domain, with the worst point, and its table
SPARE_PICTURE_ODB ?= $(SPARES_ODB)
SPARE_PICTURE_WORK ?= $(CHECKS_WORK)/spare_picture
SPARE_PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)

spare-picture:
	$(SPARE_PICTURE_PYTHON) $(CHECKS_ROOT)/scripts/spare_picture.py --odb $(SPARE_PICTURE_ODB) \
	  --work $(SPARE_PICTURE_WORK) --openroad 'openroad -exit -no_splash -threads 1'

# Hand-off views: ports, size, corners and wire scale agree (after make views)
VIEWS_DIR ?= $(CHECKS_ROOT)/build/flow/views
VIEWS_DEF ?= $(CHECKS_FINAL)/6_final.def
VIEWS_ARGS = --netlist $(VIEWS_DIR)/jalori_rtb.v --lef $(VIEWS_DIR)/jalori_rtb.lef --def $(VIEWS_DEF) \
  --rc-scale $(CHECKS_ROOT)/flow/rc_scale.json --slow-spef $(VIEWS_DIR)/jalori_rtb_slow.spef

check-views:
	$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/check_views.py $(VIEWS_ARGS) \
	  --slow-lib $(VIEWS_DIR)/jalori_rtb_slow.lib --fast-lib $(VIEWS_DIR)/jalori_rtb_fast.lib \
	  --fast-spef $(VIEWS_DIR)/jalori_rtb_fast.spef

# The slow view given as the fast one, with the slow delays that a session
# with both corners loaded writes, and the slow wire scale
check-views-selftest:
	@mkdir -p $(CHECKS_WORK)
	$(CHECKS_EXPECT_FAILURE) $(CHECKS_WORK)/views_selftest.log \
	  '^FAIL views: 2 of 17 items fail \(clock-to-output by corner, fast Liberty wire scale\)$$' \
	  $(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/check_views.py $(VIEWS_ARGS) \
	  --slow-lib $(VIEWS_DIR)/jalori_rtb_slow.lib --fast-lib $(VIEWS_DIR)/jalori_rtb_slow.lib \
	  --fast-spef $(VIEWS_DIR)/jalori_rtb_fast.spef

# The fast SPEF 1% heavier, as views timed at another fast scale than sign-off's
check-views-scale-selftest:
	@mkdir -p $(CHECKS_WORK)/views_scale_selftest
	$(CHECKS_PYTHON) $(CHECKS_ROOT)/flow/spef_scale.py $(VIEWS_DIR)/jalori_rtb_fast.spef \
	  $(CHECKS_WORK)/views_scale_selftest/jalori_rtb_fast.spef 1.01
	$(CHECKS_EXPECT_FAILURE) $(CHECKS_WORK)/views_scale_selftest.log \
	  '^FAIL views: 2 of 17 items fail \(SPEF capacitance slow/fast, SPEF resistance slow/fast\)$$' \
	  $(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/check_views.py $(VIEWS_ARGS) \
	  --slow-lib $(VIEWS_DIR)/jalori_rtb_slow.lib --fast-lib $(VIEWS_DIR)/jalori_rtb_fast.lib \
	  --fast-spef $(CHECKS_WORK)/views_scale_selftest/jalori_rtb_fast.spef

# Pins of the hand-off LEF: edge, layer and order against flow/floorplan.toml
PIN_LEF ?= $(VIEWS_DIR)/jalori_rtb.lef

check-pin-order:
	$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/check_floorplan.py --settings $(CHECKS_ROOT)/flow/floorplan.toml \
	  --lef $(PIN_LEF)

# A copy of the LEF with two neighbouring sequencer pins swapped
check-pin-order-selftest:
	@mkdir -p $(CHECKS_WORK)/pin_order_selftest
	$(CHECKS_PYTHON) $(CHECKS_ROOT)/tests/cases/lef_swap_pins.py $(PIN_LEF) 'seq_x[3]' 'seq_x[4]' \
	  $(CHECKS_WORK)/pin_order_selftest/jalori_rtb.lef
	$(CHECKS_EXPECT_FAILURE) $(CHECKS_WORK)/pin_order_selftest.log \
	  '^FAIL lef pins: south edge has seq_x\[3\] and seq_x\[4\] swapped' \
	  $(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/check_floorplan.py --settings $(CHECKS_ROOT)/flow/floorplan.toml \
	  --lef $(CHECKS_WORK)/pin_order_selftest/jalori_rtb.lef

# Pin tables of the hand-off LEF for the integration notes (after make views)
PIN_TABLE ?= $(CHECKS_ROOT)/doc/pins.rst

pin-table:
	$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/pin_table.py --lef $(PIN_LEF) --out $(PIN_TABLE)

# Die pictures of register clock arrival at slow, with the tree, and a table by
# group. Database, wires and arrivals are those of check-clock-tree.
CLOCK_PICTURE_ODB ?= $(CHECKS_FINAL)/6_final.odb
CLOCK_PICTURE_WORK ?= $(CHECKS_WORK)/clock_picture
CLOCK_PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)
CLOCK_PICTURE_BAD_ODB ?= $(CLOCK_TREE_BAD_ODB)

.PHONY: clock-picture clock-picture-selftest

clock-picture:
	CLOCK_PICTURE_ODB=$(CLOCK_PICTURE_ODB) CLOCK_PICTURE_WORK=$(CLOCK_PICTURE_WORK) JALORI_ROOT=$(CHECKS_ROOT) \
	  $(CHECKS_OPENROAD) $(CHECKS_ROOT)/scripts/clock_sinks.tcl
	$(CLOCK_PICTURE_PYTHON) $(CHECKS_ROOT)/scripts/clock_picture.py --work $(CLOCK_PICTURE_WORK)

# A database without a clock tree
clock-picture-selftest:
	@mkdir -p $(CHECKS_WORK)
	$(CHECKS_EXPECT_FAILURE) $(CHECKS_WORK)/clock_picture_selftest.log '^FAIL clock_picture: no clock tree in ' \
	  $(MAKE) --no-print-directory -C $(CHECKS_ROOT) clock-picture CLOCK_PICTURE_ODB=$(CLOCK_PICTURE_BAD_ODB) \
	  CLOCK_PICTURE_WORK=$(CHECKS_WORK)/clock_picture_selftest

# Power breakdown tables of a sign-off output folder, for a run record
SIGNOFF_OUT ?= $(CHECKS_ROOT)/build/signoff/jalori_rtb
POWER_TABLES ?= $(CHECKS_ROOT)/build/power/breakdown.rst
POWER_WORK ?= $(dir $(abspath $(POWER_TABLES)))
POWER_RUN ?=
POWER_THREADS ?= 2
POWER_BREAKDOWN = $(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/power_breakdown.py \
  --openroad 'openroad -exit -no_splash -threads $(POWER_THREADS)'
POWER_INPUTS := report.json power/power.tcl power/instances.tsv power/macro0.lib power/ports.sdc power/mode.sdc \
  activity/activity.tcl layout/final.odb parasitics
POWER_SELFTEST := $(CHECKS_ROOT)/build/power/breakdown_selftest

.PHONY: power-breakdown power-breakdown-selftest check-power-estimate check-power-estimate-selftest

power-breakdown:
	$(POWER_BREAKDOWN) $(SIGNOFF_OUT) --out $(POWER_TABLES) --work $(POWER_WORK) $(if $(POWER_RUN),--run $(POWER_RUN))

# Release 1.1's bar on the estimate: 10% below release 1.0.1's 81.27 mW (run r12)
POWER_ESTIMATE_MAX ?= 73.1

check-power-estimate:
	$(POWER_BREAKDOWN) $(SIGNOFF_OUT) --out $(POWER_TABLES) --work $(POWER_WORK) $(if $(POWER_RUN),--run $(POWER_RUN)) \
	  --max-estimate $(POWER_ESTIMATE_MAX)

# The same folder against a bar of 1 mW
check-power-estimate-selftest:
	@mkdir -p $(POWER_SELFTEST)
	$(CHECKS_EXPECT_FAILURE) $(POWER_SELFTEST)/low_bar.log '^FAIL power_estimate: .* above 1.00 mW' \
	  $(POWER_BREAKDOWN) $(SIGNOFF_OUT) --out $(POWER_SELFTEST)/low_bar.rst --work $(POWER_SELFTEST) --max-estimate 1

# Links to the inputs of SIGNOFF_OUT in folder $(1), less the part $(2)
define power_selftest_inputs
	rm -rf $(1) && mkdir -p $(1)/power $(1)/activity $(1)/layout
	for part in $(filter-out $(2),$(POWER_INPUTS)); do ln -s $(abspath $(SIGNOFF_OUT))/$$part $(1)/$$part; done
endef

# instances.tsv without its leakage column, and activity.tcl cut short
power-breakdown-selftest:
	$(call power_selftest_inputs,$(POWER_SELFTEST)/no_leakage,power/instances.tsv)
	cut -f 1-4,6 $(SIGNOFF_OUT)/power/instances.tsv > $(POWER_SELFTEST)/no_leakage/power/instances.tsv
	$(CHECKS_EXPECT_FAILURE) $(POWER_SELFTEST)/no_leakage.log \
	  '^FAIL power_breakdown: .*instances.tsv has no column leakage_w' \
	  $(POWER_BREAKDOWN) $(POWER_SELFTEST)/no_leakage --out $(POWER_SELFTEST)/no_leakage.rst
	$(call power_selftest_inputs,$(POWER_SELFTEST)/cut_activity,activity/activity.tcl)
	head -n 20000 $(SIGNOFF_OUT)/activity/activity.tcl > $(POWER_SELFTEST)/cut_activity/activity/activity.tcl
	$(CHECKS_EXPECT_FAILURE) $(POWER_SELFTEST)/cut_activity.log \
	  '^FAIL power_breakdown: .*activity.tcl is cut short' \
	  $(POWER_BREAKDOWN) $(POWER_SELFTEST)/cut_activity --out $(POWER_SELFTEST)/cut_activity.rst

# Antenna ratios of the final GDS under a strict copy of the kit's KLayout deck
ANTENNA_GDS ?= $(CHECKS_FINAL)/6_final.gds
ANTENNA_THREADS ?= 8
ANTENNA_PYTHON ?= $(or $(PYTHON_EXE),python3)
ANTENNA_CHECK = $(ANTENNA_PYTHON) $(CHECKS_ROOT)/scripts/check_antenna.py --threads $(ANTENNA_THREADS) --map
ANTENNA_SELFTEST_WORK ?= $(CHECKS_WORK)/antenna_selftest

check-antenna:
	$(ANTENNA_CHECK) --gds $(ANTENNA_GDS) --work $(CHECKS_WORK)/antenna

# Gates on long Metal2 wires: one without a diode, one whose diode joins at
# Metal3, one at a ratio of 209.7, and the control whose diode joins at Metal1,
# which must not be reported
check-antenna-selftest:
	@mkdir -p $(ANTENNA_SELFTEST_WORK)
	$(ANTENNA_PYTHON) $(CHECKS_ROOT)/scripts/antenna_selftest_gds.py $(ANTENNA_SELFTEST_WORK)/antenna_selftest.gds
	$(CHECKS_EXPECT_FAILURE) $(ANTENNA_SELFTEST_WORK)/check.log \
	  '^FAIL antenna: 18 violations \(6 with ratio 200\.\.220\): Ant\.b_Metal2 3, .*; in antenna_diode_metal3 6, antenna_marginal 6, antenna_open 6$$' \
	  $(ANTENNA_CHECK) --gds $(ANTENNA_SELFTEST_WORK)/antenna_selftest.gds --topcell antenna_selftest \
	  --work $(ANTENNA_SELFTEST_WORK) --list 100
	@if grep -q '^  Ant\..*antenna_diode_metal1' $(ANTENNA_SELFTEST_WORK)/check.log; then \
	  echo "selftest: the control antenna_diode_metal1 is reported"; exit 1; fi
