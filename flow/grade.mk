# The 1 GHz grade: A0's frozen RTL closed at a 1,000 ps core clock, built by A0's make rules in its own work area
# (flow/1ghz/work.sh) into build/1ghz, and signed off by its own configurations (signoff/LEVEL_1ghz.toml)
GRADE_PERIOD_PS := 1000
GRADE_BUILD := build/1ghz
GRADE_WORK := $(GRADE_BUILD)/work
GRADE_MAKE = $(MAKE) --no-print-directory -C $(GRADE_WORK) -f Makefile -f flow/1ghz/rules.mk PROJECT_ROOT=$(CURDIR)
# A0's floorplans and placed abstracts, against which make compare-1ghz holds the grade's interface
COMPARE_A0 := $(foreach level,$(LEVELS),build/$(level)/2_floorplan.odb) $(foreach partition,$(PARTITIONS),build/$(partition)/$(partition).lef)

.PHONY: grade-work signoff-1ghz release-1ghz handoff-1ghz grade-1ghz-%

grade-work:
	@mkdir -p $(GRADE_BUILD)
	@bash flow/1ghz/work.sh $(GRADE_WORK) $(GRADE_PERIOD_PS)

# every level to GDS, the sign-off runs with --record and the project's scripts
signoff-1ghz: grade-work
	@$(GRADE_MAKE) grade-signoff

# release 1.1: as signoff-1ghz, and each level's release run once its recorded run has passed, with A0's and B0's
# inputs held to release 1.0's, then the grade's views and their interface against A0's. A0's floorplans and placed
# abstracts, which the comparison reads, build beside the grade under make -j.
release-1ghz: grade-work release-inputs $(COMPARE_A0)
	@$(GRADE_MAKE) grade-release
	@$(GRADE_MAKE) handoff-a0
	@$(MAKE) --no-print-directory compare-1ghz
	@$(GRADE_MAKE) grade-times

# the grade's views, in build/1ghz/handoff/a0, since the work area builds the grade under A0's names
handoff-1ghz: grade-work
	@$(GRADE_MAKE) handoff-a0

# make handoff takes the grade too once every level has its final database
grade_databases := $(foreach level,$(LEVELS),$(GRADE_BUILD)/$(level)/6_final.odb)
handoff: $(if $(filter-out $(wildcard $(grade_databases)),$(grade_databases)),,handoff-1ghz)

# routed layout pictures of the grade's levels, in runs/pictures
.PHONY: pictures-1ghz
pictures-1ghz: grade-work
	@mkdir -p $(GRADE_WORK)/doc runs/pictures
	@$(GRADE_MAKE) pictures PICTURE_STAGE=6_final
	@cp $(GRADE_WORK)/doc/layout.png runs/pictures/1ghz_longbill_btb_6_final.png
	@$(foreach partition,$(PARTITIONS),cp $(GRADE_WORK)/runs/pictures/$(partition)_6_final.png runs/pictures/1ghz_$(partition)_6_final.png;)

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

# the grade's interface against A0's: every level's pin order, the partitions' placed abstracts, and the top's outline
# and partition placements, from the grade's stage database (COMPARE_STAGE=2_floorplan before it is routed)
COMPARE_GRADE ?= $(GRADE_BUILD)
COMPARE_STAGE ?= 6_final
COMPARE_OUT ?= build/compare_1ghz
COMPARE_OPENROAD := openroad -no_splash -threads 2 -exit

.PHONY: compare-1ghz compare-1ghz-demo

# A0's floorplans and placed abstracts are built here, and the grade's files are only read, because the grade's own
# build may be running in its folder.
compare-1ghz: $(COMPARE_A0)
	@GRADE=$(COMPARE_GRADE) STAGE=$(COMPARE_STAGE) OUT=$(COMPARE_OUT) PARTITIONS="$(PARTITIONS)" \
	  TOP="$(filter-out $(PARTITIONS),$(LEVELS))" OPENROAD="$(COMPARE_OPENROAD)" tclsh scripts/compare_1ghz.tcl

# The stand-in grade is A0's own floorplans and abstracts, with the bank's hand-off pin order moved by one pin and
# one pin of the history partition's abstract on M4, so the check must fail on exactly those two. A grade folder that
# does not exist must fail every check.
COMPARE_DEMO := build/compare_1ghz_demo
COMPARE_FAULTS := btb_bank pin order, btb_hist abstract
COMPARE_ABSENT := btb_bank pin order, btb_hist pin order, longbill_btb pin order, btb_bank abstract, btb_hist abstract, longbill_btb placement

