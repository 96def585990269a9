# Hand-off views of hornby_bira

VIEWS_DIR ?= build/views
VIEWS_JOBS ?= 4
VIEWS_COMMITTED ?= views/hornby_bira
VIEWS_RA_RESULTS ?= build/bira_ra/results/asap7/bira_ra/base
VIEWS_TOP_RESULTS ?= build/hornby_bira/results/asap7/hornby_bira/base
VIEWS_RA_DB = $(VIEWS_RA_RESULTS)/6_final.odb
VIEWS_TOP_DB = $(VIEWS_TOP_RESULTS)/6_final.odb
VIEWS_MODES = func ra_off shift capture
VIEWS_CORNERS = slow fast
VIEWS_SIGNOFF ?= build/signoff

# One SPEF for each model in the kit's extraction rules
VIEWS_RULES = $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
VIEWS_RCX_MODELS := $(shell n=$$(grep -c '^DensityModel' $(VIEWS_RULES) 2>/dev/null); seq 0 $$(($${n:-0} - 1)))

# ASAP7's rules hold one model, which both timing corners read.
VIEWS_SPEF_slow = $(VIEWS_DIR)/spef/hornby_bira_rcx0.spef
VIEWS_SPEF_fast = $(VIEWS_DIR)/spef/hornby_bira_rcx$(lastword $(VIEWS_RCX_MODELS)).spef

VIEWS_LIBS = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(foreach delays,. _early.,\
  $(VIEWS_DIR)/lib/hornby_bira_$(mode)_$(corner)$(delays)lib)))
VIEWS_SPEFS = $(foreach level,bira_ra hornby_bira,$(foreach model,$(VIEWS_RCX_MODELS),$(VIEWS_DIR)/spef/$(level)_rcx$(model).spef))
VIEWS_FILES = $(VIEWS_DIR)/hornby_bira.gds $(VIEWS_DIR)/hornby_bira.lef $(VIEWS_LIBS) $(VIEWS_SPEFS) \
  $(VIEWS_DIR)/netlist/hornby_bira.v $(VIEWS_DIR)/netlist/bira_ra.v \
  $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/sdc/hornby_bira_$(mode).sdc) $(VIEWS_DIR)/upf/hornby_bira.upf \
  $(VIEWS_DIR)/ir/summary.txt $(VIEWS_DIR)/isolation/netcheck.log

VIEWS_ORFS = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile WORK_HOME=$(CURDIR)/$(VIEWS_DIR)/work \
  NUM_CORES=1 VIEWS_DIR=$(CURDIR)/$(VIEWS_DIR) TOP_RA_VIEWS=$(TOP_RA_VIEWS)
VIEWS_TOP_ORFS = $(VIEWS_ORFS) DESIGN_CONFIG=$(CURDIR)/flow/hornby_bira/config.mk
VIEWS_RA_ORFS = $(VIEWS_ORFS) DESIGN_CONFIG=$(CURDIR)/flow/bira_ra/config.mk

.PHONY: views views-files views-abstract views-update views-check views-check-negative views-port-net

# The files are built side by side, at most four tools at a time, each on
# one thread. The partition's timing views come first, because the top's
# models read them.
views: top-ra-views
	@start=$$SECONDS; \
	$(MAKE) --no-print-directory -j$(VIEWS_JOBS) views-files && \
	echo "views: PASS in $$((SECONDS - start)) s" && ls -l $(VIEWS_FILES)

views-files: $(VIEWS_FILES)

# A whole sign-off run of the top compares the committed LEF and models with
# these, so it needs them built from the same layout first.
views-abstract: top-ra-views
	$(MAKE) --no-print-directory -j$(VIEWS_JOBS) $(VIEWS_DIR)/hornby_bira.lef $(VIEWS_LIBS)

signoff-top: views-abstract

# Copy the LEF and the models into the repository
views-update:
	mkdir -p $(VIEWS_COMMITTED)
	cp $(VIEWS_DIR)/hornby_bira.lef $(VIEWS_LIBS) $(VIEWS_COMMITTED)/

# Merged GDS: the top's final GDS already holds the partition's layout
$(VIEWS_DIR)/hornby_bira.gds: $(VIEWS_TOP_RESULTS)/6_final.gds $(VIEWS_TOP_DB) $(VIEWS_RA_RESULTS)/6_final.gds
	mkdir -p $(@D)
	$(PYTHON_EXE) flow/views/check_gds.py $< --database $(VIEWS_TOP_DB) --partition $(VIEWS_RA_RESULTS)/6_final.gds
	cp $< $@

# LEF abstract and pin table
$(VIEWS_DIR)/hornby_bira.lef: $(VIEWS_TOP_DB) flow/views/abstract.tcl
	mkdir -p $(@D)
	VIEWS_DIR=$(VIEWS_DIR) VIEW_DB=$(VIEWS_TOP_DB) openroad -no_splash -threads 1 -exit flow/views/abstract.tcl \
	  > $(VIEWS_DIR)/abstract.log 2>&1 || { tail -20 $(VIEWS_DIR)/abstract.log; exit 1; }
	grep '^views:' $(VIEWS_DIR)/abstract.log

