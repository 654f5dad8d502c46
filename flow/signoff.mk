# The whole sign-off of both revisions: every level of A0 to GDS, B0's ECO on each level's routed A0 database
# (flow/b0.mk), the command at every level of each, partitions first, then the project's own scripts on each revision
SIGNOFF_JOBS ?= 4
# --record renews runs/signoff.csv after a change that moves the figures. The release bars (--release) compare a
# run's figures with that record, and the command refuses both in one run, so `make release` records first and then
# runs every level again with the release bars
SIGNOFF_FLAGS ?=
SIGNOFF_LEVELS := $(PARTITIONS) longbill_btb $(addsuffix _b0,$(PARTITIONS) longbill_btb)

.PHONY: signoff signoff-partitions signoff-top signoff-summary release release-runs release-summary

# the project's own scripts read the sign-off runs' netlists and parasitics, so they follow them
signoff:
	@$(MAKE) --no-print-directory signoff-top b0-signoff-top
	@mkdir -p build/signoff
	@$(MAKE) --no-print-directory -k own-checks scan-shift; echo $$? > build/signoff/own_checks.status
	@$(MAKE) --no-print-directory -k own-checks scan-shift REVISION=b0; echo $$? > build/signoff/own_checks_b0.status
	@$(MAKE) --no-print-directory signoff-summary

# a run that ends in FAIL still leaves its report, which the summary reads, so the next level goes on
define signoff_rules
build/signoff/$(1).done: build/$(1)/6_final.odb build/$(1)/6_final.gds signoff/$(1).toml signoff/pending $(2)
	@mkdir -p build/signoff
	@echo "signoff: $(1)"
	@$(SIGNOFF) run signoff/$(1).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/$(1) > build/signoff/$(1).log 2>&1; \
	  echo $$$$? > $$@.status; tail -1 build/signoff/$(1).log
	@mv $$@.status $$@
endef

$(foreach partition,$(PARTITIONS),$(eval $(call signoff_rules,$(partition),)))
$(eval $(call signoff_rules,longbill_btb,$(SIGNOFF_VIEWS) $(foreach partition,$(PARTITIONS),build/signoff/$(partition).done)))

signoff-partitions: $(foreach partition,$(PARTITIONS),build/signoff/$(partition).done)
signoff-top: build/signoff/longbill_btb.done

# the verdict of each level, and a non-zero exit unless each run passed or stayed open on listed items only
signoff-summary:
	@status=0; \
	for level in $(SIGNOFF_LEVELS); do \
	  test -f build/signoff/$$level.done || { echo "$$level: no run"; status=1; continue; }; \
	  echo "$$level: $$(tail -1 build/signoff/$$level.log)"; \
	  [ "$$(cat build/signoff/$$level.done)" = 0 ] || status=1; \
	done; \
	for revision in a0 b0; do \
	  file=build/signoff/own_checks$$( [ $$revision = a0 ] || echo _$$revision ).status; \
	  if [ "$$(cat $$file 2>/dev/null)" = 0 ]; then echo "own scripts $$revision: PASS"; else echo "own scripts $$revision: FAIL or not run"; status=1; fi; \
	done; \
	exit $$status

# release: the recorded sign-off of both revisions, then each level's configuration with the release bars, where
# nothing may be open; the top's run follows its partitions' so that its levels check reads their passing runs
release:
	@$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--record
	@$(MAKE) --no-print-directory release-runs
	@$(MAKE) --no-print-directory release-summary

define release_rules
build/signoff/release_$(1).done: build/signoff/$(1).done $(2)
	@echo "release: $(1)"
	@$(SIGNOFF) run signoff/$(1).toml -j $(SIGNOFF_JOBS) --release --out build/signoff/release_$(1) > build/signoff/release_$(1).log 2>&1; \
	  echo $$$$? > $$@.status; tail -1 build/signoff/release_$(1).log
	@mv $$@.status $$@
endef

$(foreach partition,$(PARTITIONS),$(eval $(call release_rules,$(partition),)))
$(foreach partition,$(PARTITIONS),$(eval $(call release_rules,$(partition)_b0,)))
$(eval $(call release_rules,longbill_btb,$(foreach partition,$(PARTITIONS),build/signoff/release_$(partition).done)))
$(eval $(call release_rules,longbill_btb_b0,$(foreach partition,$(PARTITIONS),build/signoff/release_$(partition)_b0.done)))

release-runs: $(foreach level,$(SIGNOFF_LEVELS),build/signoff/release_$(level).done)

# the release verdict of each level; a non-zero exit unless every one is SIGNOFF PASS
release-summary:
	@status=0; \
	for level in $(SIGNOFF_LEVELS); do \
	  test -f build/signoff/release_$$level.done || { echo "$$level: no release run"; status=1; continue; }; \
	  verdict="$$(tail -1 build/signoff/release_$$level.log)"; echo "$$level: $$verdict"; \
	  case "$$verdict" in "SIGNOFF PASS"*) ;; *) status=1;; esac; \
	done; \
	exit $$status
