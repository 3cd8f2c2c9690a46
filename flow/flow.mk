# Flow rules for bragg_locator

FLOW_BUILD := build/bragg_locator
FLOW_TOP := bragg_locator
FLOW_OPENROAD := QT_QPA_PLATFORM=offscreen openroad -no_init -exit
FLOW_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_SESSION := flow/settings.tcl flow/open.tcl flow/lookup.tcl constraints/func.sdc \
	constraints/boundary.sdc /opt/signoff/sdc.tcl

.PHONY: repair extract synth floorplan pdn global_place place cts route final reports check-floorplan \
	clock-report check-topmetal2 early ci-flow flow-clean views views-base power-sources power-sources-current layout-picture FORCE

synth: $(FLOW_BUILD)/synth/synth.v
floorplan: $(FLOW_BUILD)/floorplan/floorplan.odb
pdn: $(FLOW_BUILD)/pdn/pdn.odb
global_place: $(FLOW_BUILD)/place/global.odb
place: $(FLOW_BUILD)/place/place.odb
cts: $(FLOW_BUILD)/cts/cts.odb
route: $(FLOW_BUILD)/route/route.odb
extract: $(FLOW_BUILD)/extract/slow_1p08V_125C.spef
repair: $(FLOW_BUILD)/repair/final.odb
final: $(FLOW_BUILD)/final/final.gds
reports: $(FLOW_BUILD)/reports/place.png

# Rewrite a stage's stamp only when the content of its inputs changes, so that a stage is
# redone on new content and never on a new date alone. A SPEF file is weighed without its *DATE
# line, which each extraction writes anew, so that the same parasitics extracted again redo nothing.
# Every other file's line is what sha256sum prints for it. The new stamp is written under a name of
# its own first, so that two makes can weigh one stamp at once.
define flow_stamp
	@mkdir -p $(@D)
	@(for f in $(filter-out FORCE,$^); do \
		case $$f in \
		*.spef) test -r $$f && printf '%s  %s\n' "$$(sed '/^\*DATE /d' $$f | sha256sum | cut -d' ' -f1)" "$$f" ;; \
		*) sha256sum $$f ;; \
		esac || exit 1; \
	done) > $@.new.$$$$ || { rm -f $@.new.$$$$; echo "Cannot weigh the inputs of $(@D)"; exit 1; }; \
	if cmp -s $@.new.$$$$ $@; then rm -f $@.new.$$$$; else mv $@.new.$$$$ $@; echo "Inputs of $(@D) changed"; fi
endef

# Run one OpenROAD script: script, input database, log name
define flow_openroad
	@echo "Running $(1) on $(2)"
	@start=$$(date +%s); \
	STAGE_DIR=$(@D) DESIGN_INPUT=$(2) $(FLOW_OPENROAD) $(1) > $(@D)/$(3).log 2>&1 \
		|| { tail -20 $(@D)/$(3).log; echo "$(1) failed, see $(@D)/$(3).log"; exit 1; }; \
	echo "$(1) took $$(( $$(date +%s) - start )) s" | tee -a $(@D)/$(3).log
endef

# Synthesis
$(FLOW_BUILD)/synth/inputs.sha256: design.json $(FLOW_RTL) flow/synth.tcl flow/abc_delay.script \
	flow/settings.tcl FORCE
	$(flow_stamp)

$(FLOW_BUILD)/synth/synth.v: $(FLOW_BUILD)/synth/inputs.sha256
	@echo "Running flow/synth.tcl"
	@start=$$(date +%s); \
	STAGE_DIR=$(@D) RTL_FILES="$(FLOW_RTL)" yosys -c flow/synth.tcl > $(@D)/synth.log 2>&1 \
		|| { tail -20 $(@D)/synth.log; echo "synthesis failed, see $(@D)/synth.log"; exit 1; }; \
	echo "flow/synth.tcl took $$(( $$(date +%s) - start )) s" | tee -a $(@D)/synth.log
	@grep -A2 "cells$$" $(@D)/stat.txt | head -3

# Floorplan, scan replacement and pins
$(FLOW_BUILD)/floorplan/inputs.sha256: $(FLOW_BUILD)/synth/synth.v flow/floorplan.tcl flow/pins.tcl \
	$(FLOW_SESSION) FORCE
	$(flow_stamp)

