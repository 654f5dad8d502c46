# revision B0's hold and transition budget, measured on A0's sign-off runs
# the top is timed flat and again on the partitions' views (longbill_btb_views)
B0_BUDGET_NAMES := $(PARTITIONS) $(TOP_LEVEL) $(TOP_LEVEL)_views
B0_BUDGET_RUNS := $(foreach name,$(B0_BUDGET_NAMES),$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),b0-budget-$(name)-$(mode)-$(corner))))

.PHONY: b0-budget b0-budget-demo $(B0_BUDGET_RUNS)

b0-budget: $(B0_BUDGET_RUNS)

# The runs at SS read the lists of the runs before them, so that setup at SS is measured on the fast corner's
# misses too. The func run at SS goes last and gives each level's estimate over both modes and corners. The
# top's ECO must meet flat timing and the views alone, so its last run on the views also reads the flat lists.
$(filter %-shift-slow,$(B0_BUDGET_RUNS)): b0-budget-%-shift-slow: b0-budget-%-shift-fast
$(filter %-func-slow,$(B0_BUDGET_RUNS)): b0-budget-%-func-slow: b0-budget-%-func-fast b0-budget-%-shift-fast b0-budget-%-shift-slow
b0-budget-$(TOP_LEVEL)_views-func-slow: b0-budget-$(TOP_LEVEL)-func-slow

b0_budget_file = $(CHECKS)/b0_budget_$(1)_$(2)_$(3)
b0_budget_lists = $(foreach run,func_fast shift_fast shift_slow $(2),$(CHECKS)/b0_budget_$(1)_$(run).list)
b0_budget_earlier = $(if $(filter shift-slow,$(2)-$(3)),$(call b0_budget_file,$(1),shift,fast).list) \
	$(if $(filter func-slow,$(2)-$(3)),$(call b0_budget_lists,$(1))) \
	$(if $(filter $(TOP_LEVEL)_views-func-slow,$(1)-$(2)-$(3)),$(call b0_budget_lists,$(TOP_LEVEL),func_slow))

# $(call b0_budget_run,NAME,MODE,CORNER)
define b0_budget_run
	@mkdir -p $(CHECKS)
	@rm -f $(call b0_budget_file,$(1),$(2),$(3)).list
	@LEVEL=$(patsubst %_views,%,$(1)) VIEWS=$(if $(filter %_views,$(1)),1,0) MODE=$(2) CORNER=$(3) \
	  LIST=$(call b0_budget_file,$(1),$(2),$(3)).list EARLIER_LISTS="$(strip $(call b0_budget_earlier,$(1),$(2),$(3)))" \
	  $(CHECK_STA) scripts/b0_budget.tcl > $(call b0_budget_file,$(1),$(2),$(3)).log 2>&1; \
	  status=$$?; grep -E "^(b0_|Error)" $(call b0_budget_file,$(1),$(2),$(3)).log; exit $$status
endef

$(B0_BUDGET_RUNS): b0-budget-%:
	$(call b0_budget_run,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),$(word 3,$(subst -, ,$*)))

# a sign-off run without its parasitics must stop the budget before any figure is printed
b0-budget-demo:
	@mkdir -p $(CHECKS)/b0_budget_demo/btb_hist/layout $(CHECKS)/b0_budget_demo/btb_hist/parasitics
	@rm -f $(CHECKS)/b0_budget_demo/btb_hist/parasitics/*
	@ln -sf $(abspath build/signoff/btb_hist/layout/final.v) $(abspath build/signoff/btb_hist/layout/final.def) \
	  $(CHECKS)/b0_budget_demo/btb_hist/layout/
	@if SIGNOFF_OUT=$(CHECKS)/b0_budget_demo LEVEL=btb_hist MODE=func CORNER=slow $(CHECK_STA) scripts/b0_budget.tcl \
	  > $(CHECKS)/b0_budget_demo.log 2>&1; then \
	  echo "b0-budget-demo: a run without parasitics passed"; exit 1; fi
	@if grep -E "^b0_(hold|slow|setup|instances)" $(CHECKS)/b0_budget_demo.log; then \
	  echo "b0-budget-demo: a run without parasitics printed figures"; exit 1; fi
	@grep -E "^Error" $(CHECKS)/b0_budget_demo.log
	@echo "b0-budget-demo: the run without parasitics failed as it should"
