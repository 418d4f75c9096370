BUILD_DIR ?= build/lpl
DESIGN ?= lpl
LAYPNR ?= laypnr
STA ?= sta
HANDOFF_DIR ?= $(BUILD_DIR)/handoff
HANDOFF_REPORT ?= $(BUILD_DIR)/reports/handoff.rpt
HANDOFF_LOG_DIR ?= $(BUILD_DIR)/logs
FUNC_SDC ?= constraints/lpl_func.sdc
SHIFT_SDC ?= constraints/lpl_shift.sdc
GRADE_NAME ?= $(DESIGN)
HANDOFF_SDC := $(FUNC_SDC)
HANDOFF_SHIFT_SDC := $(SHIFT_SDC)
HANDOFF_CORNERS := ss tt ff
HANDOFF_THREADS := 4

# stage stamps, where the root Makefile does not give them
ifndef content_hash
content_hash = $(shell { printf '%s\n' '$(2)'; cat $(1); } | sha256sum | cut -c1-16)

$(BUILD_DIR)/stamps/%:
	mkdir -p $(@D)
	rm -f $(@D)/$(basename $*).*
	touch $@
endif

# The views follow the ECO and stream stages' hashes, as the layout stages follow theirs.
HANDOFF_INPUTS := tools/handoff.mk flow/handoff.tcl flow/settings.tcl flow/backend_settings.tcl \
  $(HANDOFF_SDC) $(HANDOFF_SHIFT_SDC) constraints/lpl_func_mode.sdc constraints/lpl_shift_mode.sdc constraints/lpl_common.sdc /opt/signoff/sdc.tcl $(RTL_DIR)/$(DESIGN).sv scripts/check_handoff.py
HANDOFF_SETTINGS := THREADS=$(HANDOFF_THREADS) CORNERS=$(HANDOFF_CORNERS) $(shell $(LAYPNR) -version) STA=$(shell $(STA) -version) \
  ECO=$(ECO_HASH) GDS=$(GDS_HASH)
HANDOFF_HASH := $(call content_hash,$(HANDOFF_INPUTS),$(HANDOFF_SETTINGS))

# checks of the views
# The abstract must match the die and carry every port bit and both supplies on M9. Each
# Liberty view must read back into sta without an error or a warning and name every port bit,
# and each shift view must time every scan output. The constraints of each mode must carry
# both clocks at their source's periods, propagated, its case analysis, both delays on every
# port bit and no port driver.
check_handoff = python3 scripts/check_handoff.py --design $(DESIGN) --rtl $(RTL_DIR)/$(DESIGN).sv \
  --def $(BUILD_DIR)/6_final.def --views $(HANDOFF_DIR) --corners $(HANDOFF_CORNERS) \
  --name $(GRADE_NAME) --mode func=$(HANDOFF_SDC) --mode shift=$(HANDOFF_SHIFT_SDC) --timed shift=scan_out \
  --sta "$(STA) -no_init -no_splash -exit" --logs $(HANDOFF_LOG_DIR) --report $(HANDOFF_REPORT)

.PHONY: handoff handoff-check
handoff: $(HANDOFF_REPORT)

$(HANDOFF_REPORT): $(BUILD_DIR)/stamps/handoff.$(HANDOFF_HASH) | $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.gds
	rm -rf $(HANDOFF_DIR) $@
	mkdir -p $(HANDOFF_DIR) $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	cp $(BUILD_DIR)/6_final.gds $(HANDOFF_DIR)/$(GRADE_NAME).gds
	cp $(BUILD_DIR)/6_final.v $(HANDOFF_DIR)/$(GRADE_NAME).v
	@for corner in $(HANDOFF_CORNERS); do \
	  log=$(BUILD_DIR)/logs/6_handoff_$$corner.log; time=$(BUILD_DIR)/reports/6_handoff_$${corner}_time.txt; \
	  HANDOFF_CORNER=$$corner HANDOFF_NAME=$(GRADE_NAME) HANDOFF_SDC=$(HANDOFF_SDC) HANDOFF_DIR=$(HANDOFF_DIR) LAYOUT_BUILD_DIR=$(BUILD_DIR) \
	    LAYOUT_GRADE=$(LAYOUT_GRADE) /usr/bin/time -f '%e s, %M kB peak' -o $$time \
	    $(LAYPNR) -threads $(HANDOFF_THREADS) -no_splash -exit flow/handoff.tcl > $$log 2>&1 \
	    || { tail -20 $$log; exit 1; }; \
	  echo "6_handoff_$$corner: $$(cat $$time)"; \
	done
	@for corner in $(HANDOFF_CORNERS); do \
	  log=$(BUILD_DIR)/logs/6_handoff_shift_$$corner.log; time=$(BUILD_DIR)/reports/6_handoff_shift_$${corner}_time.txt; \
	  HANDOFF_MODE=shift HANDOFF_CORNER=$$corner HANDOFF_NAME=$(GRADE_NAME) HANDOFF_SDC=$(HANDOFF_SHIFT_SDC) HANDOFF_DIR=$(HANDOFF_DIR) \
	    LAYOUT_BUILD_DIR=$(BUILD_DIR) LAYOUT_GRADE=$(LAYOUT_GRADE) /usr/bin/time -f '%e s, %M kB peak' -o $$time \
	    $(LAYPNR) -threads $(HANDOFF_THREADS) -no_splash -exit flow/handoff.tcl > $$log 2>&1 \
	    || { tail -20 $$log; exit 1; }; \
	  echo "6_handoff_shift_$$corner: $$(cat $$time)"; \
	done
	$(check_handoff)

# the checks alone, on the views in HANDOFF_DIR
handoff-check:
	$(check_handoff)
