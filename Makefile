# level: spmv_tile (release 1.0, ROWS = 6) or spmv_tile_rows8, each in a build folder of its own
LEVEL  ?= spmv_tile
BUILD  ?= build$(if $(filter-out spmv_tile,$(LEVEL)),/$(LEVEL))
DESIGN_JSON = $(if $(filter spmv_tile,$(LEVEL)),design.json,designs/$(LEVEL).json)
SIGNOFF_CONFIG = signoff/$(LEVEL).toml
SIGNOFF_CORES ?= 8
PYTHON ?= python3

include flow/flow.mk
include flow/eco.mk
include flow/functional_eco.mk
include flow/handoff.mk
include flow/power.mk
include flow/timing.mk

.PHONY: all cases bench mutants coverage early signoff flow-check-final ci clean

all: finish

# stimulus and expected results from the reference model, for ROWS = 6 and for ROWS = 8
cases:
	$(PYTHON) model/make_cases.py --rows 6
	$(PYTHON) model/make_cases.py --rows 8

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench -j $(SIGNOFF_CORES)

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out $(BUILD)/signoff/mutants -j $(SIGNOFF_CORES)

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out $(BUILD)/signoff/coverage -j $(SIGNOFF_CORES)

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_place.odb --out $(BUILD)/signoff/early -j $(SIGNOFF_CORES)

# the whole sign-off on the routed database, then the project's own checks
signoff: finish
	SIGNOFF_CORES=$(SIGNOFF_CORES) bash scripts/signoff.sh $(LEVEL)

# floorplan and scan targets on the final database
flow-check-final: $(FLOW_RESULTS)/6_final.odb
	$(ORFS) run RUN_SCRIPT=$(FLOW_HOOKS)/check_floorplan.py CHECK_DESIGN=$<

ci:
	bash scripts/ci.sh

clean:
	rm -rf $(BUILD)/flow $(BUILD)/signoff

# scan shift through every chain, and the same check on broken chains
SCAN_DATABASE ?= $(FLOW_RESULTS)/3_place.odb
SCAN_BAD = $(BUILD)/own_checks/scan_bad

.PHONY: scan-check scan-check-bad xprop xprop-bad

scan-check:
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) tests/scan/scan_check.py $(SCAN_DATABASE) --work $(BUILD)/own_checks/scan

scan-check-bad:
	mkdir -p $(SCAN_BAD)
	SCAN_DATABASE=$(SCAN_DATABASE) SCAN_NETLIST=$(SCAN_BAD)/scan_inserted.v \
	  openroad -no_init -no_splash -exit -threads 1 tests/scan/write_netlist.tcl > $(SCAN_BAD)/openroad.log 2>&1
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) tests/scan/break_chain.py $(SCAN_BAD)/scan_inserted.v $(SCAN_BAD)/cut.v \
	  --defect 5:300:si
	! FLOW_HOME=$(FLOW_HOME) $(PYTHON) tests/scan/scan_check.py $(SCAN_BAD)/cut.v --work $(SCAN_BAD)/cut \
	  > $(SCAN_BAD)/cut.log 2>&1
	grep "scan: FAIL chain 5 after 300 flops" $(SCAN_BAD)/cut.log
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) tests/scan/break_chain.py $(SCAN_BAD)/scan_inserted.v $(SCAN_BAD)/shift.v \
	  --defect 5:300:se --defect 9:200:clock
	! FLOW_HOME=$(FLOW_HOME) $(PYTHON) tests/scan/scan_check.py $(SCAN_BAD)/shift.v --work $(SCAN_BAD)/shift \
	  > $(SCAN_BAD)/shift.log 2>&1
	grep -E "scan_shift: chain 5 .* [1-9][0-9]* unknown$$" $(SCAN_BAD)/shift.log
	grep -E "scan_shift: chain 9 .* [1-9][0-9]* mismatched" $(SCAN_BAD)/shift.log
	grep "scan: FAIL" $(SCAN_BAD)/shift.log

# no unknown control output after reset, on the RTL and on the synthesized netlist
XPROP_NETLIST ?= $(FLOW_RESULTS)/1_2_yosys.v
XPROP_BAD = $(BUILD)/own_checks/xprop_bad

xprop:
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) tests/xprop/xprop_check.py --design $(DESIGN_JSON) --work $(BUILD)/own_checks/xprop/rtl
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) tests/xprop/xprop_check.py --design $(DESIGN_JSON) --netlist $(XPROP_NETLIST) \
	  --work $(BUILD)/own_checks/xprop/netlist

# a tile never reset, and an unknown ring input at gate level, must fail
xprop-bad:
	mkdir -p $(XPROP_BAD)
	! FLOW_HOME=$(FLOW_HOME) $(PYTHON) tests/xprop/xprop_check.py --design $(DESIGN_JSON) --fault no_reset --work $(XPROP_BAD)/no_reset \
	  > $(XPROP_BAD)/no_reset.log 2>&1
	grep "xprop: unknown samples" $(XPROP_BAD)/no_reset.log
	grep "xprop: FAIL unknown control outputs" $(XPROP_BAD)/no_reset.log
	! FLOW_HOME=$(FLOW_HOME) $(PYTHON) tests/xprop/xprop_check.py --design $(DESIGN_JSON) --fault unknown_input --netlist $(XPROP_NETLIST) \
	  --work $(XPROP_BAD)/unknown_input > $(XPROP_BAD)/unknown_input.log 2>&1
	grep "xprop: unknown samples" $(XPROP_BAD)/unknown_input.log
	grep "xprop: FAIL unknown control outputs" $(XPROP_BAD)/unknown_input.log

# layout pictures for runs/, from the placed and the final database
.PHONY: pictures

PICTURES ?= runs/$(if $(filter-out spmv_tile,$(LEVEL)),$(LEVEL)_)

pictures:
	mkdir -p $(BUILD)/pictures
	for stage in placed final; do \
	  IMAGE_DB=$(FLOW_RESULTS)/$$( [ $$stage = placed ] && echo 3_place || echo 6_final ).odb IMAGE_RESOLUTION=0.2 \
	    IMAGE_PNG=$(BUILD)/pictures/$$stage.png QT_QPA_PLATFORM=offscreen openroad -no_splash -exit \
	    flow/scripts/layout_image.tcl > $(BUILD)/pictures/$$stage.log 2>&1 && \
	  convert $(BUILD)/pictures/$$stage.png -resize 640x -colors 64 $(PICTURES)$$stage.png || exit 1; \
	done
