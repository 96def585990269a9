# Sign-off and the checks on the final results

FINAL_WORK ?= build/final_checks
FINAL_RA_RESULTS ?= build/bira_ra/results/asap7/bira_ra/base
FINAL_TOP_RESULTS ?= build/hornby_bira/results/asap7/hornby_bira/base
FINAL_RA_DB ?= $(FINAL_RA_RESULTS)/6_final.odb
FINAL_RA_NETLIST ?= $(FINAL_RA_RESULTS)/6_final.v
FINAL_RA_SDC ?= $(FINAL_RA_RESULTS)/6_final.sdc
FINAL_RA_SPEF ?= $(FINAL_RA_RESULTS)/6_final.spef
FINAL_TOP_DB ?= $(FINAL_TOP_RESULTS)/6_final.odb
FINAL_TOP_NETLIST ?= $(FINAL_TOP_RESULTS)/6_final.v

FINAL_CHECKS = final-floorplan-ra final-floorplan-top final-isolation final-upf final-fourstate final-scan \
  final-hold-cells

# The specification's bound on the partition's hold cells
HOLD_CELL_LIMIT ?= 4464

# Each step runs in a make of its own, so that the top takes its partition
# views from the database that ra-final has just written. One make would
# have chosen the database before the partition was built. Steps joined by
# '+' run side by side: the top's build (8 threads) beside the partition's
# sign-off run (SIGNOFF_CORES), and the flat timing and final checks beside
# the top's sign-off run, which must follow the partition's because its
# levels check reads that run's report.
SIGNOFF_STEPS = ra-final top-final+signoff-ra signoff-top+flat-timing+final-checks

# Run every step even after a failure, time each, and fail at the end if any
# failed. The top is not built after the partition failed, because a build
# on a stale partition takes hours and proves nothing. A step that runs side
# by side with others writes its output to FINAL_WORK/NAME-STEP.log, which is
# printed once the group has ended.
define run_steps
mkdir -p $(FINAL_WORK); \
summary=$(FINAL_WORK)/$(1).txt; \
: > $$summary; \
failed=0; \
total=0; \
for group in $(2); do \
  steps=$$(echo $$group | tr + ' '); \
  set -- $$steps; \
  for step in $$steps; do \
    total=$$((total + 1)); \
    if [ $$step = top-final ] && grep -q '^FAIL ra-final ' $$summary; then \
      echo "$(1): $$step not run, because ra-final failed"; \
      echo "FAIL $$step 0 s" >> $$summary; \
      rm -f $(FINAL_WORK)/$(1)-$$step.log; \
      failed=$$((failed + 1)); \
      continue; \
    fi; \
    echo "$(1): running $$step"; \
    if [ $$# -eq 1 ]; then \
      start=$$SECONDS; \
      if $(MAKE) --no-print-directory $$step; then result=PASS; else result=FAIL; fi; \
      echo "$$result $$step $$((SECONDS - start)) s" >> $$summary; \
      echo "$(1): $$result $$step in $$((SECONDS - start)) s"; \
      [ $$result = PASS ] || failed=$$((failed + 1)); \
    else \
      ( start=$$SECONDS; \
        if $(MAKE) --no-print-directory $$step > $(FINAL_WORK)/$(1)-$$step.log 2>&1; then result=PASS; else result=FAIL; fi; \
        echo "$$result $$step $$((SECONDS - start)) s" > $(FINAL_WORK)/$(1)-$$step.result ) & \
    fi; \
  done; \
  if [ $$# -gt 1 ]; then \
    wait; \
    for step in $$steps; do \
      [ -f $(FINAL_WORK)/$(1)-$$step.log ] || continue; \
      sed "s/^/[$$step] /" $(FINAL_WORK)/$(1)-$$step.log; \
      if [ -f $(FINAL_WORK)/$(1)-$$step.result ]; then line=$$(cat $(FINAL_WORK)/$(1)-$$step.result); \
      else line="FAIL $$step 0 s"; fi; \
      rm -f $(FINAL_WORK)/$(1)-$$step.result; \
      echo "$$line" >> $$summary; \
      echo "$(1): $$line" | sed 's/ \([0-9]*\) s$$/ in \1 s/'; \
      case $$line in PASS*) ;; *) failed=$$((failed + 1));; esac; \
    done; \
  fi; \
done; \
echo "$(1): summary"; \
sed 's/^/  /' $$summary; \
if [ $$failed -ne 0 ]; then echo "$(1): FAIL $$failed of $$total steps failed"; exit 1; fi; \
echo "$(1): PASS every step passed"
endef

# Fail at once on a missing input
define require
mkdir -p $(FINAL_WORK); \
for file in $(1); do \
  if [ ! -f $$file ]; then echo "final-checks: FAIL missing $$file"; exit 1; fi; \
done
endef

# Require the script's closing pass line, so that a run cut short never passes
define confirm
grep -q '$(2)' $(FINAL_WORK)/$(1) || { echo "final-checks: FAIL no line '$(2)' in $(FINAL_WORK)/$(1)"; exit 1; }
endef

