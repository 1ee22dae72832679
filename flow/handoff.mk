HANDOFF_DIR := $(BUILD_DIR)/handoff
HANDOFF_SLICE := $(HANDOFF_DIR)/zrb_slice
HANDOFF_TOP := $(HANDOFF_DIR)/zrb_top
HANDOFF_LOGS := $(HANDOFF_DIR)/logs
HANDOFF_THREADS ?= 1
HANDOFF_ENV := THREADS=$(HANDOFF_THREADS)
HANDOFF_OPENROAD := $(HANDOFF_ENV) openroad -no_init -exit -threads $(HANDOFF_THREADS)
HANDOFF_PYTHON := $(HANDOFF_ENV) openroad -python -exit -threads $(HANDOFF_THREADS)
HANDOFF_KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

HANDOFF_SLICE_FILES := $(addprefix $(HANDOFF_SLICE)/zrb_slice,.gds .lef _SS.lib _TT.lib _FF.lib .v .spef \
  _func.sdc _shift.sdc _pins.txt _vt.txt)
HANDOFF_TOP_FILES := $(addprefix $(HANDOFF_TOP)/zrb_top,.gds .lef _SS.lib _TT.lib _FF.lib .v .spef \
  _func.sdc _shift.sdc _pins.txt _vt.txt)

.PHONY: handoff handoff-slice handoff-top handoff-top-final
handoff: handoff-slice handoff-top
handoff-slice: $(HANDOFF_SLICE_FILES)
handoff-top: $(HANDOFF_TOP_FILES)

# final databases
# A final file is named as a prerequisite only while it is missing, so that a present one never
# starts a rebuild of the route stages behind it. The content stamps below rebuild the views
# whenever a final file changes.
$(HANDOFF_LOGS)/zrb_slice/zrb_slice.stamp: FORCE $(call top_missing,$(SLICE_DIR)/final.odb $(SLICE_DIR)/final.gds) \
  | $(call top_missing,$(CORNER_LIBS))
	$(call stamp,$(addprefix $(SLICE_DIR)/final,.odb .v .spef .gds))
	@mkdir -p $(HANDOFF_SLICE)

# A top built by this make would read the slice views that existed when it started, so a
# missing top is built by make runs of their own once the slice's final files exist.
$(HANDOFF_LOGS)/zrb_top/zrb_top.stamp: FORCE $(if $(wildcard $(TOP_DIR)/final.odb),,handoff-top-final) \
  | $(call top_missing,$(CORNER_LIBS))
	$(call stamp,$(addprefix $(TOP_DIR)/final,.odb .v .gds))
	@mkdir -p $(HANDOFF_TOP)

handoff-top-final: $(HANDOFF_LOGS)/zrb_slice/zrb_slice.stamp
	$(MAKE) slice-views
	$(MAKE) top-final

# layout, netlist and pin order of each level, as placed in its final database
$(HANDOFF_DIR)/%.gds: $(HANDOFF_LOGS)/%.stamp
	cp $(BUILD_DIR)/$(*F)/final.gds $@

$(HANDOFF_DIR)/%.v: $(HANDOFF_LOGS)/%.stamp
	cp $(BUILD_DIR)/$(*F)/final.v $@

$(HANDOFF_DIR)/%_pins.txt: $(HANDOFF_LOGS)/%.stamp scripts/pin_order.py
	$(HANDOFF_PYTHON) scripts/pin_order.py $(BUILD_DIR)/$(*F)/final.odb $@.tmp > $(HANDOFF_LOGS)/$*_pins.log
	grep "pin_order" $(HANDOFF_LOGS)/$*_pins.log
	mv $@.tmp $@

# Vt mix of the routed database and of the GDS; an SLVT cell fails the target
$(HANDOFF_DIR)/%_vt.txt: $(HANDOFF_LOGS)/%.stamp scripts/check_vt_mix.py
	$(HANDOFF_PYTHON) scripts/check_vt_mix.py $(BUILD_DIR)/$(*F)/final.odb > $(HANDOFF_LOGS)/$*_vt_odb.log
	$(HANDOFF_KLAYOUT_PYTHON) scripts/check_vt_mix.py $(BUILD_DIR)/$(*F)/final.gds > $(HANDOFF_LOGS)/$*_vt_gds.log
	sed -s -n '/^\(PASS\|FAIL\) vt_mix/,$$p' $(HANDOFF_LOGS)/$*_vt_odb.log $(HANDOFF_LOGS)/$*_vt_gds.log > $@.tmp
	mv $@.tmp $@
	grep "^PASS vt_mix" $@

# slice abstract and timing views, one corner a session, with the parasitics of its final step
HANDOFF_SLICE_VIEWS = CORNER=$(1) SLICE_ODB=$(SLICE_DIR)/final.odb SLICE_SPEF=$(SLICE_DIR)/final.spef SLICE_SDC=$(SLICE_SDC) \
  SLICE_VIEWS=$(HANDOFF_SLICE) $(HANDOFF_OPENROAD) flow/top/slice_views.tcl > $(HANDOFF_LOGS)/zrb_slice/views_$(1).log

