# ==============================================================================
# Makefile
# Build, test and sign-off targets of snoop_filter
# ==============================================================================

SHELL    := /bin/bash
CONFIG   := signoff/snoop_filter.toml
SIGNOFF  ?= signoff
JOBS     ?= 8
export TMPDIR ?= /tmp

include flow/flow.mk
include flow/views.mk

.PHONY: all handoff test ci bench mutants coverage early own-checks cell-checks final-check power-sources model signoff views clean

all: handoff

# Hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) of the routed block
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
# stitched placement, tree with hold repair, global-route repair and routing.
CELL_STAGES := 2_floorplan 3_place 4_cts 5_1_grt 6_final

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

signoff: final own-checks cell-checks final-check power-sources
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --out build/signoff/snoop_filter

clean:
	rm -rf build/*
