export FLOW_HOME ?= /opt/orfs/flow
export BUILD_DIR := $(CURDIR)/build
export FLOW_DIR := $(CURDIR)/flow
export THREADS ?= 8
export TMPDIR := /tmp

PYTHON ?= python3
OPENROAD := openroad -no_init -exit -threads $(THREADS)
OPENROAD_PYTHON := openroad -python -exit -threads $(THREADS)
OPENROAD_PICTURE := xvfb-run -a -s "-screen 0 1600x1200x24" openroad -no_init -gui
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PLATFORM_LEF := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef

.PHONY: FORCE
FORCE:

# merged rvt and lvt liberty per corner, never slvt
upper = $(subst s,S,$(subst t,T,$(subst f,F,$(1))))
corner_libs = $(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach vt,RVT LVT,\
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(call upper,$(1))_nldm_*.lib*)))

$(BUILD_DIR)/platform/asap7_%.lib: flow/common/merge_lib.py
	@mkdir -p $(@D)
	$(PYTHON) flow/common/merge_lib.py asap7_$*_rvt_lvt $@.tmp $(call corner_libs,$*)
	mv $@.tmp $@

# content stamp: $@ is rewritten only when the inputs' content or the settings change,
# so a stage reruns on changed content and never on a touched date
define stamp
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef
