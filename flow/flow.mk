# ==============================================================================
# flow.mk
# Make rules for the ORFS stages of snoop_filter
# ==============================================================================

FLOW_HOME     ?= /opt/orfs/flow
FLOW_CONFIG   := $(abspath flow/config.mk)
FLOW_WORK     := $(abspath build/flow)
FLOW_CORES    ?= 8
FLOW_CPUS     ?=
FLOW_DONT_USE ?= build/cells/dont_use.txt

FLOW_RESULTS  := $(FLOW_WORK)/results/asap7/snoop_filter/base
FLOW_LOGS     := $(FLOW_WORK)/logs/asap7/snoop_filter/base

# The platform sets DONT_USE_CELLS itself, so the list goes on the command line.
# ORFS's metrics reports after each stage are skipped: with the port budgets
# referenced to register clock pins behind clock gates, they took over ten
# minutes a stage, and the run records use their own reports and signoff's.
FLOW_ORFS = $(if $(FLOW_CPUS),taskset -c $(FLOW_CPUS)) \
	$(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(FLOW_CONFIG) \
	WORK_HOME=$(FLOW_WORK) \
	NUM_CORES=$(FLOW_CORES) \
	DONT_USE_CELLS="$$(tr '\n' ' ' < $(abspath $(FLOW_DONT_USE)))" \
	SKIP_REPORT_METRICS=1 \
	$(FLOW_ARGS)

include flow/route.mk

.PHONY: synth floorplan place cts grt route eco eco-vt final flow-check flow-picture flow-clean

$(FLOW_DONT_USE): scripts/cell_list.py
	python3 scripts/cell_list.py $(dir $@)

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

synth: $(FLOW_DONT_USE)
	flow/stamp.sh $(FLOW_RESULTS)
	$(FLOW_ORFS) synth
	flow/stamp.sh $(FLOW_RESULTS) record synth

floorplan: synth
	flow/stamp.sh $(FLOW_RESULTS)
	$(FLOW_ORFS) floorplan
	flow/stamp.sh $(FLOW_RESULTS) record floorplan

# CI runs the placed-design check beside the later steps (FLOW_PLACE_CHECK=0).
# Otherwise it runs once for each placement, which its copy of the stamp marks.
FLOW_PLACE_CHECK ?= 1

place: floorplan
	flow/stamp.sh $(FLOW_RESULTS)
	$(FLOW_ORFS) place
	flow/stamp.sh $(FLOW_RESULTS) record place
	$(if $(filter 1,$(FLOW_PLACE_CHECK)),cmp -s $(FLOW_RESULTS)/.stamp_place $(FLOW_RESULTS)/.checked_place || \
		{ $(MAKE) --no-print-directory flow-check && cp $(FLOW_RESULTS)/.stamp_place $(FLOW_RESULTS)/.checked_place; })

cts: place
	flow/stamp.sh $(FLOW_RESULTS)
	$(FLOW_ORFS) cts
	flow/stamp.sh $(FLOW_RESULTS) record cts

grt: cts
	flow/stamp.sh $(FLOW_RESULTS)
	$(FLOW_ORFS) grt
	flow/stamp.sh $(FLOW_RESULTS) record grt

route: grt
	flow/stamp.sh $(FLOW_RESULTS)
	$(FLOW_ORFS) route DETAILED_ROUTE_END_ITERATION=$(FLOW_ROUTE_END_ITERATION)
	flow/stamp.sh $(FLOW_RESULTS) record route

# $(call flow_script_stage,SCRIPT,STEM,STAMP): a stage that ORFS's run target
# takes with one script of ours, writing STEM.odb, which becomes the
# 5_route.odb that the final stage reads. The run target has no
# dependencies, so a current stamp is what skips it.
define flow_script_stage
	flow/stamp.sh $(FLOW_RESULTS)
	[ -f $(FLOW_RESULTS)/.stamp_$(3) ] || { \
		$(FLOW_ORFS) run RUN_SCRIPT=$(abspath $(1)) RUN_LOG_NAME_STEM=$(2) \
			SF_DONT_USE=$(abspath $(FLOW_DONT_USE)) && \
		cp $(FLOW_RESULTS)/$(2).odb $(FLOW_RESULTS)/5_route.odb; }
	flow/stamp.sh $(FLOW_RESULTS) record $(3)
endef

# The ECO reads the route stage's 5_3_fillcell.odb and writes 5_4_eco.odb.
eco: route
	$(call flow_script_stage,flow/eco.tcl,5_4_eco,eco)

# Setup misses left by the ECO's new route are repaired by threshold-voltage
# swaps alone, which keep every footprint and wire (flow/eco_vt.tcl).
eco-vt: eco
	$(call flow_script_stage,flow/eco_vt.tcl,5_5_eco_vt,vt)

final: eco-vt
	flow/stamp.sh $(FLOW_RESULTS)
	$(FLOW_ORFS) finish
	flow/stamp.sh $(FLOW_RESULTS) record final

# ------------------------------------------------------------------------------
# Placed-design check and picture
# ------------------------------------------------------------------------------

FLOW_CHECK_ODB ?= $(FLOW_RESULTS)/3_place.odb

flow-check:
	$(FLOW_ORFS) run RUN_SCRIPT=$(abspath flow/check_placed.tcl) \
		RUN_LOG_NAME_STEM=3_6_check_placed CHECK_ODB=$(abspath $(FLOW_CHECK_ODB))

FLOW_PICTURE_ODB ?= $(FLOW_RESULTS)/3_place.odb
FLOW_PICTURE     ?= $(FLOW_WORK)/snoop_filter_placed.png
FLOW_KIT_LEF      = $(FLOW_HOME)/platforms/asap7/lef
FLOW_DEF_LEFS     = $(FLOW_KIT_LEF)/asap7_tech_1x_201209.lef \
                    $(addprefix $(FLOW_KIT_LEF)/asap7sc7p5t_28_,L_1x_220121a.lef R_1x_220121a.lef SL_1x_220121a.lef) \
                    $(FLOW_KIT_LEF)/fakeram7_256x256.lef $(FLOW_KIT_LEF)/fakeram_256x64.lef

flow-picture:
	printf 'read_db %s\nwrite_def %s\n' $(abspath $(FLOW_PICTURE_ODB)) $(FLOW_WORK)/picture.def > $(FLOW_WORK)/picture.tcl
	openroad -no_init -no_splash -exit $(FLOW_WORK)/picture.tcl > $(FLOW_WORK)/picture.log 2>&1
	$${PYTHON_EXE:-python3} flow/picture.py $(FLOW_WORK)/picture.def $(abspath $(FLOW_PICTURE)) \
		--lef $(FLOW_DEF_LEFS)

# A globally routed database has no wires in its DEF, so FLOW_CONGESTION_GUIDES
# must then name its route guides.
FLOW_CONGESTION_ODB    ?= $(FLOW_RESULTS)/6_final.odb
FLOW_CONGESTION        ?= $(FLOW_WORK)/snoop_filter_congestion.png
FLOW_CONGESTION_GUIDES ?=

.PHONY: flow-congestion

flow-congestion:
	printf 'read_db %s\nwrite_def %s\n' $(abspath $(FLOW_CONGESTION_ODB)) $(FLOW_WORK)/congestion.def > $(FLOW_WORK)/congestion.tcl
	openroad -no_init -no_splash -exit $(FLOW_WORK)/congestion.tcl > $(FLOW_WORK)/congestion.log 2>&1
	$${PYTHON_EXE:-python3} flow/congestion.py $(FLOW_WORK)/congestion.def $(abspath $(FLOW_CONGESTION)) \
		--lef $(FLOW_DEF_LEFS) \
		$(if $(FLOW_CONGESTION_GUIDES),--guides $(abspath $(FLOW_CONGESTION_GUIDES)))

flow-clean:
	rm -rf $(FLOW_WORK)
