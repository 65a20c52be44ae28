# Sakhalin-DSTC build and checks
SHELL := /bin/bash
PYTHON ?= python3
JOBS ?= 8

.PHONY: all model cases check-cases unit bench chien-par four-state quick ci ci-early ci-early-run signoff clean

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

# top-level decoder-rate run at other CHIEN_PAR values against the locked limits
CHIEN_PAR_VALUES ?= 2 6
chien-par:
	$(PYTHON) scripts/chien_par.py $(CHIEN_PAR_VALUES)

# one value each, as CI runs them
.PHONY: chien-par-2 chien-par-6
chien-par-2 chien-par-6:
	$(PYTHON) scripts/chien_par.py $(subst chien-par-,,$@)

four-state:
	bash scripts/four_state_reset.sh

# signoff groups that need only the sources, coverage among them since RTL freeze
quick:
	signoff run signoff/dstc.toml --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff/quick

include flow/flow.mk

# constraints and taps of the placed design, judged by signoff before routing
ci_early = signoff run signoff/dstc.toml --early $(DSTC_RESULTS)/3_3_place_gp.odb -j $(JOBS) --out build/signoff/early

ci-early: $(DSTC_STAMPS)/global_place.done
	$(ci_early)

# The same on the database already placed, without the flow's stamps, so that CI can
# run it beside ci-place.
ci-early-run:
	@test -f $(DSTC_RESULTS)/3_3_place_gp.odb || { echo "ci-early-run: no placed database"; exit 1; }
	$(ci_early)

ci:
	bash scripts/ci.sh

# whole rebuild to GDS, then the sign-off command and the project's own checks
signoff:
	JOBS=$(JOBS) bash scripts/signoff_all.sh

# OpenROAD through the flow's settings, with its log and scratch files in $(1)
dstc_openroad = $(ORFS) NUM_CORES=4 LOG_DIR=$(1) RESULTS_DIR=$(1) REPORTS_DIR=$(1) OBJECTS_DIR=$(1) run

# Clock insertion delay and skew by clock and corner, one corner a session
# The signed-off database: the ECO's output (eco), or the flow's final stage
# (base) where no ECO was run
DSTC_SIGNOFF_VARIANT ?= eco
DSTC_SIGNED_RESULTS = $(DSTC_WORK)/results/asap7/dstc/$(DSTC_SIGNOFF_VARIANT)
DSTC_SIGNED_STAGE = $(if $(filter eco,$(DSTC_SIGNOFF_VARIANT)),flow-eco,flow-final)

DSTC_CLOCK_ODB ?= $(DSTC_SIGNED_RESULTS)/6_final.odb
DSTC_CLOCK_SDC ?= $(DSTC_SIGNED_RESULTS)/6_final.sdc
DSTC_CLOCK_SPEF_SLOW ?= $(DSTC_SIGNED_RESULTS)/6_final.spef
DSTC_CLOCK_SPEF_FAST ?= $(DSTC_SIGNED_RESULTS)/6_final.spef
DSTC_CLOCK_REPORT ?= $(DSTC_ROOT)/build/clockrep

.PHONY: clock-report views views-write
clock-report: $(if $(filter $(DSTC_SIGNED_RESULTS)/6_final.odb,$(DSTC_CLOCK_ODB)),$(DSTC_SIGNED_STAGE))
	$(call dstc_openroad,$(DSTC_CLOCK_REPORT)) RUN_SCRIPT=$(DSTC_ROOT)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_slow \
	  DSTC_CLOCK_CORNER=slow DSTC_CLOCK_ODB=$(DSTC_CLOCK_ODB) DSTC_CLOCK_SDC=$(DSTC_CLOCK_SDC) \
	  DSTC_CLOCK_SPEF=$(DSTC_CLOCK_SPEF_SLOW) DSTC_CLOCK_OUTPUT=$(DSTC_CLOCK_REPORT)
	$(call dstc_openroad,$(DSTC_CLOCK_REPORT)) RUN_SCRIPT=$(DSTC_ROOT)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_fast \
	  DSTC_CLOCK_CORNER=fast DSTC_CLOCK_ODB=$(DSTC_CLOCK_ODB) DSTC_CLOCK_SDC=$(DSTC_CLOCK_SDC) \
	  DSTC_CLOCK_SPEF=$(DSTC_CLOCK_SPEF_FAST) DSTC_CLOCK_OUTPUT=$(DSTC_CLOCK_REPORT)
	cat $(DSTC_CLOCK_REPORT)/clock_slow.txt <(echo) $(DSTC_CLOCK_REPORT)/clock_fast.txt > $(DSTC_CLOCK_REPORT)/clock_report.txt
	cat $(DSTC_CLOCK_REPORT)/clock_slow.tsv <(tail -n +2 $(DSTC_CLOCK_REPORT)/clock_fast.tsv) > $(DSTC_CLOCK_REPORT)/clock_report.tsv

