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

# derivative levels
# Each derivative is the 1.35 GHz grade's constraints and the changed design's function (the
# patched sources, FAST_FALL present from synthesis) laid out anew, in a build folder, sign-off
# configuration and views of its own. Like ECO=1, it needs the patched sources of make eco-source.
# LEVEL=lpl_3to1 stands in a 3:1 outline. LEVEL=lpl_par stands in a 2:1 outline of its own, with
# the macro LPL_PARITY defined, which turns on the parity of the memory words, and zone banks of
# 34-bit words.
LEVELS := lpl_3to1 lpl_par
LEVEL ?=
RTL_DEFINES :=
ZONE_BANK_MACRO := fakeram7_256x32
export LAYOUT_OUTLINE := 2to1
ifneq ($(LEVEL),)
ifeq ($(filter $(LEVEL),$(LEVELS)),)
$(error LEVEL must be empty or one of $(LEVELS))
endif
ifneq ($(GRADE),1350)
$(error LEVEL=$(LEVEL) is a layout of GRADE=1350)
endif
ifdef ECO
$(error LEVEL=$(LEVEL) has no metal-only change; its function is the changed design's from synthesis)
endif
GRADE_NAME := $(LEVEL)
RTL_DIR := build/eco/src/rtl
ifeq ($(LEVEL),lpl_3to1)
DESIGN_JSON := eco/design.json
LAYOUT_OUTLINE := 3to1
else
DESIGN_JSON := eco/design_par.json
RTL_DEFINES := LPL_PARITY
# the project's own runs add the bit flips into the macro models, which sign-off's bench may not
# reach, and runs from a random start state
BENCH_PARAM_TOP := lpl_flip_tb
BENCH_PARAM_FILES := build/par/src/tb/lpl_flip.sv
BENCH_PARAM_PLUSARGS := +model_check
BENCH_PARAM_EXTRA_RUNS := flip_accumulator flip_allocator flip_upsampler flip_lookahead flip_sweep flip_limiter
BENCH_RANDOM_SEEDS := 1 2 3
ZONE_BANK_MACRO := fakeram7_256x34
LAYOUT_OUTLINE := 2to1_parity
endif
endif

# kit and flow locations, for the scripts as well as make
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

# changed design
# ECO=1 builds the FAST_FALL change of function of the grade: the patched sources, their
# synthesis, which is the reference for equivalence, and the metal-only change made on the
# grade's routed base, in a build folder of its own.
ifdef ECO
BASE_BUILD_DIR := build/$(GRADE_NAME)
BUILD_DIR := build/$(GRADE_NAME)_eco
DESIGN_JSON := eco/$(DESIGN_JSON)
RTL_DIR := build/eco/src/rtl
SIGNOFF_NAME := $(GRADE_NAME)_eco
SCAN_SIM_CHAINS := $(BASE_BUILD_DIR)/reports/scan_chains.rpt
endif
BUILD_DIR ?= build/$(GRADE_NAME)
SIGNOFF_NAME ?= $(GRADE_NAME)
export LAYOUT_LEVEL := $(SIGNOFF_NAME)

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
ifdef ECO
-include tools/metal_eco.mk
else
-include tools/layout.mk
-include tools/backend.mk
endif
# after the layout includes, whose stage hashes the routed netlist's check follows
include tools/equiv.mk

# patched sources of the change of function
# The FAST_FALL change is kept as patches to the RTL and the testbench, applied to a copy, so
# that rtl/ and tb/ stay as the base has them and make still rebuilds the base.
ECO_PATCHES := eco/fast_fall_rtl.patch eco/fast_fall_tb.patch
ECO_SOURCE := build/eco/src
# The parity derivative's model and tests are a further patch to the changed testbench, applied to
# a second copy, so that the changed designs and lpl_3to1 keep the testbench they were signed off
# with. Its RTL is the changed design's, read with LPL_PARITY defined.
PARITY_PATCHES := eco/parity_tb.patch
PARITY_SOURCE := build/par/src
ECO_SOURCE_HASH := $(call content_hash,$(sort $(wildcard rtl/*.sv tb/*)) $(ECO_PATCHES) $(PARITY_PATCHES),)

.PHONY: eco-source
eco-source: build/eco/stamps/source.$(ECO_SOURCE_HASH)

build/eco/stamps/source.%: | build
	rm -rf $(ECO_SOURCE) build/eco/stamps
	mkdir -p $(ECO_SOURCE) build/eco/stamps
	cp -r rtl tb $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -s -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	rm -rf $(PARITY_SOURCE)
	mkdir -p $(PARITY_SOURCE)
	cp -r $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb $(PARITY_SOURCE)/
	for patch in $(PARITY_PATCHES); do patch -s -d $(PARITY_SOURCE) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

# continuous integration
# The function checks and the testbench at GAMMA_ENTRIES 8, 32 and 40 on the RTL, the testbench
# again at the faster grade's clock, and both grades' flows at full size through detailed routing
# and the ECO stage, side by side. Each flow is held to the floorplan and scan targets, the early
# sign-off of its placed design, the router's checks, the slack and the rail loop on the final
# layout, the SLVT share of its final netlist and the equivalence of its routed netlist with the RTL.
# The changed design follows each grade's base: the metal-only change on the routed base, the
# frozen comparison with the base, the same checks of its final layout, and its equivalence with
# the patched RTL. Its function checks run on the patched sources beside the base's. Each derivative
# runs the same flow and checks as a base, timed, beside them, and the parity derivative its own
# testbench.
SIGNOFF_CONFIG := signoff/$(SIGNOFF_NAME).toml
SIGNOFF_OUT := build/signoff

.PHONY: ci ci-function ci-bench ci-flow ci-eco ci-eco-function ci-parity-function $(addprefix ci-flow-,$(GRADES) $(LEVELS))
ci:
	$(MAKE) eco-source
	$(MAKE) -j 7 ci-function ci-bench ci-eco-function ci-parity-function $(addprefix ci-flow-,$(GRADES) $(LEVELS))

ci-function: bench-params
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci-function$(if $(ECO),-eco)

ci-bench:
	signoff run signoff/lpl_1500.toml --only lock,design,bench --out $(SIGNOFF_OUT)/ci-bench-1500

ci-eco-function:
	$(MAKE) ECO=1 GRADE=1350 ci-function
	signoff run signoff/lpl_1500_eco.toml --only lock,design,bench --out $(SIGNOFF_OUT)/ci-bench-1500-eco
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design --out $(SIGNOFF_OUT)/ci-design-$$level || exit 1; \
	done

# The parity derivative has a testbench of its own: the sign-off bench with coverage and mutants, and
# the project's runs with the bit flips, at GAMMA_ENTRIES 8, 32 and 40 and from random starts.
ci-parity-function:
	$(MAKE) LEVEL=lpl_par bench-params
	signoff run signoff/lpl_par.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci-function-par

$(addprefix ci-flow-,$(GRADES)): ci-flow-%:
	$(MAKE) GRADE=$* ci-flow
	$(MAKE) ECO=1 GRADE=$* ci-eco

# the derivatives, timed, since CI must stay within its time
$(addprefix ci-flow-,$(LEVELS)): ci-flow-%:
	@start=$$(date +%s); $(MAKE) LEVEL=$* ci-flow || exit 1; \
	echo "ci-flow-$*: $$(( $$(date +%s) - start )) s"

ci-flow: eco check-floorplan equiv-final
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/3_place.def --out $(SIGNOFF_OUT)/ci-early-$(SIGNOFF_NAME)
	python3 scripts/check_flow.py $(BUILD_DIR)/reports/6_final.rpt --pending signoff/pending \
	  --design $(GRADE_NAME) --rail-loop $(BUILD_DIR)/reports/6_final.rpt
	python3 scripts/slvt_share.py $(BUILD_DIR)/6_final.v

ci-eco: eco equiv-final
	signoff run $(SIGNOFF_CONFIG) --only frozen --out $(SIGNOFF_OUT)/ci-frozen-$(SIGNOFF_NAME)
	python3 scripts/check_flow.py $(BUILD_DIR)/reports/6_final.rpt --pending signoff/pending \
	  --design $(GRADE_NAME) --rail-loop $(BUILD_DIR)/reports/6_final.rpt
	python3 scripts/slvt_share.py $(BUILD_DIR)/6_final.v
-include tools/checks.mk
-include tools/handoff.mk
-include tools/census.mk

# sign-off
# Both grades' bases to GDS and the hand-off views, built side by side, then both changed designs on
# them beside the derivatives, then for each of the six in turn the project's own checks of the
# targets that the command does not measure (floorplan and scan targets, the scan shift and
# four-state simulations, the testbench over GAMMA_ENTRIES, clock slew at every corner and mode, the
# rail loop, the router's results and the SLVT share of the final netlist) and the sign-off command
# under its release bars, which leave nothing open and compare the run's figures with
# runs/signoff.csv. The sign-off runs go one at a time, as each takes most of the machine's memory.
# The changed design has no placement of its own, so its floorplan and scan targets are the base's.
.PHONY: signoff signoff-layouts signoff-grade $(addprefix layout-,$(GRADES)) $(addprefix eco-layout-,$(GRADES)) \
  $(addprefix level-layout-,$(LEVELS))
signoff: signoff-layouts
	for grade in $(GRADES); do $(MAKE) GRADE=$$grade signoff-grade || exit 1; done
	for grade in $(GRADES); do $(MAKE) ECO=1 GRADE=$$grade signoff-grade || exit 1; done
	for level in $(LEVELS); do $(MAKE) LEVEL=$$level signoff-grade || exit 1; done

signoff-layouts:
	$(MAKE) -j 2 $(addprefix layout-,$(GRADES))
	$(MAKE) eco-source
	$(MAKE) -j 4 $(addprefix eco-layout-,$(GRADES)) $(addprefix level-layout-,$(LEVELS))

$(addprefix layout-,$(GRADES)): layout-%:
	$(MAKE) GRADE=$* gds picture final handoff

$(addprefix eco-layout-,$(GRADES)): eco-layout-%:
	$(MAKE) ECO=1 GRADE=$* gds picture final handoff

$(addprefix level-layout-,$(LEVELS)): level-layout-%:
	$(MAKE) LEVEL=$* gds picture final handoff

# SIGNOFF_FLAGS=--record renews runs/signoff.csv from a new layout's run, before a release run
SIGNOFF_FLAGS ?= --release
signoff-grade: gds picture final handoff scan-sim xprop-sim bench-params equiv-final $(if $(ECO),,check-floorplan)
	python3 scripts/check_flow.py $(BUILD_DIR)/reports/6_final.rpt --pending signoff/pending \
	  --design $(GRADE_NAME) --rail-loop $(BUILD_DIR)/reports/6_final.rpt
	python3 scripts/slvt_share.py $(BUILD_DIR)/6_final.v > $(BUILD_DIR)/reports/slvt_final.rpt \
	  || { cat $(BUILD_DIR)/reports/slvt_final.rpt; exit 1; }
	cat $(BUILD_DIR)/reports/slvt_final.rpt
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)
	python3 scripts/clock_share.py --activity $(SIGNOFF_OUT)/$(SIGNOFF_NAME)/activity/activity.tcl \
	  --instances $(SIGNOFF_OUT)/$(SIGNOFF_NAME)/power/instances.tsv --output $(BUILD_DIR)/reports/clock_share.rpt
