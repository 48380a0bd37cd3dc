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

# an including Makefile keeps its own default target
.DEFAULT_GOAL := $(ECO_GOAL)
