CHECKS := build/checks
GDS ?= build/btu/6_final.gds

.PHONY: check-tm2 check-tm2-bad check-latency check-latency-bad check-distance check-distance-bad check-clock-tree \
	check-clock-tree-bad check-enable-fall check-enable-fall-bad check-crossing-reset check-crossing-reset-bad

# TopMetal2 spacing beside wide lines (TM2.bR) on the final layout
check-tm2:
	@mkdir -p $(CHECKS)
	$(KLAYOUT_PYTHON) scripts/check_tm2_spacing.py $(GDS) btu | tee $(CHECKS)/tm2.txt

# the bad layout must fail on its planted gaps and on nothing else
check-tm2-bad:
	@mkdir -p $(CHECKS)
	@$(KLAYOUT_PYTHON) tests/cases/tm2_bad.py $(CHECKS)/tm2_bad.gds $(CHECKS)/tm2_bad.expected
	@$(KLAYOUT_PYTHON) scripts/check_tm2_spacing.py $(CHECKS)/tm2_bad.gds tm2_bad > $(CHECKS)/tm2_bad.txt; status=$$?; \
	if [ $$status -ne 1 ]; then cat $(CHECKS)/tm2_bad.txt; echo "FAIL the bad layout did not fail on spacing"; exit 1; fi
	@grep '^VIOLATION' $(CHECKS)/tm2_bad.txt | LC_ALL=C sort | diff - $(CHECKS)/tm2_bad.expected \
		|| { echo "FAIL the bad layout failed elsewhere than on its planted gaps"; exit 1; }
	@echo "PASS the bad layout fails on each planted gap and nowhere else"

# record latency from handshake to the SRAM write of the record's last word
check-latency:
	scripts/record_latency.sh $(CHECKS)/latency

# One register stage more in the FIFO write path must fail the measurement. The assertion in the
# compressor watches the serializer, so it cannot see this stage and must stay silent.
LATENCY_BAD := $(CHECKS)/latency_bad
check-latency-bad:
	@rm -rf $(LATENCY_BAD)/source
	@mkdir -p $(LATENCY_BAD)/source
	@cp -r rtl $(LATENCY_BAD)/source/
	@patch -s -p1 -d $(LATENCY_BAD)/source < tests/cases/latency_extra_stage.patch
	@scripts/record_latency.sh $(LATENCY_BAD) $(LATENCY_BAD)/source > $(LATENCY_BAD).txt; status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q "^ERROR .* in the SRAM 9 edges after its handshake" $(LATENCY_BAD).txt \
		|| grep "^ERROR" $(LATENCY_BAD).txt | grep -qv "edges after its handshake" \
		|| grep -q "Assertion failed in [^ ]*\.dut\." $(LATENCY_BAD).txt; then \
		cat $(LATENCY_BAD).txt; echo "FAIL the extra write stage did not fail on latency alone"; exit 1; \
	fi
	@echo "PASS the extra write stage fails the latency measurement, with no assertion of the design firing"

# channel enables falling while the compressor codes a time record, with every record's latency
# checked and the compressor's assertions left running
check-enable-fall:
	scripts/record_latency.sh $(CHECKS)/enable_fall . +enable_fall +verilator+error+limit+100

# the compressor that cleared its time-record state after taking the record must fail
ENABLE_FALL_BAD := $(CHECKS)/enable_fall_bad
check-enable-fall-bad:
	@rm -rf $(ENABLE_FALL_BAD)/source
	@mkdir -p $(ENABLE_FALL_BAD)/source
	@cp -r rtl $(ENABLE_FALL_BAD)/source/
	@patch -s -p1 -d $(ENABLE_FALL_BAD)/source < tests/cases/enable_fall_revert.patch
	@scripts/record_latency.sh $(ENABLE_FALL_BAD) $(ENABLE_FALL_BAD)/source +enable_fall +verilator+error+limit+100 \
		> $(ENABLE_FALL_BAD).txt; status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q "two time records in a row" $(ENABLE_FALL_BAD).txt; then \
		tail -30 $(ENABLE_FALL_BAD).txt; echo "FAIL the compressor of the frozen RTL passed the enable-fall run"; exit 1; \
	fi
	@echo "PASS the compressor of the frozen RTL fails the enable-fall run with two time records in a row"

# time records at a channel distance of 2^31 cycles, and timestamps across 2^32 and 2^48
check-distance:
	scripts/distance_boundary.sh $(CHECKS)/distance

