# hand-off views of each revision, in build/handoff/REVISION/LEVEL
HANDOFF_OPENROAD := timeout 3600 openroad -no_splash -threads 2 -exit
HANDOFF_MODES := func shift
HANDOFF_REVISIONS := a0 b0
REVISION ?=

ifneq ($(filter handoff,$(MAKECMDGOALS)),)
ifneq ($(filter-out $(HANDOFF_REVISIONS),$(REVISION)),)
$(error REVISION is $(REVISION), and must be a0 or b0)
endif
endif

.PHONY: handoff $(foreach revision,$(HANDOFF_REVISIONS),handoff-$(revision)) pin-order-demo

# A level's final files are build/LEVEL for A0 and build/LEVEL/b0 for B0. FINAL_REVISION_LEVEL names another
# folder that holds copies of them.
final_dir = $(or $(FINAL_$(2)_$(1)),build/$(1)$(if $(filter b0,$(2)),/b0))
handoff_sdc = constraints/$(1)$(if $(filter b0,$(2)),.b0).$(3).sdc
handoff_files = $(1).gds $(1).v $(1).def $(1).lef $(1).pins.csv $(foreach mode,$(HANDOFF_MODES),$(1).$(mode).sdc) \
	$(foreach corner,$(VIEW_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) \
	$(if $(filter $(1),$(PARTITIONS)),,$(foreach corner,$(VIEW_CORNERS),$(1)_clock_$(corner).txt))

# B0 goes with A0 once every level has its final database
b0_databases := $(foreach level,$(LEVELS),$(call final_dir,$(level),b0)/6_final.odb)
b0_ready := $(if $(filter-out $(wildcard $(b0_databases)),$(b0_databases)),,b0)

handoff: $(if $(REVISION),handoff-$(REVISION),handoff-a0 $(if $(b0_ready),handoff-b0))
	@$(if $(REVISION)$(b0_ready),true,echo "handoff: B0 has no final databases yet, so A0 alone was handed off")

$(foreach revision,$(HANDOFF_REVISIONS),$(eval handoff-$(revision): \
  $(foreach level,$(LEVELS),build/handoff/$(revision)/$(level)/SHA256SUMS)))

# $(call handoff_session,LEVEL,REVISION,FINAL,LOG,VARIABLES): one openroad session, logged in the scratch folder
handoff_session = mkdir -p build/handoff/scratch/$(2)/$(1) && echo "$(2) $(1): $(4)" \
	&& LEVEL=$(1) REVISION=$(2) FINAL=$(3) $(5) $(HANDOFF_OPENROAD) flow/handoff.tcl > build/handoff/scratch/$(2)/$(1)/$(4).log 2>&1 \
	|| { tail -25 build/handoff/scratch/$(2)/$(1)/$(4).log; exit 1; }

# $(call reusable,FILE,FINAL,CONSTRAINTS,STAMP): a view that the flow wrote after the final database from these
# constraints, by the flow's stamp where it keeps one, and else by date
reusable = test -f $(1) && test $(1) -nt $(2)/6_final.odb && { if test -f $(4); \
	then grep -q " $(3)$$$$" $(4) && sha256sum --check --status $(4); else test $(1) -nt $(3); fi; }
views_stamp = $(2)/stamps/$(if $(filter b0,$(1)),views,signoff_abstract)

# $(call handoff_rules,LEVEL,REVISION,FOLDER,FINAL)
define handoff_rules
# The final files are read by name and hashed here, and never named as prerequisites, so that a hand-off never
# starts the flow's rules for a stage while another job is building it.
$(3)/sources.sha256: FORCE
	@mkdir -p $(3)
	@for file in $(4)/6_final.odb $(4)/6_final.v $(4)/6_final.def $(4)/6_final.gds \
	  $(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc,$(1),$(2),$(mode))); do \
	  test -f $$$$file || { echo "$(2) $(1): $$$$file is missing"; exit 1; }; \
	done
	@sha256sum $(4)/6_final.odb $(4)/6_final.v $(4)/6_final.def $(4)/6_final.gds \
	  $(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc,$(1),$(2),$(mode))) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(3)/$(1).gds $(3)/$(1).v $(3)/$(1).def $(foreach mode,$(HANDOFF_MODES),$(3)/$(1).$(mode).sdc) &: $(3)/sources.sha256
	@echo "$(2) $(1): gds, netlist, def and constraints"
	@cp $(4)/6_final.gds $(3)/$(1).gds
	@cp $(4)/6_final.v $(3)/$(1).v
	@cp $(4)/6_final.def $(3)/$(1).def
	@$(foreach mode,$(HANDOFF_MODES),cp $(call handoff_sdc,$(1),$(2),$(mode)) $(3)/$(1).$(mode).sdc;)

