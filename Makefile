SIGNOFF_CONFIG = signoff/spmv_tile.toml
SIGNOFF_CORES ?= 8
PYTHON ?= python3

include flow/flow.mk

.PHONY: all cases bench mutants coverage early signoff ci clean

all: finish

# stimulus and expected results from the reference model
cases:
	$(PYTHON) model/make_cases.py

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench -j $(SIGNOFF_CORES)

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out build/signoff/mutants -j $(SIGNOFF_CORES)

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out build/signoff/coverage -j $(SIGNOFF_CORES)

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_place.odb --out build/signoff/early -j $(SIGNOFF_CORES)

# the whole sign-off on the routed database
signoff: finish
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES)

ci:
	bash scripts/ci.sh

clean:
	rm -rf build/flow build/signoff
