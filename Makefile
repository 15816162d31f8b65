SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
MAKEFLAGS += --no-builtin-rules

TOP   := canopy_nf
BUILD := build

# SOURCES
# Packages come first, because Verilator resolves an import only against a package it has
# already read.
PACKAGES   := rtl/common/nf_pkg.sv $(sort $(filter-out rtl/common/nf_pkg.sv,$(wildcard rtl/*/*_pkg.sv)))
RTL        := $(PACKAGES) $(sort $(filter-out $(PACKAGES),$(wildcard rtl/*/*.sv)))
SIM_MODELS := $(sort $(wildcard tb/sim/ecp5_*_sim.sv))
LPF        := constraints/canopy_nf.lpf constraints/timing.lpf

# SEEDS
# SEED is the committed seed, the one whose bitstream is packed.
SEED        := 1
OTHER_SEEDS := 2 3 4
PNR_JOBS    ?= 4

.SECONDARY:
.PHONY: ci lint model-test unit tb fourstate pins flow-test synth pack pnr-full ooc model bugs clean FORCE

# Synthesis runs on one core beside the simulation stages, and its log is shown when it ends.
ci:
	@failed=""; \
	mkdir -p $(BUILD)/ci; \
	rm -f $(BUILD)/ci/synth.log $(BUILD)/ci/synth.status; \
	{ $(MAKE) --no-print-directory synth > $(BUILD)/ci/synth.log 2>&1; \
	  echo $$? > $(BUILD)/ci/synth.status; } & \
	synth_job=$$!; \
	for stage in lint model-test unit tb pins flow-test; do \
	  echo "=== make $$stage"; \
	  $(MAKE) --no-print-directory $$stage || failed="$$failed $$stage"; \
	done; \
	wait $$synth_job || true; \
	echo "=== make synth"; \
	cat $(BUILD)/ci/synth.log; \
	test "$$(cat $(BUILD)/ci/synth.status 2>/dev/null)" = 0 || failed="$$failed synth"; \
	for stage in pack bugs; do \
	  echo "=== make $$stage"; \
	  $(MAKE) --no-print-directory $$stage || failed="$$failed $$stage"; \
	done; \
	if [ -n "$$failed" ]; then echo "ci: FAIL:$$failed"; exit 1; fi; \
	echo "ci: PASS"

# LINT
lint:
	verilator --lint-only -Wall --timing --timescale 1ns/1ps flow/lint.vlt \
	  $(RTL) $(SIM_MODELS) --top-module $(TOP)
	@echo "lint: PASS"

# REFERENCE MODEL AND TESTBENCH
model-test:
	$(MAKE) -C model/ref test

model:
	$(MAKE) -C model/murphi all

# Simulation jobs for the unit and top-level testbenches.
SIM_JOBS ?= 6

unit:
	$(MAKE) -C tb/unit -j$(SIM_JOBS) ci

tb:
	$(MAKE) -C tb ci JOBS=$(SIM_JOBS)

# Four-state run of the top level in Icarus, outside CI
fourstate:
	$(MAKE) -C tb/fourstate run

# PINS
pins:
	tests/test_pins.sh
	python3 scripts/check_pins.py --top rtl/top/$(TOP).sv

# REPORT CHECKER
flow-test:
	tests/test_flow.sh
	tests/test_ram_address.sh
	tests/test_sync_check.sh

# SYNTHESIS
$(BUILD)/synth/inputs.sha256: FORCE
	@flow/stamp.sh $@ $(RTL) flow/synth.sh flow/ram_address.py flow/ecp5_io_cells.v

$(BUILD)/synth/$(TOP).json: $(BUILD)/synth/inputs.sha256
	flow/synth.sh $(BUILD)/synth $(TOP) $(RTL)

synth: $(BUILD)/synth/$(TOP).json
	python3 flow/report.py synth $(BUILD)/synth/stat.json $(BUILD)/synth/warnings.txt \
	  | tee $(BUILD)/synth/utilization.txt
	python3 flow/unit_table.py $(BUILD)/synth/$(TOP).json | tee $(BUILD)/synth/units.txt
	python3 flow/sync_check.py $(BUILD)/synth/$(TOP).json | tee $(BUILD)/synth/sync_check.txt