# The routed abstract is handed over. A partition's is compared with the placed one, which the top was built with
# and which blocks the same layers.
$(3)/$(1).lef: $(3)/sources.sha256 flow/handoff.tcl
	@$(call handoff_session,$(1),$(2),$(4),lef,STEP=lef)
ifneq ($(filter $(1),$(PARTITIONS)),)
	@if cmp -s build/$(1)/$(1).lef $$@; then echo "$(2) $(1): lef as placed"; \
	else echo "$(2) $(1): lef differs from the placed one"; diff build/$(1)/$(1).lef $$@ | grep "^[<>]" | head -20; fi
endif

# Extraction uses one set of rules at every corner, so the flow's files are reused where they are newer than the
# database, and else the level is extracted once.
$(foreach corner,$(VIEW_CORNERS),$(3)/$(1)_$(corner).spef) &: $(3)/sources.sha256 flow/handoff.tcl
	@if $(foreach corner,$(VIEW_CORNERS),test $(4)/signoff/6_final_$(corner).spef -nt $(4)/6_final.odb &&) true; then \
	  echo "$(2) $(1): parasitics of the flow's views"; \
	  $(foreach corner,$(VIEW_CORNERS),cp $(4)/signoff/6_final_$(corner).spef $(3)/$(1)_$(corner).spef;) \
	else \
	  $(call handoff_session,$(1),$(2),$(4),extract,STEP=extract); \
	  $(foreach corner,$(VIEW_CORNERS),cp build/handoff/scratch/$(2)/$(1)/6_final.spef $(3)/$(1)_$(corner).spef;) \
	fi

# partitions reuse the flow's sign-off views where they are final, and the top's are written here
ifneq ($(filter $(1),$(PARTITIONS)),)
$(3)/$(1)_%.lib: $(3)/sources.sha256 $(3)/$(1)_%.spef flow/handoff.tcl
	@if $(call reusable,$(4)/signoff/$(1)_$$*.lib,$(4),$(call handoff_sdc,$(1),$(2),func),$(call views_stamp,$(2),$(4))); then \
	  echo "$(2) $(1): $$* view of the flow"; cp $(4)/signoff/$(1)_$$*.lib $$@; \
	else \
	  $(call handoff_session,$(1),$(2),$(4),view_$$*,STEP=view CORNER=$$*); \
	  grep -h "^view " build/handoff/scratch/$(2)/$(1)/view_$$*.log | sed "s/^/$(2) $(1): /"; \
	fi
else
$(3)/$(1)_%.lib $(3)/$(1)_clock_%.txt: $(3)/sources.sha256 $(3)/$(1)_%.spef flow/handoff.tcl \
  $(foreach partition,$(PARTITIONS),build/handoff/$(2)/$(partition)/$(partition)_%.lib)
	@$(call handoff_session,$(1),$(2),$(4),view_$$*,STEP=view CORNER=$$*)
	@grep -h "^view " build/handoff/scratch/$(2)/$(1)/view_$$*.log | sed "s/^/$(2) $(1): /"
