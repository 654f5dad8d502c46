LEVELS := btb_bank btb_hist longbill_btb
# the revision that the own checks and the scan shift simulation read: a0, or b0 with REVISION=b0
CHECK_REV := $(if $(filter b0,$(REVISION)),b0,a0)
PARTITIONS := btb_bank btb_hist
CORNERS := slow fast
VIEW_CORNERS := slow typical fast

# each level reads the sources that its design file lists, unless RTL_FILES names others
design_file = $(firstword $(wildcard designs/$(1).json) design.json)
sources = $(or $(RTL_FILES),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(call design_file,$(1))))

YOSYS ?= yosys
OPENROAD ?= openroad -no_splash -threads 4 -exit

.DELETE_ON_ERROR:
.PHONY: FORCE synth floorplan pdn gplace place cts grt place-all abstract views ci-flow check-floorplan check-floorplan-demo clean-level

# a stamp holds the hashes of a stage's inputs and is rewritten only when they change,
# so a fresh checkout with its build folder restored reruns nothing
define stamp
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(call run,LEVEL,SCRIPT,LOG[,VARIABLES])
define run
	@mkdir -p build/$(1)/logs
	@echo "$(1): $(3)"
	@LEVEL=$(1) $(4) $(OPENROAD) $(2) > build/$(1)/logs/$(3).log 2>&1 || { tail -25 build/$(1)/logs/$(3).log; exit 1; }
endef

COMMON := flow/settings.tcl flow/open.tcl

# partition views: the placed partitions' LEF and slow and fast Liberty for the top's floorplan and placement, the
# globally routed ones' Liberty for its tree and routing, and the final ones' at every corner for sign-off
VIEWS := $(foreach partition,$(PARTITIONS),build/$(partition)/$(partition).lef $(foreach corner,$(CORNERS),build/$(partition)/$(partition)_$(corner).lib))
EARLY_VIEWS := $(foreach partition,$(PARTITIONS),build/$(partition)/$(partition).lef $(foreach corner,$(CORNERS),build/$(partition)/early/$(partition)_$(corner).lib))
SIGNOFF_VIEWS := $(foreach partition,$(PARTITIONS),$(foreach corner,$(VIEW_CORNERS),build/$(partition)/signoff/$(partition)_$(corner).lib))
TOP_VIEWS := $(VIEWS)

# the top's stages before its tree read the early views
early = $(if $(filter $(1),$(PARTITIONS)),,VIEWS=early)

define level_rules
build/$(1)/stamps/synth: $$(call sources,$(1)) $$(call design_file,$(1)) flow/synth.tcl flow/settings.tcl FORCE
	$$(stamp)

build/$(1)/1_synth.v: build/$(1)/stamps/synth
	@mkdir -p build/$(1)/logs
	@echo "$(1): 1_synth"
	@LEVEL=$(1) RTL_FILES="$$(call sources,$(1))" $$(YOSYS) -c flow/synth.tcl > build/$(1)/logs/1_synth.log 2>&1 || { tail -25 build/$(1)/logs/1_synth.log; exit 1; }

build/$(1)/stamps/floorplan: build/$(1)/1_synth.v $$(COMMON) flow/levels/$(1).tcl flow/floorplan.tcl flow/floorplan/$(1).tcl flow/scan_swap.tcl $$(if $$(filter $(1),$$(PARTITIONS)),,$$(EARLY_VIEWS)) FORCE
	$$(stamp)

build/$(1)/2_floorplan.odb: build/$(1)/stamps/floorplan
	$$(call run,$(1),flow/floorplan.tcl,2_floorplan,$$(call early,$(1)))

build/$(1)/stamps/pdn: build/$(1)/2_floorplan.odb $$(COMMON) flow/levels/$(1).tcl flow/pdn.tcl flow/pdn/$$(if $$(filter $(1),$$(PARTITIONS)),partition,top).tcl FORCE
	$$(stamp)

build/$(1)/3_pdn.odb: build/$(1)/stamps/pdn
	$$(call run,$(1),flow/pdn.tcl,3_pdn,$$(call early,$(1)))

build/$(1)/stamps/gplace: build/$(1)/3_pdn.odb $$(COMMON) flow/levels/$(1).tcl flow/global_place.tcl constraints/$(1).func.sdc FORCE
	$$(stamp)

build/$(1)/4_1_gplace.odb: build/$(1)/stamps/gplace
	$$(call run,$(1),flow/global_place.tcl,4_1_gplace,$$(call early,$(1)))

build/$(1)/stamps/place: build/$(1)/4_1_gplace.odb $$(COMMON) flow/levels/$(1).tcl flow/repair.tcl constraints/$(1).func.sdc FORCE
	$$(stamp)

build/$(1)/4_place.odb: build/$(1)/stamps/place
	$$(call run,$(1),flow/repair.tcl,4_place,$$(call early,$(1)))

