# OpenROAD-flow-scripts stages for dstc, run into build/flow

# A stage reruns when the content of its inputs changes, not their dates: its
# hash file is rewritten only when that content differs.

FLOW_HOME ?= /opt/orfs/flow
DSTC_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
DSTC_ROOT := $(patsubst %/,%,$(dir $(DSTC_FLOW_DIR)))
DSTC_WORK ?= $(DSTC_ROOT)/build/flow
DSTC_STAMPS := $(DSTC_WORK)/stamps
DSTC_RESULTS := $(DSTC_WORK)/results/asap7/dstc/base
DSTC_ECO_RESULTS := $(DSTC_WORK)/results/asap7/dstc/eco
DSTC_DONT_USE := $(DSTC_WORK)/dont_use.txt
DSTC_PYTHON ?= python3

RTL_FILES ?= $(sort $(wildcard $(DSTC_ROOT)/rtl/*.sv))

# Threads, pinned so that runs repeat
# Detailed routing and the final stage run alone on the machine's 15 cores, so
# they take 14; the stages before them share it with other runs.
DSTC_THREADS ?= 8
DSTC_ROUTE_THREADS ?= 14

ORFS = env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(DSTC_FLOW_DIR)/config.mk WORK_HOME=$(DSTC_WORK) NUM_CORES=$(DSTC_THREADS) \
  FLOW_HOME=$(FLOW_HOME) VERILOG_FILES="$(abspath $(RTL_FILES))"

DSTC_SYNTH_INPUTS = $(RTL_FILES) $(DSTC_DONT_USE) $(DSTC_FLOW_DIR)/config.mk $(DSTC_FLOW_DIR)/synth.tcl \
  $(wildcard $(DSTC_FLOW_DIR)/constraints/*.sdc)
DSTC_FLOORPLAN_INPUTS = $(addprefix $(DSTC_FLOW_DIR)/, \
  floorplan.mk floorplan.tcl scan_replace.tcl pins.tcl macro_place.tcl pdn.tcl)
DSTC_PLACE_INPUTS = $(addprefix $(DSTC_FLOW_DIR)/, place.mk global_place_post.tcl supply_connect.tcl scan_stitch.tcl)
DSTC_CTS_INPUTS = $(addprefix $(DSTC_FLOW_DIR)/, cts.mk cts_pre.tcl cts_post.tcl scan_reorder.tcl stage_report.tcl)
DSTC_ROUTE_INPUTS = $(addprefix $(DSTC_FLOW_DIR)/, route.mk grt_pre.tcl grt_post.tcl area_report.tcl)
DSTC_FINAL_INPUTS = $(addprefix $(DSTC_FLOW_DIR)/, final.mk final_pre.tcl final_post.tcl area_report.tcl)
DSTC_ECO_INPUTS = $(addprefix $(DSTC_FLOW_DIR)/, eco.tcl eco_swap.tcl eco_run.sh grt_pre.tcl stage_report.tcl)

.PHONY: flow-dont-use flow-synth flow-floorplan flow-global-place flow-place \
  flow-cts flow-global-route flow-route flow-final flow-eco \
  flow-audit flow-floorplan-check flow-picture flow-routed-picture ci-place FORCE

FORCE:

# Content stamps
# $(1) stage, $(2) input files
define content_stamp
$(DSTC_STAMPS)/$(1).hash: $(2) FORCE
	@mkdir -p $$(@D)
	@for file in $(2); do printf '%s %s\n' "$$$$(basename $$$$file)" "$$$$(sha256sum < $$$$file)"; done > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

$(eval $(call content_stamp,dont_use,$(DSTC_FLOW_DIR)/dont_use.py))
$(eval $(call content_stamp,synth,$(DSTC_SYNTH_INPUTS)))
$(eval $(call content_stamp,floorplan,$(DSTC_FLOORPLAN_INPUTS)))
$(eval $(call content_stamp,place,$(DSTC_PLACE_INPUTS)))
$(eval $(call content_stamp,cts,$(DSTC_CTS_INPUTS)))
$(eval $(call content_stamp,route,$(DSTC_ROUTE_INPUTS)))
$(eval $(call content_stamp,final,$(DSTC_FINAL_INPUTS)))
$(eval $(call content_stamp,eco,$(DSTC_ECO_INPUTS)))

# Approved cell list
$(DSTC_DONT_USE): $(DSTC_STAMPS)/dont_use.hash
	$(DSTC_PYTHON) $(DSTC_FLOW_DIR)/dont_use.py --platform $(FLOW_HOME)/platforms/asap7 --output $@
	touch $@

flow-dont-use: $(DSTC_DONT_USE)

# Stages
$(DSTC_STAMPS)/synth.done: $(DSTC_STAMPS)/synth.hash
	$(ORFS) clean_synth
	$(ORFS) synth
	touch $@

$(DSTC_STAMPS)/floorplan.done: $(DSTC_STAMPS)/synth.done $(DSTC_STAMPS)/floorplan.hash
	$(ORFS) clean_floorplan
	$(ORFS) do-floorplan
	touch $@

$(DSTC_STAMPS)/global_place.done: $(DSTC_STAMPS)/floorplan.done $(DSTC_STAMPS)/place.hash
	$(ORFS) clean_place
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

$(DSTC_STAMPS)/place.done: $(DSTC_STAMPS)/global_place.done
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@

# Clock trees, with timing repaired against them
$(DSTC_STAMPS)/cts.done: $(DSTC_STAMPS)/place.done $(DSTC_STAMPS)/cts.hash
	$(ORFS) clean_cts
	$(ORFS) do-4_1_cts do-4_cts
	touch $@

# Global routing is judged before the detailed router starts.
$(DSTC_STAMPS)/global_route.done: $(DSTC_STAMPS)/cts.done $(DSTC_STAMPS)/route.hash
	$(ORFS) clean_route
	$(ORFS) do-5_1_grt
	touch $@

$(DSTC_STAMPS)/route.done: $(DSTC_STAMPS)/global_route.done
	$(ORFS) NUM_CORES=$(DSTC_ROUTE_THREADS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

$(DSTC_STAMPS)/final.done: $(DSTC_STAMPS)/route.done $(DSTC_STAMPS)/final.hash
	$(ORFS) clean_finish
	$(ORFS) NUM_CORES=$(DSTC_ROUTE_THREADS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	touch $@

# Last timing misses, repaired on the routed database
# The ECO reads the final database and its extraction as 6_0_routed.*, and
# writes 6_1_fill.odb of its own variant, from which the flow's final report
# and GDS steps make that variant's 6_final.*. The scan chains go with it.
# The ECO repairs hold misses only: the room that sign-off keeps comes from
# the flow's HOLD_SLACK_MARGIN before routing. At 10 ps it put 52 buffers on
# closure-2's database, whose routing did not end (runs/closure2.rst).
# Where swaps of the same footprint meet setup, flow/eco.tcl only writes them
# down and flow/eco_swap.tcl applies them in a session of its own.
DSTC_ECO_HOLD_MARGIN ?= 0
$(DSTC_STAMPS)/eco.done: $(DSTC_STAMPS)/final.done $(DSTC_STAMPS)/eco.hash
	rm -rf $(DSTC_ECO_RESULTS) $(DSTC_WORK)/logs/asap7/dstc/eco $(DSTC_WORK)/reports/asap7/dstc/eco $(DSTC_WORK)/objects/asap7/dstc/eco
	mkdir -p $(DSTC_ECO_RESULTS)
	cp $(DSTC_RESULTS)/6_final.odb $(DSTC_ECO_RESULTS)/6_0_routed.odb
	cp $(DSTC_RESULTS)/6_final.spef $(DSTC_ECO_RESULTS)/6_0_routed.spef
	cp $(DSTC_RESULTS)/scan_chains.tsv $(DSTC_RESULTS)/scan_chains_cts.tsv $(DSTC_RESULTS)/scan_excluded.tsv $(DSTC_ECO_RESULTS)/
	$(DSTC_FLOW_DIR)/eco_run.sh $(DSTC_ECO_RESULTS)/eco_pins.txt $(DSTC_WORK)/logs/asap7/dstc/eco/6_0_eco.log \
	  $(ORFS) FLOW_VARIANT=eco NUM_CORES=$(DSTC_ROUTE_THREADS) DSTC_ECO_HOLD_MARGIN=$(DSTC_ECO_HOLD_MARGIN) \
	  DSTC_ECO_PINS=$(DSTC_ECO_RESULTS)/eco_pins.txt run RUN_SCRIPT=$(DSTC_FLOW_DIR)/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	if [ -f $(DSTC_ECO_RESULTS)/6_0_eco_swaps.txt ]; then \
	  $(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(DSTC_FLOW_DIR)/eco_swap.tcl RUN_LOG_NAME_STEM=6_0_eco_swap; \
	fi
	test -s $(DSTC_ECO_RESULTS)/6_1_fill.odb
	cp $(DSTC_ECO_RESULTS)/6_1_fill.sdc $(DSTC_ECO_RESULTS)/6_final.sdc
	$(ORFS) FLOW_VARIANT=eco NUM_CORES=$(DSTC_ROUTE_THREADS) do-6_report do-gds
	touch $@

flow-synth: $(DSTC_STAMPS)/synth.done
flow-floorplan: $(DSTC_STAMPS)/floorplan.done
flow-global-place: $(DSTC_STAMPS)/global_place.done
flow-place: $(DSTC_STAMPS)/place.done
flow-cts: $(DSTC_STAMPS)/cts.done
flow-global-route: $(DSTC_STAMPS)/global_route.done
flow-route: $(DSTC_STAMPS)/route.done
flow-final: $(DSTC_STAMPS)/final.done
flow-eco: $(DSTC_STAMPS)/eco.done

# Checks
# The cell audit reads every netlist and database the flow has written so far.
flow-audit: $(DSTC_STAMPS)/synth.done
	$(DSTC_PYTHON) $(DSTC_ROOT)/scripts/cell_audit.py --platform $(FLOW_HOME)/platforms/asap7 \
	  $(wildcard $(DSTC_RESULTS)/*.v) $(wildcard $(DSTC_RESULTS)/*.odb)

DSTC_CHECKED_ODB ?= $(lastword $(wildcard $(DSTC_RESULTS)/3_3_place_gp.odb $(DSTC_RESULTS)/3_place.odb))

flow-floorplan-check:
	$(ORFS) run RUN_SCRIPT=$(DSTC_ROOT)/scripts/floorplan_check.tcl RUN_LOG_NAME_STEM=floorplan_check \
	  DSTC_CHECKED_ODB=$(DSTC_CHECKED_ODB)

# Each mode's constraints are read alone on the globally placed database.
# The flow's own SDC must time every endpoint. A sign-off mode may leave an
# endpoint to the other (a constant under case analysis), but not one that
# neither times.
DSTC_SIGNOFF_MODES = dstc_func dstc_shift
DSTC_CI := $(DSTC_WORK)/ci

ci-place: $(DSTC_STAMPS)/global_place.done
	mkdir -p $(DSTC_CI)
	$(ORFS) run RUN_SCRIPT=$(DSTC_ROOT)/scripts/ci_place_checks.tcl RUN_LOG_NAME_STEM=ci_place_dstc_flow \
	  DSTC_CHECKED_ODB=$(DSTC_RESULTS)/3_3_place_gp.odb DSTC_CHECKED_SDC=$(DSTC_FLOW_DIR)/constraints/dstc_flow.sdc
	set -e; for mode in $(DSTC_SIGNOFF_MODES); do \
	  $(ORFS) run RUN_SCRIPT=$(DSTC_ROOT)/scripts/ci_place_checks.tcl RUN_LOG_NAME_STEM=ci_place_$$mode \
	    DSTC_CHECKED_ODB=$(DSTC_RESULTS)/3_3_place_gp.odb DSTC_CHECKED_SDC=$(DSTC_FLOW_DIR)/constraints/$$mode.sdc \
	    DSTC_UNCONSTRAINED_LIST=$(DSTC_CI)/unconstrained_$$mode.txt; \
	done
	sort $(DSTC_CI)/unconstrained_dstc_func.txt > $(DSTC_CI)/func.sorted
	sort $(DSTC_CI)/unconstrained_dstc_shift.txt > $(DSTC_CI)/shift.sorted
	comm -12 $(DSTC_CI)/func.sorted $(DSTC_CI)/shift.sorted | grep . > $(DSTC_CI)/untimed.txt \
	  && { echo "ci-place: endpoints timed in no mode:"; head -20 $(DSTC_CI)/untimed.txt; exit 1; } || true
	$(ORFS) run RUN_SCRIPT=$(DSTC_ROOT)/scripts/floorplan_check.tcl RUN_LOG_NAME_STEM=floorplan_check \
	  DSTC_CHECKED_ODB=$(DSTC_RESULTS)/3_3_place_gp.odb
	$(DSTC_PYTHON) $(DSTC_ROOT)/scripts/cell_audit.py --platform $(FLOW_HOME)/platforms/asap7 \
	  $(DSTC_RESULTS)/1_2_yosys.v $(DSTC_RESULTS)/3_3_place_gp.odb

# Layout picture
flow-picture: $(DSTC_STAMPS)/place.done
	$(ORFS) run RUN_SCRIPT=$(DSTC_ROOT)/scripts/layout_picture.tcl RUN_LOG_NAME_STEM=layout_picture \
	  DSTC_CHECKED_ODB=$(DSTC_RESULTS)/3_place.odb DSTC_PICTURE=$(DSTC_WORK)/dstc_placed.png

DSTC_PICTURE_VARIANT ?= eco
flow-routed-picture: $(DSTC_STAMPS)/$(if $(filter eco,$(DSTC_PICTURE_VARIANT)),eco,final).done
	$(ORFS) run RUN_SCRIPT=$(DSTC_ROOT)/scripts/layout_picture.tcl RUN_LOG_NAME_STEM=layout_picture_routed \
	  DSTC_CHECKED_ODB=$(DSTC_WORK)/results/asap7/dstc/$(DSTC_PICTURE_VARIANT)/6_final.odb DSTC_PICTURE=$(DSTC_WORK)/dstc_routed.png
