# functional ECO revision btu_eco, built from a patched copy of the sources
ECO_BUILD := build/btu_eco
ECO_SOURCE := $(ECO_BUILD)/source
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL_FILES = $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO_SOURCE)/design.json"))["files"]))'

.PHONY: eco-source eco-synth eco-lint

# A patch that does not apply exactly leaves no copy behind, so that no later
# step runs on a half-patched source. The copy is made in a folder of its
# own and replaces the existing one only where their contents differ, so
# that the sign-off's lanes, which run this side by side, never remove a
# copy that another lane reads.
eco-source:
	@mkdir -p $(ECO_BUILD)
	@work=$$(mktemp -d $(ECO_BUILD)/source.XXXXXX) || exit 1; \
	mkdir -p $$work/new; \
	cp -r rtl doc model tb tests design.json $$work/new/; \
	for patch in $(ECO_PATCHES); do \
		echo "patch -p1 < $$patch"; \
		patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --quiet -d $$work/new < $$patch \
			|| { echo "FAIL $$patch does not apply"; rm -rf $$work; exit 1; }; \
	done; \
	$(PYTHON) scripts/eco_design.py $$work/new/design.json $(ECO_SOURCE) || { rm -rf $$work; exit 1; }; \
	if diff -r -q $$work/new $(ECO_SOURCE) > /dev/null 2>&1; then \
		rm -rf $$work; \
	else \
		rm -rf $(ECO_SOURCE) && mv $$work/new $(ECO_SOURCE) && rm -rf $$work; \
	fi

# synthesis of the patched RTL with the base flow's script
eco-synth: $(ECO_BUILD)/1_synth.v

$(ECO_BUILD)/synth.digest: eco-source FORCE
	@{ echo "HIST_DEPTH=$(HIST_DEPTH)"; cat flow/synth.tcl constraints/btu_func.sdc $$($(ECO_RTL_FILES)); } | sha256sum > $@.new.$$$$ && \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi

$(ECO_BUILD)/1_synth.v: $(ECO_BUILD)/synth.digest
	@mkdir -p $(ECO_BUILD)/logs
	BUILD_DIR=$(ECO_BUILD) RTL_FILES="$$($(ECO_RTL_FILES))" yosys -q -l $(ECO_BUILD)/logs/1_synth.log -c flow/synth.tcl

# lint of the patched RTL with the kit's SRAM and cell models; the one
# waiver is a width warning inside the kit's SRAM model
ECO_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref

eco-lint: eco-source
	@printf '`verilator_config\nlint_off -rule WIDTHTRUNC -file "*/sg13g2_sram/verilog/*"\n' > $(ECO_BUILD)/lint.vlt
	verilator --lint-only --timescale-override 1ns/1ps -Wno-SPECIFYIGN -DFUNCTIONAL --top-module btu \
		$(ECO_BUILD)/lint.vlt $$($(ECO_RTL_FILES)) \
		$(ECO_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
		$(ECO_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
		-v $(ECO_LIBS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
		-v $(ECO_LIBS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
	@echo "PASS lint of the patched RTL"

# the ECO revision's model tests and bench on the patched copy, so that a
# base change that stops a patch from applying fails the test command
.PHONY: test-eco
test-eco: eco-source
	cd $(ECO_SOURCE) && $(PYTHON) -m pytest -q tests/model
	signoff run signoff/btu_eco.toml --only lock,design,bench
