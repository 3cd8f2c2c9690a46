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

# Every stage to GDS, the full sign-off runs and the project's own checks, for both revisions
# A full sign-off run of this block peaks at 22 to 26 GiB in its timing sessions and DRC decks, and two
# side by side ran the 47 GiB machine out of memory (run 28). Without the kit's extra DRC rules (see the
# configurations) a run takes about 50 minutes. The revision's sign-off run is the end of the longest
# chain (stages, round, its run), so beside the base's run goes the 138 MHz revision's ECO round, which
# starts from the base's final database, on ECO_THREADS threads (flow/eco.mk); the base's views follow
# the round. The revision's sign-off run, with its views, starts once the round has ended and
# flow/wait_memory.py has seen SIGNOFF_START_GIB available for five minutes in a row, which the base's run
# gives only once it has passed its peak. The base's own checks run once its sign-off run has ended.
# flow/memory_watch.py measures each large job, appends its peak to build/signoff-memory.log and a sample
# a minute to build/signoff-memory-trace.log. The sign-off runs take SIGNOFF_JOBS cores, each view session
# SIGNOFF_VIEW_THREADS threads. SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 8
SIGNOFF_VIEW_THREADS ?= 4
SIGNOFF_START_GIB ?= 30
OWN_CHECKS := check-floorplan clock-report check-topmetal2 scan-shift xcheck check-views gatesim-sof-wait
MEMORY_LOG := build/signoff-memory.log
MEMORY_TRACE := build/signoff-memory-trace.log
MEASURE = $(PYTHON) flow/memory_watch.py --log $(MEMORY_LOG) --trace $(MEMORY_TRACE) --label

signoff: final power-sources-current
	@failed=0; \
	mkdir -p build; rm -f $(MEMORY_LOG) $(MEMORY_TRACE); \
	echo "signoff: the base's sign-off run and the 138 MHz revision's ECO round"; \
	$(MEASURE) eco-round $(MAKE) --no-print-directory eco > build/signoff-eco-round.log 2>&1 & round=$$!; \
	$(MEASURE) signoff-base signoff run $(SIGNOFF_CONFIG) --out build/signoff/full -j $(SIGNOFF_JOBS) \
		$(SIGNOFF_FLAGS) > build/signoff-base.log 2>&1 & base=$$!; \
	eco=; \
	wait $$round; round_status=$$?; \
	echo "signoff: the base's views"; \
	$(MEASURE) views-base $(MAKE) --no-print-directory views-base VIEW_THREADS=$(SIGNOFF_VIEW_THREADS) \
		> build/signoff-views.log 2>&1 & views=$$!; \
	if test $$round_status -eq 0; then \
		cat build/signoff-eco-round.log; \
		{ $(PYTHON) flow/wait_memory.py --need $(SIGNOFF_START_GIB) --label signoff-eco138 && \
			$(MAKE) --no-print-directory signoff-eco138; } > build/signoff-eco138.log 2>&1 & eco=$$!; \
	else \
		failed=1; cat build/signoff-eco-round.log; echo "signoff: eco failed"; \
	fi; \
	wait $$base || failed=1; \
	cat build/signoff-base.log; \
	wait $$views || { failed=1; echo "signoff: views failed"; }; \
	cat build/signoff-views.log; \
	for check in $(OWN_CHECKS); do \
		echo "signoff: $$check"; \
		$(MAKE) --no-print-directory $$check || { failed=1; echo "signoff: $$check failed"; }; \
	done; \
	if test -n "$$eco"; then \
		wait $$eco || failed=1; \
		cat build/signoff-eco138.log; \
	fi; \
	echo "signoff: peak memory of the large jobs"; \
	cat $(MEMORY_LOG); \
	test $$failed -eq 0

