FLOW_HOME ?= /opt/orfs/flow
LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
GAMMA_ENTRIES ?= 32
RTL_DIR ?= rtl
RTL_FILES := $(sort $(wildcard $(RTL_DIR)/*.sv))
FUNC_SDC ?= constraints/lpl_func.sdc
SYNTH_SDC := $(FUNC_SDC) constraints/lpl_func_mode.sdc constraints/lpl_common.sdc
SYNTH_NETLIST := $(BUILD_DIR)/1_synth.v

# A level whose zone banks are another macro reads that macro's view beside the released two, and
# its RTL defines reach the read of the sources.
RTL_DEFINES ?=
ZONE_BANK_MACRO ?= fakeram7_256x32
SYNTH_EXTRA_LIBS := $(filter-out $(LIB_DIR)/fakeram7_256x32.lib,$(LIB_DIR)/$(ZONE_BANK_MACRO).lib)

SYNTH_INPUTS := tools/synth.mk tools/synth.tcl $(RTL_FILES) $(SYNTH_SDC) /opt/signoff/sdc.tcl scripts/slvt_share.py $(SYNTH_EXTRA_LIBS)
SYNTH_SETTINGS := GAMMA_ENTRIES=$(GAMMA_ENTRIES) LIB_DIR=$(LIB_DIR) $(shell gatesyn --version) \
  $(if $(RTL_DEFINES),DEFINES=$(RTL_DEFINES)) $(if $(SYNTH_EXTRA_LIBS),LIBS=$(SYNTH_EXTRA_LIBS))
SYNTH_HASH := $(call content_hash,$(SYNTH_INPUTS),$(SYNTH_SETTINGS))

.PHONY: synth
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(BUILD_DIR)/stamps/synth.$(SYNTH_HASH)
	rm -rf $(BUILD_DIR)/synth_hints
	mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports $(BUILD_DIR)/synth_hints
	SYNTH_DEFINES='$(RTL_DEFINES)' SYNTH_EXTRA_LIBS='$(SYNTH_EXTRA_LIBS)' gatesyn tools/synth.tcl $(LIB_DIR) $(GAMMA_ENTRIES) $(FUNC_SDC) \
	  $(BUILD_DIR) $(BUILD_DIR)/reports $(BUILD_DIR)/synth_hints $(RTL_FILES) \
	  > $(BUILD_DIR)/logs/1_synth.log 2>&1 || { tail -20 $(BUILD_DIR)/logs/1_synth.log; exit 1; }
	@! grep 'SDC-00[0-9]' $(BUILD_DIR)/logs/1_synth.log
	cp $(FUNC_SDC) $(BUILD_DIR)/1_synth.sdc
	grep -E '\[FLOW-040\]|clock gates moved' $(BUILD_DIR)/logs/1_synth.log > $(BUILD_DIR)/reports/synth_summary.txt
	python3 scripts/slvt_share.py $@ >> $(BUILD_DIR)/reports/synth_summary.txt \
	  || { cat $(BUILD_DIR)/reports/synth_summary.txt; exit 1; }
	cat $(BUILD_DIR)/reports/synth_summary.txt
