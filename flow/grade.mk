# The 1 GHz grade: A0's frozen RTL closed at a 1,000 ps core clock, built by A0's make rules in its own work area
# (flow/1ghz/work.sh) into build/1ghz, and signed off by its own configurations (signoff/LEVEL_1ghz.toml)
GRADE_PERIOD_PS := 1000
GRADE_BUILD := build/1ghz
GRADE_WORK := $(GRADE_BUILD)/work
GRADE_MAKE = $(MAKE) --no-print-directory -C $(GRADE_WORK) -f Makefile -f flow/1ghz/rules.mk PROJECT_ROOT=$(CURDIR)

.PHONY: grade-work signoff-1ghz release-1ghz handoff-1ghz grade-1ghz-%

grade-work:
	@mkdir -p $(GRADE_BUILD)
	@bash flow/1ghz/work.sh $(GRADE_WORK) $(GRADE_PERIOD_PS)

# every level to GDS, the sign-off runs with --record and the project's scripts
signoff-1ghz: grade-work
	@$(GRADE_MAKE) grade-signoff

# release 1.1: as signoff-1ghz, and each level's release run once its recorded run has passed, with A0's and B0's
# inputs held to release 1.0's
release-1ghz: grade-work release-inputs
	@$(GRADE_MAKE) grade-release
	@$(GRADE_MAKE) grade-times

# the grade's views, in build/1ghz/handoff/a0, since the work area builds the grade under A0's names
handoff-1ghz: grade-work
	@$(GRADE_MAKE) handoff-a0

# make handoff takes the grade too once every level has its final database
grade_databases := $(foreach level,$(LEVELS),$(GRADE_BUILD)/$(level)/6_final.odb)
handoff: $(if $(filter-out $(wildcard $(grade_databases)),$(grade_databases)),,handoff-1ghz)

# any of the work area's targets, as in grade-1ghz-grt LEVEL=btb_bank
grade-1ghz-%: grade-work
	@$(GRADE_MAKE) $*

# CI: the grade's configurations and design files, the locked bench at 1.000 ns, and an early run on each level's
# synthesized netlist
.PHONY: test-1ghz
test-1ghz: grade-work
	@$(GRADE_MAKE) $(foreach level,$(LEVELS),build/$(level)/1_synth.v)
	@mkdir -p $(GRADE_BUILD)/signoff
	@for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$${level}_1ghz.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out $(GRADE_BUILD)/signoff/ci_$$level \
	    > $(GRADE_BUILD)/signoff/ci_$$level.log 2>&1; status=$$?; \
	  grep -E "^(PASS|FAIL|ERROR|OPEN)|SIGNOFF" $(GRADE_BUILD)/signoff/ci_$$level.log; [ $$status -eq 0 ] || exit 1; \
	  $(SIGNOFF) run signoff/$${level}_1ghz.toml --early $(GRADE_BUILD)/$$level/1_synth.v -j $(SIGNOFF_CORES) \
	    --out $(GRADE_BUILD)/signoff/early_$$level > $(GRADE_BUILD)/signoff/early_$$level.log 2>&1; status=$$?; \
	  grep -E "^(PASS|FAIL|ERROR|OPEN)|^ +(error|note)|SIGNOFF" $(GRADE_BUILD)/signoff/early_$$level.log; [ $$status -eq 0 ] || exit 1; \
	done