# PACKING
$(BUILD)/pack/inputs.sha256: $(BUILD)/synth/$(TOP).json FORCE
	@flow/stamp.sh $@ $< $(LPF) flow/pack.sh

$(BUILD)/pack/report.json: $(BUILD)/pack/inputs.sha256
	flow/pack.sh $(BUILD)/synth/$(TOP).json $(BUILD)/pack $(LPF)

# A report error listed in flow/known_misses.txt passes the stage as a known miss, and a
# listed miss that no longer happens fails it.
pack: $(BUILD)/pack/report.json
	@status=0; \
	python3 flow/report.py pack $(BUILD)/pack/report.json $(BUILD)/pack/nextpnr.log \
	  > $(BUILD)/pack/utilization.txt || status=$$?; \
	cat $(BUILD)/pack/utilization.txt; \
	python3 scripts/check_known.py pack $$status $(BUILD)/pack/utilization.txt flow/known_misses.txt

# PLACE AND ROUTE
$(BUILD)/pnr/seed%/inputs.sha256: $(BUILD)/synth/$(TOP).json FORCE
	@flow/stamp.sh $@ $< $(LPF) flow/pnr.sh

$(BUILD)/pnr/seed%/nextpnr.log: $(BUILD)/pnr/seed%/inputs.sha256
	flow/pnr.sh $(BUILD)/synth/$(TOP).json $(BUILD)/pnr/seed$* $* $(LPF) || true

# A seed that fails timing stops nextpnr with an error but still leaves its log, so every
# seed is reported. The report then fails the target.
pnr-full: $(BUILD)/synth/$(TOP).json
	$(MAKE) --no-print-directory -j$(PNR_JOBS) \
	  $(foreach seed,$(SEED) $(OTHER_SEEDS),$(BUILD)/pnr/seed$(seed)/nextpnr.log)
	status=0; \
	python3 flow/report.py pnr $(foreach seed,$(SEED) $(OTHER_SEEDS),$(BUILD)/pnr/seed$(seed)) \
	  > $(BUILD)/pnr/summary.txt || status=1; \
	cat $(BUILD)/pnr/summary.txt; \
	python3 flow/placement_png.py $(BUILD)/pnr/seed$(SEED)/routed.json $(BUILD)/pnr/seed$(SEED)/placement.png \
	  || status=1; \
	ecppack --input $(BUILD)/pnr/seed$(SEED)/$(TOP).config --bit $(BUILD)/pnr/seed$(SEED)/$(TOP).bit \
	  || { echo "pnr-full: FAIL: seed $(SEED) did not pack"; status=1; }; \
	exit $$status

# OUT-OF-CONTEXT UNITS
# Each unit runs on its own core, OOC_JOBS at a time, and every summary is shown at the end.
OOC_UNITS := $(shell awk '!/^ *(\#|$$)/ {print $$1}' flow/ooc_units.txt)
OOC_JOBS  ?= 4

$(BUILD)/ooc/%/result.txt: FORCE
	@mkdir -p $(@D)
	@if flow/ooc_unit.sh $(@D) $* $$(awk '$$1 == "$*" {$$1 = ""; print}' flow/ooc_units.txt) -- $(RTL) \
	  > $(@D)/run.log 2>&1; then echo PASS > $@; else echo FAIL > $@; fi

ooc:
	@$(MAKE) --no-print-directory -j$(OOC_JOBS) $(foreach unit,$(OOC_UNITS),$(BUILD)/ooc/$(unit)/result.txt)
	@failed=""; \
	for unit in $(OOC_UNITS); do \
	  cat $(BUILD)/ooc/$$unit/summary.txt 2>/dev/null || echo "$$unit: no summary"; \
	  grep -qx PASS $(BUILD)/ooc/$$unit/result.txt || failed="$$failed $$unit"; \
	done; \
	if [ -n "$$failed" ]; then echo "ooc: FAIL:$$failed"; exit 1; fi; \
	echo "ooc: PASS"

# PLANTED BUGS
bugs:
	python3 scripts/plant_bugs.py run --jobs 2

clean:
	rm -rf $(BUILD)/synth $(BUILD)/pack $(BUILD)/pnr $(BUILD)/ooc
