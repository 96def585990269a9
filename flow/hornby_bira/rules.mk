# Top level hornby_bira: synthesis to placement

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_WORK ?= $(TOP_ROOT)/build/hornby_bira
TOP_VARIANT ?= base
TOP_THREADS ?= 8
TOP_RESULTS = $(TOP_WORK)/results/asap7/hornby_bira/$(TOP_VARIANT)
TOP_REPORTS = $(TOP_WORK)/reports/asap7/hornby_bira/$(TOP_VARIANT)
# The flow's Makefile runs one step at a time (-j1): its synthesis rule names
# 1_2_yosys.v and 1_2_yosys.sdc as two targets of one recipe, and under make -j
# (make test) two synthesis runs of one level then wrote the same mem.json
# together, and one read it cut short.
TOP_ORFS = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_ROOT)/flow/hornby_bira/config.mk WORK_HOME=$(TOP_WORK) \
  FLOW_VARIANT=$(TOP_VARIANT) NUM_CORES=$(TOP_THREADS)

# The partition's views come from its newest database: routed, placed or
# floorplanned, in that order.
TOP_RA_VIEWS ?= $(TOP_WORK)/ra_views
TOP_RA_RESULTS ?= $(TOP_ROOT)/build/bira_ra/results/asap7/bira_ra/base
TOP_RA_SOURCE ?= $(firstword $(wildcard $(addprefix $(TOP_RA_RESULTS)/,6_final.odb 3_place.odb 3_3_place_gp.odb 2_floorplan.odb)))
TOP_RA_ORFS = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_ROOT)/flow/bira_ra/config.mk WORK_HOME=$(TOP_WORK)/ra_views_work NUM_CORES=$(TOP_THREADS) \
  RA_VIEW_SOURCE=$(TOP_RA_SOURCE) RA_VIEW_SDC=$(TOP_ROOT)/constraints/bira_ra_func.sdc \
  TOP_RA_VIEWS=$(TOP_RA_VIEWS) RUN_SCRIPT=$(TOP_ROOT)/flow/hornby_bira/ra_views.tcl

.PHONY: top-ra-views top-synth top-floorplan top-place top-report top-cts top-route top-final top-image top-sources top-clean

# Write each corner's view in a session of its own, so that the fast view
# does not take the slow corner's clock to output. The views are rebuilt
# whenever the partition's database is newer.
$(TOP_RA_VIEWS)/bira_ra_slow.lib: $(TOP_RA_SOURCE)
	@test -n "$(TOP_RA_SOURCE)" || { echo "top-ra-views: no bira_ra database in $(TOP_RA_RESULTS)"; exit 1; }
	$(TOP_RA_ORFS) run CORNERS=slow RUN_LOG_NAME_STEM=ra_views_slow
	$(TOP_RA_ORFS) run CORNERS=fast RUN_LOG_NAME_STEM=ra_views_fast
	$(TOP_RA_ORFS) run CORNERS=typical RUN_LOG_NAME_STEM=ra_views_typical \
	  TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)'

top-ra-views: $(TOP_RA_VIEWS)/bira_ra_slow.lib

top-synth: top-ra-views
	$(TOP_ORFS) synth TOP_RA_VIEWS=$(TOP_RA_VIEWS)

top-floorplan: top-synth
	$(TOP_ORFS) floorplan TOP_RA_VIEWS=$(TOP_RA_VIEWS)
	cp $(TOP_RESULTS)/2_floorplan.odb $(TOP_WORK)/floorplan.odb

top-place: top-floorplan
	$(TOP_ORFS) place TOP_RA_VIEWS=$(TOP_RA_VIEWS)
	cp $(TOP_RESULTS)/3_place.odb $(TOP_WORK)/placed.odb
	cp $(TOP_RESULTS)/3_place.sdc $(TOP_WORK)/placed.sdc
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) top-report

# Clock tree, routing, fill and GDS
top-cts: top-place
	$(TOP_ORFS) cts TOP_RA_VIEWS=$(TOP_RA_VIEWS)

top-route: top-cts
	$(TOP_ORFS) route TOP_RA_VIEWS=$(TOP_RA_VIEWS)

top-final: top-route
	$(TOP_ORFS) finish TOP_RA_VIEWS=$(TOP_RA_VIEWS)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) top-image

# Picture of the routed layout, from the final report, and a crop of the
# west column around the TAP
top-image:
	cp $(TOP_REPORTS)/final_all.webp.png $(TOP_WORK)/routed.png
	$(PYTHON_EXE) $(TOP_ROOT)/flow/hornby_bira/place_image.py --window 0 30 45 183.33 $(TOP_RESULTS)/6_final.def \
	  $(TOP_LEFS) $(TOP_WORK)/tap.png

# Bump feed points of the sign-off configuration, written by top-report
top-sources:
	cp $(TOP_WORK)/power_sources.toml $(TOP_ROOT)/signoff/hornby_bira.sources.toml

TOP_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef) \
  $(TOP_RA_VIEWS)/bira_ra.lef

top-report:
	cd $(TOP_ROOT) && $(TOP_ORFS) --silent run TOP_RA_VIEWS=$(TOP_RA_VIEWS) \
	  TOP_BUMP_SOURCES=$(TOP_WORK)/power_sources.toml \
	  RUN_SCRIPT=$(TOP_ROOT)/flow/hornby_bira/report_place.tcl RUN_LOG_NAME_STEM=report_place
	$(PYTHON_EXE) $(TOP_ROOT)/flow/hornby_bira/place_image.py $(TOP_RESULTS)/3_place.def \
	  $(TOP_LEFS) $(TOP_WORK)/placed.png

top-clean:
	rm -rf $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/reports $(TOP_WORK)/objects
