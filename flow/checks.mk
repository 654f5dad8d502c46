# the project's own checks of the targets that signoff does not measure, on the final databases and the sign-off runs
CHECK_OPENROAD := timeout 3600 openroad -no_splash -threads 1 -exit
CHECK_STA := timeout 3600 sta -no_splash -threads 1 -exit
# REVISION=b0 runs the checks on revision B0's databases, sign-off runs and constraints (scripts/revision.tcl), with
# their logs under build/checks/b0
CHECKS := build/checks$(if $(filter b0,$(CHECK_REV)),/b0)
export REV := $(CHECK_REV)
TOP_LEVEL := longbill_btb
MODES := func shift
FLAT_RUNS := $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),flat-timing-$(mode)-$(corner)))

.PHONY: own-checks own-checks-demo xcheck xcheck-demo design-shares design-shares-demo clock-transition clock-transition-demo \
	ir-shares ir-shares-demo flat-timing flat-timing-demo $(FLAT_RUNS) \
	$(foreach level,$(LEVELS),design-shares-$(level) clock-transition-$(level))

own-checks: xcheck design-shares clock-transition ir-shares flat-timing

own-checks-demo: xcheck-demo design-shares-demo clock-transition-demo ir-shares-demo flat-timing-demo

# four-state simulation of the RTL: no control output unknown after reset
XCHECK_SEED ?= 1
xcheck_sources = $(call sources,$(TOP_LEVEL)) models/fakeram_256x64.v models/fakeregfile_64x64.v scripts/xcheck/icg_model.v

# $(call xcheck_run,NAME,SOURCES)
define xcheck_run
	@mkdir -p $(CHECKS)/$(1)
	@tclsh scripts/xcheck/ports.tcl rtl/$(TOP_LEVEL).v $(TOP_LEVEL) $(CHECKS)/$(1)/$(TOP_LEVEL)_ports.vh
	@iverilog -g2005 -I $(CHECKS)/$(1) -s control_x_tb -o $(CHECKS)/$(1)/control_x_tb.vvp scripts/xcheck/control_x_tb.v $(2)
	@timeout 600 vvp -n $(CHECKS)/$(1)/control_x_tb.vvp +seed=$(XCHECK_SEED) > $(CHECKS)/$(1).log 2>&1; echo $$? > $(CHECKS)/$(1).status
endef

xcheck:
	@command -v iverilog > /dev/null || { echo "xcheck: iverilog is not installed"; exit 1; }
	$(call xcheck_run,xcheck,$(xcheck_sources))
	@grep -E "^(cycle|xcheck)" $(CHECKS)/xcheck.log
	@test "$$(cat $(CHECKS)/xcheck.status)" = 0 && grep -q "^xcheck: PASS" $(CHECKS)/xcheck.log

# the intake buffer count without its reset stays unknown, and dec_ready with it
xcheck-demo:
	@mkdir -p $(CHECKS)/xcheck_demo
	@sed 's/count <= {COUNT_BITS{1.b0}};/count <= count;/' rtl/top_intake.v > $(CHECKS)/xcheck_demo/top_intake.v
	@! cmp -s rtl/top_intake.v $(CHECKS)/xcheck_demo/top_intake.v || { echo "xcheck-demo: the RTL was not altered"; exit 1; }
	$(call xcheck_run,xcheck_demo,$(filter-out rtl/top_intake.v,$(xcheck_sources)) $(CHECKS)/xcheck_demo/top_intake.v)
	@test "$$(cat $(CHECKS)/xcheck_demo.status)" != 0 || { echo "xcheck-demo: an intake count without reset passed"; exit 1; }
	@grep -m 3 "dec_ready is x" $(CHECKS)/xcheck_demo.log
	@grep "^xcheck: FAIL" $(CHECKS)/xcheck_demo.log
	@echo "xcheck-demo: the bad RTL failed as it should"

# SLVT and hold-buffer shares, starting utilization and channels
SHARES_DB ?= 6_final

design-shares: $(foreach level,$(LEVELS),design-shares-$(level))

$(foreach level,$(LEVELS),design-shares-$(level)): design-shares-%:
	@mkdir -p $(CHECKS)
	@LEVEL=$* DB=build/$*/$(if $(filter b0,$(CHECK_REV)),b0/)$(SHARES_DB).odb $(CHECK_OPENROAD) scripts/design_shares.tcl > $(CHECKS)/design_shares_$*.log 2>&1; \
	  status=$$?; grep -E "^[a-z_]+ |Error" $(CHECKS)/design_shares_$*.log | grep -v "^\[" ; exit $$status