$(HANDOFF_SLICE)/zrb_slice_SS.lib $(HANDOFF_SLICE)/zrb_slice.lef &: $(HANDOFF_LOGS)/zrb_slice/zrb_slice.stamp \
  flow/top/slice_views.tcl $(SLICE_SDC)
	$(call HANDOFF_SLICE_VIEWS,ss)

$(HANDOFF_SLICE)/zrb_slice_TT.lib: $(HANDOFF_LOGS)/zrb_slice/zrb_slice.stamp flow/top/slice_views.tcl $(SLICE_SDC)
	$(call HANDOFF_SLICE_VIEWS,tt)

$(HANDOFF_SLICE)/zrb_slice_FF.lib: $(HANDOFF_LOGS)/zrb_slice/zrb_slice.stamp flow/top/slice_views.tcl $(SLICE_SDC)
	$(call HANDOFF_SLICE_VIEWS,ff)

$(HANDOFF_SLICE)/zrb_slice.spef: $(HANDOFF_LOGS)/zrb_slice/zrb_slice.stamp
	cp $(SLICE_DIR)/final.spef $@

# top abstract and parasitics
$(HANDOFF_TOP)/zrb_top.lef $(HANDOFF_TOP)/zrb_top.spef &: $(HANDOFF_LOGS)/zrb_top/zrb_top.stamp flow/handoff/physical.tcl
	VIEW_ODB=$(TOP_DIR)/final.odb VIEW_LEF=$(HANDOFF_TOP)/zrb_top.lef VIEW_SPEF=$(HANDOFF_TOP)/zrb_top.spef.tmp \
	  $(HANDOFF_OPENROAD) flow/handoff/physical.tcl > $(HANDOFF_LOGS)/zrb_top/physical.log
	mv $(HANDOFF_TOP)/zrb_top.spef.tmp $(HANDOFF_TOP)/zrb_top.spef

# top Liberty in the functional mode, on the slice's hand-off views of the same corner
$(HANDOFF_TOP)/zrb_top_%.lib: $(HANDOFF_LOGS)/zrb_top/zrb_top.stamp flow/handoff/timing.tcl $(HANDOFF_TOP)/zrb_top.spef \
  $(HANDOFF_SLICE)/zrb_slice_%.lib constraints/zrb_top_func.sdc
	VIEW_ODB=$(TOP_DIR)/final.odb VIEW_CORNERS=$(call lower,$*) VIEW_PARTITION_LIBS=$(HANDOFF_SLICE)/zrb_slice_CORNER.lib \
	  VIEW_SPEF=$(HANDOFF_TOP)/zrb_top.spef VIEW_SDC=constraints/zrb_top_func.sdc VIEW_LIBERTY=$@.tmp VIEW_LIBRARY=zrb_top_$* \
	  $(HANDOFF_OPENROAD) flow/handoff/timing.tcl > $(HANDOFF_LOGS)/zrb_top/liberty_$*.log
	mv $@.tmp $@

lower = $(subst S,s,$(subst T,t,$(subst F,f,$(1))))

# constraints of each mode as written out after they were read on the final database, so that
# budgets from the mean clock arrival stand as plain delays to a reference pin
$(HANDOFF_SLICE)/zrb_slice_%.sdc: $(HANDOFF_LOGS)/zrb_slice/zrb_slice.stamp flow/handoff/timing.tcl constraints/zrb_slice_%.sdc
	VIEW_ODB=$(SLICE_DIR)/final.odb VIEW_CORNERS="ss ff" VIEW_PARTITION_LIBS= VIEW_SPEF=$(SLICE_DIR)/final.spef \
	  VIEW_SDC=constraints/zrb_slice_$*.sdc VIEW_SDC_OUT=$@.tmp \
	  $(HANDOFF_OPENROAD) flow/handoff/timing.tcl > $(HANDOFF_LOGS)/zrb_slice/sdc_$*.log
	mv $@.tmp $@

$(HANDOFF_TOP)/zrb_top_%.sdc: $(HANDOFF_LOGS)/zrb_top/zrb_top.stamp flow/handoff/timing.tcl $(HANDOFF_TOP)/zrb_top.spef \
  $(HANDOFF_SLICE)/zrb_slice_SS.lib $(HANDOFF_SLICE)/zrb_slice_FF.lib constraints/zrb_top_%.sdc
	VIEW_ODB=$(TOP_DIR)/final.odb VIEW_CORNERS="ss ff" VIEW_PARTITION_LIBS=$(HANDOFF_SLICE)/zrb_slice_CORNER.lib \
	  VIEW_SPEF=$(HANDOFF_TOP)/zrb_top.spef VIEW_SDC=constraints/zrb_top_$*.sdc VIEW_SDC_OUT=$@.tmp \
	  $(HANDOFF_OPENROAD) flow/handoff/timing.tcl > $(HANDOFF_LOGS)/zrb_top/sdc_$*.log
	mv $@.tmp $@