$(FLOW_BUILD)/floorplan/floorplan.odb: $(FLOW_BUILD)/floorplan/inputs.sha256
	$(call flow_openroad,flow/floorplan.tcl,$(FLOW_BUILD)/synth/synth.v,floorplan)

# Power grid
$(FLOW_BUILD)/pdn/inputs.sha256: $(FLOW_BUILD)/floorplan/floorplan.odb flow/pdn.tcl $(FLOW_SESSION) FORCE
	$(flow_stamp)

$(FLOW_BUILD)/pdn/pdn.odb: $(FLOW_BUILD)/pdn/inputs.sha256
	$(call flow_openroad,flow/pdn.tcl,$(FLOW_BUILD)/floorplan/floorplan.odb,pdn)

# Global placement and scan stitching
$(FLOW_BUILD)/place/global.sha256: $(FLOW_BUILD)/pdn/pdn.odb flow/global_place.tcl flow/scan_stitch.tcl \
	$(FLOW_SESSION) FORCE
	$(flow_stamp)

$(FLOW_BUILD)/place/global.odb: $(FLOW_BUILD)/place/global.sha256
	$(call flow_openroad,flow/global_place.tcl,$(FLOW_BUILD)/pdn/pdn.odb,global)

# Placement repair and legalization
$(FLOW_BUILD)/place/place.sha256: $(FLOW_BUILD)/place/global.odb flow/place.tcl $(FLOW_SESSION) FORCE
	$(flow_stamp)

$(FLOW_BUILD)/place/place.odb: $(FLOW_BUILD)/place/place.sha256
	$(call flow_openroad,flow/place.tcl,$(FLOW_BUILD)/place/global.odb,place)

# Clock tree and timing repair
$(FLOW_BUILD)/cts/inputs.sha256: $(FLOW_BUILD)/place/place.odb flow/cts.tcl flow/clock_arrival.tcl \
	$(FLOW_SESSION) FORCE
	$(flow_stamp)

$(FLOW_BUILD)/cts/cts.odb: $(FLOW_BUILD)/cts/inputs.sha256
	$(call flow_openroad,flow/cts.tcl,$(FLOW_BUILD)/place/place.odb,cts)

# Routing
$(FLOW_BUILD)/route/inputs.sha256: $(FLOW_BUILD)/cts/cts.odb flow/route.tcl flow/clock_arrival.tcl \
	$(FLOW_SESSION) FORCE
	$(flow_stamp)

$(FLOW_BUILD)/route/route.odb: $(FLOW_BUILD)/route/inputs.sha256
	$(call flow_openroad,flow/route.tcl,$(FLOW_BUILD)/cts/cts.odb,route)

# Repair on the extracted routing
# The routing is extracted as sign-off extracts it. flow/clock_balance.tcl first moves the clock branches
# that fail the clock report's macro and port register checks on those parasitics, then eco/round.tcl
# repairs slew, capacitance, setup
# with the 0.3 ns margin and hold at the base's constraints on those parasitics, routes the touched nets
# again and repeats antenna repair. The global route's parasitics miss the extraction on long detoured
# nets (run 08: 0.17 ns of setup, 7 slew and 7 capacitance pins).
REPAIR_SETUP_MARGIN := 0.3

$(FLOW_BUILD)/extract/inputs.sha256: $(FLOW_BUILD)/route/route.odb flow/extract_routed.tcl flow/extract.tcl \
	$(FLOW_SESSION) FORCE
	$(flow_stamp)

$(FLOW_BUILD)/extract/slow_1p08V_125C.spef $(FLOW_BUILD)/extract/fast_1p32V_m40C.spef &: \
	$(FLOW_BUILD)/extract/inputs.sha256
	$(call flow_openroad,flow/extract_routed.tcl,$(FLOW_BUILD)/route/route.odb,extract)

$(FLOW_BUILD)/repair/inputs.sha256: $(FLOW_BUILD)/route/route.odb $(FLOW_BUILD)/extract/slow_1p08V_125C.spef \
	$(FLOW_BUILD)/extract/fast_1p32V_m40C.spef eco/round.tcl flow/clock_balance.tcl $(FLOW_SESSION) FORCE
	$(flow_stamp)

