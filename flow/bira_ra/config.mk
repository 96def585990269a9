# Analysis partition bira_ra

include $(dir $(abspath $(DESIGN_CONFIG)))../common.mk

export DESIGN_NAME     = bira_ra
export DESIGN_NICKNAME = bira_ra

RA_FLOW_DIR = $(PROJECT_ROOT)/flow/bira_ra
RA_RTL_DIR ?= $(PROJECT_ROOT)/rtl

# Synthesis sources
RA_UNITS = bira_ra bira_ingress bira_xbar bira_log_bank bira_dispatch bira_engine \
           bira_solution bira_compress bira_clock_gate bira_sram_log bira_sram_sol
export VERILOG_FILES = $(sort $(foreach unit,$(RA_UNITS),$(wildcard $(RA_RTL_DIR)/$(unit)*.sv)))
# The flow reads the functional constraints with scan_en free
RA_SDC ?= $(PROJECT_ROOT)/flow/bira_ra/bira_ra_flow.sdc
export SDC_FILE      = $(RA_SDC)
export RA_FLOW_SDC   = $(RA_SDC)

# Keep the register arrays' names through synthesis
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/scripts/synth_canonicalize.tcl

# Kit macros
RA_MACROS = fakeram7_64x256 fakeram7_256x34
export ADDITIONAL_LEFS += $(foreach macro,$(RA_MACROS),$(MACRO_LEF_DIR)/$(macro).lef)
export ADDITIONAL_LIBS += $(foreach macro,$(RA_MACROS),$(MACRO_LIB_DIR)/$(macro).lib)

# Floorplan
# The core holds the synthesized cells (8,380 um2 with three engines) and the
# SRAMs (13,200 um2) at 53%, and its shape keeps the top 1.5:1 around the
# always-on column.
export DIE_AREA           = 0 0 239.058 174.15
export CORE_AREA          = 1.08 1.08 237.978 173.07
export FOOTPRINT_TCL      = $(RA_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(RA_FLOW_DIR)/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(RA_FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X  = 2
export MACRO_ROWS_HALO_Y  = 1.08

# Power grid
export PDN_TCL           = $(RA_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL      = $(RA_FLOW_DIR)/post_pdn.tcl
export PWR_NETS_VOLTAGES = VDD_RA 0.63
export GND_NETS_VOLTAGES = VSS 0.0

# Placement
# Global routing of a routability-driven placement showed no overflow, with
# M2 at 41% of its tracks, while the routability passes took 20 minutes.
export PLACE_DENSITY          = 0.62
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL  = $(RA_FLOW_DIR)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL  = $(RA_FLOW_DIR)/post_detail_place.tcl

# The report target gives the figures, and the stock metrics cost minutes
# at every stage.
export SKIP_REPORT_METRICS = 1

# Clock tree: the hooks hang the SRAMs on the register tree, read the SDC
# again with the tree built and repair timing themselves.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(RA_FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL           = $(RA_FLOW_DIR)/post_cts.tcl

# Hold repair after the tree and at global route may use these delay
# cells, which DONT_USE_CELLS bars everywhere else
export RA_HOLD_CELLS = $(foreach vt,L R,$(foreach cell,HB1xp67 HB2xp67 HB3xp67 HB4xp67,$(cell)_ASAP7_75t_$(vt)))
export PRE_GLOBAL_ROUTE_TCL = $(RA_FLOW_DIR)/pre_global_route.tcl

# Cell ECO in the detailed route step, and threshold swaps on the routed
# database before the final report (see post_detail_route.tcl and eco.tcl)
export POST_DETAIL_ROUTE_TCL = $(RA_FLOW_DIR)/post_detail_route.tcl
export POST_DENSITY_FILL_TCL = $(RA_FLOW_DIR)/eco.tcl

# The kit's fakeram macros have no layout
export GDS_ALLOW_EMPTY = fakeram.*
