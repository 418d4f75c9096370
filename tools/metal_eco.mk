GRADE_NAME ?= lpl
LAYOUT_GRADE ?= 1350
FUNC_SDC ?= constraints/lpl_func.sdc
SHIFT_SDC ?= constraints/lpl_shift.sdc
LAYPNR ?= laypnr
OPENROAD ?= openroad
PYTHON_EXE ?= python3

# metal-only change of function
# The change list is made on the grade's signed-off base, read from METAL_ECO_BASE, and every
# view of the changed design is written into METAL_ECO_DIR. The base is never written.
METAL_ECO_BASE ?= $(if $(BASE_BUILD_DIR),$(BASE_BUILD_DIR),build/$(GRADE_NAME))
METAL_ECO_DIR ?= build/$(GRADE_NAME)_eco
METAL_ECO_CHANGES ?= eco/fast_fall.tcl
METAL_ECO_THREADS := 4
# The changed nets are routed up to each of these layers in turn, and those with wire above
# it in a second pass up to the signal layers' top. Of the routes without violations, the one
# that changes the fewest layers, then the fewest shapes, is kept.
METAL_ECO_TOP_LAYERS ?= M3 M4 M5 M6 M7
METAL_ECO_TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

ifeq ($(wildcard $(METAL_ECO_CHANGES)),)
$(error METAL_ECO_CHANGES names no file: $(METAL_ECO_CHANGES))
endif

# stage stamps, where the root Makefile does not give them for this folder
ifndef content_hash
content_hash = $(shell { printf '%s\n' '$(2)'; cat $(1); } | sha256sum | cut -c1-16)
endif
ifneq ($(abspath $(METAL_ECO_DIR)),$(abspath $(BUILD_DIR)))
$(METAL_ECO_DIR)/stamps/%:
	mkdir -p $(@D)
	rm -f $(@D)/$(basename $*).*
	touch $@
endif

# The base enters the hash by its content, so a rebuilt base redoes the change.
METAL_ECO_UPSTREAM := BASE=$(shell cat $(addprefix $(METAL_ECO_BASE)/6_final.,odb def spef) 2>/dev/null | sha256sum | cut -c1-16)
METAL_ECO_COMMON := tools/metal_eco.mk flow/settings.tcl flow/backend_settings.tcl flow/clock_report.tcl \
  $(FUNC_SDC) $(SHIFT_SDC) constraints/lpl_func_mode.sdc constraints/lpl_shift_mode.sdc constraints/lpl_common.sdc /opt/signoff/sdc.tcl
METAL_ECO_HASH := $(call content_hash,$(METAL_ECO_COMMON) flow/metal_eco.tcl flow/metal_eco_route.tcl flow/splice_def.py \
  flow/metal_eco_final.tcl $(METAL_ECO_CHANGES),THREADS=$(METAL_ECO_THREADS) GRADE=$(LAYOUT_GRADE) CHANGES=$(METAL_ECO_CHANGES) \
  LAYERS=$(METAL_ECO_TOP_LAYERS) $(shell $(LAYPNR) -version) $(METAL_ECO_UPSTREAM))
METAL_ECO_GDS_HASH := $(call content_hash,tools/metal_eco.mk flow/stream.py,ECO=$(METAL_ECO_HASH))
METAL_ECO_SLEW_HASH := $(call content_hash,$(METAL_ECO_COMMON) scripts/clock_slew.tcl scripts/check_clock_slew.py,THREADS=$(METAL_ECO_THREADS) \
  ECO=$(METAL_ECO_HASH) $(shell $(OPENROAD) -version))
METAL_ECO_PICTURE_HASH := $(call content_hash,tools/metal_eco.mk flow/settings.tcl flow/backend_settings.tcl flow/picture.tcl flow/units.tcl,\
  ECO=$(METAL_ECO_HASH) $(shell $(OPENROAD) -version))

metal_eco_environment = LAYOUT_GRADE=$(LAYOUT_GRADE) LAYOUT_BUILD_DIR=$(METAL_ECO_DIR) LAYOUT_SDC=$(FUNC_SDC) \
  LAYOUT_SHIFT_SDC=$(SHIFT_SDC) METAL_ECO_BASE=$(METAL_ECO_BASE) METAL_ECO_CHANGES=$(METAL_ECO_CHANGES)
metal_eco_timed = /usr/bin/time -f '%e s, %M kB peak'
metal_eco_laypnr = $(LAYPNR) -threads $(METAL_ECO_THREADS) -no_splash -exit

# run_metal_eco: log name, command
define run_metal_eco
	mkdir -p $(METAL_ECO_DIR)/logs $(METAL_ECO_DIR)/reports
	@$(metal_eco_environment) $(metal_eco_timed) -o $(METAL_ECO_DIR)/reports/$(1)_time.txt $(2) \
	  > $(METAL_ECO_DIR)/logs/$(1).log 2>&1 || { tail -20 $(METAL_ECO_DIR)/logs/$(1).log; exit 1; }
	@echo "$(1): $$(cat $(METAL_ECO_DIR)/reports/$(1)_time.txt)"
endef

.PHONY: metal-eco metal-eco-views
metal-eco: $(METAL_ECO_DIR)/6_final.gds $(METAL_ECO_DIR)/reports/clock_slew.rpt
metal-eco-views: $(METAL_ECO_DIR)/6_final.odb

# The netlist edits, the routes of the changed nets in scratch sessions, the splices and the
# final session run as one stage, since each step reads what the one before wrote. A route
# that stops or leaves violations drops its top layer out; a session that ends without its
# report has crashed and stops the stage.
$(METAL_ECO_DIR)/6_final.odb: $(METAL_ECO_DIR)/stamps/metal_eco.$(METAL_ECO_HASH) | $(METAL_ECO_BASE)/6_final.odb
	rm -f $(addprefix $(METAL_ECO_DIR)/6_final.,odb def v spef) $(METAL_ECO_DIR)/6_[123]_* \
	  $(METAL_ECO_DIR)/reports/6_[12345]_* $(METAL_ECO_DIR)/reports/6_metal_eco_* $(METAL_ECO_DIR)/reports/6_final.rpt \
	  $(METAL_ECO_DIR)/logs/6_[12345]_*
	$(call run_metal_eco,6_1_metal_eco,$(metal_eco_laypnr) flow/metal_eco.tcl)
	@route() { \
	  $(metal_eco_environment) METAL_ECO_TOP_LAYER=$$1 METAL_ECO_ROUTE=$$2 METAL_ECO_ROUTE_DEF=$$3 METAL_ECO_ROUTE_NETS=$$4 \
	    $(metal_eco_timed) -o $(METAL_ECO_DIR)/reports/6_2_route_$$2_time.txt \
	    $(metal_eco_laypnr) flow/metal_eco_route.tcl > $(METAL_ECO_DIR)/logs/6_2_route_$$2.log 2>&1; \
	  status=$$?; \
	  test -f $(METAL_ECO_DIR)/reports/6_2_route_$$2.rpt \
	    || { tail -20 $(METAL_ECO_DIR)/logs/6_2_route_$$2.log; echo "6_2_route_$$2: no report, exit $$status"; exit 1; }; \
	  echo "6_2_route_$$2: $$(cat $(METAL_ECO_DIR)/reports/6_2_route_$$2.rpt), $$(tail -1 $(METAL_ECO_DIR)/reports/6_2_route_$$2_time.txt)"; \
	  test $$status -eq 0; \
	}; \
	splice() { \
	  $(PYTHON_EXE) flow/splice_def.py splice --patched $(METAL_ECO_DIR)/$$1 --routed $(METAL_ECO_DIR)/6_2_routed_$$2.def \
	    --nets $(METAL_ECO_DIR)/6_2_nets_$$2.txt --output $(METAL_ECO_DIR)/$$3 >> $(METAL_ECO_DIR)/logs/6_3_splice.log 2>&1 \
	    || { tail -5 $(METAL_ECO_DIR)/logs/6_3_splice.log; exit 1; }; \
	}; \
	for layer in $(METAL_ECO_TOP_LAYERS); do \
	  route $$layer $$layer 6_1_patched.def 6_1_changed_nets.txt || continue; \
	  splice 6_1_patched.def $$layer 6_3_spliced_$$layer.def; \
	  if test -s $(METAL_ECO_DIR)/6_2_upper_$$layer.txt; then \
	    if route "" $${layer}_upper 6_3_spliced_$$layer.def 6_2_upper_$$layer.txt; then \
	      splice 6_3_spliced_$$layer.def $${layer}_upper 6_3_spliced_$$layer.def; \
	    else \
	      rm $(METAL_ECO_DIR)/6_3_spliced_$$layer.def; \
	    fi; \
	  fi; \
	done
	$(call run_metal_eco,6_3_choose,$(PYTHON_EXE) flow/splice_def.py choose --patched $(METAL_ECO_DIR)/6_1_patched.def \
	  --candidates $(addprefix $(METAL_ECO_DIR)/6_3_spliced_,$(addsuffix .def,$(METAL_ECO_TOP_LAYERS))) \
	  --nets $(METAL_ECO_DIR)/6_1_changed_nets.txt --lef $(METAL_ECO_TECH_LEF) \
	  --output $(METAL_ECO_DIR)/6_3_spliced.def --report $(METAL_ECO_DIR)/reports/6_3_choose.rpt)
	@tail -1 $(METAL_ECO_DIR)/reports/6_3_choose.rpt
	$(call run_metal_eco,6_4_final,$(metal_eco_laypnr) flow/metal_eco_final.tcl)
	$(call run_metal_eco,6_5_compare,$(PYTHON_EXE) flow/splice_def.py compare --base $(METAL_ECO_BASE)/6_final.def \
	  --final $(METAL_ECO_DIR)/6_final.def --lef $(METAL_ECO_TECH_LEF) \
	  --nets $(METAL_ECO_DIR)/6_1_changed_nets.txt --report $(METAL_ECO_DIR)/reports/6_metal_eco_compare.rpt)
	@tail -1 $(METAL_ECO_DIR)/reports/6_metal_eco_compare.rpt

