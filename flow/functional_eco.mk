# functional ECO: the patches of eco/ on a copy of the sources in the level's build folder
ECO_GOAL    := $(.DEFAULT_GOAL)
ECO_DIR     ?= eco
ECO_PATCHES ?= $(sort $(wildcard $(ECO_DIR)/*.patch))
ECO_BUILD   ?= $(abspath $(if $(filter /%,$(BUILD)),$(BUILD),$(FLOW_ROOT)/$(BUILD))/eco)
ECO_SOURCE   = $(ECO_BUILD)/source
ECO_DESIGN   = $(ECO_BUILD)/design.json
ECO_STAMPS   = $(ECO_BUILD)/stamps
ECO_COPIED   = rtl tb model tests/cases

# the copy's synthesis, and the ECO's own database (the sign-off configurations name both)
ECO_SYNTH    = $(ECO_BUILD)/synth
ECO_NETLIST  = $(ECO_SYNTH)/results/asap7/spmv_tile/base/1_2_yosys.v
ECO_FLOW     = $(ECO_BUILD)/flow
ECO_RESULTS  = $(ECO_FLOW)/results/asap7/spmv_tile/base

# flow.mk puts the flow's work folder under the project's root, so a build folder given as an
# absolute path needs FLOW_WORK too, or make would build the frozen database again elsewhere
ifneq ($(filter /%,$(BUILD)),)
ifeq ($(FLOW_WORK),$(FLOW_ROOT)/$(BUILD)/flow)
$(error BUILD is an absolute path: give FLOW_WORK=$(BUILD)/flow as well)
endif
endif

ECO_RTL = python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN)

.PHONY: eco-source eco-synth

eco-source: $(ECO_BUILD)/source.done

# the copy is made again when the copied sources, the patches or the design file change
$(ECO_STAMPS)/source.sha: FORCE
	@mkdir -p $(@D)
	@cd $(FLOW_ROOT) && { find $(ECO_COPIED) -type f -not -path '*/__pycache__/*' | LC_ALL=C sort | xargs -d '\n' sha256sum && \
	  sha256sum $(FLOW_DESIGN_JSON) scripts/eco_design.py $(abspath $(ECO_PATCHES)); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco: source inputs changed"; fi

# with --fuzz=0 a hunk that needs fuzz is rejected, so every patch applies exactly or the copy fails
$(ECO_BUILD)/source.done: $(ECO_STAMPS)/source.sha
	rm -rf $(ECO_SOURCE) $(ECO_DESIGN) $@
	mkdir -p $(ECO_SOURCE)
	tar -C $(FLOW_ROOT) --exclude=__pycache__ -cf - $(ECO_COPIED) | tar -C $(ECO_SOURCE) -xf -
	cd $(ECO_SOURCE) && for patch_file in $(abspath $(ECO_PATCHES)); do \
	  echo "eco: applying $$patch_file"; \
	  patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch < $$patch_file || exit 1; \
	done
	cd $(FLOW_ROOT) && python3 scripts/eco_design.py $(FLOW_DESIGN_JSON) $(ECO_SOURCE) --out $(ECO_DESIGN)
	touch $@

# the flow's own synthesis stage, stamps included, on the copy in a work folder of its own
eco-synth: $(ECO_BUILD)/source.done
	cd $(FLOW_ROOT) && files="$$($(ECO_RTL))" && \
	  $(MAKE) --no-print-directory synth FLOW_WORK=$(ECO_SYNTH) FLOW_RTL="$$files" \
	    FLOW_DESIGN_JSON="$$(realpath --relative-to=. $(ECO_DESIGN))" \
	    VERILOG_FILES="$$(for name in $$files; do printf '%s ' $(FLOW_ROOT)/$$name; done)"
	ls -l $(ECO_NETLIST)

# the added logic mapped on its own by the flow's synthesis: the copy's job_counter and
# job_count_sync, with the taps and the read path that join them to the frozen netlist. The
# copy's flat synthesis maps the old logic anew, so its cells could not be placed among the
# frozen ones
ECO_PATCH         = $(ECO_BUILD)/patch
ECO_PATCH_TOP     = jobs_done_patch
ECO_PATCH_NETLIST = $(ECO_PATCH)/results/asap7/spmv_tile/base/1_2_yosys.v
ECO_PATCH_RTL     = $(addprefix $(ECO_SOURCE)/rtl/,synchronizer.sv job_counter.sv job_count_sync.sv) \
  $(FLOW_HOOKS)/$(ECO_PATCH_TOP).sv

.PHONY: eco-patch eco eco-gray-bad eco-spacing-bad eco-framer-bad

eco-patch: $(ECO_PATCH_NETLIST)

# yosys alone, since the stage's database step reads the tile's constraints, whose ports the
# patch does not have
$(ECO_PATCH_NETLIST): $(ECO_BUILD)/source.done $(FLOW_HOOKS)/$(ECO_PATCH_TOP).sv flow/config.mk
	rm -rf $(ECO_PATCH)
	mkdir -p $(ECO_PATCH) && cd $(ECO_PATCH) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=$(FLOW_DESIGN) WORK_HOME=$(ECO_PATCH) NUM_CORES=$(NUM_CORES) \
	  TILE_LEVEL=$(LEVEL) DONT_USE_CELLS='$(FLOW_DONT_USE)' DESIGN_NAME=$(ECO_PATCH_TOP) \
	  VERILOG_FILES='$(ECO_PATCH_RTL)' do-yosys-canonicalize do-yosys

# the ECO on the frozen routed database of the level, in a work folder of its own. It routes,
# so the whole session holds the route lock, and a pin that loses its access point (DRT-1231)
# starts it again with that pin's net among the nets to route
ECO_ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=$(FLOW_DESIGN) WORK_HOME=$(ECO_FLOW) NUM_CORES=$(NUM_CORES) \
  TILE_LEVEL=$(LEVEL) DONT_USE_CELLS='$(FLOW_DONT_USE)' $(FLOW_ARGS)
ECO_ORFS = mkdir -p $(ECO_FLOW) && cd $(ECO_FLOW) && $(ECO_ORFS_MAKE)
ECO_LOG = $(ECO_FLOW)/logs/asap7/spmv_tile/base/functional_eco.log

# hold target of the repair, in ps. With the changed nets estimated from placement, a scan hop
# into a new ring flop still read 5 ps more hold slack than once routed, so the target lies
# 5 ps above the ECO stage's
FUNCTIONAL_ECO_HOLD_MARGIN ?= 15

eco: $(FLOW_RESULTS)/6_final.odb $(ECO_PATCH_NETLIST) eco-synth
	rm -f $(ECO_RESULTS)/functional_eco_reroute.txt $(ECO_RESULTS)/6_*
	mkdir -p $(ECO_RESULTS)
	for start in 1 2 3 4; do \
	  cd $(ECO_FLOW) && flock $(FLOW_ROUTE_LOCK) $(ECO_ORFS_MAKE) run RUN_SCRIPT=$(FLOW_HOOKS)/functional_eco.tcl \
	    RUN_LOG_NAME_STEM=functional_eco ECO_START=$(FLOW_RESULTS)/6_final.odb \
	    ECO_START_SPEF=$(FLOW_RESULTS)/6_final.spef ECO_PATCH_NETLIST=$(ECO_PATCH_NETLIST) \
	    FUNCTIONAL_ECO_HOLD_MARGIN=$(FUNCTIONAL_ECO_HOLD_MARGIN) && break; \
	  grep -q "the ECO starts again" $(ECO_LOG) || exit 1; \
	done; test -f $(ECO_RESULTS)/6_1_fill.odb
	cp $(FLOW_RESULTS)/6_1_fill.sdc $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/
	$(ECO_ORFS) do-6_report do-gds
	python3 $(FLOW_HOOKS)/clear_dates.py $(ECO_RESULTS)/6_final.gds
	python3 $(FLOW_HOOKS)/clear_dates.py $(ECO_RESULTS)/6_final.spef
	rm -rf $(ECO_BUILD)/handoff
	$(ECO_LEVEL_MAKE) -j 4 handoff-views $(addprefix $(ECO_BUILD)/handoff/,$(HANDOFF_BUILT))

# the level's own targets on the ECO's database, with the ECO configuration's sign-off output
# and the copy's design, as make eco-level-clock-check. The database is given as old, so that
# make never builds it by the frozen flow
ECO_SIGNOFF_OUT = $(FLOW_ROOT)/build/signoff/$(LEVEL)_eco
ECO_LEVEL_MAKE  = $(MAKE) --no-print-directory LEVEL=$(LEVEL) BUILD=$(ECO_BUILD) FLOW_WORK=$(ECO_FLOW) \
  -o $(ECO_RESULTS)/6_final.odb DESIGN_JSON=$(ECO_DESIGN) XPROP_NETLIST=$(ECO_NETLIST) \
  VIEWS_DIR=$(ECO_BUILD)/handoff HANDOFF_SIGNOFF=$(ECO_SIGNOFF_OUT) SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) \
  IR_BIST_CELLS=$(ECO_SIGNOFF_OUT)/power/instances.tsv

eco-level-%:
	$(ECO_LEVEL_MAKE) $*

# bench runs on the copy with one more patch of tests/cases, which must fail on the named assertion
define ECO_BENCH_BAD
	rm -rf $(1)
	mkdir -p $(1)/eco
	cp -r $(ECO_SOURCE) $(1)/eco/source
	cd $(1)/eco/source && patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch \
	  < $(FLOW_ROOT)/tests/cases/$(2)
	cd $(FLOW_ROOT) && python3 scripts/eco_design.py $(FLOW_DESIGN_JSON) $(1)/eco/source \
	  --out $(1)/eco/design.json
	cd $(FLOW_ROOT) && ! signoff run signoff/$(LEVEL)_eco.toml -D build=$(1) --only design,bench \
	  --out $(1)/signoff -j $(SIGNOFF_CORES) > $(1)/signoff.log 2>&1
	grep -l "$(3)" $(1)/signoff/bench/*.log
	grep "FAIL  bench" $(1)/signoff.log
endef

# a count register that steps in binary beside a correct Gray next value must fail the bench
# on the counter's assertion
ECO_GRAY_BAD = $(ECO_BUILD)/gray_bad

eco-gray-bad: $(ECO_BUILD)/source.done
	$(call ECO_BENCH_BAD,$(ECO_GRAY_BAD),eco_binary_count.patch,Assertion failed.*job count steps from)

# a bench that expects job ends one cycle further apart must fail on its spacing assertion
ECO_SPACING_BAD = $(ECO_BUILD)/spacing_bad

eco-spacing-bad: $(ECO_BUILD)/source.done
	$(call ECO_BENCH_BAD,$(ECO_SPACING_BAD),eco_spacing_bad.patch,Assertion failed.*job ends [0-9]* clk cycles apart. fewer than ROWS + 36)

# a framer that keeps a queued job active when its last beat is framed in the cycle that it moves to the
# running slot must hang that job, which the bench reports when DONE does not follow its last total
ECO_FRAMER_BAD = $(ECO_BUILD)/framer_bad

eco-framer-bad: $(ECO_BUILD)/source.done
	$(call ECO_BENCH_BAD,$(ECO_FRAMER_BAD),eco_no_framer_mend.patch,BENCH FAIL.*the second job never ended)

# an including Makefile keeps its own default target
.DEFAULT_GOAL := $(ECO_GOAL)