$(FLOW_BUILD)/repair/final.odb: $(FLOW_BUILD)/repair/inputs.sha256
	@echo "Running eco/round.tcl on $(FLOW_BUILD)/route/route.odb at the base's constraints"
	@start=$$(date +%s); \
	STAGE_DIR=$(@D) DESIGN_INPUT=$(FLOW_BUILD)/route/route.odb ECO_PARASITICS=$(FLOW_BUILD)/extract \
		ECO_SDC=constraints/func.sdc ECO_SETUP_MARGIN=$(REPAIR_SETUP_MARGIN) ECO_CLOCK_BALANCE=1 \
		$(FLOW_OPENROAD) eco/round.tcl > $(@D)/repair.log 2>&1 \
		|| { tail -20 $(@D)/repair.log; echo "eco/round.tcl failed, see $(@D)/repair.log"; exit 1; }; \
	echo "eco/round.tcl took $$(( $$(date +%s) - start )) s" | tee -a $(@D)/repair.log
	@cat $(@D)/changes.rpt

# Fill and GDS
$(FLOW_BUILD)/final/inputs.sha256: $(FLOW_BUILD)/repair/final.odb flow/final.tcl flow/stream_gds.py \
	$(FLOW_SESSION) FORCE
	$(flow_stamp)

$(FLOW_BUILD)/final/final.odb: $(FLOW_BUILD)/final/inputs.sha256
	$(call flow_openroad,flow/final.tcl,$(FLOW_BUILD)/repair/final.odb,final)

$(FLOW_BUILD)/final/final.gds: $(FLOW_BUILD)/final/final.odb
	@echo "Streaming $@"
	@$(PYTHON_EXE) flow/stream_gds.py $(FLOW_BUILD)/final/final.def $@ > $(FLOW_BUILD)/final/gds.log 2>&1 \
		|| { tail -20 $(FLOW_BUILD)/final/gds.log; exit 1; }

# Clock tree at both corners, on the final database unless CLOCK_DB names another
# CLOCK_SDC and CLOCK_REPORTS select another revision's constraints and report folder.
CLOCK_DB ?= $(FLOW_BUILD)/final/final.odb
CLOCK_SDC ?=
CLOCK_REPORTS ?= $(FLOW_BUILD)/reports

clock-report: $(CLOCK_DB) flow/clock_report.tcl flow/extract.tcl
	@mkdir -p $(CLOCK_REPORTS)
	@failed=0; \
	for corner in slow fast; do \
		echo "Running flow/clock_report.tcl on $(CLOCK_DB) at the $$corner corner"; \
		CORNER=$$corner DESIGN_INPUT=$(CLOCK_DB) REPORT_FILE=$(CLOCK_REPORTS)/clock_$$corner.rpt CLOCK_SDC=$(CLOCK_SDC) \
			$(FLOW_OPENROAD) flow/clock_report.tcl > $(CLOCK_REPORTS)/clock_$$corner.log 2>&1 \
			|| { tail -3 $(CLOCK_REPORTS)/clock_$$corner.log; failed=1; }; \
		grep -v "^#" $(CLOCK_REPORTS)/clock_$$corner.rpt 2>/dev/null | grep -v -E "^(px|disk)_\*: .* arrives"; \
	done; \
	test $$failed -eq 0

# Nothing on TopMetal2 in the streamed layout
check-topmetal2: $(FLOW_BUILD)/final/final.gds flow/check_topmetal2.py
	$(PYTHON_EXE) flow/check_topmetal2.py $<

# Hand-off views: GDS, LEF, netlist, and Liberty, SPEF and the constraints of each mode at each corner
# The variables select a revision and its folders, so a trial can write elsewhere. The functional
# constraints come first, because their session writes the SPEF that the other modes read.
VIEW_DB ?= $(FLOW_BUILD)/final/final.odb
VIEW_GDS ?= $(patsubst %.odb,%.gds,$(VIEW_DB))
VIEW_SDC ?= constraints/func.sdc constraints/shift.sdc constraints/capture.sdc
VIEW_DIR ?= $(FLOW_BUILD)/views
VIEW_LIBRARY ?= $(FLOW_TOP)
VIEW_CORNERS ?= slow typ fast
VIEW_THREADS ?=
VIEW_SIGNOFF ?= build/signoff/full

.PHONY: views-base views-eco138 check-views check-views-eco138 check-views-fault

views: views-base views-eco138

views-base: $(VIEW_DIR)/$(FLOW_TOP).gds

