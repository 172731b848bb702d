# functional ECO on the routed base layout: build/btu_eco from build/btu/6_final.odb
ECO_LAYOUT_SOURCES := flow/eco_functional.tcl flow/eco_final.tcl flow/eco_patch.tcl scripts/eco_patch.py $(LOAD) \
	flow/route_over_macros.tcl flow/clock_taps.tcl flow/extract.tcl flow/timing_summary.tcl constraints/btu_func.sdc
ECO_LOGS := $(ECO_BUILD)/logs

.PHONY: eco-layout eco-layout-bad eco-verify-bad check-scan-eco check-scan-eco-bad signoff-eco

eco-layout: $(ECO_BUILD)/6_final.gds

$(ECO_BUILD)/eco_layout.digest: $(BUILD)/6_final.odb $(BUILD)/1_synth.v $(ECO_BUILD)/1_synth.v $(ECO_LAYOUT_SOURCES) FORCE
	$(call digest,eco_layout ROUTE_PASSES=$(ROUTE_PASSES) ECO_LAYOUT_ROUNDS=$(ECO_LAYOUT_ROUNDS) ECO_BASE_PARASITICS=$(ECO_BASE_PARASITICS))

$(ECO_BUILD)/6_final.odb: $(ECO_BUILD)/eco_layout.digest
	@mkdir -p $(ECO_LOGS)
	BUILD_DIR=$(ECO_BUILD) BASE_BUILD_DIR=$(BUILD) $(OPENROAD) flow/eco_functional.tcl 2>&1 | tee $(ECO_LOGS)/6_eco_functional.log

$(ECO_BUILD)/6_final.def $(ECO_BUILD)/6_final.v $(ECO_BUILD)/6_final.spef: $(ECO_BUILD)/6_final.odb

$(ECO_BUILD)/klayout.lyt: $(KLAYOUT_TECH)
	@mkdir -p $(ECO_BUILD)
	cp $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(ECO_BUILD)/klayout_tech.lef
	$(KLAYOUT_PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) --output $@ \
		--lef-files $(ECO_BUILD)/klayout_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
		$(SRAM_VIEWS)/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
		--reference-dir $(ECO_BUILD) --map-files $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map

$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/6_final.odb $(ECO_BUILD)/klayout.lyt
	klayout -zz -rd design_name=btu -rd in_def=$(ECO_BUILD)/6_final.def \
		-rd in_files="$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(SRAM_VIEWS)/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds" \
		-rd seal_file="" -rd out_file=$@ -rd tech_file=$(ECO_BUILD)/klayout.lyt \
		-rd layer_map=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(ECO_LOGS)/6_gds.log

# a limit of 20 cells must stop the script before it routes anything
eco-layout-bad: $(BUILD)/6_final.odb $(BUILD)/1_synth.v $(ECO_BUILD)/1_synth.v
	@mkdir -p $(ECO_BUILD)/bad
	@cp $(ECO_BUILD)/1_synth.v $(ECO_BUILD)/bad/1_synth.v
	@BUILD_DIR=$(ECO_BUILD)/bad BASE_BUILD_DIR=$(BUILD) ECO_CELL_LIMIT=20 ECO_CELL_LIST=$(ECO_BUILD)/bad/cells.txt \
		$(OPENROAD) flow/eco_functional.tcl > $(ECO_BUILD)/bad/eco_functional.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] || ! grep -q "over the limit of 20" $(ECO_BUILD)/bad/eco_functional.log \
		|| grep -q "nets to route" $(ECO_BUILD)/bad/eco_functional.log; then \
		tail -20 $(ECO_BUILD)/bad/eco_functional.log; echo "FAIL the cell limit of 20 did not stop the ECO"; exit 1; \
	fi
	@echo "PASS the ECO stops on the cell limit, before routing"

# the unpatched base layout must fail the comparison with the revision
eco-verify-bad: $(ECO_BUILD)/6_final.odb
	@mkdir -p $(ECO_BUILD)/bad
	@$(PYTHON) scripts/eco_patch.py --verify --liberty $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
		$(SRAM_VIEWS)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
		--base $(BUILD)/1_synth.v --eco $(ECO_BUILD)/1_synth.v --layout $(ECO_BUILD)/eco/layout_base.txt \
		--work $(ECO_BUILD)/bad/proofs --inserted 'scan_out*' > $(ECO_BUILD)/bad/verify.txt 2>&1; status=$$?; \
	if [ $$status -ne 2 ] || ! grep -q "^FAIL eco patch: the patched layout differs from the revision" $(ECO_BUILD)/bad/verify.txt; then \
		cat $(ECO_BUILD)/bad/verify.txt; echo "FAIL the base layout passed as the revision"; exit 1; \
	fi
	@echo "PASS the base layout fails the comparison with the revision"

# scan shift through every chain of the ECO layout, and a cut chain that must fail
check-scan-eco: $(ECO_BUILD)/6_final.v
	$(PYTHON) scripts/scan_shift.py $< --work build/scan/eco

check-scan-eco-bad: $(ECO_BUILD)/6_final.v
	@mkdir -p build/scan
	@$(PYTHON) scripts/scan_shift.py $< --work build/scan/eco_bad --cut $(SCAN_CUT_CHAIN) > build/scan/eco_bad.txt; status=$$?; \
	cat build/scan/eco_bad.txt; \
	if [ $$status -ne 1 ] || ! grep -q "^FAIL chain $(SCAN_CUT_CHAIN) trace:" build/scan/eco_bad.txt \
	    || ! grep -q "^FAIL chain $(SCAN_CUT_CHAIN) simulation:" build/scan/eco_bad.txt \
	    || [ $$(grep -c "^FAIL chain " build/scan/eco_bad.txt) -ne $$(grep -c "^FAIL chain $(SCAN_CUT_CHAIN) " build/scan/eco_bad.txt) ]; then \
		echo "FAIL the cut in chain $(SCAN_CUT_CHAIN) of the ECO layout was not caught on that chain alone"; exit 1; \
	fi
	@echo "PASS the check fails on the cut chain $(SCAN_CUT_CHAIN) of the ECO layout, as it should"

# sign-off of the ECO revision: its layout, the signoff command and its own
# checks, each run whatever the others gave
ECO_OWN_CHECKS := eco-layout-bad eco-verify-bad check-scan-eco check-scan-eco-bad

signoff-eco: $(ECO_BUILD)/6_final.gds
	@status=0; \
	signoff run signoff/btu_eco.toml --record -j $(THREADS) > $(ECO_LOGS)/signoff-btu_eco.log 2>&1 \
		&& echo "PASS  signoff btu_eco" || { echo "FAIL  signoff btu_eco (see $(ECO_LOGS)/signoff-btu_eco.log)"; status=1; }; \
	grep "SIGNOFF" $(ECO_LOGS)/signoff-btu_eco.log | tail -1; \
	for check in $(ECO_OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check > $(ECO_LOGS)/$$check.log 2>&1 \
			&& echo "PASS  $$check" || { echo "FAIL  $$check (see $(ECO_LOGS)/$$check.log)"; status=1; }; \
	done; \
	exit $$status
