LEVEL ?= btb_bank

.PHONY: all
all: place

include flow/flow.mk
include flow/ci.mk
