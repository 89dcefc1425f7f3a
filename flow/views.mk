# ==============================================================================
# views.mk
# Make rules for the hand-off views of snoop_filter
# ==============================================================================

# ------------------------------------------------------------------------------
# Inputs and output folder
# ------------------------------------------------------------------------------

# The views are read from the final stage's results, whichever stage made them.
VIEWS_RESULTS     ?= $(FLOW_RESULTS)
VIEWS_ODB         ?= $(VIEWS_RESULTS)/6_final.odb
VIEWS_GDS         ?= $(VIEWS_RESULTS)/6_final.gds
VIEWS_MODEL_SDC   ?= constraints/views.sdc
VIEWS_MODES       ?= func shift
VIEWS_CORNERS     ?= SS TT FF

VIEWS_DIR         ?= build/views
VIEWS_CPUS        ?=
VIEWS_THREADS     ?= 2

# ------------------------------------------------------------------------------
# Kit
# ------------------------------------------------------------------------------

VIEWS_KIT         ?= $(FLOW_HOME)/platforms/asap7
VIEWS_RULES       ?= $(VIEWS_KIT)/rcx_patterns.rules
VIEWS_VT          ?= LVT RVT SLVT

# The platform's WC, TC and BC NLDM lists for each flavour in use, with the
# SRAMs' single view at every corner
views_kit_libs = $(foreach vt,$(VIEWS_VT), \
	$(VIEWS_KIT)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(VIEWS_KIT)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(VIEWS_KIT)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(VIEWS_KIT)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
	$(VIEWS_KIT)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
VIEWS_SRAM_LIBS   ?= $(VIEWS_KIT)/lib/NLDM/fakeram7_256x256.lib \
                     $(VIEWS_KIT)/lib/NLDM/fakeram_256x64.lib
VIEWS_LIBS_SS     ?= $(call views_kit_libs,SS) $(VIEWS_SRAM_LIBS)
VIEWS_LIBS_TT     ?= $(call views_kit_libs,TT) $(VIEWS_SRAM_LIBS)
VIEWS_LIBS_FF     ?= $(call views_kit_libs,FF) $(VIEWS_SRAM_LIBS)

VIEWS_SDC_FILES    = constraints/flow.sdc constraints/func.sdc constraints/shift.sdc

# ------------------------------------------------------------------------------
# View list
# ------------------------------------------------------------------------------

VIEWS_SPEF   = $(VIEWS_DIR)/snoop_filter.spef
VIEWS_V      = $(VIEWS_DIR)/snoop_filter.v

VIEWS = $(addprefix $(VIEWS_DIR)/snoop_filter,.gds .lef .v .spef) \
	$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/snoop_filter_$(corner)_late.lib $(VIEWS_DIR)/snoop_filter_$(corner)_early.lib) \
	$(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/snoop_filter_$(mode).sdc) \
	$(VIEWS_DIR)/pin_order.cfg $(VIEWS_DIR)/cell_list.py

VIEWS_CHECKS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/check/model_$(corner).rpt)

.PHONY: views views-check views-clean unit-picture

views: $(VIEWS)

# The models against the flat block, a target of its own so that a failed
# model is reported without holding back the other views
views-check: $(VIEWS_CHECKS)

# ------------------------------------------------------------------------------
# One openroad session per view
# ------------------------------------------------------------------------------

# $(call views_run,VIEW,CORNERS,SDC,EXTRA,TOOL): the session runs in the log
# folder, where the extractor leaves its scratch file, in openroad unless TOOL
# names another timer, and writes a .part file that is renamed only on success.
define views_run
@mkdir -p $(VIEWS_DIR)/logs $(dir $@)
@echo "views.tcl: $(1) $(2) -> $@"
@cd $(VIEWS_DIR)/logs && \
	VIEW=$(1) \
	VIEW_CORNERS="$(2)" \
	VIEW_SDC=$(if $(3),$(abspath $(3))) \
	VIEW_ODB=$(abspath $(VIEWS_ODB)) \
	VIEW_KIT=$(VIEWS_KIT) \
	VIEW_RCX_RULES=$(VIEWS_RULES) \
	VIEW_LIBS_SS="$(VIEWS_LIBS_SS)" \
	VIEW_LIBS_TT="$(VIEWS_LIBS_TT)" \
	VIEW_LIBS_FF="$(VIEWS_LIBS_FF)" \
	VIEW_SPEF=$(abspath $(VIEWS_SPEF)) \
	VIEW_NETLIST=$(abspath $(VIEWS_V)) \
	$(4) \
	VIEW_OUTPUT=$(abspath $@).part \
	$(if $(VIEWS_CPUS),taskset -c $(VIEWS_CPUS)) \
	$(or $(5),openroad) -no_init -no_splash -threads $(VIEWS_THREADS) -exit $(abspath flow/views.tcl) \
		> $(notdir $@).log 2>&1 \
	|| { tail -n 4 $(notdir $@).log; rm -f $(abspath $@).part; exit 1; }
mv $@.part $@
endef

# ------------------------------------------------------------------------------
# Layout and netlist
# ------------------------------------------------------------------------------

