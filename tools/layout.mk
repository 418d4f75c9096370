BUILD_DIR ?= build/lpl
LAYOUT_GRADE ?= 1350
LAYOUT_OUTLINE ?= 2to1
LAYOUT_NETLIST ?= $(BUILD_DIR)/1_synth.v
FUNC_SDC ?= constraints/lpl_func.sdc
SHIFT_SDC ?= constraints/lpl_shift.sdc
LAYOUT_SDC ?= $(FUNC_SDC)
LAYOUT_THREADS := 8
LAYPNR ?= laypnr
OPENROAD ?= openroad

# stage stamps, where the root Makefile does not give them
ifndef content_hash
content_hash = $(shell { printf '%s\n' '$(2)'; cat $(1); } | sha256sum | cut -c1-16)

$(BUILD_DIR)/stamps/%:
	mkdir -p $(@D)
	rm -f $(@D)/$(basename $*).*
	touch $@
endif

# Each stage hashes its own files and the hash of the stage before it, so that
# a change anywhere upstream reaches it even when both run in one call.
LAYOUT_SETTINGS := THREADS=$(LAYOUT_THREADS) NETLIST=$(LAYOUT_NETLIST) SYNTH=$(SYNTH_HASH) OUTLINE=$(LAYOUT_OUTLINE) $(shell $(LAYPNR) -version)
FLOORPLAN_INPUTS := tools/layout.mk flow/settings.tcl flow/floorplan.tcl flow/scan.tcl
FLOORPLAN_HASH := $(call content_hash,$(FLOORPLAN_INPUTS),$(LAYOUT_SETTINGS))
PDN_HASH := $(call content_hash,flow/pdn.tcl,FLOORPLAN=$(FLOORPLAN_HASH))
PLACE_INPUTS := flow/place.tcl flow/spares.tcl flow/units.tcl flow/stitch.tcl flow/path_classes.tcl $(LAYOUT_SDC) $(SHIFT_SDC) constraints/lpl_func_mode.sdc constraints/lpl_shift_mode.sdc constraints/lpl_common.sdc /opt/signoff/sdc.tcl
PLACE_HASH := $(call content_hash,$(PLACE_INPUTS),PDN=$(PDN_HASH) SDC=$(LAYOUT_SDC) GRADE=$(LAYOUT_GRADE))
PICTURE_HASH := $(call content_hash,flow/place_picture.tcl flow/units.tcl flow/settings.tcl,PLACE=$(PLACE_HASH) $(shell $(OPENROAD) -version))

layout_environment = LAYOUT_OUTLINE=$(LAYOUT_OUTLINE) LAYOUT_GRADE=$(LAYOUT_GRADE) LAYOUT_BUILD_DIR=$(BUILD_DIR) LAYOUT_NETLIST=$(LAYOUT_NETLIST) LAYOUT_SDC=$(LAYOUT_SDC)

# run_layout: stage name, script
define run_layout
	mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	@start=$$(date +%s); \
	$(layout_environment) $(LAYPNR) -threads $(LAYOUT_THREADS) -no_splash -exit $(2) \
	  > $(BUILD_DIR)/logs/$(1).log 2>&1 || { tail -20 $(BUILD_DIR)/logs/$(1).log; exit 1; }; \
	echo "$(1): $$(( $$(date +%s) - start )) s" | tee $(BUILD_DIR)/reports/$(1)_time.txt
endef

.PHONY: floorplan pdn place place-picture check-floorplan
floorplan: $(BUILD_DIR)/2_floorplan.odb
pdn: $(BUILD_DIR)/2_pdn.odb
place: $(BUILD_DIR)/3_place.odb
place-picture: $(BUILD_DIR)/reports/place.png

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/stamps/floorplan.$(FLOORPLAN_HASH) | $(LAYOUT_NETLIST)
	$(call run_layout,2_floorplan,flow/floorplan.tcl)

$(BUILD_DIR)/2_pdn.odb: $(BUILD_DIR)/stamps/pdn.$(PDN_HASH) | $(BUILD_DIR)/2_floorplan.odb
	$(call run_layout,2_pdn,flow/pdn.tcl)

$(BUILD_DIR)/3_place.odb: $(BUILD_DIR)/stamps/place.$(PLACE_HASH) | $(BUILD_DIR)/2_pdn.odb
	$(call run_layout,3_place,flow/place.tcl)

$(BUILD_DIR)/reports/place.png: $(BUILD_DIR)/stamps/place_picture.$(PICTURE_HASH) | $(BUILD_DIR)/3_place.odb
	QT_QPA_PLATFORM=offscreen $(layout_environment) \
	  $(OPENROAD) -threads $(LAYOUT_THREADS) -no_splash -exit flow/place_picture.tcl \
	  > $(BUILD_DIR)/logs/place_picture.log 2>&1 || { tail -20 $(BUILD_DIR)/logs/place_picture.log; exit 1; }

check-floorplan: $(BUILD_DIR)/3_place.odb
	python3 scripts/check_floorplan.py --def $(BUILD_DIR)/3_place.def \
	  --floorplan-def $(BUILD_DIR)/2_floorplan.def --settings flow/settings.tcl