$(VIEW_DIR)/$(FLOW_TOP).gds: $(VIEW_GDS) $(VIEW_DB) $(VIEW_SDC) constraints/boundary.sdc flow/views.tcl flow/extract.tcl \
	flow/settings.tcl
	@mkdir -p $(VIEW_DIR)
	@for corner in $(VIEW_CORNERS); do \
		for sdc in $(VIEW_SDC); do \
			mode=$$(basename $$sdc .sdc); \
			echo "Writing the $$mode views at the $$corner corner from $(VIEW_DB)"; \
			start=$$(date +%s); \
			CORNER=$$corner MODE=$$mode SDC_FILE=$$sdc VIEW_DIR=$(VIEW_DIR) VIEW_LIBRARY=$(VIEW_LIBRARY) \
				THREADS=$(VIEW_THREADS) DESIGN_INPUT=$(VIEW_DB) \
				$(FLOW_OPENROAD) flow/views.tcl > $(VIEW_DIR)/views_$${mode}_$$corner.log 2>&1 \
				|| { tail -5 $(VIEW_DIR)/views_$${mode}_$$corner.log; exit 1; }; \
			echo "$$mode at $$corner took $$(( $$(date +%s) - start )) s"; \
		done; \
	done
	cp $(VIEW_GDS) $@
	@ls $(VIEW_DIR)

# Liberty views against sign-off's timing of the same database, once sign-off has run on it
check-views:
	$(PYTHON) flow/check_views.py --views $(VIEW_DIR) --database $(VIEW_DB) --signoff $(VIEW_SIGNOFF) \
		--corners "$(VIEW_CORNERS)" --out $(VIEW_DIR)/check $(if $(VIEW_THREADS),--threads $(VIEW_THREADS))

# Show the check failing on a copy of the slow view with one setup arc moved
check-views-fault:
	@mkdir -p $(VIEW_DIR)/fault
	$(PYTHON) tests/faults/views_arc.py $(VIEW_DIR)/$(FLOW_TOP)_slow.lib $(VIEW_DIR)/fault/$(FLOW_TOP)_slow.lib
	@$(PYTHON) flow/check_views.py --views $(VIEW_DIR)/fault --database $(VIEW_DB) --signoff $(VIEW_SIGNOFF) \
		--corners slow --out $(VIEW_DIR)/fault/check $(if $(VIEW_THREADS),--threads $(VIEW_THREADS)) \
		> $(VIEW_DIR)/fault/check.log 2>&1; status=$$?; \
	cat $(VIEW_DIR)/fault/check.log; \
	if [ $$status -eq 1 ] && grep -q "^FAIL px_valid setup rise" $(VIEW_DIR)/fault/check.log; then \
		echo "check-views-fault: the check failed on the moved arc, as it must"; \
	else \
		echo "check-views-fault: the check did not fail on the moved arc (status $$status)"; exit 1; \
	fi

# The ECO revision, from the database and sign-off run that flow/eco.mk writes
# Its functional constraints are its own, and the scan modes keep the base's 25 MHz constraints, as its
# sign-off configuration does.
VIEW_ECO_DB ?= build/bragg_locator-eco138/final/final.odb
VIEW_ECO_SIGNOFF ?= build/signoff/eco138
VIEW_ECO_DIR ?= build/bragg_locator-eco138/views
VIEW_ECO_SDC := constraints/eco138/func.sdc constraints/shift.sdc constraints/capture.sdc
VIEW_ECO = VIEW_DB=$(VIEW_ECO_DB) VIEW_DIR=$(VIEW_ECO_DIR) VIEW_LIBRARY=$(FLOW_TOP)_eco138 \
	VIEW_SDC="$(VIEW_ECO_SDC)" VIEW_SIGNOFF=$(VIEW_ECO_SIGNOFF)

views-eco138:
	@$(MAKE) --no-print-directory views-base $(VIEW_ECO)

check-views-eco138:
	@$(MAKE) --no-print-directory check-views $(VIEW_ECO)

# Supply feed points for the drop analysis, regenerated from the power grid
power-sources: $(FLOW_BUILD)/pdn/pdn.odb flow/power_sources.tcl
	DESIGN_INPUT=$< OUTPUT_FILE=signoff/bragg_locator.sources.toml $(FLOW_OPENROAD) flow/power_sources.tcl

