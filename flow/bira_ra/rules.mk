# Partition bira_ra: synthesis to placement

RA_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
RA_WORK ?= $(RA_ROOT)/build/bira_ra
RA_VARIANT ?= base
# The partition's route is the longest stage of the build and runs alone, so
# it takes twelve of the fifteen cores. Results repeat only at one count.
RA_THREADS ?= 12
RA_RESULTS = $(RA_WORK)/results/asap7/bira_ra/$(RA_VARIANT)
RA_REPORTS = $(RA_WORK)/reports/asap7/bira_ra/$(RA_VARIANT)
# The flow's Makefile runs one step at a time (-j1): its synthesis rule names
# 1_2_yosys.v and 1_2_yosys.sdc as two targets of one recipe, and under make -j
# (make test) two synthesis runs of one level then wrote the same mem.json
# together, and one read it cut short.
RA_ORFS = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(RA_ROOT)/flow/bira_ra/config.mk WORK_HOME=$(RA_WORK) FLOW_VARIANT=$(RA_VARIANT) \
  NUM_CORES=$(RA_THREADS)
RA_SDC_FILE = $(if $(RA_SDC),$(RA_SDC),$(RA_ROOT)/flow/bira_ra/bira_ra_flow.sdc)

# Units for the cell count, and the views that give their areas
RA_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
RA_COUNT_ARGS = --top bira_ra \
  --unit engine=bira_engine --unit "log bank=bira_log_bank" --unit ingress=bira_ingress \
  --unit xbar=bira_xbar --unit dispatch=bira_dispatch --unit solution=bira_solution \
  --unit compress=bira_compress --unit ctrl=bira_ra_ctrl \
  --lef $(foreach vt,L R SL,$(RA_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(RA_LEF_DIR)/fakeram7_64x256.lef $(RA_LEF_DIR)/fakeram7_256x34.lef

.PHONY: ra-synth ra-floorplan ra-place ra-report ra-cts ra-route ra-final ra-image ra-redo-floorplan ra-redo-place ra-clean \
  ci-ra-place ci-ra-place-run

ra-synth:
	$(RA_ORFS) synth
	python3 $(RA_ROOT)/flow/scripts/cell_count.py $(RA_RESULTS)/1_2_yosys.v $(RA_COUNT_ARGS) \
	  | tee $(RA_REPORTS)/cell_count.txt
	cp $(RA_RESULTS)/1_2_yosys.v $(RA_WORK)/synth.v

ra-floorplan: ra-synth
	$(RA_ORFS) floorplan
	cp $(RA_RESULTS)/2_floorplan.odb $(RA_WORK)/floorplan.odb

ra-place: ra-floorplan
	$(RA_ORFS) place
	cp $(RA_RESULTS)/3_place.odb $(RA_WORK)/placed.odb
	$(MAKE) --no-print-directory -f $(RA_ROOT)/flow/bira_ra/rules.mk ra-report

# Clock tree, routing, fill and GDS
ra-cts: ra-place
	$(RA_ORFS) cts
	cp $(RA_RESULTS)/4_cts.odb $(RA_WORK)/cts.odb

ra-route: ra-cts
	$(RA_ORFS) route
	cp $(RA_RESULTS)/5_route.odb $(RA_WORK)/routed.odb

ra-final: ra-route
	$(RA_ORFS) finish
	cp $(RA_RESULTS)/6_final.odb $(RA_WORK)/final.odb
	$(MAKE) --no-print-directory -f $(RA_ROOT)/flow/bira_ra/rules.mk ra-image

# Picture of the routed layout, from the final report
ra-image:
	cp $(RA_REPORTS)/final_all.webp.png $(RA_WORK)/routed.png

# Timing at the slow corner, pictures, and the placement checks
ra-report:
	QT_QPA_PLATFORM=offscreen $(RA_ORFS) run RUN_SCRIPT=$(RA_ROOT)/flow/bira_ra/report.tcl \
	  RUN_LOG_NAME_STEM=report REPORT_ODB=$(RA_RESULTS)/3_place.odb REPORT_SDC=$(RA_SDC_FILE) \
	  REPORT_IMAGES=$(RA_REPORTS)/bira_ra > $(RA_REPORTS)/place_report.txt
	mkdir -p $(RA_ROOT)/doc/images
	cp $(RA_REPORTS)/bira_ra_place.png $(RA_ROOT)/doc/images/bira_ra_place.png
	$(RA_ORFS) run RUN_SCRIPT=$(RA_ROOT)/flow/bira_ra/ci_check.tcl RUN_LOG_NAME_STEM=check \
	  CHECK_ODB=$(RA_RESULTS)/3_place.odb CHECK_SDC=$(RA_SDC_FILE) CHECK_LEGAL=1

# CI stops at global placement, which is all that its checks need, and
# places for wire length only to save time. It keeps its own results.
RA_CI = $(MAKE) --no-print-directory -f $(RA_ROOT)/flow/bira_ra/rules.mk RA_VARIANT=ci
RA_CI_SETTINGS = SKIP_REPORT_METRICS=1 GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0

ci-ra-place:
	$(RA_CI) ci-ra-place-run

ci-ra-place-run:
	$(RA_ORFS) synth
	$(RA_ORFS) $(RA_CI_SETTINGS) run RUN_SCRIPT=$(RA_ROOT)/flow/bira_ra/ci_place.tcl \
	  RUN_LOG_NAME_STEM=ci_place
	cp $(RA_RESULTS)/1_2_yosys.v $(RA_WORK)/synth.v
	cp $(RA_RESULTS)/3_3_place_gp.odb $(RA_WORK)/placed.odb
	$(RA_ORFS) run RUN_SCRIPT=$(RA_ROOT)/flow/bira_ra/ci_check.tcl RUN_LOG_NAME_STEM=check \
	  CHECK_ODB=$(RA_RESULTS)/3_3_place_gp.odb CHECK_SDC=$(RA_SDC_FILE) CHECK_LEGAL=0

# Start again from a stage whose settings or hooks changed, which the stock
# flow does not track
ra-redo-floorplan:
	$(RA_ORFS) clean_floorplan clean_place
	$(MAKE) --no-print-directory -f $(RA_ROOT)/flow/bira_ra/rules.mk ra-place

ra-redo-place:
	$(RA_ORFS) clean_place
	$(MAKE) --no-print-directory -f $(RA_ROOT)/flow/bira_ra/rules.mk ra-place

ra-clean:
	rm -rf $(RA_WORK)/results $(RA_WORK)/logs $(RA_WORK)/reports $(RA_WORK)/objects
