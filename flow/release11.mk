# Release 1.1: counters cleared by COUNTER_CLEAR, as a functional ECO on
# release 1.0's signed-off database

# Patched copy of the sources
# Release 1.0's rtl/ and tb/ stay as they are; eco/release_1_1.patch holds the
# change to RTL, model, cases and testbench, applied to a copy.
DSTC_R11_PATCH := $(DSTC_ROOT)/eco/release_1_1.patch
DSTC_R11_SOURCES := $(DSTC_ROOT)/build/eco/src
DSTC_R11_COPIED = $(sort $(shell cd $(DSTC_ROOT) && find rtl tb model tests -type f -not -name '*.pyc'))
DSTC_R11_RTL = $(patsubst $(DSTC_ROOT)/%,$(DSTC_R11_SOURCES)/%,$(RTL_FILES))

$(eval $(call content_stamp,release11_sources,$(addprefix $(DSTC_ROOT)/,$(DSTC_R11_COPIED)) $(DSTC_R11_PATCH)))

$(DSTC_STAMPS)/release11_sources.done: $(DSTC_STAMPS)/release11_sources.hash
	rm -rf $(DSTC_R11_SOURCES)
	mkdir -p $(DSTC_R11_SOURCES)
	cd $(DSTC_ROOT) && cp --parents $(DSTC_R11_COPIED) $(DSTC_R11_SOURCES)/
	patch -p1 --no-backup-if-mismatch -d $(DSTC_R11_SOURCES) < $(DSTC_R11_PATCH)
	touch $@

# Generated cases of the patched model, as make check-cases for release 1.0
release11-check-cases: $(DSTC_STAMPS)/release11_sources.done
	rm -rf $(DSTC_ROOT)/build/eco/cases
	cd $(DSTC_R11_SOURCES) && $(DSTC_PYTHON) model/selftest.py
	cd $(DSTC_R11_SOURCES) && $(DSTC_PYTHON) model/generate.py --out $(DSTC_ROOT)/build/eco/cases
	diff -r --exclude=README.rst $(DSTC_R11_SOURCES)/tests/cases $(DSTC_ROOT)/build/eco/cases

# Patched RTL, synthesised by release 1.0's script and settings
# It is synthesised again only when its content changes.
DSTC_R11_SYNTH_RESULTS := $(DSTC_WORK)/results/asap7/dstc/release11_synth

$(DSTC_R11_RTL): $(DSTC_STAMPS)/release11_sources.done ;

$(eval $(call content_stamp,release11_rtl,$(DSTC_R11_RTL)))

$(DSTC_STAMPS)/release11_synth.done: $(DSTC_STAMPS)/release11_rtl.hash $(DSTC_STAMPS)/synth.hash
	$(ORFS) FLOW_VARIANT=release11_synth clean_synth
	$(ORFS) FLOW_VARIANT=release11_synth VERILOG_FILES="$(DSTC_R11_RTL)" synth
	touch $@

.PHONY: release11-sources release11-synth release11-check-cases
release11-sources: $(DSTC_STAMPS)/release11_sources.done
release11-synth: $(DSTC_STAMPS)/release11_synth.done

# The ECO on release 1.0's signed-off database (the swap path's output)
# Each step writes a database of its own, so that a changed step restarts there.
DSTC_R11_RESULTS := $(DSTC_WORK)/results/asap7/dstc/release11
DSTC_R11_THREADS ?= 8
DSTC_R11_EDIT_INPUTS = $(addprefix $(DSTC_FLOW_DIR)/, release11_edit.tcl stage_report.tcl)

$(eval $(call content_stamp,release11_edit,$(DSTC_R11_EDIT_INPUTS)))

