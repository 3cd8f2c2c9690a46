# ECO rounds of the 138 MHz revision

# Base database, rounds and their folders
# The first round reads sign-off's parasitics of the base's database, from a parasitics-only sign-off
# run of its own, so that the rounds can run beside the base's full sign-off run. Each later round
# reads those of a parasitics-only sign-off run on the round before it.
ECO_CONFIG := signoff/bragg_locator-eco138.toml
ECO_BASE ?= $(FLOW_BUILD)
ECO_BUILD ?= build/bragg_locator-eco138
# Rounds are added only while the revision fails: one round with the driver buffers met setup at
# 7.246 ns on run 18 (run 22, +0.103 ns once extracted).
ECO_ROUNDS ?= 1
ECO_SIGNOFF ?= build/signoff/eco138
ECO_SIGNOFF_FLAGS ?=
ECO_BASE_SIGNOFF ?= build/signoff/eco138-base
ECO_PARASITICS ?= $(ECO_BASE_SIGNOFF)/parasitics
ECO_VARS = -D base_build=$(ECO_BASE) -D eco_build=$(ECO_BUILD)
ECO_SESSION := eco/round.tcl flow/eco.mk constraints/eco138/func.sdc $(FLOW_SESSION)
ECO_LAST := $(lastword $(ECO_ROUNDS))

# A round runs on a pinned thread count, so that it repeats exactly. It is on the longest chain of make
# signoff (stages, round, the revision's sign-off run), so it takes 8 threads beside the base's sign-off
# run on 8 cores: on 4, run 30's round took 6,821 s, most of it two detailed routes. A trial can set
# ECO_THREADS, ECO_MAX_PASSES and ECO_ANTENNA_ROUNDS for eco/round.tcl. The rounds' inputs include this
# file, which sets them.
ECO_THREADS ?= 8

# A round repairs setup to ECO_SETUP_MARGIN, and a driver still over ECO_DRIVER_SLEW on a failing path
# gets a buffer at its own place. On run 18 at 7.246 ns the worst path kept two gates driving long wires
# at 0.465 and 0.469 ns, under the repair's default of 0.6 ns, and sizing alone left it at -0.080 ns;
# with both buffered, a trial round read +0.052 ns before routing. The margin leaves room for the
# extraction of the new nets.
ECO_SETUP_MARGIN ?= 0.1
ECO_DRIVER_SLEW ?= 0.4
ECO_LIMITS = $(foreach name,ECO_THREADS ECO_MAX_PASSES ECO_ANTENNA_ROUNDS ECO_SETUP_MARGIN ECO_DRIVER_SLEW,\
	$(if $($(name)),$(name)=$($(name))))

.PHONY: eco eco-signoff eco-check-frozen eco-scan-shift eco-clock-report $(foreach round,$(ECO_ROUNDS),eco-round$(round))

eco: $(ECO_BUILD)/final/final.gds

# Database and parasitics that a round reads from the previous round, or from the base for 0
eco_odb = $(if $(filter 0,$(1)),$(ECO_BASE)/final/final.odb,$(ECO_BUILD)/round$(1)/final.odb)
eco_parasitics = $(if $(filter 0,$(1)),$(ECO_PARASITICS),$(ECO_SIGNOFF)-round$(1)/parasitics)

# One round and the extraction that the next round reads: round, previous round, earlier rounds
define eco_round_rules
eco-round$(1): $(ECO_BUILD)/round$(1)/final.gds

$(ECO_BUILD)/round$(1)/inputs.sha256: $(call eco_odb,$(2)) $(call eco_parasitics,$(2))/slow_1p08V_125C.spef \
	$(call eco_parasitics,$(2))/fast_1p32V_m40C.spef $(patsubst %,$(ECO_BUILD)/round%/changes.rpt,$(3)) \
	$(ECO_SESSION) FORCE
	$$(flow_stamp)

$(ECO_BUILD)/round$(1)/final.odb $(ECO_BUILD)/round$(1)/changes.rpt &: $(ECO_BUILD)/round$(1)/inputs.sha256
	@echo "Running eco/round.tcl on $(call eco_odb,$(2))"
	@start=$$$$(date +%s); \
	STAGE_DIR=$(ECO_BUILD)/round$(1) DESIGN_INPUT=$(call eco_odb,$(2)) ECO_PARASITICS=$(call eco_parasitics,$(2)) \
		ECO_EARLIER_REPORTS="$(strip $(patsubst %,$(ECO_BUILD)/round%/changes.rpt,$(3)))" $(ECO_LIMITS) \
		$(FLOW_OPENROAD) eco/round.tcl > $(ECO_BUILD)/round$(1)/round.log 2>&1 \
		|| { tail -20 $(ECO_BUILD)/round$(1)/round.log; \
			echo "eco/round.tcl failed, see $(ECO_BUILD)/round$(1)/round.log"; exit 1; }; \
	echo "eco/round.tcl took $$$$(( $$$$(date +%s) - start )) s" | tee -a $(ECO_BUILD)/round$(1)/round.log
	@cat $(ECO_BUILD)/round$(1)/changes.rpt