build/$(1)/stamps/timing: build/$(1)/4_place.odb $$(COMMON) flow/timing.tcl constraints/$(1).func.sdc FORCE
	$$(stamp)

build/$(1)/reports/4_place_%.summary.txt: build/$(1)/stamps/timing
	$$(call run,$(1),flow/timing.tcl,4_place_timing_$$*,STAGE=4_place CORNER=$$* $$(call early,$(1)))
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

define view_rules
build/$(1)/stamps/early_abstract: build/$(1)/4_place.odb $$(COMMON) flow/clocked.tcl flow/abstract.tcl constraints/$(1).func.sdc FORCE
	$$(stamp)

build/$(1)/early/$(1)_%.lib: build/$(1)/stamps/early_abstract
	$$(call run,$(1),flow/abstract.tcl,early_abstract_$$*,CORNER=$$* ABSTRACT_STAGE=4_place)

build/$(1)/$(1).lef: build/$(1)/early/$(1)_slow.lib
	@test -f $$@

build/$(1)/stamps/abstract: build/$(1)/6_1_grt.odb $$(COMMON) flow/clocked.tcl flow/abstract.tcl constraints/$(1).func.sdc FORCE
	$$(stamp)

build/$(1)/$(1)_%.lib: build/$(1)/stamps/abstract
	$$(call run,$(1),flow/abstract.tcl,abstract_$$*,CORNER=$$* ABSTRACT_STAGE=6_1_grt)

build/$(1)/$(1)_clock_slow.txt: build/$(1)/$(1)_slow.lib
	@test -f $$@

build/$(1)/stamps/signoff_abstract: build/$(1)/6_final.odb $$(COMMON) flow/clocked.tcl flow/abstract.tcl constraints/$(1).func.sdc FORCE
	$$(stamp)

build/$(1)/signoff/$(1)_%.lib: build/$(1)/stamps/signoff_abstract
	$$(call run,$(1),flow/abstract.tcl,signoff_abstract_$$*,CORNER=$$* ABSTRACT_STAGE=6_final)
endef

$(foreach partition,$(PARTITIONS),$(eval $(call view_rules,$(partition))))

# a partition builds its tree from its pin, and the top balances each partition pin against the partition's port
# registers' latency, which the partition's slow view records
cts_script = $(if $(filter $(1),$(PARTITIONS)),flow/cts.tcl,flow/top_cts.tcl)
grt_script = $(if $(filter $(1),$(PARTITIONS)),flow/global_route.tcl,flow/top_global_route.tcl)
grt_inputs = $(if $(filter $(1),$(PARTITIONS)),,flow/partition_escape.tcl flow/top_clock.tcl flow/top_global_route.tcl)
cts_inputs = $(if $(filter $(1),$(PARTITIONS)),,flow/partition_escape.tcl flow/top_clock.tcl $(TOP_VIEWS) $(foreach partition,$(PARTITIONS),build/$(partition)/$(partition)_clock_slow.txt))

define tree_rules
build/$(1)/stamps/cts: build/$(1)/4_place.odb $$(COMMON) flow/levels/$(1).tcl flow/clocked.tcl $$(call cts_script,$(1)) $$(call cts_inputs,$(1)) constraints/$(1).func.sdc FORCE
	$$(stamp)

build/$(1)/5_cts.odb: build/$(1)/stamps/cts
	$$(call run,$(1),$$(call cts_script,$(1)),5_cts)

build/$(1)/stamps/grt: build/$(1)/5_cts.odb $$(COMMON) flow/levels/$(1).tcl flow/routing/$(1).tcl flow/clocked.tcl flow/global_route.tcl $$(call grt_inputs,$(1)) constraints/$(1).func.sdc FORCE
	$$(stamp)

build/$(1)/6_1_grt.odb: build/$(1)/stamps/grt
	$$(call run,$(1),$$(call grt_script,$(1)),6_1_grt)

build/$(1)/stamps/5_cts_timing build/$(1)/stamps/6_1_grt_timing: build/$(1)/stamps/%_timing: build/$(1)/%.odb $$(COMMON) flow/clocked.tcl flow/timing.tcl constraints/$(1).func.sdc FORCE
	$$(stamp)

build/$(1)/reports/5_cts_%.summary.txt: build/$(1)/stamps/5_cts_timing
	$$(call run,$(1),flow/timing.tcl,5_cts_timing_$$*,STAGE=5_cts CORNER=$$*)

build/$(1)/reports/6_1_grt_%.summary.txt: build/$(1)/stamps/6_1_grt_timing
	$$(call run,$(1),flow/timing.tcl,6_1_grt_timing_$$*,STAGE=6_1_grt CORNER=$$*)
endef

$(foreach level,$(LEVELS),$(eval $(call tree_rules,$(level))))