# Each patch moves the distance count by one cycle at the boundary, one early and one late. Each
# must fail with errors at its own distance only, and with no assertion of the design firing.
DISTANCE_BAD := $(CHECKS)/distance_bad
DISTANCE_BAD_CASES := saturates_early:2147483647:"time record .*, none expected" \
	counts_from_zero:2147483648:"no time record ahead of it"
check-distance-bad:
	@for entry in $(DISTANCE_BAD_CASES); do \
		name=$${entry%%:*}; rest=$${entry#*:}; distance=$${rest%%:*}; message=$${rest#*:}; \
		work=$(DISTANCE_BAD)/$$name; \
		rm -rf $$work/source; mkdir -p $$work/source; cp -r rtl $$work/source/; \
		patch -s -p1 -d $$work/source < tests/cases/distance_$$name.patch || exit 1; \
		scripts/distance_boundary.sh $$work $$work/source > $$work.txt; status=$$?; \
		if [ $$status -ne 1 ] || ! grep -q "^ERROR .* at distance $$distance: $$message" $$work.txt \
			|| grep "^ERROR" $$work.txt | grep -qv " at distance $$distance: " \
			|| grep -q "Assertion failed in [^ ]*\.dut\." $$work.txt; then \
			cat $$work.txt; echo "FAIL the bench did not fail on $$name at distance $$distance alone"; exit 1; \
		fi; \
		echo "PASS $$name fails at distance $$distance alone"; \
	done
	@echo "PASS the distance count one cycle early and one cycle late both fail the bench"

# SRAM clock lead and the ECO's free sink slots on the final layout
CLOCK_TREE_DB ?= 6_final
check-clock-tree:
	@mkdir -p $(CHECKS)
	CLOCK_TREE_DB=$(CLOCK_TREE_DB) $(OPENROAD) scripts/check_clock_tree.tcl 2>&1 | tee $(CHECKS)/clock_tree.txt

# the late SRAM clock and the full leaves must both fail
check-clock-tree-bad:
	@mkdir -p $(CHECKS)
	@CLOCK_TREE_DB=$(CLOCK_TREE_DB) CLOCK_TREE_BAD=1 $(OPENROAD) scripts/check_clock_tree.tcl > $(CHECKS)/clock_tree_bad.txt 2>&1; status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q "^u_frame_buffer_0.* B_CLK .*FAIL" $(CHECKS)/clock_tree_bad.txt \
		|| ! grep -q "^u_regs.g_register_gate\[0\].u_gate .*FAIL" $(CHECKS)/clock_tree_bad.txt; then \
		cat $(CHECKS)/clock_tree_bad.txt; echo "FAIL the bad clock tree was not caught on both items"; exit 1; \
	fi
	@echo "PASS the late SRAM clock and the full control-register leaves fail, as they should"

# held data of every crossing against a reset of either side in each cycle of its handshake
check-crossing-reset:
	scripts/crossing_reset.sh $(CHECKS)/crossing_reset

# The RTL before the repairs must fail on the configuration's holding flops at a register reset and
# on the status snapshot at a core reset, and on nothing else.
CROSSING_BAD := $(CHECKS)/crossing_reset_bad
check-crossing-reset-bad:
	@rm -rf $(CROSSING_BAD)/source
	@mkdir -p $(CROSSING_BAD)/source
	@cp -r rtl $(CROSSING_BAD)/source/
	@patch -s -p1 -d $(CROSSING_BAD)/source < tests/cases/repairs_revert.patch
	@scripts/crossing_reset.sh $(CROSSING_BAD) $(CROSSING_BAD)/source > $(CROSSING_BAD).txt; status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q "^configuration  rst_reg_n .* [1-9][0-9]* *$$" $(CROSSING_BAD).txt \
		|| ! grep -q "^status         rst_core_n .* [1-9][0-9]* *$$" $(CROSSING_BAD).txt \
		|| grep -E "^(configuration|status|buffers) " $(CROSSING_BAD).txt | grep -v "^configuration  rst_reg_n\|^status         rst_core_n" \
			| grep -qv " 0 *$$"; then \
		tail -30 $(CROSSING_BAD).txt; echo "FAIL the RTL before the repairs did not fail on its two crossings alone"; exit 1; \
	fi
	@grep -m 1 "^ERROR configuration" $(CROSSING_BAD).txt
	@grep -m 1 "^ERROR status" $(CROSSING_BAD).txt
	@echo "PASS the RTL before the repairs fails on the holding flops at a register reset and on the status snapshot at a core reset"
