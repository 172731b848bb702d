# scan shift simulation
.PHONY: check-scan check-scan-bad

NETLIST ?= build/btu/6_final.v
SCAN_CUT_CHAIN ?= 3

check-scan: $(NETLIST)
	$(PYTHON) scripts/scan_shift.py $(NETLIST) --work build/scan/check

# the cut chain must fail in the trace and in the simulation, and no other chain may fail
check-scan-bad: $(NETLIST)
	@mkdir -p build/scan
	@$(PYTHON) scripts/scan_shift.py $(NETLIST) --work build/scan/bad --cut $(SCAN_CUT_CHAIN) > build/scan/bad.txt; status=$$?; \
	cat build/scan/bad.txt; \
	if [ $$status -ne 1 ] \
	    || ! grep -q "^FAIL chain $(SCAN_CUT_CHAIN) trace:" build/scan/bad.txt \
	    || ! grep -q "^FAIL chain $(SCAN_CUT_CHAIN) simulation:" build/scan/bad.txt \
	    || [ $$(grep -c "^FAIL chain " build/scan/bad.txt) -ne $$(grep -c "^FAIL chain $(SCAN_CUT_CHAIN) " build/scan/bad.txt) ]; then \
		echo "FAIL the cut in chain $(SCAN_CUT_CHAIN) was not caught on that chain alone"; exit 1; \
	fi
	@echo "PASS the check fails on the cut chain $(SCAN_CUT_CHAIN), as it should"
