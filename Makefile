# Hornby-BIRA build

SHELL  := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8

include flow/bira_ra/rules.mk
include flow/hornby_bira/rules.mk
include flow/signoff.mk
include flow/views.mk

.PHONY: test test-all model-test vectors unit-test bench bench-ra bench-top mutants early early-ra early-top \
        floorplan-check place synth signoff clean

# Continuous integration
# Run the benches of both levels and the partition's placement side by
# side, five cores each, so that the 15 cores are used without overloading.
test:
	$(MAKE) --no-print-directory -j3 --output-sync=target test-all SIGNOFF_CORES=5 NUM_CORES=5 RA_THREADS=5

test-all: model-test bench ci-ra-place early floorplan-check

# Reference model
model-test:
	$(PYTHON) tests/model/test_model.py

vectors:
	$(PYTHON) -m model.gen_vectors
	$(PYTHON) tests/unit/engine/make_vectors.py
	$(PYTHON) tb/gen_bench_vectors.py

# Unit benches
unit-test:
	bash tests/unit/engine/run.sh
	bash tests/unit/log/run.sh
	$(PYTHON) tests/unit/ra/run.py
	$(PYTHON) tests/unit/top/run.py

# Testbench, coverage and mutants on the RTL
BENCH_CHECKS ?= lock,design,bench,coverage,mutants

bench: bench-ra bench-top

bench-ra:
	$(SIGNOFF) run signoff/bira_ra.toml -j $(SIGNOFF_CORES) --only $(BENCH_CHECKS) --out build/signoff/bira_ra.bench

bench-top:
	$(SIGNOFF) run signoff/hornby_bira.toml -j $(SIGNOFF_CORES) --only $(BENCH_CHECKS) --out build/signoff/hornby_bira.bench

# Constraints before routing
early: early-ra early-top

early-ra: ci-ra-place
	$(SIGNOFF) run signoff/bira_ra.toml -j $(SIGNOFF_CORES) --early build/bira_ra/placed.odb

# The top takes the partition's views from the database that CI placed
early-top: ci-ra-place
	$(MAKE) --no-print-directory top-synth TOP_RA_RESULTS=$(CURDIR)/build/bira_ra/results/asap7/bira_ra/ci
	$(SIGNOFF) run signoff/hornby_bira.toml -j $(SIGNOFF_CORES) --early $(TOP_RESULTS)/1_2_yosys.v

# Floorplan and scan targets
floorplan-check: ci-ra-place
	bash tests/checks/run.sh

# Both levels through placement
synth: ra-synth top-synth
place: ra-place top-place

clean:
	rm -rf build/bira_ra build/hornby_bira build/signoff