endif

$(3)/$(1).pins.csv: $(3)/sources.sha256 scripts/pin_order.tcl
	@mkdir -p build/handoff/scratch/$(2)/$(1)
	@echo "$(2) $(1): pin order"
	@DB=$(4)/6_final.odb PIN_ORDER=$$@ $(HANDOFF_OPENROAD) scripts/pin_order.tcl > build/handoff/scratch/$(2)/$(1)/pin_order.log 2>&1 \
	  || { grep -E "^(FAIL|pin_order|Error)" build/handoff/scratch/$(2)/$(1)/pin_order.log; exit 1; }
	@grep -E "^pins " build/handoff/scratch/$(2)/$(1)/pin_order.log | sed "s/^/$(2) $(1): /"

$(3)/SHA256SUMS: $(addprefix $(3)/,$(call handoff_files,$(1)))
	@cd $(3) && sha256sum $(call handoff_files,$(1)) > SHA256SUMS.tmp && mv SHA256SUMS.tmp SHA256SUMS
	@echo "$(2) $(1): $(words $(call handoff_files,$(1))) files, $$$$(du -sh --apparent-size $(3) | cut -f1)"
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,$(LEVELS),\
  $(eval $(call handoff_rules,$(level),$(revision),build/handoff/$(revision)/$(level),$(call final_dir,$(level),$(revision))))))

# the pin order must fail on a pin moved 1 um into the die, and on a missing database
PIN_DEMO := build/handoff/pin_order_demo

pin-order-demo:
	@mkdir -p $(PIN_DEMO)
	@rm -f $(PIN_DEMO)/*.csv
	@printf '%s\n' 'read_db build/btb_bank/6_final.odb' \
	  'set bterm [[ord::get_db_block] findBTerm lkp_valid]' \
	  'set box [lindex [[lindex [$$bterm getBPins] 0] getBoxes] 0]' \
	  'set layer [$$box getTechLayer]' \
	  'set corners [list [$$box xMin] [expr {[$$box yMin] - 1000}] [$$box xMax] [expr {[$$box yMax] - 1000}]]' \
	  'odb::dbBPin_destroy [lindex [$$bterm getBPins] 0]' \
	  'set bpin [odb::dbBPin_create $$bterm]' \
	  '$$bpin setPlacementStatus PLACED' \
	  'odb::dbBox_create $$bpin $$layer {*}$$corners' \
	  'write_db $(PIN_DEMO)/off_edge.odb' > $(PIN_DEMO)/off_edge.tcl
	@$(HANDOFF_OPENROAD) $(PIN_DEMO)/off_edge.tcl > $(PIN_DEMO)/off_edge_database.log 2>&1 \
	  || { echo "pin-order-demo: the bad database was not written"; tail -5 $(PIN_DEMO)/off_edge_database.log; exit 1; }
	@if DB=$(PIN_DEMO)/off_edge.odb PIN_ORDER=$(PIN_DEMO)/off_edge.csv $(HANDOFF_OPENROAD) scripts/pin_order.tcl > $(PIN_DEMO)/off_edge.log 2>&1; then \
	  echo "pin-order-demo: a pin off every edge passed"; exit 1; fi
	@grep -h -E "^FAIL|^pin_order" $(PIN_DEMO)/off_edge.log
	@test ! -f $(PIN_DEMO)/off_edge.csv || { echo "pin-order-demo: a pin order was written for the bad database"; exit 1; }
	@if DB=$(PIN_DEMO)/missing.odb PIN_ORDER=$(PIN_DEMO)/missing.csv $(HANDOFF_OPENROAD) scripts/pin_order.tcl > $(PIN_DEMO)/missing.log 2>&1; then \
	  echo "pin-order-demo: a missing database passed"; exit 1; fi
	@grep -h "is missing" $(PIN_DEMO)/missing.log
	@echo "pin-order-demo: both bad inputs failed as they should"