# the bank measured against the history partition's floorplan misses its starting utilization
design-shares-demo:
	@mkdir -p $(CHECKS)
	@if LEVEL=btb_bank DB=build/btb_bank/2_floorplan.odb FLOORPLAN_DB=build/btb_hist/2_floorplan.odb $(CHECK_OPENROAD) scripts/design_shares.tcl > $(CHECKS)/design_shares_demo.log 2>&1; then \
	  echo "design-shares-demo: a wrong floorplan passed"; exit 1; fi
	@grep -E "^starting_utilization .* FAIL" $(CHECKS)/design_shares_demo.log
	@grep "^design_shares btb_bank: FAIL" $(CHECKS)/design_shares_demo.log
	@echo "design-shares-demo: the wrong floorplan failed as it should"

# clock-net transition at the slow corner, with each level's sign-off parasitics
clock-transition: $(foreach level,$(LEVELS),clock-transition-$(level))

$(foreach level,$(LEVELS),clock-transition-$(level)): clock-transition-%:
	@mkdir -p $(CHECKS)
	@LEVEL=$* $(CHECK_OPENROAD) scripts/clock_transition.tcl > $(CHECKS)/clock_transition_$*.log 2>&1; \
	  status=$$?; grep -E "^(database|parasitics|unannotated|clock_|Error)" $(CHECKS)/clock_transition_$*.log; exit $$status

# a truncated parasitics file must stop the check, not pass it
clock-transition-demo:
	@mkdir -p $(CHECKS)/clock_transition_demo
	@printf '%s\n' '*SPEF "IEEE 1481-1998"' '*DESIGN "btb_hist"' '*T_UNIT 1 PS' > $(CHECKS)/clock_transition_demo/truncated.spef
	@if LEVEL=btb_hist DB=build/btb_hist/2_floorplan.odb SPEF=$(CHECKS)/clock_transition_demo/truncated.spef $(CHECK_OPENROAD) scripts/clock_transition.tcl > $(CHECKS)/clock_transition_demo.log 2>&1; then \
	  echo "clock-transition-demo: a truncated parasitics file passed"; exit 1; fi
	@grep -E "^(\[ERROR|Error)" $(CHECKS)/clock_transition_demo.log
	@echo "clock-transition-demo: the truncated parasitics file failed as it should"

# static IR drop shares, read from each level's sign-off report
ir-shares:
	@timeout 60 tclsh scripts/ir_shares.tcl

# a top whose own grid drops 1.9% is over its 1.8% share, though the sum is within the budget
ir-shares-demo:
	@mkdir -p $(foreach level,$(LEVELS),$(CHECKS)/ir_demo/$(level))
	@for level in $(PARTITIONS); do \
	  echo '{"verdict": "OPEN", "early": false, "checks": {"ir": {"status": "pass", "figures": {"ir_drop_pct": 0.5}}}}' > $(CHECKS)/ir_demo/$$level/report.json; \
	done
	@echo '{"verdict": "OPEN", "early": false, "checks": {"ir": {"status": "pass", "figures": {"ir_drop_pct": 1.9}}}}' > $(CHECKS)/ir_demo/$(TOP_LEVEL)/report.json
	@if SIGNOFF_OUT=$(CHECKS)/ir_demo timeout 60 tclsh scripts/ir_shares.tcl > $(CHECKS)/ir_shares_demo.log 2>&1; then \
	  echo "ir-shares-demo: a top over its share passed"; exit 1; fi
	@cat $(CHECKS)/ir_shares_demo.log
	@echo "ir-shares-demo: the top over its share failed as it should"

# flat timing of the whole hierarchy, one mode and corner per session
flat-timing: $(FLAT_RUNS)

$(FLAT_RUNS): flat-timing-%:
	@mkdir -p $(CHECKS)
	@MODE=$(word 1,$(subst -, ,$*)) CORNER=$(word 2,$(subst -, ,$*)) $(CHECK_STA) scripts/flat_timing.tcl > $(CHECKS)/flat_timing_$*.log 2>&1; \
	  status=$$?; grep -E "^(unannotated|partially|setup|hold|boundary|top_|port_registers|flat_timing)|Error" $(CHECKS)/flat_timing_$*.log; exit $$status

# without the sign-off runs' netlists and parasitics there is nothing to time, and that must fail
flat-timing-demo:
	@mkdir -p $(CHECKS)/flat_timing_demo
	@if SIGNOFF_OUT=$(CHECKS)/flat_timing_demo MODE=func CORNER=slow $(CHECK_STA) scripts/flat_timing.tcl > $(CHECKS)/flat_timing_demo.log 2>&1; then \
	  echo "flat-timing-demo: missing runs passed"; exit 1; fi
	@grep -E "^Error" $(CHECKS)/flat_timing_demo.log
	@echo "flat-timing-demo: the missing runs failed as they should"
