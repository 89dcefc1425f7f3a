# ==============================================================================
# eco.mk
# Release 1.1 functional ECO on the 1.0 database
# ==============================================================================

# rtl/, tb/ and the 1.0 flow stay as released. The patches in eco/ are
# applied to copies under build/eco, which the ECO's synthesis, bench and
# sign-off read.

ECO_DIR        := build/eco
ECO_RTL_PATCH  := eco/sf_regs.patch
ECO_TB_PATCH   := eco/bench.patch
ECO_CONFIG     := signoff/snoop_filter_eco.toml
ECO_VARIANT    := eco11

ECO_SYNTH_WORK    := $(abspath $(ECO_DIR)/synth)
ECO_SYNTH_RESULTS := $(ECO_SYNTH_WORK)/results/asap7/snoop_filter/base
ECO_SYNTH_NETLIST := $(ECO_SYNTH_RESULTS)/1_2_yosys.v

# The ECO's stages write into a variant of the flow's own folder, so that the
# final report and the GDS merge run there as for 1.0.
ECO_RESULTS    := $(FLOW_WORK)/results/asap7/snoop_filter/$(ECO_VARIANT)
ECO_LOGS       := $(FLOW_WORK)/logs/asap7/snoop_filter/$(ECO_VARIANT)
ECO_START      := $(FLOW_RESULTS)/6_final.odb

.PHONY: eco-rtl eco-tb eco-sources eco-synth eco-func eco-bench eco-mutants eco-coverage

# ------------------------------------------------------------------------------
# Patched copies
# ------------------------------------------------------------------------------

# Copies are written afresh at every make and replace the old ones only when
# their content differs, so that later stages judge by content.
define eco_copy
	rm -rf $(ECO_DIR)/$(1).new && mkdir -p $(ECO_DIR)/$(1).new/$(1) && \
	cp -r $(1)/. $(ECO_DIR)/$(1).new/$(1)/ && \
	patch -s -p1 -d $(ECO_DIR)/$(1).new < $(2) && \
	if diff -r -q $(ECO_DIR)/$(1).new/$(1) $(ECO_DIR)/$(1) > /dev/null 2>&1; \
	then rm -rf $(ECO_DIR)/$(1).new; \
	else rm -rf $(ECO_DIR)/$(1) && mv $(ECO_DIR)/$(1).new/$(1) $(ECO_DIR)/$(1) && rm -rf $(ECO_DIR)/$(1).new; fi
endef

eco-rtl:
	mkdir -p $(ECO_DIR)
	$(call eco_copy,rtl,$(ECO_RTL_PATCH))

eco-tb:
	mkdir -p $(ECO_DIR)
	$(call eco_copy,tb,$(ECO_TB_PATCH))

eco-sources: eco-rtl eco-tb

# ------------------------------------------------------------------------------
# Synthesis of the patched RTL
# ------------------------------------------------------------------------------