FINAL_FLOORPLAN = CHECKS_WORK=$(FINAL_WORK)/checks bash tests/checks/run.sh
FINAL_NETCHECK = TOP_NETLIST=$(FINAL_TOP_NETLIST) PARTITION_NETLIST=$(FINAL_RA_NETLIST) \
  TOP_DB=$(FINAL_TOP_DB) PARTITION_DB=$(FINAL_RA_DB) SCAN_SOURCE=netlist \
  NETCHECK_WORK=$(FINAL_WORK)/netcheck NETCHECK_COPIES=build/netcheck/final bash tests/checks/netcheck.sh
NETCHECK_PASS = ^netcheck: [0-9]* passed, 0 failed$$

.PHONY: signoff signoff-ra signoff-top flat-timing final-checks $(FINAL_CHECKS)

signoff:
	+@$(call run_steps,signoff,$(SIGNOFF_STEPS))

# SIGNOFF_FLAGS = --record adds each level's verdict and figures to
# runs/signoff.csv.
SIGNOFF_FLAGS ?=

# The verdict SIGNOFF OPEN exits 0, so only FAIL and ERROR stop here
signoff-ra:
	$(SIGNOFF) run signoff/bira_ra.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/signoff/bira_ra

signoff-top:
	$(SIGNOFF) run signoff/hornby_bira.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/signoff/hornby_bira

flat-timing:
	bash scripts/flat_timing.sh

final-checks:
	+@$(call run_steps,final-checks,$(FINAL_CHECKS))

# Floorplan and scan targets on both routed databases. The utilization
# target is held here on the top, with the partition's contents counted.
final-floorplan-ra:
	@$(call require,$(FINAL_RA_DB))
	set -o pipefail; $(FINAL_FLOORPLAN) bira_ra $(FINAL_RA_DB) --stage route \
	  | tee $(FINAL_WORK)/floorplan_bira_ra.log
	@$(call confirm,floorplan_bira_ra.log,^run: PASS)

final-floorplan-top:
	@$(call require,$(FINAL_TOP_DB) $(FINAL_RA_DB))
	set -o pipefail; $(FINAL_FLOORPLAN) hornby_bira $(FINAL_TOP_DB) --partition-db $(FINAL_RA_DB) --stage route \
	  | tee $(FINAL_WORK)/floorplan_hornby_bira.log
	@$(call confirm,floorplan_hornby_bira.log,^run: PASS)
	@$(call confirm,floorplan_hornby_bira.log,^PASS utilization:)

# Clamps on the top netlist and their placement
final-isolation:
	@$(call require,$(FINAL_TOP_NETLIST) $(FINAL_TOP_DB))
	set -o pipefail; $(FINAL_NETCHECK) isolation | tee $(FINAL_WORK)/isolation.log
	@$(call confirm,isolation.log,$(NETCHECK_PASS))

# Power intent against the routed top
final-upf:
	@$(call require,$(FINAL_TOP_DB) upf/hornby_bira.upf)
	set -o pipefail; $(FINAL_NETCHECK) upf | tee $(FINAL_WORK)/upf.log
	@$(call confirm,upf.log,$(NETCHECK_PASS))

# Four-state simulations with VDD_RA off and through every reset
final-fourstate:
	@$(call require,$(FINAL_TOP_NETLIST) $(FINAL_RA_NETLIST))
	set -o pipefail; $(FINAL_NETCHECK) fourstate | tee $(FINAL_WORK)/fourstate.log
	@$(call confirm,fourstate.log,$(NETCHECK_PASS))

# Scan shift through every chain of both levels
final-scan:
	@$(call require,$(FINAL_TOP_NETLIST) $(FINAL_RA_NETLIST))
	set -o pipefail; $(FINAL_NETCHECK) scan | tee $(FINAL_WORK)/scan.log
	@$(call confirm,scan.log,$(NETCHECK_PASS))

# Partition power by group, in the workload window of the partition's sign-off run
FINAL_RA_SIGNOFF ?= build/signoff/bira_ra

.PHONY: ra-power-groups
ra-power-groups:
	@$(call require,$(FINAL_RA_DB) $(FINAL_RA_SPEF) $(FINAL_RA_SIGNOFF)/report.json)
	set -o pipefail; POWER_DB=$(FINAL_RA_DB) POWER_SPEF=$(FINAL_RA_SPEF) POWER_SIGNOFF=$(FINAL_RA_SIGNOFF) \
	  POWER_CONFIG=signoff/bira_ra.toml POWER_CLOCK=clk \
	  openroad -no_splash -no_init -threads 2 -exit scripts/power_groups.tcl 2>&1 \
	  | grep --line-buffered -v 'STA-1212' | tee $(FINAL_WORK)/power_groups.log
	@$(call confirm,power_groups.log,^power_groups: PASS)

# Hold cells that repair and the ECO inserted in the partition, by class
final-hold-cells:
	@$(call require,$(FINAL_RA_DB) $(FINAL_RA_SDC) $(FINAL_RA_SPEF))
	set -o pipefail; HOLD_DB=$(FINAL_RA_DB) HOLD_SDC=$(FINAL_RA_SDC) HOLD_SPEF=$(FINAL_RA_SPEF) \
	  HOLD_CELL_LIMIT=$(HOLD_CELL_LIMIT) openroad -exit -no_init -no_splash -threads 1 scripts/count_hold_cells.tcl \
	  | tee $(FINAL_WORK)/hold_cells.log
	@$(call confirm,hold_cells.log,^count_hold_cells: PASS)
