# continuous integration: the bench, mutants and early sign-off at every level, and the bank through global placement
SIGNOFF := signoff
SIGNOFF_CORES ?= 4
EARLY_INPUTS := build/btb_bank/4_1_gplace.odb build/btb_hist/1_synth.v build/longbill_btb/1_synth.v

.PHONY: test test-function test-early

# bench, coverage and mutants at three levels, the bank flow and its floorplan and chain checks, three early runs, the
# checker's own bad inputs, and the 1 GHz grade's bench and early runs
test: test-function ci-flow test-early check-floorplan-demo check-scan-demo test-1ghz
	@echo "15 passed, 0 failed"

# bench, coverage and mutants of the three levels side by side
test-function:
	@mkdir -p build/signoff
	@pids=""; \
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/ci_$$level > build/signoff/ci_$$level.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	status=0; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for level in $(LEVELS); do grep -E "^(PASS|FAIL|ERROR|OPEN)|survivor|SIGNOFF" build/signoff/ci_$$level.log; done; \
	exit $$status

# constraints and taps on the placed bank and the synthesized history partition and top
test-early: $(EARLY_INPUTS)
	@for run in "btb_bank build/btb_bank/4_1_gplace.odb" "btb_hist build/btb_hist/1_synth.v" "longbill_btb build/longbill_btb/1_synth.v"; do \
	  set -- $$run; \
	  $(SIGNOFF) run signoff/$$1.toml --early $$2 -j $(SIGNOFF_CORES) --out build/signoff/early_$$1 > build/signoff/early_$$1.log 2>&1; \
	  status=$$?; \
	  grep -E "^(PASS|FAIL|ERROR|OPEN)|^ +(error|note)|SIGNOFF" build/signoff/early_$$1.log; \
	  [ $$status -eq 0 ] || exit 1; \
	done
