# Sampler-feedback counter build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.ONESHELL:
.DEFAULT_GOAL := place

BUILD_DIR ?= build
BUILD := $(abspath $(BUILD_DIR))
PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
OPENROAD ?= openroad
SIGNOFF ?= signoff
NUM_CORES ?= 8

# RTL in the order of design.json
RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

RESULTS := $(BUILD)/flow/results/asap7/sfb_counter/base
REPORTS := $(BUILD)/flow/reports/asap7/sfb_counter/base
LOGS := $(BUILD)/flow/logs/asap7/sfb_counter/base
STAMPS := $(BUILD)/stamps
RULES := $(BUILD)/rules

# The platform resets DONT_USE_CELLS, so only the command line can add to it. DFFHQx4 has no scan twin. Scan flops and
# SLVT cells are kept from synthesis only, so that repair can size the swapped-in scan flops and spend the SLVT share
# where the slack needs it. ABC alone put 24% of the cells in SLVT.
DONT_USE_SYNTH := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory --file=$(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(BUILD)/flow \
	PROJECT_DIR=$(CURDIR) BUILD_DIR=$(BUILD) RTL_FILES="$(RTL_FILES)" NUM_CORES=$(NUM_CORES)

SYNTH_INPUTS := $(RTL_FILES)
FLOORPLAN_INPUTS := $(filter-out constraints/sfb_counter_views.sdc,$(wildcard constraints/*.sdc)) flow/scan_swap.tcl flow/floorplan_size.tcl flow/pins.tcl \
	flow/floorplan.tcl flow/reserved_tracks.tcl flow/padding.tcl flow/macros.tcl flow/pdn.tcl flow/pdn_check.tcl \
	scripts/manufacturing_rules.py
PLACE_INPUTS := flow/padding.tcl flow/resize_setup.tcl flow/fanout.tcl flow/scan_stitch.tcl scripts/scan_stitch.tcl scripts/clock_trace.tcl \
	flow/place_connect.tcl flow/place_report.tcl
CTS_INPUTS := flow/padding.tcl flow/fanout.tcl flow/cts_setup.tcl flow/cts_repair.tcl flow/clock_balance.tcl flow/stage_report.tcl \
	scripts/clock_report.tcl
GRT_INPUTS := flow/padding.tcl flow/fanout.tcl flow/clock_classes.tcl flow/clock_guides.tcl flow/route_setup.tcl flow/route_report.tcl flow/stage_report.tcl scripts/clock_report.tcl
ROUTE_INPUTS := $(GRT_INPUTS) flow/trunk_route.tcl flow/trunk_fix.py
# Clock trunk nets are routed alone before the rest (flow/trunk_route.tcl, and flow/trunk_fix.py between rounds): the
# largest window round each of their pins in which they may use M2 to M5, in um, and the last iteration of each round
# (runs conformance-4 and conformance-6)
TRUNK_WINDOW ?= 0.3
TRUNK_ITERS ?= 3
# The rounds of the trunk step: "all" routes every trunk net in one round and fixes nothing (release 1.1); "0 1" routes
# even, then odd tree levels and fixes each round's clean wires, which held them through the full route but left the
# nets with violations in their round to it (run conformance-6: 266.9 um below M6 against 212.7 with "all")
TRUNK_ROUNDS ?= all
ECO_INPUTS := flow/eco.tcl flow/eco_route.tcl flow/fanout.tcl flow/padding.tcl flow/route_setup.tcl flow/final_setup.tcl flow/stage_report.tcl
FINAL_INPUTS := flow/final_setup.tcl flow/final_report.tcl flow/stage_report.tcl scripts/clock_report.tcl

# Rewrite a stage's input hash only when its files, its sections of the flow settings or its options change
define input_hash
	@mkdir -p $(STAMPS)
	{ sha256sum $(1) | sed 's| $(BUILD)/| build/|'; awk '/^# [a-z-]+$$/{keep = index(" $(2) ", " " $$2 " ")} keep' flow/config.mk; echo '$(3)'; } \
		| sha256sum > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(basename $(notdir $@)): inputs changed"; fi
endef

# Skip a stage whose inputs equal those it was last built from, whatever their dates
define skip_if_built
	if cmp -s $< $@; then touch $@; echo "$(basename $(notdir $@)): up to date"; exit 0; fi
endef

# Forget a stage whose result is gone
$(if $(wildcard $(RESULTS)/1_2_yosys.v),,$(shell rm -f $(STAMPS)/synth.done))
$(if $(wildcard $(RESULTS)/2_floorplan.odb),,$(shell rm -f $(STAMPS)/floorplan.done))
$(if $(wildcard $(RESULTS)/3_place.odb),,$(shell rm -f $(STAMPS)/place.done))
$(if $(wildcard $(RESULTS)/4_cts.odb),,$(shell rm -f $(STAMPS)/cts.done))
$(if $(wildcard $(RESULTS)/5_1_grt_pre_trunk.odb),,$(shell rm -f $(STAMPS)/grt.done))
$(if $(wildcard $(RESULTS)/5_route.odb),,$(shell rm -f $(STAMPS)/route.done))
$(if $(and $(wildcard $(RESULTS)/5_route.odb),$(wildcard $(RESULTS)/5_route_pre_eco.odb)),,$(shell rm -f $(STAMPS)/eco.done))
$(if $(wildcard $(RESULTS)/6_final.gds),,$(shell rm -f $(STAMPS)/final.done))

.PHONY: window16 clock-check clock-selftest check-place-selftest picture-routed test placed-checks function bench-selftest size-count xcheck scan-check scan-selftest picture synth floorplan place grt check-place early conformance conformance-selftest handoff signoff clean FORCE
FORCE:

synth: $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
place: $(STAMPS)/place.done
cts: $(STAMPS)/cts.done
grt: $(STAMPS)/grt.done
route: $(STAMPS)/route.done
eco: $(STAMPS)/eco.done
final: $(STAMPS)/final.done

# Synthesis
$(STAMPS)/synth.inputs: FORCE
	$(call input_hash,$(SYNTH_INPUTS),design libraries synthesis,$(RTL_FILES) $(DONT_USE_SYNTH))

$(STAMPS)/synth.done: $(STAMPS)/synth.inputs
	@$(skip_if_built)
	echo "synth: $(words $(RTL_FILES)) RTL files"
	$(ORFS) DONT_USE_CELLS="$(DONT_USE_SYNTH)" do-yosys-canonicalize do-yosys
	grep -m1 -A5 "design hierarchy" $(REPORTS)/synth_stat.txt | tail -1
	cp $< $@

# Constraints and scan flops, then floorplan, pins, macros, taps and power grid. The netlist is read here and not in
# synthesis, so that a change of constraints redoes nothing before it.
$(STAMPS)/floorplan.inputs: $(STAMPS)/synth.done FORCE
	$(call input_hash,$(STAMPS)/synth.done $(FLOORPLAN_INPUTS),design libraries floorplan routing,$(DONT_USE))

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.inputs
	@$(skip_if_built)
	echo "floorplan: reading the netlist with the flow constraints"
	cp constraints/sfb_counter_flow.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-1_synth
	echo "floorplan: swapping in scan flops"
	RESULTS=$(RESULTS) $(OPENROAD) -exit -no_splash flow/scan_swap.tcl | tee $(LOGS)/1_4_scan_swap.log
	echo "floorplan: sizing the die and deriving the manufacturability rules"
	mkdir -p $(RULES)
	RESULTS=$(RESULTS) OUT=$(RULES)/floorplan.txt $(OPENROAD) -exit -no_splash flow/floorplan_size.tcl \
		| tee $(LOGS)/2_0_floorplan_size.log
	$(PYTHON) scripts/manufacturing_rules.py --platform $(FLOW_HOME)/platforms/asap7 --vt LVT SLVT \
		--die $$(awk '$$1 == "die" {print $$4, $$5}' $(RULES)/floorplan.txt) --out $(RULES)
	echo "floorplan: running the floorplan stages"
	$(ORFS) SFB_DIE_AREA="$$(awk '$$1 == "die" {print $$2, $$3, $$4, $$5}' $(RULES)/floorplan.txt)" \
		SFB_CORE_AREA="$$(awk '$$1 == "core" {print $$2, $$3, $$4, $$5}' $(RULES)/floorplan.txt)" \
		DONT_USE_CELLS="$(DONT_USE)" do-floorplan
	cp $< $@

# Global placement, repair and detailed placement
$(STAMPS)/place.inputs: $(STAMPS)/floorplan.done FORCE
	$(call input_hash,$(STAMPS)/floorplan.done $(PLACE_INPUTS),design libraries placement routing,$(DONT_USE))

$(STAMPS)/place.done: $(STAMPS)/place.inputs
	@$(skip_if_built)
	echo "place: global placement, repair and detailed placement"
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-place
	cp $< $@

# Clock tree, timing repair on the propagated clocks and detailed placement
$(STAMPS)/cts.inputs: $(STAMPS)/place.done FORCE
	$(call input_hash,$(STAMPS)/place.done $(CTS_INPUTS),design libraries clock-tree routing,$(DONT_USE))

$(STAMPS)/cts.done: $(STAMPS)/cts.inputs
	@$(skip_if_built)
	echo "cts: clock tree, repair and detailed placement"
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-cts
	cp $< $@

# Global routing with its repair, kept as 5_1_grt_pre_trunk.odb for the route stage
$(STAMPS)/grt.inputs: $(STAMPS)/cts.done FORCE
	$(call input_hash,$(STAMPS)/cts.done $(GRT_INPUTS),design libraries global-routing routing,$(DONT_USE))

$(STAMPS)/grt.done: $(STAMPS)/grt.inputs
	@$(skip_if_built)
	echo "grt: global routing and repair"
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-5_1_grt
	cp $(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_grt_pre_trunk.odb
	cp $< $@

# Clock trunk nets alone, in the rounds of TRUNK_ROUNDS (each round of two fixed), then detailed routing of the rest
# and fill cells
$(STAMPS)/route.inputs: $(STAMPS)/grt.done FORCE
	$(call input_hash,$(STAMPS)/grt.done $(ROUTE_INPUTS),design libraries global-routing routing,$(DONT_USE) $(TRUNK_WINDOW) $(TRUNK_ITERS) $(TRUNK_ROUNDS))

$(STAMPS)/route.done: $(STAMPS)/route.inputs
	@$(skip_if_built)
	test -s $(RESULTS)/5_1_grt_pre_trunk.odb || { echo "route: 5_1_grt_pre_trunk.odb is gone, run make grt"; exit 1; }
	in=$(RESULTS)/5_1_grt_pre_trunk.odb
	for round in $(TRUNK_ROUNDS); do
		echo "route: clock trunk nets of round $$round alone, on M6 and M7 above their pins"
		IN=$$in OUT=$(RESULTS)/5_1_trunk_$$round.odb WINDOW=$(TRUNK_WINDOW) ITERS=$(TRUNK_ITERS) ROUND=$$round \
			THREADS=$(NUM_CORES) SFB_FLOW=flow $(OPENROAD) -exit -no_splash flow/trunk_route.tcl | tee $(LOGS)/5_1_trunk_route_$$round.log
		in=$(RESULTS)/5_1_trunk_$$round.odb
		if [ "$$round" != all ]; then
			echo "route: wires of round $$round fixed"
			IN=$$in OUT=$(RESULTS)/5_1_trunk_$${round}_fixed.odb NETS=$$in.nets DRC=$$in.drc.rpt \
				$(OPENROAD) -python -exit flow/trunk_fix.py | tee $(LOGS)/5_1_trunk_fix_$$round.log
			in=$(RESULTS)/5_1_trunk_$${round}_fixed.odb
		fi
	done
	cp $$in $(RESULTS)/5_1_grt.odb
	echo "route: detailed routing and fill cells"
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $< $@

# Timing repair on the extracted routed database, incremental routing and extraction again
$(STAMPS)/eco.inputs: $(STAMPS)/route.done FORCE
	$(call input_hash,$(STAMPS)/route.done $(ECO_INPUTS),design libraries eco routing,$(DONT_USE))

# Every round starts from the database that routing wrote, kept as 5_route_pre_eco.odb. The checksum of the last
# ECO result tells a rerouted 5_route.odb from one that an earlier round wrote; it holds the content only, since a
# checksum file with the path would find an older build through a link to the same folder (run conformance-6).
$(STAMPS)/eco.done: $(STAMPS)/eco.inputs
	@$(skip_if_built)
	if [ -s $(RESULTS)/5_route_eco.sha256 ] && cmp -s <(sha256sum < $(RESULTS)/5_route.odb) $(RESULTS)/5_route_eco.sha256; then
		test -s $(RESULTS)/5_route_pre_eco.odb || { echo "eco: 5_route_pre_eco.odb is gone, route again"; exit 1; }
	else
		echo "eco: keeping the routed database as 5_route_pre_eco.odb"
		cp $(RESULTS)/5_route.odb $(RESULTS)/5_route_pre_eco.odb
	fi
	rm -f $(RESULTS)/5_route_eco.odb $(RESULTS)/5_4_eco_repaired.odb
	echo "eco: extraction and repair"
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run
	if [ -s $(RESULTS)/5_4_eco_repaired.odb ]; then
		echo "eco: detailed routing, fill and extraction"
		$(ORFS) DONT_USE_CELLS="$(DONT_USE)" RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco_route run
	fi
	if [ -s $(RESULTS)/5_route_eco.odb ]; then
		mv $(RESULTS)/5_route_eco.odb $(RESULTS)/5_route.odb
	else
		cp $(RESULTS)/5_route_pre_eco.odb $(RESULTS)/5_route.odb
	fi
	sha256sum < $(RESULTS)/5_route.odb > $(RESULTS)/5_route_eco.sha256
	cat $(REPORTS)/5_4_eco_summary.rpt
	cp $< $@

# Extraction, final report, netlist and GDS
$(STAMPS)/final.inputs: $(STAMPS)/eco.done FORCE
	$(call input_hash,$(STAMPS)/eco.done $(FINAL_INPUTS),design libraries finishing routing,$(DONT_USE))

$(STAMPS)/final.done: $(STAMPS)/final.inputs
	@$(skip_if_built)
	echo "final: extraction, reports and netlist"
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-final
	echo "final: GDS"
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-gds
	cp $< $@

# CI: the function checks, the flow through placement, the floorplan check and the early sign-off
# Run the function checks and the four-state check beside the flow, which leaves cores idle in most of its steps.
FUNCTION_JOBS ?= 4

test:
	$(MAKE) -j 4 function xcheck window16 placed-checks

placed-checks: check-place check-place-selftest scan-check early

function:
	$(SIGNOFF) run signoff/sfb_counter.toml --only lock,design,bench,coverage,mutants -j $(FUNCTION_JOBS) \
		--out $(BUILD)/signoff-function

# Show that the no-stall watch fails at a window of 4 and on a plan outside the condition
bench-selftest:
	bash tests/cases/no_stall/no_stall_selftest.sh

# Window-16 stream after two evictions, and a copy with the window flag set by every step, which must fail
window16:
	BUILD_DIR=$(BUILD) NUM_CORES=4 bash tests/cases/window16/window16.sh

# Area-mapped cell count of the RTL, for comparison with the flow's synthesis
size-count:
	mkdir -p $(BUILD)/size
	for group in AO INVBUF OA SIMPLE SEQ; do
		lib=$$(ls $(LIB_NLDM)/asap7sc7p5t_$${group}_LVT_SS_nldm_2* | head -1)
		if [[ $$lib == *.gz ]]; then zcat $$lib > $(BUILD)/size/$$group.lib; else cp $$lib $(BUILD)/size/$$group.lib; fi
	done
	cd $(BUILD)/size && yosys -q -p "read_verilog -lib $(addprefix $(CURDIR)/,$(wildcard macros/*.v)); \
		read_slang --no-implicit-memories --blackboxed-module ICGx2_ASAP7_75t_L --blackboxed-module fakeram_256x64 \
		--blackboxed-module fakeregfile_64x64 $(addprefix $(CURDIR)/,$(RTL_FILES)) --top sfb_counter; \
		synth -top sfb_counter -flatten; dfflibmap -liberty SEQ.lib; \
		abc -liberty AO.lib -liberty INVBUF.lib -liberty OA.lib -liberty SIMPLE.lib -liberty SEQ.lib; opt_clean -purge; \
		tee -q -o stat.txt stat"
	grep -E '^ +[0-9]+ +cells$$' $(BUILD)/size/stat.txt

# Four-state simulation: no control output unknown after reset
xcheck:
	BUILD_DIR=$(BUILD) bash scripts/xcheck.sh

# Trace the chains that placement stitched into a chain definition, and shift through them in Icarus
SCAN_NETLIST = printf '%s\n' 'read_db $$::env(ODB)' 'write_verilog $(BUILD)/scan/stitched.v' \
	'source scripts/scan_chains.tcl' > $(BUILD)/scan/netlist.tcl \
	&& ODB=$(RESULTS)/3_place.odb SCAN_DEF=$(BUILD)/scan/scan_chains.txt $(OPENROAD) -exit -no_splash $(BUILD)/scan/netlist.tcl

scan-check: $(STAMPS)/place.done
	mkdir -p $(BUILD)/scan
	$(SCAN_NETLIST)
	$(PYTHON) scripts/scan_shift.py --netlist $(BUILD)/scan/stitched.v --chains $(BUILD)/scan/scan_chains.txt \
		--work $(BUILD)/scan/shift | tee $(BUILD)/scan/shift.log

# Show that a chain cut at its twelfth flop, and a definition with two flops swapped, fail the shift
scan-selftest: $(STAMPS)/place.done
	mkdir -p $(BUILD)/scan
	$(SCAN_NETLIST)
	$(PYTHON) tests/cases/scan_shift/break_chain.py $(BUILD)/scan/scan_chains.txt $(BUILD)/scan/stitched.v \
		$(BUILD)/scan/broken.v
	$(PYTHON) tests/cases/scan_shift/swap_flops.py $(BUILD)/scan/scan_chains.txt $(BUILD)/scan/swapped.txt
	if $(PYTHON) scripts/scan_shift.py --netlist $(BUILD)/scan/broken.v --chains $(BUILD)/scan/swapped.txt \
		--work $(BUILD)/scan/broken > $(BUILD)/scan/broken.log 2>&1; then
		echo "scan-selftest: FAIL, the cut chain and the swapped definition passed"; exit 1
	fi
	grep -E 'chain +3 .*FAIL' $(BUILD)/scan/broken.log
	grep -E 'chain +5 .*FAIL, shifts clean but the flops are not in their listed order' $(BUILD)/scan/broken.log
	echo "scan-selftest: PASS, the cut in chain 3 and the swap in chain 5 were caught"

# Layout picture of the placed design for the README
picture: $(STAMPS)/place.done
	ODB=$(RESULTS)/3_place.odb BOXES=$(BUILD)/placed_boxes.txt $(OPENROAD) -exit -no_splash scripts/layout_boxes.tcl
	$(PYTHON) scripts/layout_picture.py $(BUILD)/placed_boxes.txt doc/images/placed.png

# Layout picture of the routed design, coloured by unit
picture-routed: $(STAMPS)/final.done
	ODB=$(RESULTS)/6_final.odb BOXES=$(BUILD)/routed_boxes.txt $(OPENROAD) -exit -no_splash scripts/layout_boxes.tcl
	$(PYTHON) scripts/layout_picture.py $(BUILD)/routed_boxes.txt doc/images/routed.png

# Checks on the placed design
check-place: $(STAMPS)/place.done
	@ODB=$(RESULTS)/3_place.odb RULES=$(RULES) $(OPENROAD) -exit -no_splash -threads $(NUM_CORES) \
		scripts/check_floorplan.tcl | tee $(BUILD)/check_floorplan.log

# Show that the SLVT limit fails on a copy of the placed database with 30% SLVT cells
check-place-selftest: $(STAMPS)/place.done
	mkdir -p $(BUILD)/check_place_selftest
	ODB=$(RESULTS)/3_place.odb OUT_ODB=$(BUILD)/check_place_selftest/slvt_swap.odb SCRIPTS=$(CURDIR)/scripts \
		$(OPENROAD) -exit -no_splash tests/cases/limits/slvt_swap.tcl | grep "^slvt_swap:"
	if ODB=$(BUILD)/check_place_selftest/slvt_swap.odb RULES=$(RULES) $(OPENROAD) -exit -no_splash -threads $(NUM_CORES) \
		scripts/check_floorplan.tcl > $(BUILD)/check_place_selftest/slvt_swap.log 2>&1; then
		echo "check-place-selftest: FAIL, 30% SLVT cells passed"; exit 1
	fi
	grep "^check_floorplan: FAIL  SLVT" $(BUILD)/check_place_selftest/slvt_swap.log
	rm $(BUILD)/check_place_selftest/slvt_swap.odb
	echo "check-place-selftest: PASS, the SLVT share was caught"

early: $(STAMPS)/place.done
	$(SIGNOFF) run signoff/sfb_counter.toml -j $(NUM_CORES) --early $(RESULTS)/3_place.odb --out $(BUILD)/signoff-early

# Clock skew and insertion delay of clk_core at SS, and the SLVT share, of the routed design against their limits
CLOCK_CHECK = $(ORFS) DONT_USE_CELLS="$(DONT_USE)" RUN_SCRIPT=$(CURDIR)/scripts/clock_check.tcl RUN_LOG_NAME_STEM=6_clock_check

clock-check: $(STAMPS)/final.done
	$(CLOCK_CHECK) run

# Plant a late leaf buffer, a slow root and 30% SLVT cells in copies of the routed database, each in a flow variant of
# its own with the routed SDC and SPEF. Each copy must fail its limit.
CLOCK_CASES := late_leaf:skew slow_root:insertion slvt_swap:SLVT

clock-selftest: $(STAMPS)/final.done
	for entry in $(CLOCK_CASES); do
		name=$${entry%%:*}
		limit=$${entry#*:}
		dir=$(dir $(RESULTS))clock_$$name
		echo "clock-selftest: case $$name"
		mkdir -p $$dir
		ODB=$(RESULTS)/6_final.odb OUT_ODB=$$dir/6_final.odb SCRIPTS=$(CURDIR)/scripts \
			$(OPENROAD) -exit -no_splash tests/cases/limits/$$name.tcl | grep "^$$name:"
		cp $(RESULTS)/6_final.sdc $$dir/
		ln -sfn $(RESULTS)/6_final.spef $$dir/6_final.spef
		if $(CLOCK_CHECK) FLOW_VARIANT=clock_$$name run > $$dir/clock_check.log 2>&1; then
			echo "clock-selftest: FAIL, $$name passed the clock check"; exit 1
		fi
		grep -E "^clock_(report|check): FAIL $$limit " $$dir/clock_check.log
		rm $$dir/6_final.odb
	done
	echo "clock-selftest: PASS, the late leaf, the slow root and the SLVT share were caught"

# Conformance report on the routed database
conformance: $(STAMPS)/final.done
	mkdir -p $(BUILD)/conformance
	ODB=$(RESULTS)/6_final.odb RULES=$(RULES) OUT=$(BUILD)/conformance/report.txt SUMMARY=runs/conformance.txt \
		$(OPENROAD) -exit -no_splash -threads 1 scripts/conformance.tcl | tee $(BUILD)/conformance/log.txt

# Plant one fault per rule in a copy of the database. Each copy must fail its rule with a higher figure than the
# unchanged database, which may fail that rule already.
CONFORMANCE_CASES := reserved_strap:reserved-tracks reserved_patch:reserved-tracks trunk_below_m6:clock-trunk padding_taken:padding
CONFORMANCE_CASE_ODB ?= $(RESULTS)/6_final.odb
CONFORMANCE_WORK := $(BUILD)/conformance/cases
conformance_report = ODB=$(1) RULES=$(RULES) OUT=$(CONFORMANCE_WORK)/$(2)_report.txt SUMMARY=$(CONFORMANCE_WORK)/$(2)_summary.txt \
	$(OPENROAD) -exit -no_splash -threads 1 scripts/conformance.tcl > $(CONFORMANCE_WORK)/$(2)_log.txt 2>&1

conformance-selftest: $(STAMPS)/final.done
	mkdir -p $(CONFORMANCE_WORK)
	echo "conformance-selftest: report on the unchanged database"
	$(call conformance_report,$(CONFORMANCE_CASE_ODB),unchanged) || true
	for entry in $(CONFORMANCE_CASES); do
		name=$${entry%%:*}
		rule=$${entry#*:}
		echo "conformance-selftest: case $$name"
		ODB=$(CONFORMANCE_CASE_ODB) RULES=$(RULES) OUT_ODB=$(CONFORMANCE_WORK)/$$name.odb \
			$(OPENROAD) -exit -no_splash tests/cases/conformance/$$name.tcl | grep "^$$name:"
		if $(call conformance_report,$(CONFORMANCE_WORK)/$$name.odb,$${name}); then
			echo "conformance-selftest: FAIL, $$name passed the report"; exit 1
		fi
		before=$$(awk -v rule=$$rule '$$1 == rule {print $$3}' $(CONFORMANCE_WORK)/unchanged_summary.txt)
		after=$$(awk -v rule=$$rule '$$1 == rule && $$2 == "FAIL" {print $$3}' $(CONFORMANCE_WORK)/$${name}_summary.txt)
		if [ -z "$$before" ] || [ -z "$$after" ] || ! awk "BEGIN {exit !($$after > $$before)}"; then
			echo "conformance-selftest: FAIL, $$rule went from '$$before' to '$$after' with $$name"; exit 1
		fi
		echo "conformance-selftest: $$name fails $$rule, $$before before and $$after after"
		rm $(CONFORMANCE_WORK)/$$name.odb
	done
	echo "conformance-selftest: PASS, every planted fault failed its rule"

# Hand-off views
HANDOFF := $(BUILD)/handoff
HANDOFF_ODB ?= $(RESULTS)/6_final.odb
HANDOFF_SPEF ?= $(RESULTS)/6_final.spef
HANDOFF_CORNERS ?= SS TT FF
LIB_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
MACRO_LIBS := $(LIB_NLDM)/fakeram_256x64.lib $(LIB_NLDM)/fakeregfile_64x64.lib
HANDOFF_VIEW = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 ODB=$(HANDOFF_ODB) $(OPENROAD) -exit -no_splash \
	-threads $(NUM_CORES) scripts/handoff_views.tcl

# Time each corner in a session of its own, with that corner's libraries alone, because with several corners loaded
# the fast model gets the slow clock-to-output. The SPEF is the same at every corner, since the kit's extraction rules
# hold one RC model.
handoff:
	mkdir -p $(HANDOFF)
	test -s $(HANDOFF_ODB)
	for corner in $(HANDOFF_CORNERS); do
		corner_libs="$$(ls $(LIB_NLDM)/asap7sc7p5t_*_LVT_$${corner}_nldm_2* \
			$(LIB_NLDM)/asap7sc7p5t_*_SLVT_$${corner}_nldm_2*) $(MACRO_LIBS)"
		spef=$(HANDOFF)/sfb_counter_$${corner,,}.spef
		rm -f $$spef
		if [ -s $(HANDOFF_SPEF) ]; then cp $(HANDOFF_SPEF) $$spef; fi
		VIEW=lib CORNER=$${corner,,} LIB_FILES="$$corner_libs" SPEF=$$spef SDC=constraints/sfb_counter_views.sdc \
			OUT=$(HANDOFF)/sfb_counter_$${corner,,}.lib $(HANDOFF_VIEW) | tee $(HANDOFF)/lib_$${corner,,}.log
	done
	VIEW=sdc CORNER=ss LIB_FILES="$$(ls $(LIB_NLDM)/asap7sc7p5t_*_LVT_SS_nldm_2* $(LIB_NLDM)/asap7sc7p5t_*_SLVT_SS_nldm_2*) \
		$(MACRO_LIBS)" SPEF=$(HANDOFF)/sfb_counter_ss.spef SDC=constraints/sfb_counter_func.sdc \
		OUT=$(HANDOFF)/sfb_counter.sdc $(HANDOFF_VIEW) | tee $(HANDOFF)/sdc.log
	VIEW=lef OUT=$(HANDOFF)/sfb_counter.lef $(HANDOFF_VIEW) | tee $(HANDOFF)/lef.log
	VIEW=scan OUT=$(HANDOFF)/sfb_counter_scan_chains.txt $(HANDOFF_VIEW) | tee $(HANDOFF)/scan.log
	cp $(dir $(HANDOFF_ODB))6_final.gds $(dir $(HANDOFF_ODB))6_final.v $(HANDOFF)/
	echo "handoff: checking that every view is there"
	for corner in $(HANDOFF_CORNERS); do
		grep -Eq 'cell *\( *"?sfb_counter"? *\)' $(HANDOFF)/sfb_counter_$${corner,,}.lib
	done
	grep -q '^MACRO sfb_counter' $(HANDOFF)/sfb_counter.lef
	grep -q '^chain 15 clk_fab ' $(HANDOFF)/sfb_counter_scan_chains.txt
	test -s $(HANDOFF)/sfb_counter.sdc && test -s $(HANDOFF)/6_final.gds && test -s $(HANDOFF)/6_final.v
	echo "handoff: views written to $(HANDOFF)"

# Hold the views to the routed block: the LEF to its DEF and the reserved tracks, a few Liberty arcs to static timing
# at the same corner (within 5 ps or 3%), and the scan chain definition to a shift through the netlist
HANDOFF_LOAD ?= 5
HANDOFF_INPUTS ?= tex_valid clk_core tex_area[63] clk_core axi_awready clk_fab axi_bvalid clk_fab
HANDOFF_OUTPUTS ?= tex_ready clk_core axi_awvalid clk_fab axi_wdata[63] clk_fab
TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

.PHONY: handoff-check handoff-selftest
handoff-check:
	mkdir -p $(HANDOFF)/check
	echo "handoff-check: LEF abstract against the routed DEF"
	echo 'read_db $(HANDOFF_ODB); write_def $(HANDOFF)/check/sfb_counter.def' > $(HANDOFF)/check/def.tcl
	$(OPENROAD) -exit -no_splash $(HANDOFF)/check/def.tcl > $(HANDOFF)/check/def.log
	$(PYTHON) scripts/check_lef.py --lef $(HANDOFF)/sfb_counter.lef --def $(HANDOFF)/check/sfb_counter.def \
		--tracks $(RULES)/m7_reserved.txt --tech-lef $(TECH_LEF) | tee $(HANDOFF)/check/lef.log
	for corner in $(HANDOFF_CORNERS); do
		echo "handoff-check: Liberty arcs at $$corner"
		corner_libs="$$(ls $(LIB_NLDM)/asap7sc7p5t_*_LVT_$${corner}_nldm_2* \
			$(LIB_NLDM)/asap7sc7p5t_*_SLVT_$${corner}_nldm_2*) $(MACRO_LIBS)"
		LIB_FILES="$$corner_libs" CORNER=$${corner,,} ODB=$(HANDOFF_ODB) SPEF=$(HANDOFF)/sfb_counter_$${corner,,}.spef \
			PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 LOAD=$(HANDOFF_LOAD) INPUTS="$(HANDOFF_INPUTS)" \
			OUTPUTS="$(HANDOFF_OUTPUTS)" OUT=$(HANDOFF)/check/timing_$${corner,,}.txt \
			$(OPENROAD) -exit -no_splash -threads $(NUM_CORES) scripts/liberty_timing.tcl \
			> $(HANDOFF)/check/timing_$${corner,,}.log
		$(PYTHON) scripts/check_liberty.py --liberty $(HANDOFF)/sfb_counter_$${corner,,}.lib \
			--timing $(HANDOFF)/check/timing_$${corner,,}.txt --load $(HANDOFF_LOAD) \
			| tee $(HANDOFF)/check/liberty_$${corner,,}.log
	done
	echo "handoff-check: scan chain definition against a shift through the netlist"
	$(PYTHON) scripts/scan_shift.py --netlist $(HANDOFF)/6_final.v --chains $(HANDOFF)/sfb_counter_scan_chains.txt \
		--work $(HANDOFF)/check/shift | tee $(HANDOFF)/check/shift.log
	echo "handoff-check: PASS"

# Show that each rule of the LEF check and a slow Liberty arc fail, on views spoiled from the checked ones
handoff-selftest:
	mkdir -p $(HANDOFF)/selftest
	test -s $(HANDOFF)/check/sfb_counter.def && test -s $(HANDOFF)/check/timing_ss.txt
	for rule in size pins clocks supply tracks; do
		$(PYTHON) tests/cases/handoff/break_lef.py $$rule $(HANDOFF)/sfb_counter.lef $(HANDOFF)/selftest/$$rule.lef
		if $(PYTHON) scripts/check_lef.py --lef $(HANDOFF)/selftest/$$rule.lef \
			--def $(HANDOFF)/check/sfb_counter.def --tracks $(RULES)/m7_reserved.txt --tech-lef $(TECH_LEF) \
			> $(HANDOFF)/selftest/$$rule.log; then
			echo "handoff-selftest: FAIL, the LEF with a bad $$rule passed"; exit 1
		fi
		grep "^check_lef: $$rule FAIL" $(HANDOFF)/selftest/$$rule.log
	done
	$(PYTHON) tests/cases/handoff/skew_liberty.py $(HANDOFF)/sfb_counter_ss.lib $(HANDOFF)/selftest/slow.lib
	if $(PYTHON) scripts/check_liberty.py --liberty $(HANDOFF)/selftest/slow.lib \
		--timing $(HANDOFF)/check/timing_ss.txt --load $(HANDOFF_LOAD) > $(HANDOFF)/selftest/liberty.log; then
		echo "handoff-selftest: FAIL, the Liberty with a slow arc passed"; exit 1
	fi
	grep -E 'clock_to_output +tex_ready +rise .*FAIL' $(HANDOFF)/selftest/liberty.log
	echo "handoff-selftest: PASS, a bad size, pin, clock pin use, supply pin and reserved track and a slow arc were caught"

# Everything from a clean checkout: the flow to GDS, the whole sign-off run and the own checks
# Run every own check and the sign-off run even when one fails, and fail at the end
# The own checks and the sign-off run read the same finished database and write apart, so they run side by side; the
# own checks' output follows the sign-off run's
signoff: final
	status=0
	$(MAKE) -k xcheck check-place check-place-selftest scan-check scan-selftest clock-check clock-selftest conformance \
		conformance-selftest handoff handoff-check handoff-selftest > $(BUILD)/own-checks.log 2>&1 &
	checks=$$!
	$(SIGNOFF) run signoff/sfb_counter.toml -j $(NUM_CORES) --out $(BUILD)/signoff $(SIGNOFF_FLAGS) || status=1
	wait $$checks || status=1
	cat $(BUILD)/own-checks.log
	exit $$status

clean:
	rm -rf $(BUILD)/flow $(STAMPS) $(RULES) $(BUILD)/signoff-early $(BUILD)/signoff-function $(BUILD)/check_floorplan.log \
		$(BUILD)/check_place_selftest
