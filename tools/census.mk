# hold cell census of a final layout (flow/hold_census.tcl in laypnr, tables by
# scripts/hold_census.py)
#
# It reads the clock tree, routed and final databases and the final SPEF of
# BUILD_DIR, which it does not build or change: run it after make eco, or on a
# copied build with BUILD_DIR and CENSUS_OUT pointing elsewhere, e.g.
#   make hold-census BUILD_DIR=/var/cache/lpl-r15/lpl CENSUS_OUT=build/census-r15
BUILD_DIR ?= build/lpl
CENSUS_OUT ?= $(BUILD_DIR)/census
CENSUS_THREADS := 8
LAYPNR ?= laypnr

.PHONY: hold-census
hold-census:
	@for file in 4_cts.odb 5_route.odb 6_final.odb 6_final.spef; do \
	  test -f $(BUILD_DIR)/$$file || { echo "hold-census: no $(BUILD_DIR)/$$file"; exit 1; }; done
	mkdir -p $(CENSUS_OUT)
	CENSUS_CTS=$(BUILD_DIR)/4_cts.odb CENSUS_ROUTE=$(BUILD_DIR)/5_route.odb \
	  CENSUS_FINAL=$(BUILD_DIR)/6_final.odb CENSUS_SPEF=$(BUILD_DIR)/6_final.spef \
	  CENSUS_OUT=$(CENSUS_OUT) CENSUS_PROGRAM=$(LAYPNR) \
	  /usr/bin/time -f '%e s, %M kB peak' -o $(CENSUS_OUT)/time.txt \
	  $(LAYPNR) -threads $(CENSUS_THREADS) -no_splash -exit flow/hold_census.tcl > $(CENSUS_OUT)/census.log 2>&1 \
	  || { tail -20 $(CENSUS_OUT)/census.log; exit 1; }
	python3 scripts/hold_census.py $(CENSUS_OUT) --out $(CENSUS_OUT)/hold_census.txt \
	  --source "hold cell census by flow/hold_census.tcl and scripts/hold_census.py (make hold-census) of $(abspath $(BUILD_DIR))/6_final.odb with 6_final.spef, stages from 4_cts.odb and 5_route.odb"
	@echo "hold-census: $(CENSUS_OUT)/hold_census.txt ($$(cat $(CENSUS_OUT)/time.txt))"
