# ==============================================================================
# config.mk
# ORFS settings for snoop_filter on ASAP7
# ==============================================================================

SF_FLOW := $(patsubst %/,%,$(dir $(abspath $(DESIGN_CONFIG))))
SF_ROOT := $(patsubst %/,%,$(dir $(SF_FLOW)))
SF_KIT  := $(FLOW_HOME)/platforms/asap7

export PLATFORM                =  asap7
export DESIGN_NAME             =  snoop_filter
export DESIGN_NICKNAME         =  snoop_filter

# ==============================================================================
# Synthesis
# ==============================================================================

export VERILOG_FILES           ?= $(sort $(wildcard $(SF_ROOT)/rtl/*.v))
export SDC_FILE                ?= $(SF_ROOT)/constraints/flow.sdc
export SYNTH_HDL_FRONTEND      =  slang

export CORNER                  =  WC
export ASAP7_USE_VT            =  LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS  =  1111

# Flops come from the LVT library only, because the first flavour is the
# one the flow keeps for sequential cells and the clock tree.
export DFF_LIB_FILE            =  $(SF_KIT)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# The stock adder map gives FAx1 and HAxp5, which are slow and partly
# outside the approved list, so adders are left to ABC.
export ADDER_MAP_FILE          =
export SYNTH_ARGS              =  -noabc

export ADDITIONAL_LEFS         =  $(SF_KIT)/lef/fakeram7_256x256.lef \
                                  $(SF_KIT)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS         =  $(SF_KIT)/lib/NLDM/fakeram7_256x256.lib \
                                  $(SF_KIT)/lib/NLDM/fakeram_256x64.lib

# Timing corners, the three of sign-off, so that hold is repaired at TT too
export CORNERS                 =  slow typical fast
export SLOW_LIB_FILES          =  $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES       =  $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES          =  $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ==============================================================================
# Floorplan
# ==============================================================================

# Outline 441 x 220 um inside a 1.08 um margin. The width is the 15 um
# west channel plus four bank columns of 106.5 um, the height the 168.2 um
# macro stacks (with their seams) plus the 51.8 um north strip.
export DIE_AREA                =  0 0 443.16 222.16
export CORE_AREA               =  1.08 1.08 442.08 221.08

# Cells and macros over the core: 53% at the start, with room for the scan
# flops, port buffers and repair added by placement.
export SF_UTILIZATION_RANGE    =  45 62

export MACRO_PLACE_HALO        =  2 2
export MACRO_ROWS_HALO_X       =  2
export MACRO_ROWS_HALO_Y       =  2

export POST_FLOORPLAN_TCL      =  $(SF_FLOW)/scan_swap.tcl
export IO_CONSTRAINTS          =  $(SF_FLOW)/pins.tcl
export SF_PIN_ORDER            =  $(SF_FLOW)/pin_order.cfg
export MACRO_PLACEMENT_TCL     =  $(SF_FLOW)/floorplan.tcl
export PDN_TCL                 =  $(SF_FLOW)/pdn.tcl

export IO_PLACER_H             =  M4
export IO_PLACER_V             =  M5
export MIN_ROUTING_LAYER       =  M2
export MAX_ROUTING_LAYER       =  M7

# ==============================================================================
# Placement
# ==============================================================================

export PLACE_DENSITY           =  0.50
export GPL_TIMING_DRIVEN       =  1
export GPL_ROUTABILITY_DRIVEN  =  1
export POST_GLOBAL_PLACE_TCL   =  $(SF_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL   =  $(SF_FLOW)/supplies.tcl
export SF_SCAN_CHAINS          =  16

# ==============================================================================
# Timing repair
# ==============================================================================

# Margins are kept apart from this file, which every stage reads, so that a
# change reruns the flow from placement only.
include $(SF_FLOW)/repair.mk
export TNS_END_PERCENT         =  100

# ==============================================================================
# Clock tree
# ==============================================================================

# Gated branches sit one clock gate deeper than the ungated flops, so the
# builder is asked to balance levels across the gates.
export CTS_ARGS                =  -sink_clustering_enable -repair_clock_nets \
                                  -balance_levels -distance_between_buffers 60 \
                                  -buf_list "BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L"
export PRE_CTS_TCL             =  $(SF_FLOW)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING  =  1
export POST_CTS_TCL            =  $(SF_FLOW)/post_cts.tcl
export SF_SDC                  =  $(SDC_FILE)

# ==============================================================================
# Routing
# ==============================================================================

export MIN_CLK_ROUTING_LAYER   =  M4
export PRE_GLOBAL_ROUTE_TCL    =  $(SF_FLOW)/global_route.tcl
# ASAP7 has no antenna rules.
export SKIP_ANTENNA_REPAIR     =  1

# ==============================================================================
# Final report
# ==============================================================================

export PRE_FINAL_REPORT_TCL    =  $(SF_FLOW)/final_rc.tcl
