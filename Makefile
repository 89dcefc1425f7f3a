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

.PHONY: all handoff test ci bench mutants coverage early own-checks cell-checks final-check power-sources scan-shift xcheck model signoff views clean

all: handoff

# Hand-off views: GDS, LEF, Liberty, netlist, SPEF, SDC
handoff: final
	$(MAKE) --no-print-directory views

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
OWN_SCRIPTS := own-checks cell-checks final-check scan-shift xcheck

signoff: final power-sources
	mkdir -p build/checks
	rm -f build/checks/summary.txt
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) $(SIGNOFF_ARGS) --out build/signoff/snoop_filter \
		> build/checks/signoff.log 2>&1 & signoff_pid=$$!; \
	for target in $(OWN_SCRIPTS); do \
		if $(MAKE) --no-print-directory -o final $$target OWN_CHECKS_NETLISTS=1 > build/checks/$$target.log 2>&1; \
		then echo "PASS  $$target" ; else echo "FAIL  $$target (build/checks/$$target.log)"; fi \
		| tee -a build/checks/summary.txt; \
	done; \
	wait $$signoff_pid; verdict=$$?; \
	cat build/checks/signoff.log; \
	! grep -q '^FAIL' build/checks/summary.txt && [ $$verdict -eq 0 ]

clean:
	rm -rf build/*