# Parasitics of each level, and its netlist with the first model
$(VIEWS_DIR)/spef/hornby_bira_rcx%.spef: $(VIEWS_TOP_DB) flow/views/extract.tcl
	mkdir -p $(@D)
	rm -f $@ $(if $(filter 0,$*),$(VIEWS_DIR)/netlist/hornby_bira.v)
	$(VIEWS_TOP_ORFS) --silent run RUN_SCRIPT=$(CURDIR)/flow/views/extract.tcl RUN_LOG_NAME_STEM=extract_hornby_bira_$* \
	  VIEW_LEVEL=hornby_bira VIEW_DB=$(CURDIR)/$(VIEWS_TOP_DB) RCX_MODEL=$* | grep '^views:\|ERROR'
	test -s $@

$(VIEWS_DIR)/spef/bira_ra_rcx%.spef: $(VIEWS_RA_DB) flow/views/extract.tcl
	mkdir -p $(@D)
	rm -f $@ $(if $(filter 0,$*),$(VIEWS_DIR)/netlist/bira_ra.v)
	$(VIEWS_RA_ORFS) --silent run RUN_SCRIPT=$(CURDIR)/flow/views/extract.tcl RUN_LOG_NAME_STEM=extract_bira_ra_$* \
	  VIEW_LEVEL=bira_ra VIEW_DB=$(CURDIR)/$(VIEWS_RA_DB) RCX_MODEL=$* | grep '^views:\|ERROR'
	test -s $@

$(VIEWS_DIR)/netlist/%.v: $(VIEWS_DIR)/spef/%_rcx0.spef
	test -s $@

# Port timing as sign-off reads it, and the late and early timing models of
# each mode and corner, each in a session of its own
define views_model
$(VIEWS_DIR)/reference/hornby_bira_$(1)_$(2).tsv: $(VIEWS_TOP_DB) $(VIEWS_SPEF_$(2)) constraints/hornby_bira_$(1).sdc \
    $(TOP_RA_VIEWS)/bira_ra_$(2).lib flow/views/reference.tcl flow/views/session.tcl
	mkdir -p $$(@D)
	rm -f $$@
	$(VIEWS_TOP_ORFS) --silent run CORNERS=$(2) RUN_SCRIPT=$(CURDIR)/flow/views/reference.tcl \
	  RUN_LOG_NAME_STEM=reference_$(1)_$(2) VIEW_MODE=$(1) VIEW_DB=$(CURDIR)/$(VIEWS_TOP_DB) \
	  VIEW_SPEF=$(CURDIR)/$(VIEWS_SPEF_$(2)) VIEW_SDC=$(CURDIR)/constraints/hornby_bira_$(1).sdc | grep '^views:\|ERROR'
	test -s $$@

$(VIEWS_DIR)/lib/hornby_bira_$(1)_$(2).lib: $(VIEWS_TOP_DB) $(VIEWS_SPEF_$(2)) constraints/hornby_bira_$(1).sdc \
    $(TOP_RA_VIEWS)/bira_ra_$(2).lib $(VIEWS_DIR)/reference/hornby_bira_$(1)_$(2).tsv flow/views/timing_model.tcl flow/views/session.tcl \
    flow/views/derate_sdf.py flow/views/early_model.py flow/views/sort_timing.py
	mkdir -p $$(@D)
	rm -f $$@ $$(@:.lib=_early.lib)
	$(VIEWS_TOP_ORFS) --silent run CORNERS=$(2) RUN_SCRIPT=$(CURDIR)/flow/views/timing_model.tcl \
	  RUN_LOG_NAME_STEM=model_$(1)_$(2) VIEW_MODE=$(1) VIEW_DB=$(CURDIR)/$(VIEWS_TOP_DB) \
	  VIEW_SPEF=$(CURDIR)/$(VIEWS_SPEF_$(2)) VIEW_SDC=$(CURDIR)/constraints/hornby_bira_$(1).sdc \
	  VIEW_REFERENCE=$(CURDIR)/$(VIEWS_DIR)/reference/hornby_bira_$(1)_$(2).tsv \
	  | grep '^views:\|^derate_sdf:\|^early_model:\|ERROR'
	test -s $$@ && test -s $$(@:.lib=_early.lib)

$(VIEWS_DIR)/lib/hornby_bira_$(1)_$(2)_early.lib: $(VIEWS_DIR)/lib/hornby_bira_$(1)_$(2).lib
	test -s $$@
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_model,$(mode),$(corner)))))

# Constraints and power intent as committed
$(VIEWS_DIR)/sdc/%.sdc: constraints/%.sdc
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/upf/%.upf: upf/%.upf
	mkdir -p $(@D)
	cp $< $@

