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

.PHONY: all test ci bench mutants coverage early own-checks model signoff views clean

all: final views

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

signoff: final own-checks
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --out build/signoff/snoop_filter

clean:
	rm -rf build/*