$(METAL_ECO_DIR)/6_final.gds: $(METAL_ECO_DIR)/stamps/gds.$(METAL_ECO_GDS_HASH) | $(METAL_ECO_DIR)/6_final.odb
	$(call run_metal_eco,6_stream,$(PYTHON_EXE) flow/stream.py)

# clock slew at every corner of both modes, one session each
$(METAL_ECO_DIR)/reports/clock_slew.rpt: $(METAL_ECO_DIR)/stamps/final.$(METAL_ECO_SLEW_HASH) | $(METAL_ECO_DIR)/6_final.odb
	$(metal_eco_environment) $(PYTHON_EXE) scripts/check_clock_slew.py \
	  --command "$(OPENROAD) -threads $(METAL_ECO_THREADS) -no_init -no_splash -exit" \
	  --mode func=$(FUNC_SDC) --mode shift=$(SHIFT_SDC) --corners ss tt ff \
	  --logs $(METAL_ECO_DIR)/logs --report $@

$(METAL_ECO_DIR)/reports/final.png: $(METAL_ECO_DIR)/stamps/final_picture.$(METAL_ECO_PICTURE_HASH) | $(METAL_ECO_DIR)/6_final.odb
	$(call run_metal_eco,6_picture,env QT_QPA_PLATFORM=offscreen $(OPENROAD) -threads $(METAL_ECO_THREADS) -no_init -no_splash -exit flow/picture.tcl)

# In place of the backend stages, as for the changed design's own build folder, the usual
# stage names and hashes stand for the metal-only change, so that later stages follow it.
ifndef ROUTE_HASH
ECO_HASH := $(METAL_ECO_HASH)
GDS_HASH := $(METAL_ECO_GDS_HASH)
.PHONY: eco final gds picture
eco: $(METAL_ECO_DIR)/6_final.odb
final: $(METAL_ECO_DIR)/reports/clock_slew.rpt
gds: $(METAL_ECO_DIR)/6_final.gds
picture: $(METAL_ECO_DIR)/reports/final.png
endif