# The 138 MHz revision: its sign-off run and own checks beside its views, then the views against its
# sign-off timing
.PHONY: signoff-eco138
signoff-eco138: eco
	@failed=0; \
	$(MEASURE) views-eco138 $(MAKE) --no-print-directory views-eco138 VIEW_THREADS=$(SIGNOFF_VIEW_THREADS) \
		> build/signoff-views-eco138.log 2>&1 & views=$$!; \
	echo "signoff: eco-signoff"; \
	$(MEASURE) signoff-eco138 $(MAKE) --no-print-directory eco-signoff ECO_SIGNOFF_FLAGS="-j $(SIGNOFF_JOBS)" || \
		{ failed=1; echo "signoff: eco-signoff failed"; }; \
	wait $$views || { failed=1; echo "signoff: views-eco138 failed"; }; \
	cat build/signoff-views-eco138.log; \
	echo "signoff: check-views-eco138"; \
	$(MAKE) --no-print-directory check-views-eco138 || { failed=1; echo "signoff: check-views-eco138 failed"; }; \
	echo "signoff: gatesim-sof-wait-eco138"; \
	$(MAKE) --no-print-directory gatesim-sof-wait-eco138 || { failed=1; echo "signoff: gatesim-sof-wait-eco138 failed"; }; \
	test $$failed -eq 0

# The release bars, under which nothing may stand open, on both revisions, after make signoff
# A release run compares its figures with runs/signoff.csv, so the record is written first, by make
# signoff SIGNOFF_FLAGS=--record, and committed; the command refuses --record and --release in one run.
# The two release runs go one after the other for the memory reason above, each on SIGNOFF_JOBS cores.
.PHONY: release
release:
	@failed=0; \
	base=$$($(ECO_BASE_FIGURES)) || { echo "release: no placement figures of the base"; exit 1; }; \
	rm -f build/release-memory.log; \
	$(PYTHON) flow/memory_watch.py --log build/release-memory.log --label release-base \
		signoff run $(SIGNOFF_CONFIG) --release --out build/signoff/release -j $(SIGNOFF_JOBS) || failed=1; \
	$(PYTHON) flow/memory_watch.py --log build/release-memory.log --label release-eco138 \
		signoff run $(ECO_CONFIG) $(ECO_VARS) $$base --release --out build/signoff/eco138-release \
		-j $(SIGNOFF_JOBS) || { failed=1; echo "release: bragg_locator-eco138 did not pass"; }; \
	cat build/release-memory.log; \
	test $$failed -eq 0

# Protocol models, outside CI
model:
	$(MAKE) -C model model

# Continuous integration
CI_STEPS := test-model test-acc-bank test-acc-bank-fault test-peak test-peak-fault test-xbar-reset \
	test-xbar-reset-fault cases-current lock lock-eco bench bench-sof-wait ci-flow gated-flops \
	gated-flops-fault

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		echo "ci: $$step"; \
		if $(MAKE) --no-print-directory $$step PEAK_FRAMES=3; then passed=$$((passed + 1)); \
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

# Register bits by unit against the RTL, the long nets of the placed design and the hold cells of the
# routed design by path
.PHONY: register-report long-nets hold-report

register-report: $(FLOW_BUILD)/synth/synth.v flow/register_count.py flow/rtl_registers.tcl
	$(PYTHON) flow/register_count.py --netlist synth=$< --out-dir $(FLOW_BUILD)/reports

long-nets: $(FLOW_BUILD)/place/place.odb flow/long_nets.tcl
	@mkdir -p $(FLOW_BUILD)/reports
	DESIGN_INPUT=$< REPORT_FILE=$(FLOW_BUILD)/reports/long_nets_place.txt \
		UNIT_MAP=$(wildcard $(FLOW_BUILD)/reports/flop_units_synth.txt) $(FLOW_OPENROAD) flow/long_nets.tcl

# The unit map of the register report names the units of flops that carry a top-level net's name
# The skew is read at the fast corner, where hold binds.
hold-report: $(FLOW_BUILD)/final/final.odb flow/hold_cells.tcl flow/units.tcl flow/extract.tcl register-report
	DESIGN_INPUT=$< REPORT_FILE=$(FLOW_BUILD)/reports/hold_cells.txt HOLD_CORNER=fast \
		UNIT_MAP=$(FLOW_BUILD)/reports/flop_units_synth.txt $(FLOW_OPENROAD) flow/hold_cells.tcl

# Accumulator bank unit test in Icarus, and the same test on broken copies of the bank
.PHONY: test-acc-bank test-acc-bank-fault

test-acc-bank:
	tests/unit/run.sh

test-acc-bank-fault:
	$(PYTHON) tests/faults/acc_bank_forward.py

# Peak stage unit test in Icarus, with disk_ready held low while column groups are in flight, and the
# same test on a copy whose credit count leaves out the records staged for the FIFO
# CI runs both with PEAK_FRAMES=3 to save time; the fault shows within the first frame.
PEAK_FRAMES ?= 8
PEAK_FAULT_DIR := build/unit/peak-fault

