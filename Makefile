THREADS ?= 4
HIST_DEPTH ?= 2
PYTHON ?= python3
KLAYOUT_PYTHON ?= $(PYTHON_EXE)

BUILD := build/btu
LOGS := $(BUILD)/logs
RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || ls rtl/*.sv)

export BUILD_DIR := $(BUILD)
export THREADS
export HIST_DEPTH
export RTL_FILES
export TMPDIR ?= /tmp
export QT_QPA_PLATFORM ?= offscreen

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

OPENROAD := openroad -no_init -exit
LOAD := flow/load.tcl flow/settings.tcl flow/layer_rc.tcl
SDC := constraints/btu_func.sdc constraints/btu_shift.sdc constraints/btu_interfaces.sdc

.PHONY: synth floorplan pdn global-place place cts global-route route antenna eco final gds image power-estimate flow-ci check-floorplan check-floorplan-bad
.PHONY: FORCE

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_1_floorplan.odb
pdn: $(BUILD)/2_2_pdn.odb
global-place: $(BUILD)/3_1_global_place.odb
place: $(BUILD)/3_place.odb
cts: $(BUILD)/4_cts.odb
global-route: $(BUILD)/5_1_global_route.odb
route: $(BUILD)/5_route.odb
antenna: $(BUILD)/5_3_antenna.odb
eco: $(BUILD)/5_3_eco.odb
final: $(BUILD)/6_final.odb
gds: $(BUILD)/6_final.gds
image: $(BUILD)/place.png
layout-image: $(BUILD)/route.png

# Each stage depends on a digest of its inputs' contents. The digest file
# is rewritten only when the contents change, so a stage reruns on new
# content and never on a new date alone. The digest is written to a file
# of the shell's own, because the sign-off's lanes check the same digests
# side by side (run route-22 stopped its ECO lane on a shared .new file).
define digest
	@mkdir -p $(dir $@)
	@{ echo "$(1)"; cat $(filter-out FORCE,$^); } | sha256sum > $@.new.$$$$$$$$ && \
	if cmp -s $@.new.$$$$$$$$ $@; then rm $@.new.$$$$$$$$; else mv $@.new.$$$$$$$$ $@; fi
endef

$(BUILD)/synth.digest: $(RTL_FILES) flow/synth.tcl constraints/btu_func.sdc FORCE
	$(call digest,HIST_DEPTH=$(HIST_DEPTH) $(RTL_FILES))

$(BUILD)/1_synth.v: $(BUILD)/synth.digest
	@mkdir -p $(LOGS)
	yosys -q -l $(LOGS)/1_synth.log -c flow/synth.tcl

$(BUILD)/floorplan.digest: $(BUILD)/1_synth.v $(LOAD) flow/floorplan.tcl flow/scan_replace.tcl flow/regions.tcl flow/pins.tcl FORCE
	$(call digest,floorplan)

$(BUILD)/2_1_floorplan.odb: $(BUILD)/floorplan.digest
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/2_1_floorplan.log

$(BUILD)/pdn.digest: $(BUILD)/2_1_floorplan.odb $(LOAD) flow/pdn.tcl FORCE
	$(call digest,pdn)

$(BUILD)/2_2_pdn.odb: $(BUILD)/pdn.digest
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(LOGS)/2_2_pdn.log

$(BUILD)/global_place.digest: $(BUILD)/2_2_pdn.odb $(LOAD) $(SDC) flow/global_place.tcl flow/pins.tcl flow/spares.tcl flow/scan_stitch.tcl flow/scan_common.tcl FORCE
	$(call digest,global_place)

$(BUILD)/3_1_global_place.odb: $(BUILD)/global_place.digest
	$(OPENROAD) flow/global_place.tcl 2>&1 | tee $(LOGS)/3_1_global_place.log

$(BUILD)/place.digest: $(BUILD)/3_1_global_place.odb $(LOAD) $(SDC) flow/place.tcl flow/timing_summary.tcl FORCE
	$(call digest,place)

$(BUILD)/3_place.odb: $(BUILD)/place.digest
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/3_place.log

$(BUILD)/cts.digest: $(BUILD)/3_place.odb $(LOAD) $(SDC) flow/cts.tcl flow/clock_taps.tcl flow/scan_order.tcl flow/scan_common.tcl flow/cell_report.tcl flow/timing_summary.tcl FORCE
	$(call digest,cts)

$(BUILD)/4_cts.odb: $(BUILD)/cts.digest
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOGS)/4_cts.log

$(BUILD)/global_route.digest: $(BUILD)/4_cts.odb $(LOAD) $(SDC) flow/route.tcl flow/route_over_macros.tcl flow/timing_summary.tcl FORCE
	$(call digest,global_route)

$(BUILD)/5_1_global_route.odb: $(BUILD)/global_route.digest
	$(OPENROAD) flow/route.tcl 2>&1 | tee $(LOGS)/5_1_global_route.log

$(BUILD)/route.digest: $(BUILD)/5_1_global_route.odb $(LOAD) $(SDC) flow/detail_route.tcl FORCE
	$(call digest,route ROUTE_PASSES=$(ROUTE_PASSES) ANTENNA_ROUNDS=$(ANTENNA_ROUNDS))

$(BUILD)/5_route.odb: $(BUILD)/route.digest
	$(OPENROAD) flow/detail_route.tcl 2>&1 | tee $(LOGS)/5_2_detail_route.log

$(BUILD)/antenna.digest: $(BUILD)/5_route.odb $(LOAD) $(SDC) flow/antenna.tcl flow/routed.tcl flow/extract.tcl flow/route_over_macros.tcl flow/timing_summary.tcl FORCE
	$(call digest,antenna ROUTE_PASSES=$(ROUTE_PASSES) ANTENNA_DIODE_ROUNDS=$(ANTENNA_DIODE_ROUNDS))

$(BUILD)/5_3_antenna.odb: $(BUILD)/antenna.digest
	$(OPENROAD) flow/antenna.tcl 2>&1 | tee $(LOGS)/5_3_antenna.log

$(BUILD)/eco.digest: $(BUILD)/5_3_antenna.odb $(LOAD) $(SDC) flow/eco.tcl flow/routed.tcl flow/extract.tcl flow/route_over_macros.tcl flow/timing_summary.tcl FORCE
	$(call digest,eco ROUTE_PASSES=$(ROUTE_PASSES) ANTENNA_DIODE_ROUNDS=$(ANTENNA_DIODE_ROUNDS) ECO_ROUNDS=$(ECO_ROUNDS))

$(BUILD)/5_3_eco.odb: $(BUILD)/eco.digest
	$(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/5_3_eco.log

$(BUILD)/final.digest: $(BUILD)/5_3_eco.odb $(LOAD) $(SDC) flow/final.tcl flow/timing_summary.tcl FORCE
	$(call digest,final)

$(BUILD)/6_final.odb: $(BUILD)/final.digest
	$(OPENROAD) flow/final.tcl 2>&1 | tee $(LOGS)/6_final.log

$(BUILD)/6_final.v $(BUILD)/6_final.def: $(BUILD)/6_final.odb

# The layout is streamed with a technology file whose LEF paths count
# from the folder of the DEF, or the vias are lost with a warning only.
# The kit's SRAM layout holds empty bit cells, which the merge accepts by name.
KLAYOUT_TECH := $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt
SRAM_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export GDS_ALLOW_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

$(BUILD)/klayout.lyt: $(KLAYOUT_TECH)
	cp $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(BUILD)/klayout_tech.lef
	$(KLAYOUT_PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) --output $@ \
		--lef-files $(BUILD)/klayout_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
		$(SRAM_VIEWS)/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
		--reference-dir $(BUILD) --map-files $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map

$(BUILD)/6_final.gds: $(BUILD)/6_final.odb $(BUILD)/klayout.lyt
	klayout -zz -rd design_name=btu -rd in_def=$(BUILD)/6_final.def \
		-rd in_files="$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(SRAM_VIEWS)/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds" \
		-rd seal_file="" -rd out_file=$@ -rd tech_file=$(BUILD)/klayout.lyt \
		-rd layer_map=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LOGS)/6_gds.log

$(BUILD)/route.png: $(BUILD)/6_final.gds flow/layout_image.py
	$(KLAYOUT_PYTHON) flow/layout_image.py $< $@

$(BUILD)/place.png: $(BUILD)/3_place.odb flow/image.py scripts/check_floorplan.py
	$(KLAYOUT_PYTHON) flow/image.py $(BUILD)/3_place.def $@

power-estimate: $(BUILD)/3_1_global_place.odb
	$(OPENROAD) flow/power_estimate.tcl 2>&1 | tee $(LOGS)/power_estimate.log

$(BUILD)/3_1_global_place.v: $(BUILD)/3_1_global_place.odb

flow-ci: $(BUILD)/3_1_global_place.odb
	$(PYTHON) scripts/check_floorplan.py --floorplan $(BUILD)/2_1_floorplan.def \
		--def $(BUILD)/3_1_global_place.def --settings flow/settings.tcl
	signoff run signoff/btu.toml --early $(BUILD)/3_1_global_place.odb

check-floorplan: $(BUILD)/3_place.odb
	$(PYTHON) scripts/check_floorplan.py --floorplan $(BUILD)/2_1_floorplan.def \
		--def $(BUILD)/3_place.def --settings flow/settings.tcl

# spare cells and prefetch counts as routed, after every repair; the bad
# floorplan's lone spare inverter must fail it
.PHONY: check-spares check-spares-bad
check-spares: $(BUILD)/6_final.odb
	$(PYTHON) scripts/check_floorplan.py --spares --floorplan $(BUILD)/2_1_floorplan.def \
		--def $(BUILD)/6_final.def --settings flow/settings.tcl

check-spares-bad:
	@mkdir -p $(BUILD)
	@! $(PYTHON) scripts/check_floorplan.py --spares --def tests/cases/floorplan_bad.def --settings flow/settings.tcl \
		> $(BUILD)/spares_bad.txt
	@grep -q "^FAIL  spare cells .*none sg13g2_inv_1 1 of 0" $(BUILD)/spares_bad.txt \
		&& grep -q "^FAIL  spare inputs tied .*spare_packer_0_inv_1_0/A" $(BUILD)/spares_bad.txt \
		|| { cat $(BUILD)/spares_bad.txt; echo "FAIL the misplaced, untied spare was not caught"; exit 1; }
	@echo "PASS the misplaced, untied spare fails the spare check, as it should"

# the bad case must fail, and on each of its planted faults
BAD_CASE_FAULTS := "macro orientation" "macro keep-outs" "pin sides" "density west_cpu" "spare cells" "spare inputs tied" \
	"prefetch counts" "scan flops" "scan chains" "routing layers"
check-floorplan-bad:
	@mkdir -p $(BUILD)
	@! $(PYTHON) scripts/check_floorplan.py --def tests/cases/floorplan_bad.def --settings flow/settings.tcl \
		> $(BUILD)/floorplan_bad.txt
	@for fault in $(BAD_CASE_FAULTS); do \
		grep -q "^FAIL  $$fault" $(BUILD)/floorplan_bad.txt || { echo "not caught: $$fault"; exit 1; }; \
	done
	@echo "the bad floorplan fails on every planted fault"

# tests: the reference model, the bench through signoff, and the flow through
# global placement with the early sign-off and the floorplan check
.PHONY: test test-model test-bench

test: test-model test-bench test-eco flow-ci check-floorplan-bad check-port-b check-port-b-bad check-xprop check-xprop-bad \
	check-scan-placed check-tm2-bad check-latency check-latency-bad check-distance check-distance-bad \
	check-enable-fall check-enable-fall-bad check-crossing-reset check-crossing-reset-bad check-views-bad check-reports check-reports-bad

# the run records' report scripts (scripts/cell_classes.py,
# scripts/margin_fit.py) on small planted cases: each class and the
# packer endpoint's 1.252 ns of optimism from run route-22 are found, and an
# unknown cell, a power table without a cell and an unparsed endpoint line
# each fail
.PHONY: check-reports check-reports-bad
check-reports:
	@$(PYTHON) scripts/cell_classes.py tests/reports/classes.def --power tests/reports/classes_power.tsv > $(TMPDIR)/classes.$$$$.txt \
		&& grep -q "^clock tree *1 *0.200$$" $(TMPDIR)/classes.$$$$.txt && grep -q "^spare cells *1 *0.002$$" $(TMPDIR)/classes.$$$$.txt \
		&& grep -q "^placed *7$$" $(TMPDIR)/classes.$$$$.txt \
		|| { cat $(TMPDIR)/classes.$$$$.txt; rm -f $(TMPDIR)/classes.$$$$.txt; echo "FAIL cell classes of the planted DEF"; exit 1; }; \
	rm -f $(TMPDIR)/classes.$$$$.txt
	@$(PYTHON) scripts/margin_fit.py tests/reports/endpoints_estimate.txt tests/reports/endpoints_extracted.txt \
		| grep -q "^max *slow *2 *0 *1.252 *1.252 *1.252 *1.252 *1.252$$" || { echo "FAIL margin fit of the planted endpoints"; exit 1; }
	@echo "PASS the report scripts read the planted cases"

check-reports-bad:
	@out=$(TMPDIR)/reports_bad.$$$$.txt; \
	! $(PYTHON) scripts/cell_classes.py tests/reports/classes_unknown.def > $$out 2>&1 \
		&& grep -q "^FAIL cells of no known class" $$out \
		|| { rm -f $$out; echo "FAIL an unknown cell passed cell_classes.py"; exit 1; }; \
	! $(PYTHON) scripts/cell_classes.py tests/reports/classes.def --power tests/reports/classes_power_short.tsv > $$out 2>&1 \
		&& grep -q "^FAIL power table and DEF differ: 2 cells without power" $$out \
		|| { rm -f $$out; echo "FAIL a power table without two cells passed cell_classes.py"; exit 1; }; \
	! $(PYTHON) scripts/margin_fit.py tests/reports/endpoints_estimate.txt tests/reports/endpoints_unparsed.txt > $$out 2>&1 \
		&& grep -q "^FAIL tests/reports/endpoints_unparsed.txt:2: unparsed line" $$out \
		|| { rm -f $$out; echo "FAIL an unparsed endpoint line passed margin_fit.py"; exit 1; }; \
	rm -f $$out
	@echo "PASS the report scripts fail on an unknown cell, a short power table and an unparsed line, as they should"

# scan chains of the placed netlist, and the cut chain that must fail
.PHONY: check-scan-placed
check-scan-placed: $(BUILD)/3_1_global_place.v
	$(MAKE) check-scan check-scan-bad NETLIST=$<

test-model:
	$(PYTHON) -m pytest -q tests/model

test-bench:
	signoff run signoff/btu.toml --only $(BENCH_CHECKS)

BENCH_CHECKS ?= lock,design,bench,mutants,coverage

# the frame buffers' port B controls reset synchronously
.PHONY: check-port-b check-port-b-bad
check-port-b: $(BUILD)/1_synth.v
	$(PYTHON) scripts/check_port_b_reset.py $< 'u_frame_buffer_[01]\.u_macro'

check-port-b-bad:
	@! $(PYTHON) scripts/check_port_b_reset.py tests/cases/port_b_async_bad.v 'u_frame_buffer_[01]\.u_macro'
	@echo "the asynchronous port B control fails as it should"

# four-state simulation: no control output unknown after each reset
.PHONY: check-xprop check-xprop-bad
check-xprop:
	scripts/xcheck.sh

# the bad case must fail in simulation, on an unknown reg_ack, not in the build
check-xprop-bad:
	@mkdir -p build/xcheck
	@scripts/xcheck.sh -DXCHECK_BAD > build/xcheck/bad.txt; status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q "^unknown reg_ack" build/xcheck/bad.txt; then \
		cat build/xcheck/bad.txt; echo "FAIL the bad case did not fail on an unknown reg_ack"; exit 1; \
	fi
	@echo "PASS the bench fails on an unknown reg_req, as it should"

# checks kept in their own fragments
-include mk/*.mk

# sign-off from a clean checkout: the layout, the signoff command and the
# project's own checks, each run whatever the others gave. Once the base
# layout is built, three lanes run side by side, each a sequence of its own:
# the signoff command on btu and its views; the own checks of btu; and the
# ECO revision's layout, its signoff command, its own checks and its views.
# Each lane writes PASS or FAIL lines to a file of its own; check-views and
# the verdict follow once all three have ended.
OWN_CHECKS := check-floorplan check-spares check-spares-bad check-clock-tree check-clock-tree-bad check-scan check-scan-bad \
	check-tm2 check-tm2-bad check-latency check-latency-bad check-distance check-distance-bad \
	check-xprop check-xprop-bad check-eco-lockstep check-eco-lockstep-bad \
	check-port-b check-port-b-bad check-floorplan-bad check-enable-fall check-enable-fall-bad \
	check-crossing-reset check-crossing-reset-bad
LANES := $(LOGS)/lanes
.PHONY: signoff lane-signoff lane-checks lane-eco
signoff: $(BUILD)/6_final.gds
	@rm -rf $(LANES) && mkdir -p $(LANES)
	@date -u +"lanes started %Y-%m-%d %H:%M:%S UTC" | tee $(LANES)/times.txt
	@$(MAKE) --no-print-directory eco-source > $(LANES)/eco-source.log 2>&1 || cat $(LANES)/eco-source.log
	-@$(MAKE) --no-print-directory -j3 lane-signoff lane-checks lane-eco
	@date -u +"lanes ended %Y-%m-%d %H:%M:%S UTC" | tee -a $(LANES)/times.txt
	@status=0; \
	for lane in signoff checks eco; do \
		test -s $(LANES)/$$lane.txt || { echo "FAIL  lane $$lane left no result"; status=1; continue; }; \
		cat $(LANES)/$$lane.txt; \
		grep -q "^FAIL" $(LANES)/$$lane.txt && status=1; \
		grep -q "^END  lane $$lane" $(LANES)/$$lane.txt || { echo "FAIL  lane $$lane did not end"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory check-views > $(LOGS)/check-views.log 2>&1 \
		&& echo "PASS  check-views" || { echo "FAIL  check-views (see $(LOGS)/check-views.log)"; status=1; }; \
	exit $$status

lane-signoff: $(BUILD)/6_final.gds
	@{ signoff run signoff/btu.toml --record -j $(THREADS) > $(LOGS)/signoff-btu.log 2>&1 \
		&& echo "PASS  signoff btu" || echo "FAIL  signoff btu (see $(LOGS)/signoff-btu.log)"; \
	grep "SIGNOFF" $(LOGS)/signoff-btu.log | tail -1; \
	$(MAKE) --no-print-directory views-btu > $(LOGS)/views-btu.log 2>&1 \
		&& echo "PASS  views btu" || echo "FAIL  views btu (see $(LOGS)/views-btu.log)"; \
	echo "END  lane signoff"; } > $(LANES)/signoff.txt

lane-checks: $(BUILD)/6_final.gds
	@{ for check in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check > $(LOGS)/$$check.log 2>&1 \
			&& echo "PASS  $$check" || echo "FAIL  $$check (see $(LOGS)/$$check.log)"; \
	done; \
	echo "END  lane checks"; } > $(LANES)/checks.txt

lane-eco: $(BUILD)/6_final.gds
	@{ $(MAKE) --no-print-directory signoff-eco > $(LOGS)/signoff-eco.log 2>&1; \
	grep -E "^(PASS|FAIL)  |SIGNOFF" $(LOGS)/signoff-eco.log; \
	test -s $(ECO_BUILD)/6_final.gds || echo "FAIL  eco-layout (see $(LOGS)/signoff-eco.log)"; \
	$(MAKE) --no-print-directory views-btu_eco > $(LOGS)/views-btu_eco.log 2>&1 \
		&& echo "PASS  views btu_eco" || echo "FAIL  views btu_eco (see $(LOGS)/views-btu_eco.log)"; \
	echo "END  lane eco"; } > $(LANES)/eco.txt
