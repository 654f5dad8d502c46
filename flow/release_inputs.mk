# release 1.0's inputs, from make's database here and at the release commit
RELEASE_COMMIT := 864a50b
RELEASE_WORK := build/release_inputs
RELEASE_DEMO := $(RELEASE_WORK)/demo

# final files, views, sign-off and release runs and hand-off of both revisions
RELEASE_GOALS := $(foreach level,$(LEVELS),$(foreach file,odb v def gds,build/$(level)/6_final.$(file) build/$(level)/b0/6_final.$(file))) \
	$(SIGNOFF_VIEWS) $(B0_VIEWS) $(B0_PARTITION_LAYOUTS) \
	$(foreach level,$(SIGNOFF_LEVELS),build/signoff/$(level).done build/signoff/release_$(level).done) \
	$(foreach revision,$(HANDOFF_REVISIONS),handoff-$(revision))

# $(call release_check,COMMIT,WORK,TREE)
release_check = timeout 300 python3 scripts/release_inputs.py --commit $(1) --work $(RELEASE_WORK)/$(2) --tree $(3) $(RELEASE_GOALS)

.PHONY: release-inputs release-inputs-demo

release-inputs:
	@$(call release_check,$(RELEASE_COMMIT),check,.)

# $(call release_demo_copy,FOLDER): the checkout's files as they stand, without the build folder
define release_demo_copy
	@rm -rf $(1)
	@mkdir -p $(1)
	@git ls-files -z --cached --others --exclude-standard | tar --null -T - -cf - | tar -xf - -C $(1)
endef

# A copy with a changed clock period must fail by its file, and a copy in which B0's abstract is copied by another
# command must fail by that rule, though no prerequisite changed. An unknown commit must fail too.
release-inputs-demo:
	$(call release_demo_copy,$(RELEASE_DEMO)/settings)
	@sed -i 's/^set clock_period 1111$$/set clock_period 1100/' $(RELEASE_DEMO)/settings/flow/settings.tcl
	@! cmp -s flow/settings.tcl $(RELEASE_DEMO)/settings/flow/settings.tcl || { echo "release-inputs-demo: the settings were not altered"; exit 1; }
	@if $(call release_check,$(RELEASE_COMMIT),demo/settings_check,$(RELEASE_DEMO)/settings) > $(RELEASE_DEMO)/settings.log 2>&1; then \
	  echo "release-inputs-demo: a changed clock period passed"; exit 1; fi
	@grep -E "^content +flow/settings.tcl$$" $(RELEASE_DEMO)/settings.log
	@grep "^release_inputs: FAIL" $(RELEASE_DEMO)/settings.log
	$(call release_demo_copy,$(RELEASE_DEMO)/recipe)
	@sed -i 's/^\tcp /\tcp -p /' $(RELEASE_DEMO)/recipe/flow/b0.mk
	@! cmp -s flow/b0.mk $(RELEASE_DEMO)/recipe/flow/b0.mk || { echo "release-inputs-demo: the recipe was not altered"; exit 1; }
	@if $(call release_check,$(RELEASE_COMMIT),demo/recipe_check,$(RELEASE_DEMO)/recipe) > $(RELEASE_DEMO)/recipe.log 2>&1; then \
	  echo "release-inputs-demo: a changed recipe passed"; exit 1; fi
	@grep -E "^recipe +build/btb_(bank|hist)/b0/btb_(bank|hist).lef$$" $(RELEASE_DEMO)/recipe.log
	@grep "^release_inputs: FAIL" $(RELEASE_DEMO)/recipe.log
	@if $(call release_check,0000000,demo/commit_check,.) > $(RELEASE_DEMO)/commit.log 2>&1; then \
	  echo "release-inputs-demo: an unknown commit passed"; exit 1; fi
	@grep "^release_inputs: FAIL" $(RELEASE_DEMO)/commit.log
	@echo "release-inputs-demo: the changed setting, the changed recipe and the unknown commit failed as they should"