$(ECO_BUILD)/round$(1)/final.gds: $(ECO_BUILD)/round$(1)/final.odb flow/stream_gds.py
	@echo "Streaming $$@"
	@$(PYTHON_EXE) flow/stream_gds.py $(ECO_BUILD)/round$(1)/final.def $$@ > $(ECO_BUILD)/round$(1)/gds.log 2>&1 \
		|| { tail -20 $(ECO_BUILD)/round$(1)/gds.log; exit 1; }

$(ECO_SIGNOFF)-round$(1)/parasitics/slow_1p08V_125C.spef $(ECO_SIGNOFF)-round$(1)/parasitics/fast_1p32V_m40C.spef &: \
	$(ECO_BUILD)/round$(1)/final.gds
	signoff run $(ECO_CONFIG) --only parasitics $(ECO_VARS) -D eco_round=round$(1) --out $(ECO_SIGNOFF)-round$(1)
endef

# Sign-off's parasitics of the base's database, and its placed cells and cell area, which the ECO's
# goals count from
$(ECO_BASE_SIGNOFF)/parasitics/slow_1p08V_125C.spef $(ECO_BASE_SIGNOFF)/parasitics/fast_1p32V_m40C.spef &: \
	$(ECO_BASE)/final/final.gds
	signoff run $(SIGNOFF_CONFIG) --only parasitics,placement --out $(ECO_BASE_SIGNOFF)

# -D settings of the base's placed cells and cell area, from that run's report
ECO_BASE_FIGURES = $(PYTHON) -c 'import json, sys; f = json.load(open(sys.argv[1]))["figures"]; \
	print("-D base_placed_cells=%d -D base_cell_area_um2=%s" % (f["placed_cells"], f["cell_area_um2"]))' \
	$(ECO_BASE_SIGNOFF)/report.json

# Rules of the round at a place in ECO_ROUNDS
eco_rules_at = $(call eco_round_rules,$(word $(1),$(ECO_ROUNDS)),$(word $(1),0 $(ECO_ROUNDS)),$(wordlist 2,$(1),0 $(ECO_ROUNDS)))
$(foreach index,$(shell seq $(words $(ECO_ROUNDS))),$(eval $(call eco_rules_at,$(index))))

# The last round is the revision's database
$(ECO_BUILD)/final/final.gds: $(ECO_BUILD)/round$(ECO_LAST)/final.gds
	@mkdir -p $(@D)
	cp $(ECO_BUILD)/round$(ECO_LAST)/final.odb $(ECO_BUILD)/round$(ECO_LAST)/final.v $(@D)/
	cp $< $@

# Macros and power grid against the base
eco-check-frozen: $(ECO_BUILD)/final/final.gds flow/check_frozen.tcl
	ECO_START=$(ECO_BASE)/final/final.odb DESIGN_INPUT=$(ECO_BUILD)/final/final.odb $(FLOW_OPENROAD) flow/check_frozen.tcl

# Scan shift through the chains of the base, which the rounds keep
eco-scan-shift: $(ECO_BUILD)/final/final.gds
	$(PYTHON) flow/scan_shift.py $(ECO_BUILD)/final/final.v $(ECO_BASE)/place/scan_chains.txt

# Clock tree of the revision at its own constraints
eco-clock-report: $(ECO_BUILD)/final/final.gds
	@$(MAKE) --no-print-directory clock-report CLOCK_DB=$(ECO_BUILD)/final/final.odb \
		CLOCK_SDC=constraints/eco138/func.sdc CLOCK_REPORTS=$(ECO_BUILD)/reports

# The revision's sign-off run, and beside it the own checks on its database
ECO_OWN_CHECKS := eco-check-frozen eco-scan-shift eco-clock-report

eco-signoff: $(ECO_BUILD)/final/final.gds $(ECO_BASE_SIGNOFF)/parasitics/slow_1p08V_125C.spef
	@failed=0; \
	base=$$($(ECO_BASE_FIGURES)) || { echo "eco-signoff: no placement figures of the base in $(ECO_BASE_SIGNOFF)"; exit 1; }; \
	echo "eco-signoff: the base's figures: $$base"; \
	mkdir -p $(ECO_BUILD)/reports; \
	{ status=0; for check in $(ECO_OWN_CHECKS); do \
		echo "eco-signoff: $$check"; \
		$(MAKE) --no-print-directory $$check || { status=1; echo "eco-signoff: $$check failed"; }; \
	done; exit $$status; } > $(ECO_BUILD)/reports/own_checks.log 2>&1 & checks=$$!; \
	signoff run $(ECO_CONFIG) $(ECO_VARS) $$base --out $(ECO_SIGNOFF) $(ECO_SIGNOFF_FLAGS) $(SIGNOFF_FLAGS) || failed=1; \
	wait $$checks || failed=1; \
	cat $(ECO_BUILD)/reports/own_checks.log; \
	test $$failed -eq 0
