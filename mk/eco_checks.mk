ECO_CHECKS := build/checks
ECO_LOCKSTEP_SEEDS ?= 1 2 3

.PHONY: check-eco-lockstep check-eco-lockstep-bad

# the patched revision with CONTROL.IDLE_CLOSE at 0 against the base, cycle for cycle, on random
# tracing, flushes, register writes and resets
check-eco-lockstep: eco-source
	@mkdir -p $(ECO_CHECKS)
	@status=0; \
	for seed in $(ECO_LOCKSTEP_SEEDS); do \
		scripts/eco_lockstep.sh $(ECO_CHECKS)/eco-lockstep $(ECO_SOURCE) seed_$$seed +seed=$$seed +run_us=600 \
			> $(ECO_CHECKS)/eco-lockstep-seed_$$seed.txt; result=$$?; \
		grep -E "^(MISMATCH|FAIL|PASS|MATCH)|compared|Assertion failed" $(ECO_CHECKS)/eco-lockstep-seed_$$seed.txt | sed "s/^/seed $$seed: /"; \
		[ $$result -eq 0 ] || status=1; \
	done; \
	exit $$status

# With the enable set, the patched revision closes idle frames that the base leaves open. The
# comparison must fail, and first on the frame stream.
check-eco-lockstep-bad: eco-source
	@scripts/eco_lockstep.sh $(ECO_CHECKS)/eco-lockstep $(ECO_SOURCE) bad +seed=1 +run_us=300 +idle_close=1 \
		> $(ECO_CHECKS)/eco-lockstep-bad.txt; status=$$?; \
	if [ $$status -ne 1 ] || ! grep -m 1 "^MISMATCH" $(ECO_CHECKS)/eco-lockstep-bad.txt | grep -q "^MISMATCH fs_"; then \
		cat $(ECO_CHECKS)/eco-lockstep-bad.txt; echo "FAIL the enabled idle close did not fail the lockstep on the stream"; exit 1; \
	fi
	@grep -m 1 "^MISMATCH" $(ECO_CHECKS)/eco-lockstep-bad.txt
	@echo "PASS the enabled idle close fails the lockstep on the frame stream"
