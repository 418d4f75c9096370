EQUIV_LIBS := $(foreach group,AO INVBUF OA SIMPLE SEQ,$(foreach vt,LVT RVT SLVT,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
ZONE_BANK_MACRO ?= fakeram7_256x32
RTL_DEFINES ?=
EQUIV_MACROS := $(LIB_DIR)/$(ZONE_BANK_MACRO).lib $(LIB_DIR)/fakeram_256x64.lib
EQUIV_DEFINES := $(addprefix -D ,$(RTL_DEFINES))
EQUIV_VERDICT := $(BUILD_DIR)/equiv/verdict.txt
# The verdict does not depend on the thread count, which stays out of the hash.
EQUIV_THREADS ?= 8

EQUIV_INPUTS := tools/equiv.mk $(RTL_FILES)
EQUIV_SETTINGS := SYNTH=$(SYNTH_HASH) $(shell eqcheck --version) $(if $(RTL_DEFINES),DEFINES=$(RTL_DEFINES))
EQUIV_HASH := $(call content_hash,$(EQUIV_INPUTS),$(EQUIV_SETTINGS))

.PHONY: equiv
equiv: $(EQUIV_VERDICT)

# The checker refuses paths through links and inputs in its own folder, so it runs in the real
# folder behind build/ with its inputs one level down.
$(EQUIV_VERDICT): $(BUILD_DIR)/stamps/equiv.$(EQUIV_HASH) | $(SYNTH_NETLIST)
	rm -rf $(BUILD_DIR)/equiv
	mkdir -p $(BUILD_DIR)/equiv/in $(BUILD_DIR)/logs
	gatesyn ref --top $(DESIGN) $(addprefix --lib ,$(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(EQUIV_MACROS)) \
	  -G GAMMA_ENTRIES=$(GAMMA_ENTRIES) $(EQUIV_DEFINES) --findings $(BUILD_DIR)/equiv/in/ref.findings \
	  -o $(BUILD_DIR)/equiv/in/ref.v $(RTL_FILES) > $(BUILD_DIR)/logs/equiv_ref.log 2>&1
	cp $(SYNTH_NETLIST) $(BUILD_DIR)/equiv/in/net.v
	cp -r $(BUILD_DIR)/synth_hints $(BUILD_DIR)/equiv/in/hints
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN)'"; \
	  echo "verilog_design2_top: '$(DESIGN)'"; \
	  echo "liberty_files: [$$(printf "'%s', " $(EQUIV_LIBS) $(EQUIV_MACROS) | sed 's/, $$//')]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['core_clk', 'hclk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "clock_gates: as_enables"; \
	  echo "hints: ['in/hints']"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: 3600"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	} > $(BUILD_DIR)/equiv/job.yaml
	cd $$(realpath $(BUILD_DIR)/equiv) && eqcheck --config job.yaml > eqcheck.out 2>&1 \
	  || { tail -20 eqcheck.out; exit 1; }
	grep 'Verdict:' $(BUILD_DIR)/equiv/eqcheck.out | tee $@

# routed netlist
# Scan is compared in functional mode: scan_en is held at 0 and the scan outputs, which the RTL
# ties to 0, are taken off both designs. Filler and tap cells carry no logic and are dropped.
EQUIV_FINAL_NETLIST := $(BUILD_DIR)/6_final.v
EQUIV_FINAL_VERDICT := $(BUILD_DIR)/equiv_final/verdict.txt
EQUIV_FINAL_HASH := $(call content_hash,$(EQUIV_INPUTS) scripts/strip_scan_outputs.py scripts/spare_register_names.py,$(EQUIV_SETTINGS) ECO=$(ECO_HASH))

.PHONY: equiv-final
equiv-final: $(EQUIV_FINAL_VERDICT)

ifdef ECO
# changed design
# The metal-only change's routed netlist is compared with the synthesized netlist of the patched
# RTL, which the stage above proves equal to that RTL, register by register. The spare flops that
# the change takes are given the names that synthesis gave the registers they stand for, from
# the change report, so that the netlists pair by name; no connection changes.
EQUIV_ECO_REGISTERS := pending=u_regs.fast_fall active=u_regs.cfg_fast_fall

$(EQUIV_FINAL_VERDICT): $(BUILD_DIR)/stamps/equiv_final.$(EQUIV_FINAL_HASH) | $(BUILD_DIR)/6_final.odb $(EQUIV_VERDICT)
	rm -rf $(BUILD_DIR)/equiv_final
	mkdir -p $(BUILD_DIR)/equiv_final/in $(BUILD_DIR)/logs
	python3 scripts/strip_scan_outputs.py $(SYNTH_NETLIST) $(BUILD_DIR)/equiv_final/in/ref.v
	renames=$$(python3 scripts/spare_register_names.py --report $(BUILD_DIR)/reports/6_metal_eco_changes.rpt \
	  --netlist $(SYNTH_NETLIST) $(EQUIV_ECO_REGISTERS)) || exit 1; \
	python3 scripts/strip_scan_outputs.py $(EQUIV_FINAL_NETLIST) $(BUILD_DIR)/equiv_final/in/net.v $$renames
	cp $(BUILD_DIR)/equiv/in/ref.v.boxes $(BUILD_DIR)/equiv_final/in/ref.v.boxes
	grep -v -e '^coarse_cells:' -e '^hints:' $(BUILD_DIR)/equiv/job.yaml > $(BUILD_DIR)/equiv_final/job.yaml
	cd $$(realpath $(BUILD_DIR)/equiv_final) && eqcheck --config job.yaml > eqcheck.out 2>&1 \
	  || { tail -20 eqcheck.out; exit 1; }
	grep 'Verdict:' $(BUILD_DIR)/equiv_final/eqcheck.out | tee $@
else
$(EQUIV_FINAL_VERDICT): $(BUILD_DIR)/stamps/equiv_final.$(EQUIV_FINAL_HASH) | $(BUILD_DIR)/6_final.odb $(EQUIV_VERDICT)
	rm -rf $(BUILD_DIR)/equiv_final
	mkdir -p $(BUILD_DIR)/equiv_final/in $(BUILD_DIR)/logs
	gatesyn ref --top $(DESIGN) $(addprefix --lib ,$(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(EQUIV_MACROS)) \
	  --remove-port scan_out $(EQUIV_DEFINES) --findings $(BUILD_DIR)/equiv_final/in/ref.findings \
	  -o $(BUILD_DIR)/equiv_final/in/ref.v $(RTL_FILES) > $(BUILD_DIR)/logs/equiv_final_ref.log 2>&1
	python3 scripts/strip_scan_outputs.py $(EQUIV_FINAL_NETLIST) $(BUILD_DIR)/equiv_final/in/net.v
	cp -r $(BUILD_DIR)/synth_hints $(BUILD_DIR)/equiv_final/in/hints
	cp $(BUILD_DIR)/equiv/job.yaml $(BUILD_DIR)/equiv_final/job.yaml
	cd $$(realpath $(BUILD_DIR)/equiv_final) && eqcheck --config job.yaml > eqcheck.out 2>&1 \
	  || { tail -20 eqcheck.out; exit 1; }
	grep 'Verdict:' $(BUILD_DIR)/equiv_final/eqcheck.out | tee $@
endif