.PHONY: test-peak test-peak-fault

test-peak:
	PEAK_FRAMES=$(PEAK_FRAMES) tests/unit/run_peak.sh

test-peak-fault:
	@rm -rf $(PEAK_FAULT_DIR) && mkdir -p $(PEAK_FAULT_DIR)/rtl && cp rtl/peak.sv $(PEAK_FAULT_DIR)/rtl/
	@cd $(PEAK_FAULT_DIR) && patch -s -p1 --batch --forward -i $(CURDIR)/tests/faults/staged_uncounted.patch \
		|| { echo "test-peak-fault: the patch does not apply"; exit 1; }
	@PEAK_FRAMES=$(PEAK_FRAMES) PEAK_RTL=$(PEAK_FAULT_DIR)/rtl/peak.sv PEAK_BUILD=$(PEAK_FAULT_DIR)/unit \
		tests/unit/run_peak.sh > $(PEAK_FAULT_DIR)/run.log 2>&1; status=$$?; \
	cat $(PEAK_FAULT_DIR)/run.log; \
	if [ $$status -ne 0 ] && grep -q "^peak: 0 passed" $(PEAK_FAULT_DIR)/run.log; then \
		echo "test-peak-fault: every seed failed on the uncounted staged records, as it must"; \
	else \
		echo "test-peak-fault: the test did not fail on every seed (status $$status)"; exit 1; \
	fi

# Crossbar reset state unit test in Icarus, and the same test on a copy whose lane 3 of the decoded head
# address resets to 4, the mutant check's survivor that no port shows
XBAR_FAULT_DIR := build/unit/xbar-fault

.PHONY: test-xbar-reset test-xbar-reset-fault

test-xbar-reset:
	PYTHON=$(PYTHON) tests/unit/run_xbar.sh

test-xbar-reset-fault:
	@rm -rf $(XBAR_FAULT_DIR) && mkdir -p $(XBAR_FAULT_DIR)/rtl && cp rtl/vote_xbar.sv $(XBAR_FAULT_DIR)/rtl/
	@cd $(XBAR_FAULT_DIR) && patch -s -p1 --batch --forward -i $(CURDIR)/tests/faults/head_address_reset.patch \
		|| { echo "test-xbar-reset-fault: the patch does not apply"; exit 1; }
	@PYTHON=$(PYTHON) XBAR_RTL=$(XBAR_FAULT_DIR)/rtl/vote_xbar.sv XBAR_BUILD=$(XBAR_FAULT_DIR)/unit \
		tests/unit/run_xbar.sh > $(XBAR_FAULT_DIR)/run.log 2>&1; status=$$?; \
	cat $(XBAR_FAULT_DIR)/run.log; \
	if [ $$status -ne 0 ] && grep -q "^xbar_reset: 0 passed" $(XBAR_FAULT_DIR)/run.log \
			&& grep -q "head lane 3 bank 0 address 04" $(XBAR_FAULT_DIR)/run.log; then \
		echo "test-xbar-reset-fault: every seed failed on lane 3's head address reset value, as it must"; \
	else \
		echo "test-xbar-reset-fault: the test did not fail on every seed (status $$status)"; exit 1; \
	fi

# The testbench's run reset_sof_wait, a register reset while a px_sof beat waits in the skid buffer, in
# Verilator at 8 and 16 vote lanes, and on a copy whose pop of a px_sof beat ignores the reset of its wait,
# which must fail at both widths. The sign-off command runs it as an extra bench for coverage and mutants
# only, since design.json holds the twelve runs that it takes in one bench.
.PHONY: bench-sof-wait gatesim-sof-wait gatesim-sof-wait-eco138

bench-sof-wait:
	PYTHON=$(PYTHON) tests/bench/run_sof_wait.sh

# The same run on the base's synthesis and final netlists, and on the 138 MHz revision's final netlist, with
# the gate-level benches that the sign-off runs build, from the four starts of their gatesim check
gatesim-sof-wait:
	tests/bench/gatesim_sof_wait.sh build/signoff/full/gatesim/synth build/signoff/full/gatesim/final

gatesim-sof-wait-eco138:
	tests/bench/gatesim_sof_wait.sh $(ECO_SIGNOFF)/gatesim/final

# Four-state reset check in Icarus
.PHONY: xcheck

xcheck:
	PYTHON=$(PYTHON) tests/xcheck/run.sh
