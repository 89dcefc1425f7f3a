# =============================================================================
#  Makefile : build and run the protocol models
# =============================================================================

BUILD   ?= ../build/model
RUMUR   ?= rumur
CC      ?= cc
THREADS ?= 4
LIMIT   ?= 300

CFLAGS  = -O2 -mcx16
LDLIBS  = -lpthread

PROTOCOL_SWITCHES = FIX_R3 FIX_R4 FIX_R6 FIX_R7 FIX_S1 FIX_S2 FIX_S3
PIPELINE_SWITCHES = SAME_SET_HOLD SWEEP_AFTER_WRITES

PROTOCOL_OLD = $(PROTOCOL_SWITCHES:%=$(BUILD)/sf_protocol.old_%.log)
PIPELINE_OLD = $(PIPELINE_SWITCHES:%=$(BUILD)/sf_pipeline.old_%.log)

.PHONY: all pass counterexamples clean
.DELETE_ON_ERROR:

all: pass counterexamples

pass: $(BUILD)/sf_protocol.log $(BUILD)/sf_pipeline.log

counterexamples: $(PROTOCOL_OLD) $(PIPELINE_OLD)

$(BUILD):
	mkdir -p $@

# -----------------------------------------------------------------------------
#  Rumur options per model
# -----------------------------------------------------------------------------

# The protocol model checks progress by draining, so a stuck state is an
# error. The pipeline's clock rule is always enabled, so it uses a liveness
# property instead.
DEADLOCK_sf_protocol = stuck
DEADLOCK_sf_pipeline = off

# -----------------------------------------------------------------------------
#  Models as written must pass
# -----------------------------------------------------------------------------

$(BUILD)/%.log: %.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) --deadlock-detection $(DEADLOCK_$*) $< -o $(BUILD)/$*.c
	$(CC) $(CFLAGS) -o $(BUILD)/$* $(BUILD)/$*.c $(LDLIBS)
	timeout $(LIMIT) $(BUILD)/$* > $@.run 2>&1 || { tail -40 $@.run; exit 1; }
	grep -q "No error found" $@.run
	mv $@.run $@
	grep -E "states, .* rules fired" $@

# -----------------------------------------------------------------------------
#  Each switch set back to the earlier plan must give a counterexample
# -----------------------------------------------------------------------------

# One thread keeps the search breadth first, so the trace is a shortest one.
$(BUILD)/sf_protocol.old_%.log: sf_protocol.m | $(BUILD)
	grep -q "^  $* *: true;" $<
	sed "s/^\(  $* *\): true;/\1: false;/" $< > $(BUILD)/sf_protocol.old_$*.m
	$(RUMUR) --threads 1 --deadlock-detection $(DEADLOCK_sf_protocol) $(BUILD)/sf_protocol.old_$*.m -o $(BUILD)/sf_protocol.old_$*.c
	$(CC) $(CFLAGS) -o $(BUILD)/sf_protocol.old_$* $(BUILD)/sf_protocol.old_$*.c $(LDLIBS)
	timeout $(LIMIT) $(BUILD)/sf_protocol.old_$* > $@.run 2>&1; test $$? -eq 1
	grep -q "error trace for the error" $@.run
	mv $@.run $@
	grep -A2 "error trace for the error" $@ | tail -1

$(BUILD)/sf_pipeline.old_%.log: sf_pipeline.m | $(BUILD)
	grep -q "^  $* *: true;" $<
	sed "s/^\(  $* *\): true;/\1: false;/" $< > $(BUILD)/sf_pipeline.old_$*.m
	$(RUMUR) --threads 1 --deadlock-detection $(DEADLOCK_sf_pipeline) $(BUILD)/sf_pipeline.old_$*.m -o $(BUILD)/sf_pipeline.old_$*.c
	$(CC) $(CFLAGS) -o $(BUILD)/sf_pipeline.old_$* $(BUILD)/sf_pipeline.old_$*.c $(LDLIBS)
	timeout $(LIMIT) $(BUILD)/sf_pipeline.old_$* > $@.run 2>&1; test $$? -eq 1
	grep -q "error trace for the error" $@.run
	mv $@.run $@
	grep -A2 "error trace for the error" $@ | tail -1

clean:
	rm -rf $(BUILD)
