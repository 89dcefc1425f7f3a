# ==============================================================================
# views.mk
# Make rules for the hand-off views of snoop_filter
# ==============================================================================

# ------------------------------------------------------------------------------
# Inputs and output folder
# ------------------------------------------------------------------------------

VIEWS_ODB         ?= $(FLOW_RESULTS)/6_final.odb
VIEWS_GDS         ?= $(FLOW_RESULTS)/6_final.gds
VIEWS_SIGNOFF_SDC ?= constraints/func.sdc
VIEWS_MODEL_SDC   ?= constraints/views.sdc
VIEWS_SPEF_SLOW   ?= $(VIEWS_DIR)/snoop_filter_slow.spef
VIEWS_SPEF_FAST   ?= $(VIEWS_DIR)/snoop_filter_fast.spef

VIEWS_DIR         ?= build/views
VIEWS_THREADS     ?= 2

# ------------------------------------------------------------------------------
# Kit
# ------------------------------------------------------------------------------

# The platform's extraction rules hold a single process corner, so both SPEFs
# come from the same model until rules for each corner are given.
VIEWS_KIT         ?= $(FLOW_HOME)/platforms/asap7
VIEWS_RULES_SLOW  ?= $(VIEWS_KIT)/rcx_patterns.rules
VIEWS_RULES_FAST  ?= $(VIEWS_KIT)/rcx_patterns.rules
VIEWS_VT          ?= LVT RVT SLVT

# The platform's WC_NLDM_LIB_FILES (SS) and BC_NLDM_LIB_FILES (FF) for each
# flavour in use, with the SRAMs' single view in both
views_kit_libs = $(foreach vt,$(VIEWS_VT), \
	$(VIEWS_KIT)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(VIEWS_KIT)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(VIEWS_KIT)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(VIEWS_KIT)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
	$(VIEWS_KIT)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
VIEWS_SRAM_LIBS   ?= $(VIEWS_KIT)/lib/NLDM/fakeram7_256x256.lib \
                     $(VIEWS_KIT)/lib/NLDM/fakeram_256x64.lib
VIEWS_LIBS_SLOW   ?= $(call views_kit_libs,SS) $(VIEWS_SRAM_LIBS)
VIEWS_LIBS_FAST   ?= $(call views_kit_libs,FF) $(VIEWS_SRAM_LIBS)

VIEWS_SDC_FILES    = constraints/flow.sdc $(VIEWS_SIGNOFF_SDC)

VIEWS = $(addprefix $(VIEWS_DIR)/snoop_filter, \
	.gds .lef .v .sdc _slow.lib _fast.lib _slow.spef _fast.spef)

.PHONY: views views-clean

views: $(VIEWS)

# ------------------------------------------------------------------------------
# One openroad session per view
# ------------------------------------------------------------------------------

# $(call views_run,VIEW,CORNERS,SDC,RULES): the session runs in the log folder,
# where the extractor leaves its scratch file, and writes a .part file that is
# renamed only on success.
define views_run
@mkdir -p $(VIEWS_DIR)/logs
@echo "views.tcl: $(1) $(2) -> $@"
@cd $(VIEWS_DIR)/logs && \
	VIEW=$(1) \
	VIEW_CORNERS="$(2)" \
	VIEW_SDC=$(if $(3),$(abspath $(3))) \
	VIEW_RCX_RULES=$(if $(4),$(abspath $(4))) \
	VIEW_ODB=$(abspath $(VIEWS_ODB)) \
	VIEW_KIT=$(VIEWS_KIT) \
	VIEW_LIBS_slow="$(VIEWS_LIBS_SLOW)" \
	VIEW_LIBS_fast="$(VIEWS_LIBS_FAST)" \
	VIEW_SPEF_slow=$(if $(VIEWS_SPEF_SLOW),$(abspath $(VIEWS_SPEF_SLOW))) \
	VIEW_SPEF_fast=$(if $(VIEWS_SPEF_FAST),$(abspath $(VIEWS_SPEF_FAST))) \
	VIEW_OUTPUT=$(abspath $@).part \
	openroad -no_init -no_splash -threads $(VIEWS_THREADS) -exit $(abspath flow/views.tcl) \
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

$(VIEWS_DIR)/snoop_filter.v: $(VIEWS_ODB) flow/views.tcl
	$(call views_run,netlist,,,)

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

$(VIEWS_DIR)/snoop_filter_slow.spef: $(VIEWS_ODB) $(VIEWS_RULES_SLOW) flow/views.tcl
	$(call views_run,spef,,,$(VIEWS_RULES_SLOW))

$(VIEWS_DIR)/snoop_filter_fast.spef: $(VIEWS_ODB) $(VIEWS_RULES_FAST) flow/views.tcl
	$(call views_run,spef,,,$(VIEWS_RULES_FAST))

# ------------------------------------------------------------------------------
# Timing models and constraints
# ------------------------------------------------------------------------------

$(VIEWS_DIR)/snoop_filter_slow.lib: $(VIEWS_ODB) $(VIEWS_SPEF_SLOW) $(VIEWS_MODEL_SDC) $(VIEWS_SDC_FILES) flow/views.tcl
	$(call views_run,liberty,slow,$(VIEWS_MODEL_SDC),)

$(VIEWS_DIR)/snoop_filter_fast.lib: $(VIEWS_ODB) $(VIEWS_SPEF_FAST) $(VIEWS_MODEL_SDC) $(VIEWS_SDC_FILES) flow/views.tcl
	$(call views_run,liberty,fast,$(VIEWS_MODEL_SDC),)

# The port budgets' reference register is chosen over both corners at once.
$(VIEWS_DIR)/snoop_filter.sdc: $(VIEWS_ODB) $(VIEWS_SPEF_SLOW) $(VIEWS_SPEF_FAST) $(VIEWS_SDC_FILES) flow/views.tcl
	$(call views_run,sdc,slow fast,$(VIEWS_SIGNOFF_SDC),)

views-clean:
	rm -rf $(VIEWS_DIR)