# Hand-off views: GDS, abstract LEF, netlist, stand-alone SDC by mode, and Liberty and SPEF for each corner
# Each corner's timing view is written in a session of its own. Pointed at
# another build's database, the target writes views without running the flow.
DSTC_VIEWS_ODB ?= $(DSTC_SIGNED_RESULTS)/6_final.odb
DSTC_VIEWS_SPEF ?= $(DSTC_SIGNED_RESULTS)/6_final.spef
DSTC_VIEWS_SPEF_SLOW ?= $(DSTC_VIEWS_SPEF)
DSTC_VIEWS_SPEF_FAST ?= $(DSTC_VIEWS_SPEF)
DSTC_VIEWS_GDS ?= $(DSTC_SIGNED_RESULTS)/6_final.gds
DSTC_VIEWS ?= $(DSTC_ROOT)/build/views
DSTC_VIEWS_THREADS ?= 2
DSTC_VIEW_FILES = dstc.gds dstc.lef dstc.v dstc.sdc dstc_shift.sdc dstc_slow.lib dstc_fast.lib dstc_slow.spef dstc_fast.spef

views: views-write

views-write: $(DSTC_DONT_USE) $(if $(filter $(DSTC_SIGNED_RESULTS)/6_final.odb,$(DSTC_VIEWS_ODB)),$(DSTC_SIGNED_STAGE))
	rm -f $(addprefix $(DSTC_VIEWS)/,$(DSTC_VIEW_FILES))
	mkdir -p $(DSTC_VIEWS)
	cp $(DSTC_VIEWS_GDS) $(DSTC_VIEWS)/dstc.gds
	tclsh scripts/write_top_sdc.tcl flow/constraints/dstc_func.sdc $(DSTC_VIEWS)/dstc.sdc
	tclsh scripts/write_top_sdc.tcl flow/constraints/dstc_shift.sdc $(DSTC_VIEWS)/dstc_shift.sdc
	$(call dstc_openroad,$(DSTC_VIEWS)/logs) NUM_CORES=$(DSTC_VIEWS_THREADS) \
	  RUN_SCRIPT=$(DSTC_ROOT)/scripts/write_views.tcl RUN_LOG_NAME_STEM=physical \
	  DSTC_VIEWS_ODB=$(DSTC_VIEWS_ODB) DSTC_VIEWS_OUTPUT=$(DSTC_VIEWS)
	$(call dstc_openroad,$(DSTC_VIEWS)/logs) NUM_CORES=$(DSTC_VIEWS_THREADS) \
	  RUN_SCRIPT=$(DSTC_ROOT)/scripts/write_timing_views.tcl RUN_LOG_NAME_STEM=slow \
	  DSTC_VIEWS_CORNER=slow DSTC_VIEWS_ODB=$(DSTC_VIEWS_ODB) DSTC_VIEWS_SDC=$(DSTC_VIEWS)/dstc.sdc \
	  DSTC_VIEWS_SPEF=$(DSTC_VIEWS_SPEF_SLOW) DSTC_VIEWS_OUTPUT=$(DSTC_VIEWS)
	$(call dstc_openroad,$(DSTC_VIEWS)/logs) NUM_CORES=$(DSTC_VIEWS_THREADS) \
	  RUN_SCRIPT=$(DSTC_ROOT)/scripts/write_timing_views.tcl RUN_LOG_NAME_STEM=fast \
	  DSTC_VIEWS_CORNER=fast DSTC_VIEWS_ODB=$(DSTC_VIEWS_ODB) DSTC_VIEWS_SDC=$(DSTC_VIEWS)/dstc.sdc \
	  DSTC_VIEWS_SPEF=$(DSTC_VIEWS_SPEF_FAST) DSTC_VIEWS_OUTPUT=$(DSTC_VIEWS)
	@set -e; for view in $(DSTC_VIEW_FILES); do \
	  if [ ! -s $(DSTC_VIEWS)/$$view ]; then echo "views: $(DSTC_VIEWS)/$$view is missing or empty"; exit 1; fi; \
	done; echo "views: $(DSTC_VIEW_FILES) in $(DSTC_VIEWS)"

# Cell-list audit of every netlist and database that the flow and the views wrote
# Synthesis, the final netlist and database and the views' netlist are named,
# so that a missing one fails; every other stage, and an ECO's variant, is found.
DSTC_AUDIT_RESULTS ?= $(DSTC_WORK)/results/asap7/dstc
DSTC_AUDIT_FILES ?= $(sort $(addprefix $(DSTC_AUDIT_RESULTS)/base/,1_2_yosys.v 6_final.v 6_final.odb) \
  $(wildcard $(DSTC_AUDIT_RESULTS)/*/*.v $(DSTC_AUDIT_RESULTS)/*/*.odb)) $(DSTC_VIEWS)/dstc.v
DSTC_AUDIT_RUN ?= commit $(shell git rev-parse --short HEAD)
DSTC_AUDIT_REPORT ?= $(DSTC_ROOT)/build/audit/cell_audit.txt

# A frame across a codeword that the decoder dropped must arrive whole or cut at
# the gap, never with wrong data and without pkt_error (scripts/codeword_drop)
.PHONY: codeword-drop
codeword-drop:
	bash scripts/codeword_drop/repro.sh $(DSTC_ROOT) $(DSTC_ROOT)/build/codeword_drop

.PHONY: audit
audit:
	@mkdir -p $(dir $(DSTC_AUDIT_REPORT))
	@$(PYTHON) scripts/cell_audit.py --platform $(FLOW_HOME)/platforms/asap7 --run "$(DSTC_AUDIT_RUN)" \
	  $(DSTC_AUDIT_FILES) > $(DSTC_AUDIT_REPORT); status=$$?; cat $(DSTC_AUDIT_REPORT); exit $$status

clean:
	rm -rf build/*