# The 1.0 configuration and script synthesize the patched copy in a work
# folder of their own, so that 1.0's netlist and its stamp are left alone.
# The netlist is kept while the hash of its inputs is unchanged.
ECO_SYNTH_INPUTS = $(ECO_DIR)/rtl/*.v constraints/flow.sdc flow/config.mk $(FLOW_DONT_USE)

eco-synth: eco-rtl $(FLOW_DONT_USE)
	hash=$$(sha1sum $(ECO_SYNTH_INPUTS) | sha1sum | cut -c1-40); \
	if [ -f $(ECO_SYNTH_NETLIST) ] && [ "$$(cat $(ECO_SYNTH_RESULTS)/.stamp_eco_synth 2>/dev/null)" = "$$hash" ]; \
	then echo "eco-synth: netlist current"; \
	else rm -rf $(ECO_SYNTH_WORK) && \
		$(FLOW_ORFS) WORK_HOME=$(ECO_SYNTH_WORK) \
			VERILOG_FILES="$$(ls $(abspath $(ECO_DIR)/rtl)/*.v | sort | tr '\n' ' ')" synth && \
		echo "$$hash" > $(ECO_SYNTH_RESULTS)/.stamp_eco_synth; fi

# ------------------------------------------------------------------------------
# Function of the patched copy
# ------------------------------------------------------------------------------

eco-bench: eco-sources
	$(SIGNOFF) run $(ECO_CONFIG) -j $(JOBS) --only lock,design,bench --out build/signoff/eco_bench

eco-mutants: eco-sources
	$(SIGNOFF) run $(ECO_CONFIG) -j $(JOBS) --only mutants --out build/signoff/eco_mutants

eco-coverage: eco-sources
	$(SIGNOFF) run $(ECO_CONFIG) -j $(JOBS) --only coverage --out build/signoff/eco_coverage

# ------------------------------------------------------------------------------
# ECO stages
# ------------------------------------------------------------------------------

# log_valid keeps 1.0's next-state function. log_overflow takes the
# multiple-error flag of the ranked bank, which differs from 1.0's lowest
# bank when the one reporting bank sends an unranked code.
ECO_REGISTERS  := 'u_regs\.log_(code|way|set|bank)\[[0-9]+\]' 'u_regs\.log_overflow'
ECO_PREFIX     := eco11_
ECO_THREADS    ?= 8

# New cells take free sites within ECO_PLACE_MARGIN um of where their
# connections put them, where at most ECO_DENSITY_LIMIT of the M2 and M3
# tracks are used.
ECO_PLACE_MARGIN  ?= 16
ECO_DENSITY_LIMIT ?= 0.25

# Setup margin of the cones' repair on placement estimates, in ps. The
# routed cones read 114 ps worse than their estimates at the flow's 40 ps
# margin (eco11-1), because their new wires detour round held ones.
ECO_CONE_SETUP_MARGIN ?= 160

# A cone input whose 1.0 driver is more than ECO_INPUT_BUFFER_DISTANCE um
# from its new loads gets a buffer, at most ECO_INPUT_BUFFER_STEP um from the
# driver. Two 1.0 registers of drive 1 reached cone gates 90 um away at 338
# and 342 ps at SS after routing, against 320 ps (signoff-5).
ECO_INPUT_BUFFER          ?= BUFx4_ASAP7_75t_R
ECO_INPUT_BUFFER_DISTANCE ?= 40
ECO_INPUT_BUFFER_STEP     ?= 20
ECO_LEFS        = $(FLOW_KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
                  $(FLOW_KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
                  $(FLOW_KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
                  $(FLOW_KIT_LEF)/fakeram7_256x256.lef $(FLOW_KIT_LEF)/fakeram_256x64.lef

# $(call eco_stage,NAME,INPUTS,COMMANDS): the commands run unless the stamp
# holds the hash of the inputs' content, which includes the stage before.
define eco_stage
	mkdir -p $(ECO_RESULTS)
	hash=$$(sha1sum $(2) | sha1sum | cut -c1-40); \
	if [ "$$(cat $(ECO_RESULTS)/.stamp_$(1) 2>/dev/null)" = "$$hash" ]; \
	then echo "eco $(1): current"; \
	else rm -f $(ECO_RESULTS)/.stamp_$(1) && $(3) && echo "$$hash" > $(ECO_RESULTS)/.stamp_$(1); fi
endef

ECO_ORFS = $(FLOW_ORFS) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(ECO_THREADS)

# Cones of the changed registers from the new netlist
eco-cone: eco-synth final
	$(call eco_stage,cone,eco/eco.mk eco/cone.py eco/routing_density.py eco/eco_cone.tcl $(ECO_SYNTH_NETLIST) $(ECO_START),\
		python3 eco/cone.py $(ECO_SYNTH_NETLIST) $(ECO_RESULTS)/cone.json \
			--registers $(ECO_REGISTERS) --lef $(ECO_LEFS) > $(ECO_RESULTS)/cone.txt && \
		python3 eco/routing_density.py $(FLOW_RESULTS)/6_final.def $(ECO_RESULTS)/density.txt && \
		$(ECO_ORFS) run RUN_SCRIPT=$(abspath eco/eco_cone.tcl) RUN_LOG_NAME_STEM=5_6_eco_cone \
			ECO_CONE_SETUP_MARGIN=$(ECO_CONE_SETUP_MARGIN) ECO_INPUT_BUFFER=$(ECO_INPUT_BUFFER) ECO_INPUT_BUFFER_DISTANCE=$(ECO_INPUT_BUFFER_DISTANCE) ECO_INPUT_BUFFER_STEP=$(ECO_INPUT_BUFFER_STEP) SF_DONT_USE=$(abspath $(FLOW_DONT_USE)) ECO_START=$(ECO_START) ECO_CONE=$(ECO_RESULTS)/cone.json ECO_PREFIX=$(ECO_PREFIX) \
			ECO_PLACE_MARGIN=$(ECO_PLACE_MARGIN) ECO_DENSITY=$(ECO_RESULTS)/density.txt \
			ECO_DENSITY_LIMIT=$(ECO_DENSITY_LIMIT) ECO_PATCHED_ODB=$(ECO_RESULTS)/5_6_eco_cone.odb \
			ECO_CHANGED_NETS=$(ECO_RESULTS)/5_6_changed_nets.txt \
			ECO_REMOVED_CELLS=$(ECO_RESULTS)/5_6_removed_cells.txt)

# Only the changed nets are routed, every other wire held (route_changed.tcl).
# Each round is a session of its own; a round that finds corners of changed
# nets too close to other metal closes them for the next, and the last round
# splices the wires in. The stage fails if no round ends clean.
ECO_ROUTE_ROUNDS ?= 6
ECO_ROUTE_WORK   := $(abspath $(ECO_DIR)/route)

eco-route: eco-cone
	$(call eco_stage,route,eco/eco.mk eco/route_changed.tcl $(ECO_RESULTS)/5_6_eco_cone.odb $(ECO_RESULTS)/5_6_changed_nets.txt,\
		rm -rf $(ECO_ROUTE_WORK) && mkdir -p $(ECO_ROUTE_WORK) && \
		for round in $$(seq 1 $(ECO_ROUTE_ROUNDS)); do \
			$(ECO_ORFS) run RUN_SCRIPT=$(abspath eco/route_changed.tcl) RUN_LOG_NAME_STEM=5_7_eco_route_$$round \
				ECO_PATCHED_ODB=$(ECO_RESULTS)/5_6_eco_cone.odb ECO_CHANGED_NETS=$(ECO_RESULTS)/5_6_changed_nets.txt \
				ECO_ROUTED_ODB=$(ECO_RESULTS)/5_7_eco_route.odb ECO_WORK=$(ECO_ROUTE_WORK) \
				ECO_ROUTE_ROUND=$$round ECO_ROUTE_ROUNDS=$(ECO_ROUTE_ROUNDS) ECO_THREADS=$(ECO_THREADS) || exit 1; \
			[ "$$(cat $(ECO_ROUTE_WORK)/round_state 2>/dev/null)" = again ] || break; \
		done && \
		[ "$$(cat $(ECO_ROUTE_WORK)/round_state 2>/dev/null)" = done ])

# Slack of the routed ECO in each mode, on the flow's extraction
ECO_TIMING_PINS := u_regs.log_*/D

