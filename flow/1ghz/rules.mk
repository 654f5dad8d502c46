# The grade's sign-off runs read their configurations from the project's root, where the lock check finds the
# locked limits, and write under build/1ghz/signoff, which is this work area's build/signoff. Each level's release
# run starts as soon as its recorded run has passed.
ifeq ($(PROJECT_ROOT),)
$(error PROJECT_ROOT is unset: the grade's targets run from the project's make)
endif
GRADE := 1ghz
GRADE_OUT := build/$(GRADE)
GRADE_LEVELS := $(PARTITIONS) longbill_btb

.PHONY: grade-partitions grade-signoff grade-release grade-summary grade-times

# $(call grade_run,LEVEL,FLAGS,RUN): one sign-off run, its status in build/signoff/RUN.status
define grade_run
	@mkdir -p build/signoff
	@echo "signoff: $(1)_$(GRADE) $(2)"
	@start=$$(date +%s); \
	  ( cd $(PROJECT_ROOT) && $(SIGNOFF) run signoff/$(1)_$(GRADE).toml -j $(SIGNOFF_JOBS) $(2) --out $(GRADE_OUT)/signoff/$(3) ) \
	  > build/signoff/$(3).log 2>&1; echo $$? > build/signoff/$(3).status; \
	  echo "$(1) signoff$(subst --,_,$(2)) $$start $$(date +%s)" >> build/stage_times.txt; tail -1 build/signoff/$(3).log
endef

define grade_rules
build/signoff/$(1).recorded: build/$(1)/6_final.odb build/$(1)/6_final.gds $(PROJECT_ROOT)/signoff/$(1)_$(GRADE).toml \
  $(PROJECT_ROOT)/signoff/$(1)_$(GRADE).limits.toml $(PROJECT_ROOT)/signoff/pending $(2)
	$$(call grade_run,$(1),--record,$(1))
	@mv build/signoff/$(1).status $$@

build/signoff/release_$(1).released: build/signoff/$(1).recorded
	@grep -q "^SIGNOFF PASS" build/signoff/$(1).log || { echo "release: $(1)_$(GRADE) did not pass its recorded run"; exit 1; }
	$$(call grade_run,$(1),--release,release_$(1))
	@mv build/signoff/release_$(1).status $$@
endef

$(foreach partition,$(PARTITIONS),$(eval $(call grade_rules,$(partition),)))
$(eval $(call grade_rules,longbill_btb,$(SIGNOFF_VIEWS) $(foreach partition,$(PARTITIONS),build/signoff/$(partition).recorded)))

grade-partitions: $(foreach partition,$(PARTITIONS),build/signoff/$(partition).recorded)

# the project's own scripts read the recorded runs' netlists and parasitics
build/signoff/own_checks.status: $(foreach level,$(GRADE_LEVELS),build/signoff/$(level).recorded)
	@$(MAKE) --no-print-directory -k own-checks scan-shift; echo $$? > $@

grade-signoff: build/signoff/own_checks.status
	@$(MAKE) --no-print-directory -f Makefile -f flow/1ghz/rules.mk grade-summary RUN_KIND=recorded

grade-release: build/signoff/own_checks.status $(foreach level,$(GRADE_LEVELS),build/signoff/release_$(level).released)
	@$(MAKE) --no-print-directory -f Makefile -f flow/1ghz/rules.mk grade-summary RUN_KIND=released

# the verdict of each level, and a non-zero exit unless each passed and the own scripts passed
RUN_KIND ?= recorded
grade-summary:
	@status=0; \
	for level in $(GRADE_LEVELS); do \
	  run=$(if $(filter released,$(RUN_KIND)),release_)$$level; \
	  test -f build/signoff/$$run.$(RUN_KIND) || { echo "$${level}_$(GRADE): no run"; status=1; continue; }; \
	  verdict="$$(tail -1 build/signoff/$$run.log)"; echo "$${level}_$(GRADE): $$verdict"; \
	  case "$$verdict" in "SIGNOFF PASS"*) ;; *) status=1;; esac; \
	done; \
	if [ "$$(cat build/signoff/own_checks.status 2>/dev/null)" = 0 ]; then echo "own scripts $(GRADE): PASS"; \
	else echo "own scripts $(GRADE): FAIL or not run"; status=1; fi; \
	exit $$status

# each stage's start, end and minutes, in the order they ended
grade-times:
	@test -s build/stage_times.txt || { echo "grade-times: no stage has ended"; exit 1; }
	@awk '{ printf "%-14s %-28s %s %s %6.1f\n", $$1, $$2, strftime("%H:%M:%S", $$3, 1), strftime("%H:%M:%S", $$4, 1), ($$4 - $$3) / 60 }' \
	  build/stage_times.txt

# A partition's route that ends with violations gets those nets routed again before its extraction. The step writes
# the routed database in place, and the extraction waits for it without hashing it as an input.
define route_drc_rules
build/$(1)/6_route.drc: build/$(1)/6_route.odb flow/1ghz/route_drc.tcl
	$$(call run,$(1),flow/1ghz/route_drc.tcl,6_2_route_drc)
	@grep -h -E "^(route_drc|drc_violations)" build/$(1)/logs/6_2_route_drc.log > $$@

build/$(1)/stamps/eco: | build/$(1)/6_route.drc
endef

$(foreach partition,$(PARTITIONS),$(eval $(call route_drc_rules,$(partition))))
