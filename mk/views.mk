# hand-off views of each revision, written from its routed build
VIEWS := build/views
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift
VIEW_FILES := btu.gds btu.lef btu.v $(foreach corner,$(VIEW_CORNERS),btu_$(corner).lib btu_$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),btu_$(mode).sdc)
VIEW_LAYOUT := 6_final.odb 6_final.gds 6_final.v 6_final.spef 6_final.spef.slow 6_final.spef.fast

# corner, voltage and temperature of each timing model, slowest first
VIEW_CONDITIONS := slow:1.08:125 typ:1.2:25 fast:1.32:-40

.PHONY: views views-btu views-btu_eco check-views check-views-bad

views: views-btu views-btu_eco

# Views are written from the layout as it stands and never start the layout
# flow. A revision without a complete routed build fails here, and its old
# views are removed first, so that none is handed off stale.
define write_views
	@rm -rf $(VIEWS)/$(1)
	@for file in $(VIEW_LAYOUT); do \
		test -s $(2)/$$file || { echo "FAIL $(1): $(2)/$$file is missing or empty, so there is no routed layout to hand off"; exit 1; }; \
		test ! $(2)/6_final.odb -nt $(2)/$$file || { echo "FAIL $(1): $(2)/$$file is older than the routed database"; exit 1; }; \
	done
	@mkdir -p $(VIEWS)/$(1)/logs
	cp -L $(2)/6_final.gds $(VIEWS)/$(1)/btu.gds
	cp -L $(2)/6_final.v $(VIEWS)/$(1)/btu.v
	cp -L $(2)/6_final.spef.slow $(VIEWS)/$(1)/btu_slow.spef
	cp -L $(2)/6_final.spef $(VIEWS)/$(1)/btu_typ.spef
	cp -L $(2)/6_final.spef.fast $(VIEWS)/$(1)/btu_fast.spef
	BUILD_DIR=$(2) VIEWS_DIR=$(VIEWS)/$(1) $(OPENROAD) flow/views_lef.tcl > $(VIEWS)/$(1)/logs/lef.log 2>&1 \
		|| { tail -20 $(VIEWS)/$(1)/logs/lef.log; exit 1; }
	@for corner in $(VIEW_CORNERS); do \
		echo "timing model $(1) $$corner"; \
		BUILD_DIR=$(2) VIEWS_DIR=$(VIEWS)/$(1) VIEWS_REVISION=$(1) VIEWS_CORNER=$$corner \
			$(OPENROAD) flow/views.tcl > $(VIEWS)/$(1)/logs/$$corner.log 2>&1 \
			|| { tail -20 $(VIEWS)/$(1)/logs/$$corner.log; exit 1; }; \
	done
	@for mode in $(VIEW_MODES); do \
		echo "constraints $(1) $$mode"; \
		BUILD_DIR=$(2) VIEWS_DIR=$(VIEWS)/$(1) VIEWS_MODE=$$mode \
			$(OPENROAD) flow/views_mode.tcl > $(VIEWS)/$(1)/logs/$$mode.log 2>&1 \
			|| { tail -20 $(VIEWS)/$(1)/logs/$$mode.log; exit 1; }; \
	done
	@for file in $(VIEW_FILES); do \
		test -s $(VIEWS)/$(1)/$$file || { echo "FAIL $(1): view $$file is missing or empty"; exit 1; }; \
	done
	@echo "PASS $(1): $(words $(VIEW_FILES)) views in $(VIEWS)/$(1)"
endef

views-btu:
	$(call write_views,btu,$(BUILD))

views-btu_eco:
	$(call write_views,btu_eco,$(ECO_BUILD))

check-views:
	@status=0; \
	for revision in btu btu_eco; do \
		echo "$$revision"; \
		$(PYTHON) scripts/check_views.py $(foreach entry,$(VIEW_CONDITIONS),--corner $(subst :, ,$(entry)) \
			$(VIEWS)/$$revision/btu_$(firstword $(subst :, ,$(entry))).lib) || status=1; \
	done; \
	exit $$status

# A fast model written with the slow corner loaded beside it must fail on
# its operating conditions and on its clock-to-output.
VIEWS_BAD_FAULTS := "fast operating conditions: nom_voltage" "fast operating conditions: nom_temperature" \
	"fast operating conditions: operating conditions" "clock to output: fs_tvalid from clk_mac"
check-views-bad:
	@mkdir -p $(VIEWS)
	@! $(PYTHON) scripts/check_views.py --corner slow 1.08 125 tests/cases/views_slow.lib \
		--corner fast 1.32 -40 tests/cases/views_fast_bad.lib > $(VIEWS)/bad.txt
	@for fault in $(VIEWS_BAD_FAULTS); do \
		grep -q "^FAIL  $$fault" $(VIEWS)/bad.txt || { cat $(VIEWS)/bad.txt; echo "not caught: $$fault"; exit 1; }; \
	done
	@echo "PASS the bad fast model fails on its operating conditions and its clock-to-output"
