BUILD_DIR ?= build/lpl
DESIGN ?= lpl
LAYPNR ?= laypnr
STA ?= sta
HANDOFF_DIR ?= $(BUILD_DIR)/handoff
HANDOFF_REPORT ?= $(BUILD_DIR)/reports/handoff.rpt
HANDOFF_LOG_DIR ?= $(BUILD_DIR)/logs
HANDOFF_SDC := constraints/lpl_views.sdc
HANDOFF_CORNERS := ss tt ff
HANDOFF_THREADS := 4
HANDOFF_CPUS ?= 8-11

# stage stamps, where the root Makefile does not give them
ifndef content_hash
content_hash = $(shell { printf '%s\n' '$(2)'; cat $(1); } | sha256sum | cut -c1-16)

$(BUILD_DIR)/stamps/%:
	mkdir -p $(@D)
	rm -f $(@D)/$(basename $*).*
	touch $@
endif

# The views follow the routing and stream stages' hashes, as the layout stages follow theirs.
HANDOFF_INPUTS := tools/handoff.mk flow/handoff.tcl flow/settings.tcl flow/backend_settings.tcl \
  $(HANDOFF_SDC) $(wildcard constraints/*.sdc) /opt/signoff/sdc.tcl rtl/$(DESIGN).sv
HANDOFF_SETTINGS := THREADS=$(HANDOFF_THREADS) CORNERS=$(HANDOFF_CORNERS) $(shell $(LAYPNR) -version) STA=$(shell $(STA) -version) \
  ROUTE=$(ROUTE_HASH) GDS=$(GDS_HASH)
HANDOFF_HASH := $(call content_hash,$(HANDOFF_INPUTS),$(HANDOFF_SETTINGS))

# ports of the RTL top, one bit a line
HANDOFF_PORT_BITS = \
  $$1 == "module" && $$2 == "$(DESIGN)" { inside = 1; next } \
  inside && /^[ \t]*\);/ { exit } \
  inside && ($$1 == "input" || $$1 == "output" || $$1 == "inout") { \
    name = $$NF; sub(/[,;]$$/, "", name); \
    if (!match($$0, /\[[0-9]+:[0-9]+\]/)) { print name; next } \
    split(substr($$0, RSTART + 1, RLENGTH - 2), range, ":"); \
    low = range[1] < range[2] ? range[1] : range[2]; high = range[1] + range[2] - low; \
    for (bit = low; bit <= high; bit++) print name "[" bit "]" \
  }

# checks of the views
# The abstract must match the die and carry every port bit and both supplies on M9. Each
# Liberty view must read back into sta without an error or a warning and name every port bit.
define check_handoff
	@ports=$$(awk '$(HANDOFF_PORT_BITS)' rtl/$(DESIGN).sv); count=$$(printf '%s\n' "$$ports" | grep -c .); \
	[ "$$count" -gt 0 ] || { echo "handoff: no ports found in rtl/$(DESIGN).sv"; exit 1; }; \
	echo "rtl/$(DESIGN).sv: $$count port bits" > $(HANDOFF_REPORT).part; \
	lef=$(HANDOFF_DIR)/$(DESIGN).lef; \
	die=$$(awk '$$1 == "UNITS" { unit = $$4 } $$1 == "DIEAREA" { printf "%g x %g", ($$7 - $$3) / unit, ($$8 - $$4) / unit; exit }' $(BUILD_DIR)/6_final.def); \
	size=$$(awk '$$1 == "SIZE" { printf "%g x %g", $$2, $$4; exit }' $$lef); \
	missing=$$(printf '%s\n' "$$ports" | awk 'NR == FNR { if ($$1 == "PIN") pin[$$2] = 1; next } !($$1 in pin)' $$lef - | wc -l); \
	supplies=$$(awk '$$1 == "PIN" { pin = $$2 } $$1 == "END" && $$2 == pin { pin = "" } $$1 == "LAYER" && $$2 == "M9" && (pin == "VDD" || pin == "VSS") { found[pin] = 1 } \
	  END { print length(found) }' $$lef); \
	echo "$$lef: size $$size, die $$die; $$missing port bits missing; $$supplies of VDD and VSS on M9" >> $(HANDOFF_REPORT).part; \
	status=0; \
	[ -s $$lef ] && [ "$$size" = "$$die" ] && [ "$$missing" -eq 0 ] && [ "$$supplies" -eq 2 ] || status=1; \
	for corner in $(HANDOFF_CORNERS); do \
	  lib=$(HANDOFF_DIR)/$(DESIGN)_$$corner.lib; log=$(HANDOFF_LOG_DIR)/6_handoff_read_$$corner.log; \
	  { echo "read_liberty $$lib"; \
	    echo "set missing 0"; \
	    echo "foreach port {$$ports} { if {![llength [get_lib_pins -quiet */$(DESIGN)/\$$port]]} { puts \"missing \$$port\"; incr missing } }"; \
	    echo "puts \"read back, \$$missing port bits missing\""; \
	    echo "exit [expr {\$$missing > 0}]"; } \
	  | $(STA) -no_init -no_splash -exit /dev/stdin > $$log 2>&1 || status=1; \
	  ! grep -q '^Warning' $$log || status=1; \
	  echo "$$lib: $$(grep -c '^Error' $$log) errors, $$(grep -c '^Warning' $$log) warnings, $$(grep '^read back' $$log || echo 'not read back')" \
	    >> $(HANDOFF_REPORT).part; \
	done; \
	cat $(HANDOFF_REPORT).part; \
	[ $$status -eq 0 ] || { rm -f $(HANDOFF_REPORT).part; echo "handoff: a view failed its check"; exit 1; }
	mv $(HANDOFF_REPORT).part $(HANDOFF_REPORT)
endef

.PHONY: handoff handoff-check
handoff: $(HANDOFF_REPORT)

$(HANDOFF_REPORT): $(BUILD_DIR)/stamps/handoff.$(HANDOFF_HASH) | $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.gds
	rm -rf $(HANDOFF_DIR) $@
	mkdir -p $(HANDOFF_DIR) $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	cp $(BUILD_DIR)/6_final.gds $(HANDOFF_DIR)/$(DESIGN).gds
	cp $(BUILD_DIR)/6_final.v $(HANDOFF_DIR)/$(DESIGN).v
	@for corner in $(HANDOFF_CORNERS); do \
	  log=$(BUILD_DIR)/logs/6_handoff_$$corner.log; time=$(BUILD_DIR)/reports/6_handoff_$${corner}_time.txt; \
	  HANDOFF_CORNER=$$corner HANDOFF_SDC=$(HANDOFF_SDC) HANDOFF_DIR=$(HANDOFF_DIR) LAYOUT_BUILD_DIR=$(BUILD_DIR) \
	    taskset -c $(HANDOFF_CPUS) /usr/bin/time -f '%e s, %M kB peak' -o $$time \
	    $(LAYPNR) -threads $(HANDOFF_THREADS) -no_splash -exit flow/handoff.tcl > $$log 2>&1 \
	    || { tail -20 $$log; exit 1; }; \
	  echo "6_handoff_$$corner: $$(cat $$time)"; \
	done
	$(check_handoff)

# the checks alone, on the views in HANDOFF_DIR
handoff-check:
	$(check_handoff)
