DESIGN := lpl

# kit and flow locations, for the scripts as well as make
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
BUILD_DIR ?= build/$(DESIGN)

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
# The function checks, the testbench at GAMMA_ENTRIES 8, 32 and 40, and the flow at full size
# through detailed routing and the ECO stage, held to the floorplan and scan targets, the early
# sign-off of the placed design, the router's checks, the rail loop's slack on the final layout
# and the equivalence of the routed netlist with the RTL.
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
SIGNOFF_OUT := build/signoff

.PHONY: ci ci-function ci-flow
ci: ci-function ci-flow

ci-function: bench-params
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci-function

ci-flow: eco check-floorplan equiv-final
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/3_place.def --out $(SIGNOFF_OUT)/ci-early
	python3 scripts/check_flow.py $(BUILD_DIR)/reports/6_final.rpt --pending signoff/pending \
	  --rail-loop $(BUILD_DIR)/reports/6_final.rpt
-include tools/checks.mk
-include tools/handoff.mk
-include tools/census.mk

# sign-off
# The whole flow to GDS and the hand-off views, the project's own checks of the targets that
# the command does not measure (floorplan and scan targets, the scan shift and four-state
# simulations, the testbench over GAMMA_ENTRIES, clock slew at every corner and mode, the rail
# loop and the router's results), and the sign-off command under its release bars, which
# leave nothing open and compare the run's figures with runs/signoff.csv.
.PHONY: signoff
signoff: gds picture final handoff check-floorplan scan-sim xprop-sim bench-params equiv-final
	python3 scripts/check_flow.py $(BUILD_DIR)/reports/6_final.rpt --pending signoff/pending \
	  --rail-loop $(BUILD_DIR)/reports/6_final.rpt
	signoff run $(SIGNOFF_CONFIG) --release
	python3 scripts/clock_share.py --activity $(SIGNOFF_OUT)/$(DESIGN)/activity/activity.tcl \
	  --instances $(SIGNOFF_OUT)/$(DESIGN)/power/instances.tsv --output $(BUILD_DIR)/reports/clock_share.rpt