# stage targets for LEVEL
synth: build/$(LEVEL)/1_synth.v
floorplan: build/$(LEVEL)/2_floorplan.odb
pdn: build/$(LEVEL)/3_pdn.odb
gplace: build/$(LEVEL)/4_1_gplace.odb
place: $(foreach corner,$(CORNERS),build/$(LEVEL)/reports/4_place_$(corner).summary.txt)
	@cat $^
abstract: $(filter build/$(LEVEL)/%,$(VIEWS))
views: $(VIEWS)
cts: $(foreach corner,$(CORNERS),build/$(LEVEL)/reports/5_cts_$(corner).summary.txt)
	@cat $^
grt: $(foreach corner,$(CORNERS),build/$(LEVEL)/reports/6_1_grt_$(corner).summary.txt)
	@cat $^
place-all: $(foreach level,$(LEVELS),$(foreach corner,$(CORNERS),build/$(level)/reports/4_place_$(corner).summary.txt)) $(VIEWS)

clean-level:
	rm -rf build/$(LEVEL)

# floorplan and scan targets on the placed design
CHECK_DB ?= build/$(LEVEL)/4_place.odb

check-floorplan: $(CHECK_DB)
	@LEVEL=$(LEVEL) DB=$(CHECK_DB) $(OPENROAD) scripts/check_floorplan.tcl

# the check must fail on a settings file that contradicts the layout, and on a missing database
check-floorplan-demo: build/btb_bank/4_1_gplace.odb
	@mkdir -p build/check_demo
	@sed 's/u_way0 {master fakeram_256x64 edge west orient MY}/u_way0 {master fakeram_256x64 edge west orient R0}/' flow/levels/btb_bank.tcl > build/check_demo/btb_bank.tcl
	@cmp -s flow/levels/btb_bank.tcl build/check_demo/btb_bank.tcl && { echo "check-floorplan-demo: the settings were not altered"; exit 1; } || true
	@if LEVEL=btb_bank DB=build/btb_bank/4_1_gplace.odb SETTINGS=build/check_demo/btb_bank.tcl $(OPENROAD) scripts/check_floorplan.tcl > build/check_demo/wrong_settings.log 2>&1; then \
	  echo "check-floorplan-demo: a wrong settings file passed"; exit 1; fi
	@grep -h "FAIL u_way0" build/check_demo/wrong_settings.log
	@if LEVEL=btb_bank DB=build/check_demo/missing.odb $(OPENROAD) scripts/check_floorplan.tcl > build/check_demo/missing_database.log 2>&1; then \
	  echo "check-floorplan-demo: a missing database passed"; exit 1; fi
	@grep -h "is missing" build/check_demo/missing_database.log
	@echo "check-floorplan-demo: both bad inputs failed as they should"

# the bank through global placement, for CI
ci-flow: build/btb_bank/4_1_gplace.odb
	@for mode in func shift; do \
	  LEVEL=btb_bank STAGE=4_1_gplace MODE=$$mode $(OPENROAD) flow/ci_checks.tcl > build/btb_bank/logs/ci_$$mode.log 2>&1 || { grep -E "FAIL|Error" build/btb_bank/logs/ci_$$mode.log; exit 1; }; \
	  tail -1 build/btb_bank/logs/ci_$$mode.log; \
	done
	@LEVEL=btb_bank DB=build/btb_bank/4_1_gplace.odb $(OPENROAD) scripts/check_floorplan.tcl > build/btb_bank/logs/ci_floorplan.log 2>&1 || { grep -E "FAIL|Error" build/btb_bank/logs/ci_floorplan.log; exit 1; }
	@tail -1 build/btb_bank/logs/ci_floorplan.log

# layout pictures, rendered offscreen from a stage database: the README's top and each partition for runs/
PICTURE_STAGE ?= 4_place
.PHONY: picture pictures
picture: build/longbill_btb/$(PICTURE_STAGE).odb
	QT_QPA_PLATFORM=offscreen LEVEL=longbill_btb STAGE=$(PICTURE_STAGE) PICTURE=build/longbill_btb/layout_full.png openroad -no_splash -exit flow/picture.tcl > build/longbill_btb/logs/picture.log 2>&1
	convert build/longbill_btb/layout_full.png -resize 1400x -strip doc/layout.png

pictures: picture $(foreach partition,$(PARTITIONS),build/$(partition)/$(PICTURE_STAGE).odb)
	@mkdir -p runs/pictures
	@for level in $(PARTITIONS); do \
	  QT_QPA_PLATFORM=offscreen LEVEL=$$level STAGE=$(PICTURE_STAGE) PICTURE=build/$$level/layout_full.png openroad -no_splash -exit flow/picture.tcl > build/$$level/logs/picture.log 2>&1 || exit 1; \
	  convert build/$$level/layout_full.png -resize 600x -colors 64 -strip runs/pictures/$${level}_$(PICTURE_STAGE).png; \
	done
