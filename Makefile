# Sakhalin-DSTC build and checks
SHELL := /bin/bash
PYTHON ?= python3
JOBS ?= 8

.PHONY: all model cases check-cases unit bench four-state quick ci ci-early signoff clean

all: ci

# reference model and generated cases
model:
	$(PYTHON) model/selftest.py

cases:
	$(PYTHON) model/generate.py --out tests/cases

check-cases:
	rm -rf build/cases
	$(PYTHON) model/generate.py --out build/cases
	diff -r --exclude=README.rst tests/cases build/cases

# unit benches
unit:
	@set -e; for script in tb/unit/run_*.sh; do echo "== $$script"; bash $$script; done

# top-level bench outside signoff, for debugging
bench:
	bash scripts/run_bench.sh

four-state:
	bash scripts/four_state_reset.sh

# signoff groups that need only the sources
quick:
	signoff run signoff/dstc.toml --only lock,design,bench,mutants -j $(JOBS) --out build/signoff/quick

include flow/flow.mk

# constraints and taps of the placed design, judged by signoff before routing
ci-early: $(DSTC_STAMPS)/global_place.done
	signoff run signoff/dstc.toml --early $(DSTC_RESULTS)/3_3_place_gp.odb -j $(JOBS) --out build/signoff/early

ci:
	bash scripts/ci.sh

# whole rebuild to GDS, then the sign-off command and the project's own checks
signoff: flow-final
	signoff run signoff/dstc.toml -j $(JOBS) --out build/signoff/full
	$(PYTHON) scripts/scan_shift_sim.py $(DSTC_RESULTS)/6_final.odb --chains $(DSTC_RESULTS)/scan_chains_cts.tsv --work build/scan_final
	bash scripts/four_state_reset.sh
	$(PYTHON) scripts/cell_audit.py --platform $(FLOW_HOME)/platforms/asap7 $(wildcard $(DSTC_RESULTS)/*.v) $(wildcard $(DSTC_RESULTS)/*.odb)

clean:
	rm -rf build/*
