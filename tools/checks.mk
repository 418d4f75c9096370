BUILD_DIR ?= build/lpl
DESIGN_JSON ?= design.json
DESIGN ?= lpl
FLOW_HOME ?= /opt/orfs/flow
POPPY ?= poppy
CHECK_THREADS := 4
CHECK_TIMEOUT ?= 300

CELL_MODEL_DIR ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS := $(addprefix $(CELL_MODEL_DIR)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
ZONE_BANK_MACRO ?= fakeram7_256x32
RTL_DEFINES ?=
MACRO_MODELS := models/$(ZONE_BANK_MACRO).v models/fakeram_256x64.v

poppy_run = timeout $(CHECK_TIMEOUT) $(POPPY) sim --threads $(CHECK_THREADS) \
  --build-threads $(CHECK_THREADS) $(addprefix -D ,$(RTL_DEFINES))

# threshold shells
# The kit models only the RVT cells, so each LVT and SLVT cell of the netlist gets a shell
# module that instantiates its RVT model; the netlist itself is simulated as routed.
VT_SHELLS = \
  BEGIN { print "`timescale 1ns/10ps" } \
  function flush(  i) { \
    if (name == "") return; \
    for (i = 1; i <= 2; i++) \
      printf "module %s_%s %s;\n%s%sendmodule\n", name, (i == 1 ? "L" : "SL"), ports, body, \
        (ports == "" ? "" : "  " name "_R rvt " ports ";\n"); \
    name = "" \
  } \
  /^module [A-Za-z0-9_]+_ASAP7_75t_R[ (;]/ { \
    flush(); \
    name = $$2; sub(/;$$/, "", name); sub(/_R$$/, "", name); \
    ports = $$0; sub(/^module [A-Za-z0-9_]+ */, "", ports); sub(/;.*$$/, "", ports); \
    body = ""; next \
  } \
  name != "" && /^[ \t]*(input|output)[ \t]/ { body = body $$0 "\n"; next } \
  /^endmodule/ { flush() } \
  END { flush() }

# scan shift
# The chain lengths come from the chain report of the same run as the netlist. The report
# must be older than the netlist, since stitching comes before routing, and must account for
# every scan flop of the netlist.
SCAN_SIM_NETLIST ?= $(BUILD_DIR)/6_final.v
SCAN_SIM_CHAINS ?= $(BUILD_DIR)/reports/scan_chains.rpt
SCAN_SIM_SEED ?= 1
SCAN_SIM_DIR := $(BUILD_DIR)/scan_sim
SCAN_SIM_REPORT := $(BUILD_DIR)/reports/scan_sim.rpt
SCAN_SIM_LOG := $(BUILD_DIR)/logs/scan_sim.log

.PHONY: scan-sim xprop-sim
scan-sim: $(SCAN_SIM_NETLIST) $(SCAN_SIM_CHAINS) tb/scan_shift_tb.sv $(CELL_MODELS) $(MACRO_MODELS)
	rm -rf $(SCAN_SIM_DIR) $(SCAN_SIM_REPORT)
	mkdir -p $(SCAN_SIM_DIR) $(BUILD_DIR)/reports $(BUILD_DIR)/logs
	python3 scripts/check_scan_sim.py chains --netlist $(SCAN_SIM_NETLIST) --chains $(SCAN_SIM_CHAINS) \
	  --report $(SCAN_SIM_REPORT)
	@awk '$(VT_SHELLS)' $(CELL_MODELS) > $(SCAN_SIM_DIR)/vt_shells.v
	@start=$$(date +%s); status=0; \
	$(poppy_run) --top scan_shift_tb -nospecify \
	  $(CELL_MODELS) $(SCAN_SIM_DIR)/vt_shells.v $(MACRO_MODELS) $(SCAN_SIM_NETLIST) tb/scan_shift_tb.sv \
	  +chains=$(SCAN_SIM_CHAINS) +seed=$(SCAN_SIM_SEED) > $(SCAN_SIM_LOG) 2>&1 || status=$$?; \
	python3 scripts/check_scan_sim.py result --log $(SCAN_SIM_LOG) --chains $(SCAN_SIM_CHAINS) \
	  --status $$status --seconds $$(( $$(date +%s) - start )) --report $(SCAN_SIM_REPORT)

# unknown control outputs
# One run starts from an unknown state in four states and each seed from a random two-state
# start. Every run must keep the control outputs known after reset, and all runs must give
# the same signature of them, which a start state that reset does not clear would change.
XPROP_RTL_FILES ?= $(RTL_FILES)
XPROP_SEEDS ?= 1 2 3
XPROP_REPORT := $(BUILD_DIR)/reports/xprop_sim.rpt

xprop-sim: $(XPROP_RTL_FILES) tb/xprop_tb.sv models/ICGx1_ASAP7_75t_R.v $(MACRO_MODELS)
	rm -f $(XPROP_REPORT)
	mkdir -p $(BUILD_DIR)/reports $(BUILD_DIR)/logs
	@test -n "$(XPROP_RTL_FILES)" || { echo "xprop-sim: no RTL files"; exit 1; }
	@runs=""; \
	for run in four_state $(addprefix random_,$(XPROP_SEEDS)); do \
	  case $$run in \
	    four_state) options="+start=unknown";; \
	    random_*) options="--two-state=random:$${run#random_} --two-state-module $(DESIGN) +start=random";; \
	  esac; \
	  log=$(BUILD_DIR)/logs/xprop_$$run.log; \
	  start=$$(date +%s); status=0; \
	  $(poppy_run) --top xprop_tb --timescale 1ns/1ps $$options \
	    $(XPROP_RTL_FILES) models/ICGx1_ASAP7_75t_R.v $(MACRO_MODELS) tb/xprop_tb.sv > $$log 2>&1 || status=$$?; \
	  runs="$$runs --run $$run $$log $$status $$(( $$(date +%s) - start ))"; \
	done; \
	python3 scripts/check_xprop_sim.py --outputs 7 $$runs --report $(XPROP_REPORT)

