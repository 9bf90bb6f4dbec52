# jalori_rtb: one flat block, RTL to GDS and sign-off

SIGNOFF ?= signoff
CONFIG := signoff/jalori_rtb.toml
JOBS ?= 8

.PHONY: all bench ci ci-signoff early model-test operating-points operating-points-selftest signoff

all: place

include flow/flow.mk
include scripts/checks.mk

# Reference model self-test
model-test:
	python3 model/rtb_model.py --self-test

# Bench on the RTL, through the sign-off command
bench:
	$(SIGNOFF) run $(CONFIG) --only design,bench -j $(JOBS) --out build/signoff/bench

# What CI runs on every landing
ci-signoff:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff/ci

early: place
	$(SIGNOFF) run $(CONFIG) --early build/flow/results/ihp-sg13g2/jalori_rtb/base/3_3_place_gp.odb -j $(JOBS) --out build/signoff/early

ci: model-test operating-points-selftest ci-signoff reset-crossing-bench place check-floorplan check-floorplan-selftest early

# Power of the built layout at three operating points, each the same window of
# the workload run: points at the full rate with capture (sign-off's figure),
# points without capture, and idle with both clocks running
OPERATING_POINTS := capture points idle

operating-points: $(addprefix build/signoff/power_,$(OPERATING_POINTS))
	@mkdir -p build/power
	python3 scripts/operating_points.py $(foreach point,$(OPERATING_POINTS),$(point)=build/signoff/power_$(point)) \
	  > build/power/operating_points.rst || { cat build/power/operating_points.rst; exit 1; }
	cat build/power/operating_points.rst

# A folder with no sign-off report
operating-points-selftest:
	@mkdir -p build/power/selftest_empty
	python3 scripts/expect_failure.py build/power/operating_points_selftest.log \
	  '^FAIL operating_points: .*report.json' python3 scripts/operating_points.py empty=build/power/selftest_empty

.PHONY: $(addprefix build/signoff/power_,$(OPERATING_POINTS))
$(addprefix build/signoff/power_,$(OPERATING_POINTS)): build/signoff/power_%:
	$(SIGNOFF) run $(CONFIG) --only power -D power_workload="test=workload +stretch=$*" -j $(JOBS) --out $@

# Every level from a clean checkout to GDS and the hand-off views, then the
# whole sign-off and every one of the project's own checks; all run before any fails.
# SIGNOFF_FLAGS=--release runs the release bars.
SIGNOFF_FLAGS ?=

signoff: views
	status=0; \
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_FLAGS) -j $(JOBS) || status=1; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	exit $$status