$(VIEWS_DIR)/snoop_filter.gds: $(VIEWS_GDS)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/snoop_filter.lef: $(VIEWS_ODB) flow/views.tcl
	$(call views_run,lef,,,)

$(VIEWS_V): $(VIEWS_ODB) flow/views.tcl
	$(call views_run,netlist,,,)

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

$(VIEWS_SPEF): $(VIEWS_ODB) $(VIEWS_RULES) flow/views.tcl
	$(call views_run,spef,,,)

# ------------------------------------------------------------------------------
# Timing models and constraints
# ------------------------------------------------------------------------------

# One session writes both models of a corner, the late one under its own
# name and the early one beside it.
$(VIEWS_DIR)/snoop_filter_%_late.lib: $(VIEWS_ODB) $(VIEWS_SPEF) $(VIEWS_MODEL_SDC) flow/views.tcl
	$(call views_run,liberty,$*,$(VIEWS_MODEL_SDC),VIEW_EARLY_OUTPUT=$(abspath $(VIEWS_DIR)/snoop_filter_$*_early.lib).part)
	mv $(VIEWS_DIR)/snoop_filter_$*_early.lib.part $(VIEWS_DIR)/snoop_filter_$*_early.lib

$(VIEWS_DIR)/snoop_filter_%_early.lib: $(VIEWS_DIR)/snoop_filter_%_late.lib
	@test -f $@ || { echo "$@ is missing: remove $< to write both models again."; exit 1; }

# The port budgets' reference register is chosen over the three corners at once.
$(VIEWS_DIR)/snoop_filter_%.sdc: $(VIEWS_ODB) $(VIEWS_SPEF) $(VIEWS_SDC_FILES) flow/views.tcl
	$(call views_run,sdc,$(VIEWS_CORNERS),constraints/$*.sdc,)

# ------------------------------------------------------------------------------
# Files handed over as the build uses them
# ------------------------------------------------------------------------------

$(VIEWS_DIR)/pin_order.cfg: flow/pin_order.cfg
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/cell_list.py: scripts/cell_list.py
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# ------------------------------------------------------------------------------
# Model check against the flat routed block
# ------------------------------------------------------------------------------

# The flat figures are kept when a model fails, so that a new model can be
# checked against them alone.
.PRECIOUS: $(VIEWS_DIR)/check/flat_%.txt

$(VIEWS_DIR)/check/flat_%.txt: $(VIEWS_ODB) $(VIEWS_SPEF) $(VIEWS_MODEL_SDC) flow/views.tcl
	$(call views_run,check_flat,$*,$(VIEWS_MODEL_SDC),)

# Worst paths between the clocks and from the bank enables, with the
# sign-off constraints of functional mode
VIEWS_CLOCK_SDC ?= constraints/func.sdc
VIEWS_CLOCKS     = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/check/clocks_$(corner).txt)

.PHONY: views-clocks

views-clocks: $(VIEWS_CLOCKS)
	@cat $^

$(VIEWS_DIR)/check/clocks_%.txt: $(VIEWS_ODB) $(VIEWS_SPEF) $(VIEWS_SDC_FILES) flow/views.tcl
	$(call views_run,clocks,$*,$(VIEWS_CLOCK_SDC),)

# The models are timed in OpenSTA alone, because openroad reads a netlist only
# against a technology, and the models have none.
$(VIEWS_DIR)/check/model_%.rpt: $(VIEWS_DIR)/snoop_filter_%_late.lib $(VIEWS_DIR)/snoop_filter_%_early.lib $(VIEWS_DIR)/check/flat_%.txt $(VIEWS_V) $(VIEWS_MODEL_SDC) flow/views.tcl
	$(call views_run,check_model,$*,$(VIEWS_MODEL_SDC),VIEW_MODEL="$(abspath $(wordlist 1,2,$^))" VIEW_FLAT=$(abspath $(word 3,$^)),sta)
	@tail -n 1 $@

# ------------------------------------------------------------------------------
# Unit picture
# ------------------------------------------------------------------------------

VIEWS_PICTURE ?= $(VIEWS_DIR)/snoop_filter_units.png

unit-picture: $(VIEWS_ODB)
	@mkdir -p $(VIEWS_DIR)/logs
	printf 'read_db %s\nwrite_def %s\n' $(abspath $(VIEWS_ODB)) $(abspath $(VIEWS_DIR))/logs/units.def > $(VIEWS_DIR)/logs/units.tcl
	$(if $(VIEWS_CPUS),taskset -c $(VIEWS_CPUS)) openroad -no_init -no_splash -exit $(VIEWS_DIR)/logs/units.tcl > $(VIEWS_DIR)/logs/units.log 2>&1
	$(if $(VIEWS_CPUS),taskset -c $(VIEWS_CPUS)) $${PYTHON_EXE:-python3} flow/unit_picture.py $(VIEWS_DIR)/logs/units.def $(abspath $(VIEWS_PICTURE)) \
		--lef $(FLOW_DEF_LEFS) $(if $(VIEWS_PICTURE_MARK),--mark $(VIEWS_PICTURE_MARK))
	rm -f $(VIEWS_DIR)/logs/units.def

views-clean:
	rm -rf $(VIEWS_DIR)
