# detailed routing and the final views of every level that has a global route
.PHONY: route final gds-partitions

# The top's routed ECO: its netlist is laid out with the partitions' final netlists and every level's extracted wires,
# the flat-timing check measures the port registers' clock arrivals on them at SS, and the ECO balances the partition
# pins and repairs slews and hold. The check fails here while the arrivals are off, and the ECO reads its figures.
# Where the slews phase after its route buffers a pin and routes again, the route is extracted and measured once more.
TOP_ECO_INPUTS := flow/route.mk flow/top_eco.tcl flow/top_clock.tcl flow/partition_escape.tcl scripts/flat_timing.tcl scripts/annotation.tcl \
	constraints/longbill_btb.func.sdc $(foreach partition,$(PARTITIONS),build/$(partition)/6_final.v build/$(partition)/6_route.spef \
	$(foreach corner,$(CORNERS),build/$(partition)/signoff/$(partition)_$(corner).lib))

# The flat check lists the top's endpoints with less hold than this at SS and FF, and the ECO corrects the views'
# hold at each of them by the difference.
ECO_HOLD_LIST_PS := 30

define top_eco
	$(call run,$(1),flow/top_eco.tcl,6_3_eco_netlist,PHASE=netlist)
	@echo "$(1): 6_3_eco_flat_timing"
	@SIGNOFF_OUT=build/$(1)/eco_flat MODE=func CORNER=slow HOLD_LIST_PS=$(ECO_HOLD_LIST_PS) $(CHECK_STA) scripts/flat_timing.tcl \
	  > build/$(1)/eco_flat/flat_timing.log 2>&1; \
	  grep -E "^(hold_wns|hold_endpoints|top_mean|port_registers|flat_timing)" build/$(1)/eco_flat/flat_timing.log || true
	@SIGNOFF_OUT=build/$(1)/eco_flat MODE=func CORNER=fast HOLD_LIST_PS=$(ECO_HOLD_LIST_PS) $(CHECK_STA) scripts/flat_timing.tcl \
	  > build/$(1)/eco_flat/flat_timing_fast.log 2>&1; \
	  grep -E "^(hold_wns|hold_endpoints|flat_timing)" build/$(1)/eco_flat/flat_timing_fast.log || true
	$(call run,$(1),flow/top_eco.tcl,6_3_eco_apply,PHASE=apply)
	$(call run,$(1),flow/top_eco.tcl,6_3_eco_extract,PHASE=extract)
	$(call run,$(1),flow/top_eco.tcl,6_3_eco_slews,PHASE=slews)
	@if [ -f build/$(1)/6_3_eco_rerouted ]; then \
	  echo "$(1): 6_3_eco_extract2"; \
	  LEVEL=$(1) PHASE=extract $(OPENROAD) flow/top_eco.tcl > build/$(1)/logs/6_3_eco_extract2.log 2>&1 || \
	    { tail -25 build/$(1)/logs/6_3_eco_extract2.log; exit 1; }; \
	  echo "$(1): 6_3_eco_slews2"; \
	  LEVEL=$(1) PHASE=slews SLEW_ROUND=2 $(OPENROAD) flow/top_eco.tcl > build/$(1)/logs/6_3_eco_slews2.log 2>&1 || \
	    { tail -25 build/$(1)/logs/6_3_eco_slews2.log; exit 1; }; \
	fi
endef

define route_rules
build/$(1)/stamps/route: build/$(1)/6_1_grt.odb $$(COMMON) flow/levels/$(1).tcl flow/routing/$(1).tcl flow/clocked.tcl flow/detail_route.tcl constraints/$(1).func.sdc FORCE
	$$(stamp)

build/$(1)/6_route.odb: build/$(1)/stamps/route
	$$(call run,$(1),flow/detail_route.tcl,6_route)

build/$(1)/stamps/6_route_timing: build/$(1)/6_route.odb $$(COMMON) flow/clocked.tcl flow/timing.tcl constraints/$(1).func.sdc FORCE
	$$(stamp)

build/$(1)/reports/6_route_%.summary.txt: build/$(1)/stamps/6_route_timing
	$$(call run,$(1),flow/timing.tcl,6_route_timing_$$*,STAGE=6_route CORNER=$$*)

# timing fixes on the routed database that leave its wires in place, and at the top the routed ECO
build/$(1)/stamps/eco: build/$(1)/6_route.odb $$(COMMON) flow/routing/$(1).tcl flow/clocked.tcl flow/extract.tcl flow/eco.tcl constraints/$(1).func.sdc $$(if $$(filter $(1),$$(PARTITIONS)),,$$(TOP_ECO_INPUTS)) FORCE
	$$(stamp)

build/$(1)/6_3_eco.odb: build/$(1)/stamps/eco
	$$(call run,$(1),flow/extract.tcl,6_3_extract)
	$$(call run,$(1),flow/eco.tcl,6_3_eco)
	$$(if $$(filter $(1),$$(PARTITIONS)),,$$(call top_eco,$(1)))

build/$(1)/stamps/final: build/$(1)/6_3_eco.odb $$(COMMON) flow/final.tcl $$(if $$(filter $(1),$$(PARTITIONS)),,$$(foreach partition,$$(PARTITIONS),build/$$(partition)/6_final.gds)) FORCE
	$$(stamp)

# the database is written last, so it stands for the netlist, the def and the gds
build/$(1)/6_final.odb: build/$(1)/stamps/final
	$$(call run,$(1),flow/final.tcl,6_final)

build/$(1)/6_final.v build/$(1)/6_final.def build/$(1)/6_final.gds: build/$(1)/6_final.odb
	@test -f $$@

# the routed wires' extraction, which the eco stage writes first
build/$(1)/6_route.spef: build/$(1)/6_3_eco.odb
	@test -f $$@
endef

$(foreach level,$(LEVELS),$(eval $(call route_rules,$(level))))

# stage targets for LEVEL, and both partitions to gds
route: $(foreach corner,$(CORNERS),build/$(LEVEL)/reports/6_route_$(corner).summary.txt)
	@cat $^
final: build/$(LEVEL)/6_final.gds
gds-partitions: $(foreach partition,$(PARTITIONS),$(foreach corner,$(CORNERS),build/$(partition)/reports/6_route_$(corner).summary.txt) build/$(partition)/6_final.gds)
