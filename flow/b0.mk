# Revision B0: an ECO on each level's routed A0 database, partitions first, then the top against the partitions'
# B0 views; the final databases, views and sign-off. Every OpenROAD session here takes four threads, except the
# top's detailed route, which takes the top's eight, so the levels are best built one at a time.
B0_INPUTS := $(COMMON) flow/clocked.tcl flow/b0_eco.tcl
B0_VIEWS := $(foreach partition,$(PARTITIONS),$(foreach corner,$(VIEW_CORNERS),build/$(partition)/b0/signoff/$(partition)_$(corner).lib))
B0_PARTITION_LAYOUTS := $(foreach partition,$(PARTITIONS),build/$(partition)/b0/6_final.gds build/$(partition)/b0/$(partition).lef)

.PHONY: b0 b0-partitions b0-top b0-signoff b0-signoff-partitions b0-signoff-top

# $(call b0_run,LEVEL,STEP,LOG[,VARIABLES])
define b0_run
	@mkdir -p build/$(1)/b0/logs
	@echo "$(1) b0: $(3)"
	@LEVEL=$(1) STEP=$(2) $(4) $(OPENROAD) flow/b0_eco.tcl > build/$(1)/b0/logs/$(3).log 2>&1 || { tail -25 build/$(1)/b0/logs/$(3).log; exit 1; }
endef

# $(call b0_script,LEVEL,SCRIPT,LOG): a script of the level's own on its B0 database
define b0_script
	@echo "$(1) b0: $(3)"
	@LEVEL=$(1) $(OPENROAD) $(2) > build/$(1)/b0/logs/$(3).log 2>&1 || { tail -25 build/$(1)/b0/logs/$(3).log; exit 1; }
endef

define b0_rules
build/$(1)/b0/stamps/extract: build/$(1)/6_final.odb $$(B0_INPUTS) $(2) FORCE
	$$(stamp)

build/$(1)/b0/6_3_extract.spef: build/$(1)/b0/stamps/extract
	$$(call b0_run,$(1),extract,6_3_extract)

build/$(1)/b0/stamps/eco: build/$(1)/6_final.odb build/$(1)/b0/6_3_extract.spef $$(B0_INPUTS) flow/levels/$(1).tcl flow/routing/$(1).tcl constraints/$(1).b0.func.sdc $(2) FORCE
	$$(stamp)

build/$(1)/b0/6_3_eco_place.odb: build/$(1)/b0/stamps/eco
	$$(call b0_run,$(1),eco,6_3_eco_place)

# the route and its repair rounds on the routed wires, and then the level's own step on the routed database, if any
build/$(1)/b0/6_3_eco.odb: build/$(1)/b0/6_3_eco_place.odb flow/b0_rounds.sh $(5)
	@OPENROAD="$$(OPENROAD)" bash flow/b0_rounds.sh $(1)
$(if $(5),	$$(call b0_script,$(1),$(5),6_3_rows))

build/$(1)/b0/stamps/final: build/$(1)/b0/6_3_eco.odb $$(B0_INPUTS) $(3) FORCE
	$$(stamp)

# the database is written last, so it stands for the netlist, the def and the gds
build/$(1)/b0/6_final.odb: build/$(1)/b0/stamps/final
	$$(call b0_run,$(1),final,6_final)

build/$(1)/b0/6_final.v build/$(1)/b0/6_final.def build/$(1)/b0/6_final.gds: build/$(1)/b0/6_final.odb
	@test -f $$@

build/$(1)/b0/stamps/views: build/$(1)/b0/6_final.odb $$(B0_INPUTS) constraints/$(1).b0.func.sdc FORCE
	$$(stamp)

build/$(1)/b0/signoff/$(1)_%.lib: build/$(1)/b0/stamps/views
	$$(call b0_run,$(1),views,views_$$*,CORNER=$$*)

# outline and pins are frozen, so B0 hands over the A0 abstract
build/$(1)/b0/$(1).lef: build/$(1)/$(1).lef
	@mkdir -p $$(dir $$@)
	cp $$< $$@

# a run that ends in FAIL still leaves its report
build/signoff/$(1)_b0.done: build/$(1)/b0/6_final.odb build/$(1)/b0/6_final.gds build/$(1)/6_final.odb signoff/$(1)_b0.toml signoff/pending constraints/$(1).b0.func.sdc constraints/$(1).b0.shift.sdc $(4)
	@mkdir -p build/signoff
	@echo "signoff: $(1)_b0"
	@$$(SIGNOFF) run signoff/$(1)_b0.toml -j $$(SIGNOFF_JOBS) $$(SIGNOFF_FLAGS) --out build/signoff/$(1)_b0 > build/signoff/$(1)_b0.log 2>&1; \
	  echo $$$$? > $$@.status; tail -1 build/signoff/$(1)_b0.log
	@mv $$@.status $$@
endef

# $(call b0_rules,LEVEL,ECO INPUTS,FINAL INPUTS,SIGN-OFF INPUTS,STEP AFTER THE ROUTE)
# The history partition's B0 moves its added cells off the rows along the SRAMs' halos (flow/b0_rows.tcl), where
# its A0 drop stands 0.018 points from the limit; the bank's B0 drops 0.41% against 0.7%.
B0_ROWS_btb_hist := flow/b0_rows.tcl
$(foreach partition,$(PARTITIONS),$(eval $(call b0_rules,$(partition),,,,$(B0_ROWS_$(partition)))))
$(eval $(call b0_rules,longbill_btb,$(B0_VIEWS),$(B0_PARTITION_LAYOUTS),$(B0_VIEWS) $(B0_PARTITION_LAYOUTS) $(foreach partition,$(PARTITIONS),build/signoff/$(partition)_b0.done)))

b0: b0-partitions b0-top
b0-top: build/longbill_btb/b0/6_final.gds build/longbill_btb/b0/6_final.v
b0-signoff: b0-signoff-top
b0-signoff-top: build/signoff/longbill_btb_b0.done

b0-partitions: $(foreach partition,$(PARTITIONS),build/$(partition)/b0/6_final.gds build/$(partition)/b0/6_final.v build/$(partition)/b0/$(partition).lef $(foreach corner,$(VIEW_CORNERS),build/$(partition)/b0/signoff/$(partition)_$(corner).lib))

b0-signoff-partitions: $(foreach partition,$(PARTITIONS),build/signoff/$(partition)_b0.done)