# testbench over the size parameter
# Each value of GAMMA_ENTRIES gets its own folder and a configuration that sets it on the bench
# and on the design, since the bench itself overrides no parameter of the design. The runs are
# those of the grade's design description, at its clock; scripts/check_bench_params.py judges
# their logs.
BENCH_PARAM_VALUES ?= 8 32 40
BENCH_PARAM_DIR := $(BUILD_DIR)/bench_params
BENCH_PARAM_REPORT := $(BUILD_DIR)/reports/bench_params.rpt
BENCH_PARAM_MODELS := models/ICGx1_ASAP7_75t_R.v $(MACRO_MODELS)
# A level may run the bench under a wrapper top of its own files (the parity derivative's flips
# into the macro models), with plusargs for every run and runs beyond the design description's.
BENCH_PARAM_TOP ?= lpl_tb
BENCH_PARAM_FILES ?=
BENCH_PARAM_PLUSARGS ?=
BENCH_PARAM_EXTRA_RUNS ?=
BENCH_PARAM_DUT := $(if $(filter lpl_tb,$(BENCH_PARAM_TOP)),lpl_tb.dut,$(BENCH_PARAM_TOP).tb.dut)
# runs from a random start state of the design, at GAMMA_ENTRIES 32, one folder a seed
BENCH_RANDOM_SEEDS ?=
BENCH_RANDOM_RUNS ?= test=workload test=random,seed=1

design_field = python3 -c 'import functools, json, sys; \
  value = functools.reduce(lambda v, k: v[int(k)] if isinstance(v, list) else v[k], sys.argv[1:], json.load(open("$(DESIGN_JSON)"))); \
  print("\n".join(map(str, value)) if isinstance(value, list) else value)'

