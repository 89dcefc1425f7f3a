# ==============================================================================
# Makefile
# Build, test and sign-off targets of snoop_filter
# ==============================================================================

SHELL         := /bin/bash
CONFIG        := signoff/snoop_filter.toml
SIGNOFF       ?= signoff
SIGNOFF_ARGS  ?=
JOBS          ?= 8
export TMPDIR ?= /tmp

include flow/flow.mk
include flow/views.mk
include eco/eco.mk

.PHONY: all handoff test ci bench mutants coverage early own-checks cell-checks final-check power-sources scan-shift xcheck model signoff views clean

all: handoff

# Hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) of release 1.0
# and of the 1.1 ECO
handoff: final eco-func
	$(MAKE) --no-print-directory views
	$(MAKE) --no-print-directory views VIEWS_RESULTS=$(ECO_RESULTS) VIEWS_DIR=$(ECO_VIEWS_DIR)

# ------------------------------------------------------------------------------
# Function
# ------------------------------------------------------------------------------

bench:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --only mutants --out build/signoff/mutants

coverage:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --only coverage --out build/signoff/coverage

model:
	$(MAKE) -C model

# ------------------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------------------

own-checks:
	bash tests/run_own_checks.sh

# Approved cells and SLVT share on every netlist: synthesis, scan swap,
# stitched placement, tree with hold repair, global-route repair, the ECO
# after routing, its threshold-voltage swaps and the final database.
CELL_STAGES := 2_floorplan 3_place 4_cts 5_1_grt 5_4_eco 5_5_eco_vt 6_final

cell-checks: final
	mkdir -p build/checks
	python3 scripts/check_cells.py --approved build/cells/approved.txt $(FLOW_RESULTS)/1_2_yosys.v
	for stage in $(CELL_STAGES); do \
		printf 'read_db %s\nwrite_def %s\n' $(FLOW_RESULTS)/$$stage.odb build/checks/$$stage.def > build/checks/$$stage.tcl && \
		openroad -no_init -no_splash -exit build/checks/$$stage.tcl > build/checks/$$stage.log 2>&1 && \
		python3 scripts/check_cells.py --approved build/cells/approved.txt build/checks/$$stage.def || exit 1; \
	done

# Floorplan, pin and layer targets on the routed database
final-check: final
	$(MAKE) --no-print-directory flow-check FLOW_CHECK_ODB=$(FLOW_RESULTS)/6_final.odb

# Scan shift through every chain, on the routed netlist once it exists
SCAN_NETLIST   ?= $(firstword $(wildcard $(FLOW_RESULTS)/6_final.v) $(FLOW_RESULTS)/3_place.odb)

scan-shift:
	tests/scan/scan_shift.sh $(SCAN_NETLIST)

# Four-state simulation after reset: RTL, synthesized and routed netlists
XCHECK_NETLISTS ?= $(FLOW_RESULTS)/1_2_yosys.v $(wildcard $(FLOW_RESULTS)/6_final.v)

xcheck:
	tests/xcheck/xcheck.sh rtl
	for netlist in $(XCHECK_NETLISTS); do tests/xcheck/xcheck.sh $$netlist || exit 1; done

# Bump feed points for the drop analysis, compared with the committed copy
power-sources: floorplan
	mkdir -p build/signoff_inputs
	ODB=$(FLOW_RESULTS)/2_floorplan.odb OUT=build/signoff_inputs/power_sources.toml \
		openroad -no_init -no_splash -exit scripts/power_sources.tcl > build/signoff_inputs/power_sources.log 2>&1

# ------------------------------------------------------------------------------
# Constraints and taps on the placed database
# ------------------------------------------------------------------------------

early: place
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --early $(FLOW_RESULTS)/3_place.odb --out build/signoff/early

# ------------------------------------------------------------------------------
# Continuous integration: function, own checks, flow through placement
# ------------------------------------------------------------------------------

test ci:
	bash .ci/steps.sh

# ------------------------------------------------------------------------------
# Full sign-off from a clean checkout
# ------------------------------------------------------------------------------

# signoff runs beside the own scripts, and every one of them reports even
# when another fails; the target fails if any of them did. The own scripts
# take the final stages as made (-o): ORFS merges the GDS again at every
# make of the final stage, which would rewrite it while signoff reads it.
# Release 1.0 is built and signed off first, then the 1.1 ECO on its
# database.
OWN_SCRIPTS     := own-checks cell-checks final-check scan-shift xcheck
ECO_OWN_SCRIPTS := eco-cell-checks eco-final-check eco-scan-shift eco-xcheck

# $(call signoff_run,CONFIG,NAME,OWN SCRIPTS)
define signoff_run
	mkdir -p build/checks
	rm -f build/checks/summary_$(2).txt
	$(SIGNOFF) run $(1) -j $(JOBS) $(SIGNOFF_ARGS) --out build/signoff/$(2) \
		> build/checks/signoff_$(2).log 2>&1 & signoff_pid=$$!; \
	for target in $(3); do \
		if $(MAKE) --no-print-directory -o final -o eco-func $$target OWN_CHECKS_NETLISTS=1 > build/checks/$$target.log 2>&1; \
		then echo "PASS  $$target" ; else echo "FAIL  $$target (build/checks/$$target.log)"; fi \
		| tee -a build/checks/summary_$(2).txt; \
	done; \
	wait $$signoff_pid; verdict=$$?; \
	cat build/checks/signoff_$(2).log; \
	! grep -q '^FAIL' build/checks/summary_$(2).txt && [ $$verdict -eq 0 ]
endef

.PHONY: signoff-base signoff-eco

signoff:
	$(MAKE) --no-print-directory signoff-base; base=$$?; \
	$(MAKE) --no-print-directory signoff-eco; eco=$$?; \
	echo "make signoff: snoop_filter exit $$base, snoop_filter_eco exit $$eco"; \
	[ $$base -eq 0 ] && [ $$eco -eq 0 ]

signoff-base: final power-sources
	$(call signoff_run,$(CONFIG),snoop_filter,$(OWN_SCRIPTS))

signoff-eco: eco-func power-sources
	$(call signoff_run,$(ECO_CONFIG),snoop_filter_eco,$(ECO_OWN_SCRIPTS))

clean:
	rm -rf build/*
