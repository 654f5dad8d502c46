# The 1 GHz grade: A0's frozen RTL closed at a 1,000 ps core clock, built by A0's make rules in its own work area
# (flow/1ghz/work.sh) into build/1ghz, and signed off by its own configurations (signoff/LEVEL_1ghz.toml)
GRADE_PERIOD_PS := 1000
GRADE_BUILD := build/1ghz
GRADE_WORK := $(GRADE_BUILD)/work
GRADE_MAKE = $(MAKE) --no-print-directory -C $(GRADE_WORK) -f Makefile -f flow/1ghz/rules.mk

.PHONY: grade-work grade-1ghz-%

grade-work:
	@mkdir -p $(GRADE_BUILD)
	@bash flow/1ghz/work.sh $(GRADE_WORK) $(GRADE_PERIOD_PS)

# any of the work area's targets, as in grade-1ghz-grt LEVEL=btb_bank
grade-1ghz-%: grade-work
	@$(GRADE_MAKE) $*