# Drop maps from the sign-off runs of both levels
$(VIEWS_DIR)/ir/summary.txt: $(VIEWS_DIR)/netlist/hornby_bira.v $(VIEWS_DIR)/netlist/bira_ra.v flow/views/ir_maps.py \
    $(wildcard $(VIEWS_SIGNOFF)/*/ir/*.voltage.csv)
	$(PYTHON) flow/views/ir_maps.py --signoff $(VIEWS_SIGNOFF) --out $(@D) \
	  --level hornby_bira:$(VIEWS_TOP_DB) --level bira_ra:$(VIEWS_RA_DB)

# Isolation, power intent and four-state simulation with VDD_RA off, on the
# netlists handed over
$(VIEWS_DIR)/isolation/netcheck.log: $(VIEWS_DIR)/netlist/hornby_bira.v $(VIEWS_DIR)/netlist/bira_ra.v upf/hornby_bira.upf
	mkdir -p $(@D)
	set -o pipefail; TOP_NETLIST=$(VIEWS_DIR)/netlist/hornby_bira.v PARTITION_NETLIST=$(VIEWS_DIR)/netlist/bira_ra.v \
	  TOP_DB=$(VIEWS_TOP_DB) PARTITION_DB=$(VIEWS_RA_DB) NETCHECK_WORK=$(@D) NETCHECK_COPIES=build/netcheck/views \
	  bash tests/checks/netcheck.sh isolation upf fourstate > $@.part 2>&1 || { tail -20 $@.part; exit 1; }
	grep -q '^netcheck: [0-9]* passed, 0 failed$$' $@.part
	mv $@.part $@
	grep '^netcheck:\|PASS unclamped\|FAIL' $@ | grep -v 'failed as it must' | head -20

# Models against the sign-off run's timing of the same layout, on a chip of one
# model that carries the sign-off drivers (BUFx4_ASAP7_75t_R) and loads
VIEWS_KIT_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM
VIEWS_COMPARE_ARGS = --libs $(VIEWS_DIR)/lib --timing $(VIEWS_SIGNOFF)/hornby_bira/timing \
  --reference $(VIEWS_DIR)/reference --netlist $(VIEWS_DIR)/netlist/hornby_bira.v \
  --liberty-slow $(VIEWS_KIT_LIBS)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz $(VIEWS_KIT_LIBS)/fakeram_256x64.lib \
  --liberty-fast $(VIEWS_KIT_LIBS)/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz $(VIEWS_KIT_LIBS)/fakeram_256x64.lib

views-check:
	set -o pipefail; $(PYTHON) flow/views/compare_models.py $(VIEWS_COMPARE_ARGS) | tee $(VIEWS_DIR)/models.txt

views-check-negative:
	VIEWS_DIR=$(VIEWS_DIR) VIEWS_COMPARE_ARGS="$(VIEWS_COMPARE_ARGS)" bash flow/views/compare_negative.sh

# One path of the top timed as sign-off does and as the models are written
# (flow/views/port_net.tcl), at SS in func: make views-port-net PROBE_PORT=tck PROBE_TO=tdo
PROBE_PORT ?= tck
PROBE_TO ?= tdo
views-port-net:
	mkdir -p $(VIEWS_DIR)/probe
	set -o pipefail; $(call views_port_net,signoff,) > $(VIEWS_DIR)/probe/$(PROBE_PORT)_$(PROBE_TO)_signoff.txt
	set -o pipefail; slew=$$(sed -n 's/^port_net: $(PROBE_PORT) slew: rise \([0-9.]*\) fall \([0-9.]*\)$$/\1 \2/p' \
	  $(VIEWS_DIR)/probe/$(PROBE_PORT)_$(PROBE_TO)_signoff.txt); test -n "$$slew"; \
	  $(call views_port_net,model,$$slew) > $(VIEWS_DIR)/probe/$(PROBE_PORT)_$(PROBE_TO)_model.txt
	grep -h -A16 '^port_net: [sm]' $(VIEWS_DIR)/probe/$(PROBE_PORT)_$(PROBE_TO)_signoff.txt \
	  $(VIEWS_DIR)/probe/$(PROBE_PORT)_$(PROBE_TO)_model.txt

define views_port_net
$(VIEWS_TOP_ORFS) --silent run CORNERS=slow RUN_SCRIPT=$(CURDIR)/flow/views/port_net.tcl \
  RUN_LOG_NAME_STEM=port_net_$(1) PROBE_PORT=$(PROBE_PORT) PROBE_TO=$(PROBE_TO) PROBE_CONDITION=$(1) \
  PROBE_SLEW="$(2)" VIEW_MODE=func VIEW_DB=$(CURDIR)/$(VIEWS_TOP_DB) VIEW_SPEF=$(CURDIR)/$(VIEWS_SPEF_slow) \
  VIEW_SDC=$(CURDIR)/constraints/hornby_bira_func.sdc | grep -v '^\[WARNING\|^Warning'
endef
