.DEFAULT_GOAL := all

include flow/common/common.mk
include flow/slice/slice.mk

.PHONY: all model bench
all: slice

model:
	$(MAKE) -C model

bench:

-include flow/top.mk
