LEVEL ?= btb_bank

.PHONY: all
all: place

include flow/flow.mk
include flow/ci.mk
include flow/scan.mk
include flow/route.mk
include flow/signoff.mk
include flow/checks.mk
include flow/b0_budget.mk
include flow/handoff.mk
include flow/b0.mk
include flow/grade.mk
include flow/release_inputs.mk