.PHONY: bench-params
bench-params: $(DESIGN_JSON) $(BENCH_PARAM_MODELS)
	rm -rf $(BENCH_PARAM_DIR) $(BENCH_PARAM_REPORT)
	mkdir -p $(BENCH_PARAM_DIR) $(BUILD_DIR)/reports
	@$(design_field) files > $(BENCH_PARAM_DIR)/rtl.txt && \
	$(design_field) bench files > $(BENCH_PARAM_DIR)/bench.txt && \
	{ $(design_field) bench plusargs; for run in $(BENCH_PARAM_EXTRA_RUNS); do echo "+test=$$run"; done; } \
	  > $(BENCH_PARAM_DIR)/runs.txt && \
	$(design_field) clocks 0 period_ns > $(BENCH_PARAM_DIR)/period.txt \
	  || { echo "bench-params: $(DESIGN_JSON) could not be read"; exit 1; }
	@period=$$(cat $(BENCH_PARAM_DIR)/period.txt); \
	for value in $(BENCH_PARAM_VALUES); do \
	  dir=$(BENCH_PARAM_DIR)/gamma_$$value; \
	  mkdir -p $$dir; \
	  printf 'config lpl_tb_params;\n  design work.$(BENCH_PARAM_TOP);\n  instance $(BENCH_PARAM_TOP) use #(.GAMMA_ENTRIES(%s));\n  instance $(BENCH_PARAM_DUT) use #(.GAMMA_ENTRIES(%s));\nendconfig\n' \
	    $$value $$value > $$dir/params.sv; \
	  while read -r plusargs; do \
	    name=$$(echo "$$plusargs" | sed 's/^+//; s/ +/,/g'); \
	    status=0; start=$$(date +%s); \
	    $(poppy_run) --cache $$dir/cache --top lpl_tb_params --timescale 1ns/1ps \
	      $$(cat $(BENCH_PARAM_DIR)/rtl.txt) $(BENCH_PARAM_MODELS) $$(cat $(BENCH_PARAM_DIR)/bench.txt) \
	      $(BENCH_PARAM_FILES) $$dir/params.sv \
	      $$plusargs $(BENCH_PARAM_PLUSARGS) +period_ns=$$period < /dev/null > $$dir/$$name.log 2>&1 || status=$$?; \
	    echo "exit $$status after $$(( $$(date +%s) - start )) s" > $$dir/$$name.status; \
	  done < $(BENCH_PARAM_DIR)/runs.txt; \
	done; \
	python3 scripts/check_bench_params.py --folder $(BENCH_PARAM_DIR) --runs $(BENCH_PARAM_DIR)/runs.txt \
	  --report $(BENCH_PARAM_REPORT) $(BENCH_PARAM_VALUES)
	@period=$$(cat $(BENCH_PARAM_DIR)/period.txt); \
	for seed in $(BENCH_RANDOM_SEEDS); do \
	  dir=$(BENCH_PARAM_DIR)/start_$$seed/gamma_32; \
	  mkdir -p $$dir; \
	  for run in $(BENCH_RANDOM_RUNS); do echo "+$$run" | sed 's/,/ +/g'; done > $(BENCH_PARAM_DIR)/start_$$seed/runs.txt; \
	  while read -r plusargs; do \
	    name=$$(echo "$$plusargs" | sed 's/^+//; s/ +/,/g'); \
	    status=0; start=$$(date +%s); \
	    $(poppy_run) --cache $$dir/cache --top $(BENCH_PARAM_TOP) --timescale 1ns/1ps \
	      --two-state=random:$$seed --two-state-module $(DESIGN) \
	      $$(cat $(BENCH_PARAM_DIR)/rtl.txt) $(BENCH_PARAM_MODELS) $$(cat $(BENCH_PARAM_DIR)/bench.txt) \
	      $(BENCH_PARAM_FILES) $$plusargs $(BENCH_PARAM_PLUSARGS) +random_start +period_ns=$$period \
	      < /dev/null > $$dir/$$name.log 2>&1 || status=$$?; \
	    echo "exit $$status after $$(( $$(date +%s) - start )) s" > $$dir/$$name.status; \
	  done < $(BENCH_PARAM_DIR)/start_$$seed/runs.txt; \
	  python3 scripts/check_bench_params.py --folder $(BENCH_PARAM_DIR)/start_$$seed \
	    --runs $(BENCH_PARAM_DIR)/start_$$seed/runs.txt --report $(BENCH_PARAM_DIR)/start_$$seed/report.txt 32 \
	    || exit 1; \
	  echo "random start $$seed passed" >> $(BENCH_PARAM_REPORT); \
	done
