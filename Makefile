DESIGN := lpl

# speed grades
# Both grades are built from the same RTL. Each has its own constraints, build folder,
# sign-off configuration and hand-off views, named after the grade.
GRADES := 1350 1500
GRADE ?= 1350
ifeq ($(GRADE),1350)
GRADE_NAME := lpl
else ifeq ($(GRADE),1500)
GRADE_NAME := lpl_1500
else
$(error GRADE must be one of $(GRADES))
endif
DESIGN_JSON := $(if $(filter 1350,$(GRADE)),design.json,design_$(GRADE).json)
FUNC_SDC := constraints/$(GRADE_NAME)_func.sdc
SHIFT_SDC := constraints/$(GRADE_NAME)_shift.sdc
export LAYOUT_GRADE := $(GRADE)

# kit and flow locations, for the scripts as well as make
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
BUILD_DIR ?= build/$(GRADE_NAME)

.DELETE_ON_ERROR:
.PHONY: all
all: synth

# build folder
# build/ is normally a link to a cache folder; a plain folder stands in where it is missing.
build:
	mkdir -p $@

$(BUILD_DIR): | build
	mkdir -p $@

# stage stamps
# A stage is redone when the hash of its inputs and settings changes, whatever the files' dates.
# Its stamp carries that hash in its name, and a new stamp removes the stage's older ones.
content_hash = $(shell { printf '%s\n' '$(2)'; cat $(1); } | sha256sum | cut -c1-16)

$(BUILD_DIR)/stamps/%: | $(BUILD_DIR)
	mkdir -p $(@D)
	rm -f $(@D)/$(basename $*).*
	touch $@

include tools/synth.mk
-include tools/layout.mk
-include tools/backend.mk
# after the layout includes, whose stage hashes the routed netlist's check follows
include tools/equiv.mk

# continuous integration
# The function checks and the testbench at GAMMA_ENTRIES 8, 32 and 40 on the RTL, the testbench
# again at the faster grade's clock, and both grades' flows at full size through detailed routing
# and the ECO stage, side by side. Each flow is held to the floorplan and scan targets, the early
# sign-off of its placed design, the router's checks, the slack and the rail loop on the final
# layout, the SLVT share of its final netlist and the equivalence of its routed netlist with the RTL.
SIGNOFF_CONFIG := signoff/$(GRADE_NAME).toml
SIGNOFF_OUT := build/signoff

.PHONY: ci ci-function ci-bench ci-flow $(addprefix ci-flow-,$(GRADES))
ci:
	$(MAKE) -j 4 ci-function ci-bench $(addprefix ci-flow-,$(GRADES))

ci-function: bench-params
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci-function

ci-bench:
	signoff run signoff/lpl_1500.toml --only lock,design,bench --out $(SIGNOFF_OUT)/ci-bench-1500

$(addprefix ci-flow-,$(GRADES)): ci-flow-%:
	$(MAKE) GRADE=$* ci-flow

ci-flow: eco check-floorplan equiv-final
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/3_place.def --out $(SIGNOFF_OUT)/ci-early-$(GRADE)
	python3 scripts/check_flow.py $(BUILD_DIR)/reports/6_final.rpt --pending signoff/pending \
	  --design $(GRADE_NAME) --rail-loop $(BUILD_DIR)/reports/6_final.rpt
	python3 scripts/slvt_share.py $(BUILD_DIR)/6_final.v
-include tools/checks.mk
-include tools/handoff.mk
-include tools/census.mk

# sign-off
# Both grades' flows to GDS and the hand-off views, built side by side, then for each grade in
# turn the project's own checks of the targets that the command does not measure (floorplan and
# scan targets, the scan shift and four-state simulations, the testbench over GAMMA_ENTRIES,
# clock slew at every corner and mode, the rail loop, the router's results and the SLVT share of
# the final netlist) and the sign-off command under its release bars, which leave nothing open
# and compare the run's figures with runs/signoff.csv. The sign-off runs go one at a time, as
# each takes most of the machine's memory.
.PHONY: signoff signoff-layouts signoff-grade $(addprefix layout-,$(GRADES))
signoff: signoff-layouts
	for grade in $(GRADES); do $(MAKE) GRADE=$$grade signoff-grade || exit 1; done

signoff-layouts:
	$(MAKE) -j 2 $(addprefix layout-,$(GRADES))

$(addprefix layout-,$(GRADES)): layout-%:
	$(MAKE) GRADE=$* gds picture final handoff

signoff-grade: gds picture final handoff check-floorplan scan-sim xprop-sim bench-params equiv-final
	python3 scripts/check_flow.py $(BUILD_DIR)/reports/6_final.rpt --pending signoff/pending \
	  --design $(GRADE_NAME) --rail-loop $(BUILD_DIR)/reports/6_final.rpt
	python3 scripts/slvt_share.py $(BUILD_DIR)/6_final.v > $(BUILD_DIR)/reports/slvt_final.rpt \
	  || { cat $(BUILD_DIR)/reports/slvt_final.rpt; exit 1; }
	cat $(BUILD_DIR)/reports/slvt_final.rpt
	signoff run $(SIGNOFF_CONFIG) --release
	python3 scripts/clock_share.py --activity $(SIGNOFF_OUT)/$(GRADE_NAME)/activity/activity.tcl \
	  --instances $(SIGNOFF_OUT)/$(GRADE_NAME)/power/instances.tsv --output $(BUILD_DIR)/reports/clock_share.rpt
