BUILD_DIR ?= build/lpl

.DELETE_ON_ERROR:
FUNC_SDC ?= constraints/lpl_func.sdc
SHIFT_SDC ?= constraints/lpl_shift.sdc
LAYOUT_GRADE ?= 1350
BACKEND_FUNC_SDC ?= $(FUNC_SDC)
BACKEND_SHIFT_SDC ?= $(SHIFT_SDC)
BACKEND_THREADS := 8
ECO_THREADS := 4
CLOCK_SLEW_THREADS := 4
ECO_CHANGES ?= eco/hold_chain_loads.tcl
LAYPNR ?= laypnr
OPENROAD ?= openroad
PYTHON_EXE ?= python3

# stage stamps, where the root Makefile does not give them
ifndef content_hash
content_hash = $(shell { printf '%s\n' '$(2)'; cat $(1); } | sha256sum | cut -c1-16)

$(BUILD_DIR)/stamps/%:
	mkdir -p $(@D)
	rm -f $(@D)/$(basename $*).*
	touch $@
endif

# Each stage hashes its own files and the hash of the stage before it. Without
# the placement stage's hash, as on a copied placement, the placed database
# itself is hashed.
ifdef PLACE_HASH
BACKEND_UPSTREAM := PLACE=$(PLACE_HASH)
else
BACKEND_UPSTREAM := PLACE=$(shell cat $(BUILD_DIR)/3_place.odb 2>/dev/null | sha256sum | cut -c1-16)
endif
BACKEND_SETTINGS := THREADS=$(BACKEND_THREADS) GRADE=$(LAYOUT_GRADE) $(shell $(LAYPNR) -version)
BACKEND_COMMON := tools/backend.mk flow/settings.tcl flow/backend_settings.tcl \
  $(BACKEND_FUNC_SDC) $(BACKEND_SHIFT_SDC) constraints/lpl_func_mode.sdc constraints/lpl_shift_mode.sdc constraints/lpl_common.sdc /opt/signoff/sdc.tcl
CTS_HASH := $(call content_hash,$(BACKEND_COMMON) flow/cts.tcl flow/clock_report.tcl flow/clock_hookup.tcl,$(BACKEND_SETTINGS) $(BACKEND_UPSTREAM))
ROUTE_HASH := $(call content_hash,$(BACKEND_COMMON) flow/route.tcl flow/clock_report.tcl,$(BACKEND_SETTINGS) CTS=$(CTS_HASH))

# The ECO stage runs on the routed database with the change list that ECO_CHANGES names (by
# default the loads moved ahead of hold chains), or with none where it is empty. The final views
# and every later stage follow its hash.
ifneq ($(ECO_CHANGES),)
ifeq ($(wildcard $(ECO_CHANGES)),)
$(error ECO_CHANGES names no file: $(ECO_CHANGES))
endif
endif
ECO_HASH := $(call content_hash,$(BACKEND_COMMON) flow/eco.tcl flow/path_classes.tcl flow/clock_report.tcl flow/clock_hookup.tcl $(ECO_CHANGES),THREADS=$(ECO_THREADS) CHANGES=$(ECO_CHANGES) $(shell $(LAYPNR) -version) ROUTE=$(ROUTE_HASH))
FINAL_HASH := $(call content_hash,$(BACKEND_COMMON) scripts/clock_slew.tcl scripts/check_clock_slew.py,THREADS=$(CLOCK_SLEW_THREADS) ECO=$(ECO_HASH) $(shell $(OPENROAD) -version))
GDS_HASH := $(call content_hash,tools/backend.mk flow/stream.py,ECO=$(ECO_HASH))
FINAL_PICTURE_HASH := $(call content_hash,tools/backend.mk flow/settings.tcl flow/backend_settings.tcl flow/picture.tcl flow/units.tcl,ECO=$(ECO_HASH) $(shell $(OPENROAD) -version))

backend_environment = LAYOUT_GRADE=$(LAYOUT_GRADE) LAYOUT_BUILD_DIR=$(BUILD_DIR) LAYOUT_SDC=$(BACKEND_FUNC_SDC) LAYOUT_SHIFT_SDC=$(BACKEND_SHIFT_SDC) \
  ECO_CHANGES=$(ECO_CHANGES)
backend_timed = /usr/bin/time -f '%e s, %M kB peak'

# run_backend: log name, command
define run_backend
	mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	@$(backend_environment) $(backend_timed) -o $(BUILD_DIR)/reports/$(1)_time.txt $(2) \
	  > $(BUILD_DIR)/logs/$(1).log 2>&1 || { tail -20 $(BUILD_DIR)/logs/$(1).log; exit 1; }
	@echo "$(1): $$(cat $(BUILD_DIR)/reports/$(1)_time.txt)"
endef

.PHONY: cts route eco final gds picture
cts: $(BUILD_DIR)/4_cts.odb
route: $(BUILD_DIR)/5_route.odb
eco: $(BUILD_DIR)/6_final.odb
final: $(BUILD_DIR)/reports/clock_slew.rpt
gds: $(BUILD_DIR)/6_final.gds
picture: $(BUILD_DIR)/reports/final.png

$(BUILD_DIR)/4_cts.odb: $(BUILD_DIR)/stamps/cts.$(CTS_HASH) | $(BUILD_DIR)/3_place.odb
	$(call run_backend,4_cts,$(LAYPNR) -threads $(BACKEND_THREADS) -no_splash -exit flow/cts.tcl)

$(BUILD_DIR)/5_route.odb: $(BUILD_DIR)/stamps/route.$(ROUTE_HASH) | $(BUILD_DIR)/4_cts.odb
	$(call run_backend,5_route,$(LAYPNR) -threads $(BACKEND_THREADS) -no_splash -exit flow/route.tcl)

# The final views go first, so that a refused ECO leaves none behind for the later stages.
$(BUILD_DIR)/6_final.odb: $(BUILD_DIR)/stamps/eco.$(ECO_HASH) | $(BUILD_DIR)/5_route.odb
	rm -f $(addprefix $(BUILD_DIR)/6_final.,odb def v spef) $(BUILD_DIR)/reports/6_final.rpt
	$(call run_backend,6_eco,$(LAYPNR) -threads $(ECO_THREADS) -no_splash -exit flow/eco.tcl)

# clock slew at every corner of both modes, one session each
$(BUILD_DIR)/reports/clock_slew.rpt: $(BUILD_DIR)/stamps/final.$(FINAL_HASH) | $(BUILD_DIR)/6_final.odb
	$(backend_environment) python3 scripts/check_clock_slew.py \
	  --command "$(OPENROAD) -threads $(CLOCK_SLEW_THREADS) -no_init -no_splash -exit" \
	  --mode func=$(BACKEND_FUNC_SDC) --mode shift=$(BACKEND_SHIFT_SDC) --corners ss tt ff \
	  --logs $(BUILD_DIR)/logs --report $@

$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/stamps/gds.$(GDS_HASH) | $(BUILD_DIR)/6_final.odb
	$(call run_backend,6_stream,$(PYTHON_EXE) flow/stream.py)

$(BUILD_DIR)/reports/final.png: $(BUILD_DIR)/stamps/final_picture.$(FINAL_PICTURE_HASH) | $(BUILD_DIR)/6_final.odb
	$(call run_backend,6_picture,env QT_QPA_PLATFORM=offscreen $(OPENROAD) -threads $(BACKEND_THREADS) -no_init -no_splash -exit flow/picture.tcl)