power-sources-current: power-sources
	@git diff --quiet --exit-code -- signoff/bragg_locator.sources.toml \
		|| { echo "signoff/bragg_locator.sources.toml differs from the power grid"; exit 1; }
	@echo "The feed points match the power grid"

# Layout picture for the README
layout-picture: $(FLOW_BUILD)/final/final.gds flow/layout_picture.py
	$(PYTHON_EXE) flow/layout_picture.py $< doc/images/layout.png 1000

# Placement picture and congestion
$(FLOW_BUILD)/reports/place_boxes.txt: $(FLOW_BUILD)/place/place.odb flow/place_report.tcl
	@mkdir -p $(@D)
	$(call flow_openroad,flow/place_report.tcl,$(FLOW_BUILD)/place/place.odb,place_report)

$(FLOW_BUILD)/reports/place.png: $(FLOW_BUILD)/reports/place_boxes.txt flow/place_picture.py
	$(PYTHON_EXE) flow/place_picture.py $< $@

# Floorplan and scan targets on the latest placed database
check-floorplan: $(FLOW_BUILD)/place/global.odb
	FLOORPLAN_DB=$(FLOW_BUILD)/floorplan/floorplan.odb DESIGN_INPUT=$(FLOW_BUILD)/place/global.odb \
		$(FLOW_OPENROAD) flow/check_floorplan.tcl

# Constraints and taps before routing
early: $(FLOW_BUILD)/place/global.odb
	signoff run signoff/bragg_locator.toml --early $(FLOW_BUILD)/place/global.odb --out $(FLOW_BUILD)/early

# Continuous integration: the flow through global placement and its checks
ci-flow: global_place check-floorplan early

flow-clean:
	rm -rf $(FLOW_BUILD)/synth $(FLOW_BUILD)/floorplan $(FLOW_BUILD)/pdn $(FLOW_BUILD)/place \
		$(FLOW_BUILD)/cts $(FLOW_BUILD)/route $(FLOW_BUILD)/extract $(FLOW_BUILD)/repair $(FLOW_BUILD)/final \
		$(FLOW_BUILD)/reports



# Flops behind clock gates and free-running flops, by unit and clock
# GATED_NETLIST selects another netlist, such as a signed-off release's.
GATED_NETLIST ?= $(FLOW_BUILD)/synth/synth.v
GATED_TABLE ?= flow/free_running.tsv

.PHONY: gated-flops gated-flops-fault

gated-flops: $(GATED_NETLIST) $(GATED_TABLE) flow/gated_flops.py flow/register_count.py flow/rtl_registers.tcl
	$(PYTHON) flow/gated_flops.py --netlist $(GATED_NETLIST) --table $(GATED_TABLE) \
		--report $(FLOW_BUILD)/reports/gated_flops.txt

# Show the count failing on a netlist copy with one gated flop moved onto core_clk
GATED_FAULT_DIR := $(FLOW_BUILD)/reports/gated_flops_fault
GATED_FAULT_EXPECTED := FAIL free-running u_sobel.sum_window[0] (u_sobel, 1 flop on core_clk) matches no row

gated-flops-fault: $(GATED_NETLIST) $(GATED_TABLE) flow/gated_flops.py tests/faults/gated_flops_bad.py
	@mkdir -p $(GATED_FAULT_DIR)
	$(PYTHON) tests/faults/gated_flops_bad.py $(GATED_NETLIST) $(GATED_FAULT_DIR)/synth.v 'u_sobel.sum_window[0][0]'
	@$(PYTHON) flow/gated_flops.py --netlist $(GATED_FAULT_DIR)/synth.v --table $(GATED_TABLE) \
		--report $(GATED_FAULT_DIR)/gated_flops.txt > $(GATED_FAULT_DIR)/run.log 2>&1; status=$$?; \
	cat $(GATED_FAULT_DIR)/run.log; \
	failures=$$(grep -c "^FAIL " $(GATED_FAULT_DIR)/run.log); \
	if [ $$status -eq 1 ] && [ $$failures -eq 1 ] && grep -qF "$(GATED_FAULT_EXPECTED)" $(GATED_FAULT_DIR)/run.log; then \
		echo "gated-flops-fault: the count failed on the moved flop alone, as it must"; \
	else \
		echo "gated-flops-fault: expected exit 1 and the one line '$(GATED_FAULT_EXPECTED)'," \
			"got exit $$status and $$failures FAIL lines"; exit 1; \
	fi
