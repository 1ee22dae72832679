.DEFAULT_GOAL := all

include flow/common/common.mk
include flow/slice/slice.mk

.PHONY: all model
all: slice

model:
	$(MAKE) -C model

include flow/top.mk
include flow/checks.mk
include flow/sim.mk
include flow/signoff.mk
include flow/handoff.mk