eco-timing: eco-route
	$(call eco_stage,timing,eco/eco_timing.tcl $(ECO_RESULTS)/5_7_eco_route.odb,\
		for mode in func shift; do \
			$(ECO_ORFS) run RUN_SCRIPT=$(abspath eco/eco_timing.tcl) RUN_LOG_NAME_STEM=5_8_eco_timing_$$mode \
				ECO_TIMING_ODB=$(ECO_RESULTS)/5_7_eco_route.odb ECO_TIMING_SPEF=$(abspath $(ECO_DIR))/5_7_eco_route.spef \
				ECO_TIMING_MODE=$$mode ECO_TIMING_SDC=$(abspath constraints/$$mode.sdc) \
				ECO_TIMING_PINS='$(ECO_TIMING_PINS)' \
				ECO_TIMING_REPORT=$(ECO_RESULTS)/5_8_timing_$$mode.rpt || exit 1; \
		done)

# The final report and the GDS merge of the flow, in the variant's folder
eco-func: eco-timing
	$(call eco_stage,final,$(ECO_RESULTS)/5_7_eco_route.odb $(FLOW_RESULTS)/5_route.sdc,\
		cp $(ECO_RESULTS)/5_7_eco_route.odb $(ECO_RESULTS)/5_route.odb && \
		cp $(FLOW_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc && \
		$(ECO_ORFS) do-finish && $(ECO_ORFS) do-gds)
	python3 eco/removed_cells.py $(ECO_RESULTS)/5_6_removed_cells.txt $(ECO_DIR)/snoop_filter_eco_removed.toml

# ------------------------------------------------------------------------------
# Own checks on the ECO
# ------------------------------------------------------------------------------

ECO_VIEWS_DIR  := build/views-1.1
ECO_OWNCHECK   := $(abspath $(ECO_DIR)/owncheck)
ECO_CELL_ODBS  := 5_6_eco_cone 5_7_eco_route 6_final

.PHONY: eco-cell-checks eco-final-check eco-scan-shift eco-xcheck eco-views-check

eco-cell-checks: eco-func
	mkdir -p $(ECO_DIR)/checks
	python3 scripts/check_cells.py --approved build/cells/approved.txt $(ECO_SYNTH_NETLIST)
	for stage in $(ECO_CELL_ODBS); do \
		printf 'read_db %s\nwrite_def %s\n' $(ECO_RESULTS)/$$stage.odb $(ECO_DIR)/checks/$$stage.def > $(ECO_DIR)/checks/$$stage.tcl && \
		openroad -no_init -no_splash -exit $(ECO_DIR)/checks/$$stage.tcl > $(ECO_DIR)/checks/$$stage.log 2>&1 && \
		python3 scripts/check_cells.py --approved build/cells/approved.txt $(ECO_DIR)/checks/$$stage.def || exit 1; \
	done

eco-final-check: eco-func
	$(MAKE) --no-print-directory flow-check FLOW_CHECK_ODB=$(ECO_RESULTS)/6_final.odb FLOW_ARGS=FLOW_VARIANT=$(ECO_VARIANT)

eco-scan-shift: eco-func
	OWNCHECK_DIR=$(ECO_OWNCHECK) tests/scan/scan_shift.sh $(ECO_RESULTS)/6_final.v

eco-xcheck: eco-synth
	OWNCHECK_DIR=$(ECO_OWNCHECK) tests/xcheck/xcheck.sh --patch $(ECO_RTL_PATCH) rtl
	for netlist in $(ECO_SYNTH_NETLIST) $(wildcard $(ECO_RESULTS)/6_final.v); do \
		OWNCHECK_DIR=$(ECO_OWNCHECK) tests/xcheck/xcheck.sh $$netlist || exit 1; done

eco-views-check: eco-func
	$(MAKE) --no-print-directory views-check VIEWS_RESULTS=$(ECO_RESULTS) VIEWS_DIR=$(ECO_VIEWS_DIR)
