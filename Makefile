# Bragg-disk locator

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/bragg_locator.toml

.PHONY: all cases test-model cases-current lock lock-eco bench model ci signoff clean

all: signoff

include flow/flow.mk
include flow/eco.mk

# Reference model and generated cases
cases:
	$(PYTHON) model/make_cases.py

test-model:
	$(PYTHON) -m pytest -q tests/test_model.py

cases-current: cases
	@git diff --quiet --exit-code -- tests/cases || { echo "tests/cases differ from model/make_cases.py"; exit 1; }
	@echo "tests/cases match the generator"

# Function checks of the sign-off command
lock:
	signoff lock

lock-eco: eco-design-current
	signoff run signoff/bragg_locator-eco138.toml --only lock,design --out build/signoff/eco138-lock

# The 138 MHz revision's design file, generated from the base's
.PHONY: eco-design eco-design-current
eco-design:
	$(PYTHON) flow/eco_design.py design.json design-eco138.json

eco-design-current:
	@mkdir -p build
	@$(PYTHON) flow/eco_design.py design.json build/design-eco138.json
	@cmp -s build/design-eco138.json design-eco138.json || \
		{ echo "design-eco138.json is not what flow/eco_design.py writes from design.json: run make eco-design"; exit 1; }
	@echo "design-eco138.json is current"

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/bench

# Every stage to GDS, the full sign-off run and the project's own checks, for both revisions
# The base comes first. The 138 MHz revision's rounds start from its final database, and they run
# beside the base's sign-off run and its own checks, with their output in build/signoff-eco138.log.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_FLAGS ?=
OWN_CHECKS := check-floorplan clock-report check-topmetal2 scan-shift xcheck check-views
ECO_STEPS := eco views-eco138 eco-signoff check-views-eco138

signoff: final views power-sources-current
	@failed=0; \
	$(MAKE) --no-print-directory signoff-eco138 > build/signoff-eco138.log 2>&1 & eco=$$!; \
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/full $(SIGNOFF_FLAGS) || failed=1; \
	for check in $(OWN_CHECKS); do \
		echo "signoff: $$check"; \
		$(MAKE) --no-print-directory $$check || { failed=1; echo "signoff: $$check failed"; }; \
	done; \
	wait $$eco || failed=1; \
	cat build/signoff-eco138.log; \
	test $$failed -eq 0

# The ECO revision's steps, one after the other
.PHONY: signoff-eco138
signoff-eco138:
	@failed=0; \
	for step in $(ECO_STEPS); do \
		echo "signoff: $$step"; \
		$(MAKE) --no-print-directory $$step || { failed=1; echo "signoff: $$step failed"; }; \
	done; \
	test $$failed -eq 0

# The release bars on both revisions, after make signoff
.PHONY: release
release:
	@failed=0; \
	signoff run $(SIGNOFF_CONFIG) --release --out build/signoff/release || failed=1; \
	signoff run $(ECO_CONFIG) $(ECO_VARS) --release --out build/signoff/eco138-release || failed=1; \
	test $$failed -eq 0

# Protocol models, outside CI
model:
	$(MAKE) -C model model

# Continuous integration
CI_STEPS := test-model cases-current lock lock-eco bench ci-flow

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		echo "ci: $$step"; \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf build/signoff build/bragg_locator

# Scan shift through every chain of a gate-level netlist
SCAN_NETLIST ?= build/bragg_locator/final/final.v
SCAN_CHAINS ?= build/bragg_locator/place/scan_chains.txt

.PHONY: scan-shift

scan-shift:
	$(PYTHON) flow/scan_shift.py $(SCAN_NETLIST) $(SCAN_CHAINS)

# Register bits by unit against the RTL, and the long nets of the placed design
.PHONY: register-report long-nets

register-report: $(FLOW_BUILD)/synth/synth.v flow/register_count.py flow/rtl_registers.tcl
	$(PYTHON) flow/register_count.py --netlist synth=$< --out-dir $(FLOW_BUILD)/reports

long-nets: $(FLOW_BUILD)/place/place.odb flow/long_nets.tcl
	@mkdir -p $(FLOW_BUILD)/reports
	DESIGN_INPUT=$< REPORT_FILE=$(FLOW_BUILD)/reports/long_nets_place.txt \
		UNIT_MAP=$(wildcard $(FLOW_BUILD)/reports/flop_units_synth.txt) $(FLOW_OPENROAD) flow/long_nets.tcl

# Four-state reset check in Icarus
.PHONY: xcheck

xcheck:
	PYTHON=$(PYTHON) tests/xcheck/run.sh
