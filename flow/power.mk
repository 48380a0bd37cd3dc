IR_DB          ?= $(FLOW_RESULTS)/6_final.odb
IR_SDC         ?= $(basename $(IR_DB)).sdc
IR_SPEF        ?=
IR_POWER       ?=
IR_WORK        ?= $(FLOW_WORK)/ir/$(notdir $(basename $(IR_DB)))
IR_SUPPLY      ?= 0.63
IR_MACRO_POWER ?= 2.5e-3
IR_BIST_GROUP  ?=
IR_BIST_POWER  ?=

.PHONY: ir-layers ir-bist ir-bist-bad

# a power table is taken only from a sign-off run at SS, whose report beside it names the corner
IR_AT_SS = grep -qs '"text": "[^"]*, corner SS"' $(dir $(2))../report.json || \
  { echo "$(1): $(2) is not sign-off's power at SS"; exit 1; }

# static drop of each rail at SS, split by layer and cut along the worst pin's path to the M9 pins
ir-layers:
	@test -f $(IR_DB) || { echo "ir-layers: $(IR_DB) not found"; exit 1; }
	@$(if $(IR_POWER),$(call IR_AT_SS,ir-layers,$(IR_POWER)))
	rm -rf $(IR_WORK) && mkdir -p $(IR_WORK)
	cd $(IR_WORK) && PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 IR_DB=$(abspath $(IR_DB)) \
	  IR_SDC=$(abspath $(IR_SDC)) IR_SPEF=$(if $(IR_SPEF),$(abspath $(IR_SPEF))) IR_POWER=$(if $(IR_POWER),$(abspath $(IR_POWER))) IR_SUPPLY=$(IR_SUPPLY) \
	  IR_MACRO_POWER=$(IR_MACRO_POWER) IR_BIST_GROUP=$(IR_BIST_GROUP) IR_BIST_POWER=$(if $(IR_BIST_POWER),$(abspath $(IR_BIST_POWER))) \
	  openroad -no_splash -no_init -threads $(NUM_CORES) -exit \
	  $(FLOW_ROOT)/flow/scripts/ir_layers.tcl > grid.log 2>&1 || { tail -20 grid.log; exit 1; }
	cd $(IR_WORK) && for net in VDD VSS; do \
	  OMP_NUM_THREADS=$(NUM_CORES) OPENBLAS_NUM_THREADS=$(NUM_CORES) $(PYTHON) \
	    $(FLOW_ROOT)/flow/scripts/ir_layers.py --net $$net --deck $$net.sp \
	    --voltages $$net.voltage.csv --power power.tsv --macros macros.tsv --supply $(IR_SUPPLY) || exit 1; \
	done > layers.rpt
	cat $(IR_WORK)/layers.rpt

# the same drop with one BIST group at a time, its macros accessed in every clk cycle. They
# draw their March C- power from the Liberty on top of the macro power counted for every
# macro, and cells and other macros keep their power of the functional case. The macros have
# a typical view only, so their March C- power is the 0.70 V figure. It runs on the routed
# database with sign-off's workload power at SS only, and fails when the functional case or
# any group exceeds the tile's share on either rail, at its worst pin or its worst macro
IR_GROUP       ?= 0 1 2
IR_CLOCK       ?= 1.1e9
IR_BIST_MACROS ?= fakeram7_128x64 fakeram7_256x34 fakeregfile_128x64
IR_EVERY_CLOCK ?=
IR_BIST_DB     ?= $(FLOW_RESULTS)/6_final.odb
IR_BIST_CELLS  ?= $(FLOW_ROOT)/build/signoff/$(LEVEL)/power/instances.tsv
IR_BIST_WORK   ?= $(FLOW_WORK)/ir_bist
IR_BIST_LIMIT  ?= 10.5

ir-bist:
	@$(call IR_AT_SS,ir-bist,$(IR_BIST_CELLS))
	@test "$(notdir $(IR_BIST_DB))" = 6_final.odb || { echo "ir-bist: $(IR_BIST_DB) is not a routed database (6_final.odb)"; exit 1; }
	@test -f $(IR_BIST_DB) || { echo "ir-bist: $(IR_BIST_DB) not found"; exit 1; }
	@test -f $(IR_BIST_CELLS) || { echo "ir-bist: sign-off's power table $(IR_BIST_CELLS) not found"; exit 1; }
	rm -rf $(IR_BIST_WORK) && mkdir -p $(IR_BIST_WORK)
	$(PYTHON) $(FLOW_ROOT)/flow/scripts/bist_power.py --frequency $(IR_CLOCK) --out $(IR_BIST_WORK)/bist_power.tsv $(if $(IR_EVERY_CLOCK),--every-clock) \
	  --liberty $(foreach macro,$(IR_BIST_MACROS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib) \
	  > $(IR_BIST_WORK)/bist_power.rpt || { cat $(IR_BIST_WORK)/bist_power.rpt; exit 1; }
	cat $(IR_BIST_WORK)/bist_power.rpt
	$(MAKE) --no-print-directory ir-layers IR_DB=$(IR_BIST_DB) IR_POWER=$(IR_BIST_CELLS) IR_WORK=$(abspath $(IR_BIST_WORK))/functional \
	  > $(IR_BIST_WORK)/functional.log 2>&1 || { tail -20 $(IR_BIST_WORK)/functional.log; exit 1; }
	for group in $(IR_GROUP); do \
	  $(MAKE) --no-print-directory ir-layers IR_DB=$(IR_BIST_DB) IR_POWER=$(IR_BIST_CELLS) IR_WORK=$(abspath $(IR_BIST_WORK))/group$$group \
	    IR_BIST_GROUP=$$group IR_BIST_POWER=$(abspath $(IR_BIST_WORK))/bist_power.tsv > $(IR_BIST_WORK)/group$$group.log 2>&1 \
	    || { tail -20 $(IR_BIST_WORK)/group$$group.log; exit 1; }; \
	done
	$(PYTHON) $(FLOW_ROOT)/flow/scripts/ir_bist_check.py --limit $(IR_BIST_LIMIT) \
	  --case functional=$(IR_BIST_WORK)/functional/layers.rpt \
	  $(foreach group,$(IR_GROUP),--case group$(group)=$(IR_BIST_WORK)/group$(group)/layers.rpt) \
	  > $(IR_BIST_WORK)/bist.rpt; status=$$?; cat $(IR_BIST_WORK)/bist.rpt; exit $$status

# the same check on the drop reports of release 1.1's grid (run 18), and on a power table of
# the typical corner, which must both fail
IR_BIST_BAD = $(FLOW_ROOT)/tests/cases/ir_bist_release_1_1
IR_BIST_TYPICAL = $(FLOW_ROOT)/tests/cases/ir_power_typical

ir-bist-bad:
	! $(PYTHON) $(FLOW_ROOT)/flow/scripts/ir_bist_check.py --limit $(IR_BIST_LIMIT) \
	  --case functional=$(IR_BIST_BAD)/functional.rpt $(foreach group,0 1 2,--case group$(group)=$(IR_BIST_BAD)/group$(group).rpt) \
	  > $(FLOW_WORK)/ir_bist_bad.log 2>&1
	grep "ir-bist: FAIL group1 VSS worst macro" $(FLOW_WORK)/ir_bist_bad.log
	! $(MAKE) --no-print-directory ir-bist IR_BIST_CELLS=$(IR_BIST_TYPICAL)/power/instances.tsv \
	  > $(FLOW_WORK)/ir_bist_typical.log 2>&1
	grep "ir-bist: .* is not sign-off's power at SS" $(FLOW_WORK)/ir_bist_typical.log