compare-1ghz-demo: $(COMPARE_A0)
	@rm -rf $(COMPARE_DEMO)
	@$(foreach level,$(LEVELS),mkdir -p $(COMPARE_DEMO)/grade/$(level) && \
	  ln -s $(CURDIR)/build/$(level)/2_floorplan.odb $(COMPARE_DEMO)/grade/$(level)/6_final.odb;)
	@$(foreach partition,$(PARTITIONS),cp build/$(partition)/$(partition).lef $(COMPARE_DEMO)/grade/$(partition)/;)
	@sed -i '/^  PIN hist_valid$$/,/^  END hist_valid$$/s/LAYER M5 ;/LAYER M4 ;/' $(COMPARE_DEMO)/grade/btb_hist/btb_hist.lef
	@! cmp -s build/btb_hist/btb_hist.lef $(COMPARE_DEMO)/grade/btb_hist/btb_hist.lef || { echo "compare-1ghz-demo: the abstract was not altered"; exit 1; }
	@mkdir -p $(COMPARE_DEMO)/grade/handoff/a0/btb_bank
	@DB=build/btb_bank/2_floorplan.odb PIN_ORDER=$(COMPARE_DEMO)/btb_bank.pins.csv $(COMPARE_OPENROAD) scripts/pin_order.tcl \
	  > $(COMPARE_DEMO)/pin_order.log 2>&1 || { tail -5 $(COMPARE_DEMO)/pin_order.log; exit 1; }
	@awk -F, -v OFS=, '$$1 == "lkp_valid" { $$8 = sprintf("%.3f", $$8 + 0.864) } { print }' $(COMPARE_DEMO)/btb_bank.pins.csv \
	  > $(COMPARE_DEMO)/grade/handoff/a0/btb_bank/btb_bank.pins.csv
	@! cmp -s $(COMPARE_DEMO)/btb_bank.pins.csv $(COMPARE_DEMO)/grade/handoff/a0/btb_bank/btb_bank.pins.csv || { echo "compare-1ghz-demo: the pin order was not altered"; exit 1; }
	@sha256sum $(COMPARE_DEMO)/grade/btb_bank/6_final.odb > $(COMPARE_DEMO)/grade/handoff/a0/btb_bank/sources.sha256
	@if $(MAKE) --no-print-directory compare-1ghz COMPARE_GRADE=$(COMPARE_DEMO)/grade COMPARE_STAGE=6_final \
	  COMPARE_OUT=$(COMPARE_DEMO)/faults > $(COMPARE_DEMO)/faults.log 2>&1; then \
	  echo "compare-1ghz-demo: a moved pin and a pin on another layer passed"; exit 1; fi
	@grep -h -E "FAIL|^  |/handoff/" $(COMPARE_DEMO)/faults.log
	@grep -q "^btb_bank: the grade's pin order from $(COMPARE_DEMO)/grade/handoff" $(COMPARE_DEMO)/faults.log \
	  || { echo "compare-1ghz-demo: the hand-off's pin order was not read"; exit 1; }
	@grep -qxF "compare_1ghz: FAIL ($(COMPARE_FAULTS))" $(COMPARE_DEMO)/faults.log \
	  || { echo "compare-1ghz-demo: the check did not fail on exactly $(COMPARE_FAULTS)"; exit 1; }
	@if $(MAKE) --no-print-directory compare-1ghz COMPARE_GRADE=$(COMPARE_DEMO)/absent \
	  COMPARE_OUT=$(COMPARE_DEMO)/absent_out > $(COMPARE_DEMO)/absent.log 2>&1; then \
	  echo "compare-1ghz-demo: a missing grade passed"; exit 1; fi
	@grep -h -E "FAIL" $(COMPARE_DEMO)/absent.log
	@grep -qxF "compare_1ghz: FAIL ($(COMPARE_ABSENT))" $(COMPARE_DEMO)/absent.log \
	  || { echo "compare-1ghz-demo: a missing grade did not fail every check"; exit 1; }
	@echo "compare-1ghz-demo: both bad inputs failed as they should"
