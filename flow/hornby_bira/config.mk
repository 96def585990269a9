# Hornby-BIRA top level

include $(dir $(abspath $(DESIGN_CONFIG)))../common.mk

export DESIGN_NAME     = hornby_bira
export DESIGN_NICKNAME = hornby_bira

TOP_FLOW_DIR = $(PROJECT_ROOT)/flow/hornby_bira
TOP_RTL_DIR ?= $(PROJECT_ROOT)/rtl

# Views of the hardened partition, from its own flow
TOP_RA_VIEWS ?= $(PROJECT_ROOT)/build/hornby_bira/ra_views
TOP_RA_GDS ?= $(PROJECT_ROOT)/build/bira_ra/results/asap7/bira_ra/base/6_final.gds

# Synthesis sources. The partition comes from its Liberty view as a black
# box, so none of its RTL is read.
TOP_UNITS = hornby_bira bira_iso bira_cfg bira_tap bira_image bira_fuse_load \
            bira_ring_out bira_reset_sync bira_sync bira_sram_image
export VERILOG_FILES = $(sort $(foreach unit,$(TOP_UNITS),$(wildcard $(TOP_RTL_DIR)/$(unit)*.sv)))
TOP_SDC ?= $(TOP_FLOW_DIR)/hornby_bira_flow.sdc
export SDC_FILE = $(TOP_SDC)
export TOP_FLOW_SDC = $(TOP_SDC)
export ABC_CLOCK_PERIOD_IN_PS = 1250

# Macros: the image SRAM from the kit and the partition's views
export ADDITIONAL_LEFS += $(MACRO_LEF_DIR)/fakeram_256x64.lef $(TOP_RA_VIEWS)/bira_ra.lef
export ADDITIONAL_LIBS += $(MACRO_LIB_DIR)/fakeram_256x64.lib $(TOP_RA_VIEWS)/bira_ra_slow.lib

# Each corner reads the partition's view of that corner only
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIB_DIR)/fakeram_256x64.lib \
                        $(TOP_RA_VIEWS)/bira_ra_fast.lib

# Floorplan: the partition fills the east, the always-on column the west
# and a strip the north edge
export DIE_AREA            = 0 0 273.834 183.33
export CORE_AREA           = 1.08 1.08 272.754 182.25
export FOOTPRINT_TCL       = $(TOP_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL  = $(TOP_FLOW_DIR)/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X   = 1.0
export MACRO_ROWS_HALO_Y   = 1.0
export MACRO_PLACE_HALO    = 1.0 1.0

# Power grid
export PDN_TCL           = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL      = $(TOP_FLOW_DIR)/post_pdn.tcl
export PWR_NETS_VOLTAGES = VDD 0.63 VDD_RA 0.63
export GND_NETS_VOLTAGES = VSS 0.0

# Placement
export PLACE_DENSITY         = 0.60
export PRE_GLOBAL_PLACE_TCL  = $(TOP_FLOW_DIR)/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/post_global_place.tcl
export PRE_RESIZE_TCL        = $(TOP_FLOW_DIR)/pre_resize.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/post_detail_place.tcl

# Clock tree: the hooks hang the image SRAM on the register tree, read the
# SDC again with the tree built and repair timing themselves.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(TOP_FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL           = $(TOP_FLOW_DIR)/post_cts.tcl

# Cell ECO at the start of the fill step, and threshold swaps on the routed
# database before the final report (see pre_fillcell.tcl and eco.tcl)
export PRE_FILLCELL_TCL      = $(TOP_FLOW_DIR)/pre_fillcell.tcl
export POST_DENSITY_FILL_TCL = $(TOP_FLOW_DIR)/eco.tcl

# The grid reaches M9, to which the platform gives no resistance
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/pre_final_report.tcl

# GDS: the partition's own layout; the kit's fakeram macros have none
export ADDITIONAL_GDS  = $(TOP_RA_GDS)
export GDS_ALLOW_EMPTY = fakeram.*
