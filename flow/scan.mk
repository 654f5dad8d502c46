.PHONY: scan-shift scan-shift-demo check-scan-demo

# chains are stitched at global placement
$(foreach level,$(LEVELS),$(eval build/$(level)/stamps/gplace: flow/scan_stitch.tcl))

# the simulation reads the final netlists, or with SCAN_STAGE set, netlists written from that stage's databases
SCAN_STAGE ?=
SCAN_ORDER := $(filter-out $(PARTITIONS),$(LEVELS)) $(PARTITIONS)
# REVISION=b0 simulates revision B0's final netlists
scan_netlist = $(if $(SCAN_STAGE),build/scan/$(1)_$(SCAN_STAGE).v,build/$(1)/$(if $(filter b0,$(CHECK_REV)),b0/)6_final.v)
SCAN_NETLISTS := $(foreach level,$(SCAN_ORDER),$(level)=$(call scan_netlist,$(level)))
SCAN_WRITTEN := $(if $(SCAN_STAGE),$(foreach level,$(SCAN_ORDER),build/scan/$(level)_$(SCAN_STAGE).v))

$(foreach level,$(LEVELS),$(eval build/scan/$(level)_%.v: build/$(level)/%.odb ; \
  @mkdir -p build/scan && printf 'read_db %s\nwrite_verilog %s\n' $$< $$@ | $(OPENROAD) /dev/stdin > build/scan/$(level)_$$*.log 2>&1 || { tail -5 build/scan/$(level)_$$*.log; exit 1; }))

scan-shift: $(SCAN_WRITTEN)
	@tclsh scripts/scan_shift.tcl build/scan/shift$(if $(SCAN_STAGE),_$(SCAN_STAGE))$(if $(filter b0,$(CHECK_REV)),_b0) $(SCAN_NETLISTS)

# the simulation must fail on a bank with one scan input tied low, and on a missing netlist
scan-shift-demo: $(SCAN_WRITTEN)
	@mkdir -p build/scan/demo
	@sed "0,/\.SI([^)]*)/s//.SI(1'b0)/" $(call scan_netlist,btb_bank) > build/scan/demo/btb_bank.v
	@cmp -s $(call scan_netlist,btb_bank) build/scan/demo/btb_bank.v && { echo "scan-shift-demo: the netlist was not altered"; exit 1; } || true
	@if tclsh scripts/scan_shift.tcl build/scan/demo $(subst $(call scan_netlist,btb_bank),build/scan/demo/btb_bank.v,$(SCAN_NETLISTS)) > build/scan/demo/broken.log 2>&1; then \
	  echo "scan-shift-demo: a broken chain passed"; exit 1; fi
	@grep -h "gives\|failed\|FAIL" build/scan/demo/broken.log
	@if tclsh scripts/scan_shift.tcl build/scan/demo $(subst $(call scan_netlist,btb_bank),build/scan/demo/missing.v,$(SCAN_NETLISTS)) > build/scan/demo/missing.log 2>&1; then \
	  echo "scan-shift-demo: a missing netlist passed"; exit 1; fi
	@grep -h "is missing" build/scan/demo/missing.log
	@echo "scan-shift-demo: both bad inputs failed as they should"

# the chain check must fail on a bank whose second flop on chain 0 has its scan input back on its data input
define break_chain
read_db build/btb_bank/4_1_gplace.odb
set block [ord::get_db_block]
set net [[$$block findBTerm {scan_in[0]}] getNet]
foreach step {1 2} {
  set flop [lindex [lmap iterm [$$net getITerms] { expr {[[$$iterm getMTerm] getName] eq "SI" ? [$$iterm getInst] : [continue]} }] 0]
  set net [[$$flop findITerm QN] getNet]
}
[$$flop findITerm SI] disconnect
[$$flop findITerm SI] connect [[$$flop findITerm D] getNet]
puts "[$$flop getName] SI moved to its D net"
write_db build/check_demo/scan_broken.odb
endef

check-scan-demo: build/btb_bank/4_1_gplace.odb
	@mkdir -p build/check_demo
	$(file >build/check_demo/break_chain.tcl,$(break_chain))
	@$(OPENROAD) build/check_demo/break_chain.tcl > build/check_demo/break_chain.log 2>&1 || { tail -5 build/check_demo/break_chain.log; exit 1; }
	@if LEVEL=btb_bank DB=build/check_demo/scan_broken.odb $(OPENROAD) scripts/check_floorplan.tcl > build/check_demo/broken_chain.log 2>&1; then \
	  echo "check-scan-demo: a broken chain passed"; exit 1; fi
	@grep -h "FAIL chain\|FAIL .* on no chain" build/check_demo/broken_chain.log
	@echo "check-scan-demo: the broken chain failed as it should"