$(DSTC_STAMPS)/release11_edit.done: $(DSTC_STAMPS)/eco.done $(DSTC_STAMPS)/release11_edit.hash
	rm -rf $(DSTC_R11_RESULTS) $(DSTC_WORK)/logs/asap7/dstc/release11 $(DSTC_WORK)/reports/asap7/dstc/release11 \
	  $(DSTC_WORK)/objects/asap7/dstc/release11
	mkdir -p $(DSTC_R11_RESULTS)
	cp $(DSTC_ECO_RESULTS)/6_final.odb $(DSTC_R11_RESULTS)/6_0_release10.odb
	cp $(DSTC_ECO_RESULTS)/6_final.spef $(DSTC_R11_RESULTS)/6_0_release10.spef
	cp $(DSTC_ECO_RESULTS)/scan_chains.tsv $(DSTC_ECO_RESULTS)/scan_chains_cts.tsv $(DSTC_ECO_RESULTS)/scan_excluded.tsv \
	  $(DSTC_R11_RESULTS)/
	$(ORFS) FLOW_VARIANT=release11 NUM_CORES=$(DSTC_R11_THREADS) run RUN_SCRIPT=$(DSTC_FLOW_DIR)/release11_edit.tcl \
	  RUN_LOG_NAME_STEM=6_0_edit
	touch $@

.PHONY: release11-edit
release11-edit: $(DSTC_STAMPS)/release11_edit.done

# Routing of the changed nets alone, then the flow's final report and GDS
DSTC_R11_ROUTE_INPUTS = $(addprefix $(DSTC_FLOW_DIR)/, release11_route.tcl eco_route.tcl eco_route_window.py) \
  $(DSTC_ROOT)/scripts/compare_routing.py

$(eval $(call content_stamp,release11_route,$(DSTC_R11_ROUTE_INPUTS)))

$(DSTC_STAMPS)/release11.done: $(DSTC_STAMPS)/release11_edit.done $(DSTC_STAMPS)/release11_route.hash
	rm -f $(addprefix $(DSTC_R11_RESULTS)/,6_1_fill.odb 6_1_fill.sdc 6_final.odb 6_final.sdc 6_final.spef 6_final.gds 6_final.v 6_final.def)
	$(ORFS) FLOW_VARIANT=release11 NUM_CORES=$(DSTC_R11_THREADS) run RUN_SCRIPT=$(DSTC_FLOW_DIR)/release11_route.tcl \
	  RUN_LOG_NAME_STEM=6_0_route
	test -s $(DSTC_R11_RESULTS)/6_1_fill.odb
	cp $(DSTC_R11_RESULTS)/6_1_fill.sdc $(DSTC_R11_RESULTS)/6_final.sdc
	$(ORFS) FLOW_VARIANT=release11 NUM_CORES=$(DSTC_ROUTE_THREADS) do-6_report do-gds
	$(DSTC_PYTHON) $(DSTC_ROOT)/scripts/compare_routing.py $(DSTC_ECO_RESULTS)/6_final.def $(DSTC_R11_RESULTS)/6_final.def \
	  $(DSTC_R11_RESULTS)/6_0_routed_nets.txt > $(DSTC_R11_RESULTS)/6_0_routing_compare.txt; \
	  status=$$?; cat $(DSTC_R11_RESULTS)/6_0_routing_compare.txt; exit $$status
	touch $@

.PHONY: release11
release11: $(DSTC_STAMPS)/release11.done $(DSTC_STAMPS)/release11_synth.done

# The patched copy's sources and bench, judged by the sign-off command
.PHONY: release11-quick release11-picture
release11-quick: release11-check-cases
	signoff run signoff/dstc_release11.toml --only lock,design,bench -j $(JOBS) --out build/signoff/release11_quick

# Layout picture with the ECO's cells highlighted
release11-picture: $(DSTC_STAMPS)/release11.done
	$(ORFS) FLOW_VARIANT=release11 run RUN_SCRIPT=$(DSTC_ROOT)/scripts/eco_picture.tcl RUN_LOG_NAME_STEM=eco_picture \
	  DSTC_CHECKED_ODB=$(DSTC_R11_RESULTS)/6_final.odb DSTC_ECO_CELLS=$(DSTC_R11_RESULTS)/6_0_added_cells.txt \
	  DSTC_PICTURE=$(DSTC_WORK)/release11_routed.png
