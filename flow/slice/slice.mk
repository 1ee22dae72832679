SLICE_DIR := $(BUILD_DIR)/zrb_slice
SLICE_REPORTS := $(SLICE_DIR)/reports
SLICE_LOGS := $(SLICE_DIR)/logs
SLICE_RTL ?= rtl/common/zrb_pkg.sv $(filter-out rtl/common/zrb_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
  $(sort $(wildcard rtl/slice/*.sv))
SLICE_MACROS := fakeram_256x128 fakeram7_256x32 fakeregfile_128x64
SLICE_MACRO_LIBS := $(foreach m,$(SLICE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
SLICE_MACRO_LEFS := $(foreach m,$(SLICE_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
SLICE_SDC := constraints/zrb_slice_func.sdc
SLICE_PERIOD_PS := 1142.8
SLICE_CHAINS := $(shell sed -n 's/.*SLICE_CHAINS = \([0-9]*\);.*/\1/p' rtl/common/zrb_pkg.sv)
SLICE_CORE_SIZE ?=
SLICE_PLACE_DENSITY ?= 0.62
SLICE_REPAIR_PASSES ?= 100
SS_LIB := $(BUILD_DIR)/platform/asap7_ss.lib
COMMON_TCL := flow/common/platform.tcl

.PHONY: slice slice-synth slice-scan slice-floorplan slice-pdn slice-global slice-place slice-picture slice-congestion slice-clean
slice: slice-place slice-picture
slice-synth: $(SLICE_DIR)/1_synth.v
slice-scan: $(SLICE_DIR)/2_1_scan.odb
slice-floorplan: $(SLICE_DIR)/2_floorplan.odb
slice-pdn: $(SLICE_DIR)/3_pdn.odb
slice-global: $(SLICE_DIR)/4_2_scan.odb
slice-place: $(SLICE_DIR)/4_place.odb
slice-picture: $(SLICE_REPORTS)/4_place.png
slice-congestion: $(SLICE_REPORTS)/4_place.congestion.rpt

# 1 synthesis
$(SLICE_DIR)/1.stamp: FORCE
	$(call stamp,$(SLICE_RTL) flow/common/synth.tcl flow/common/cell_report.py flow/common/merge_lib.py,$(SLICE_RTL) $(SLICE_PERIOD_PS))

$(SLICE_DIR)/1_synth.v: $(SLICE_DIR)/1.stamp | $(SS_LIB)
	@mkdir -p $(SLICE_REPORTS) $(SLICE_LOGS)
	SYNTH_TOP=zrb_slice SYNTH_FILES="$(SLICE_RTL)" SYNTH_LIB=$(SS_LIB) SYNTH_BLACK_BOX_LIBS="$(SLICE_MACRO_LIBS)" \
	SYNTH_PERIOD_PS=$(SLICE_PERIOD_PS) SYNTH_NETLIST=$@.tmp SYNTH_STAT=$(SLICE_REPORTS)/1_synth_stat.txt \
	  yosys -c flow/common/synth.tcl > $(SLICE_LOGS)/1_synth.log
	mv $@.tmp $@
	$(PYTHON) flow/common/cell_report.py $@ --lef $(PLATFORM_LEF) $(SLICE_MACRO_LEFS) \
	  --json $(SLICE_REPORTS)/1_synth_cells.json > $(SLICE_REPORTS)/1_synth_cells.txt
	head -12 $(SLICE_REPORTS)/1_synth_cells.txt

# 2 netlist into the database, scan flops
$(SLICE_DIR)/2_1.stamp: $(SLICE_DIR)/1_synth.v FORCE
	$(call stamp,$(SLICE_DIR)/1_synth.v flow/common/link.tcl flow/common/scan_swap.py $(COMMON_TCL))

$(SLICE_DIR)/2_1_scan.odb: $(SLICE_DIR)/2_1.stamp
	MACROS="$(SLICE_MACROS)" NETLIST=$(SLICE_DIR)/1_synth.v TOP=zrb_slice OUT=$(SLICE_DIR)/2_1_link.odb \
	  $(OPENROAD) flow/common/link.tcl > $(SLICE_LOGS)/2_1_link.log
	$(OPENROAD_PYTHON) flow/common/scan_swap.py $(SLICE_DIR)/2_1_link.odb $@ > $(SLICE_LOGS)/2_1_scan.log
	tail -1 $(SLICE_LOGS)/2_1_scan.log

# 2 floorplan, macros, pins and taps
$(SLICE_DIR)/2.stamp: $(SLICE_DIR)/2_1_scan.odb FORCE
	$(call stamp,$(SLICE_DIR)/2_1_scan.odb flow/slice/floorplan.py,$(SLICE_CORE_SIZE))

$(SLICE_DIR)/2_floorplan.odb: $(SLICE_DIR)/2.stamp
	CORE_SIZE="$(SLICE_CORE_SIZE)" $(OPENROAD_PYTHON) flow/slice/floorplan.py $(SLICE_DIR)/2_1_scan.odb $@ $(SLICE_REPORTS) > $(SLICE_LOGS)/2_floorplan.log

# 3 power grid
$(SLICE_DIR)/3.stamp: $(SLICE_DIR)/2_floorplan.odb FORCE
	$(call stamp,$(SLICE_DIR)/2_floorplan.odb flow/slice/pdn.tcl $(COMMON_TCL))

$(SLICE_DIR)/3_pdn.odb: $(SLICE_DIR)/3.stamp
	MACROS="$(SLICE_MACROS)" STAGE_IN=$(SLICE_DIR)/2_floorplan.odb STAGE_OUT=$@ \
	  $(OPENROAD) flow/slice/pdn.tcl > $(SLICE_LOGS)/3_pdn.log

# 4 global placement, scan chains by location, repair and legal placement
$(SLICE_DIR)/4_1.stamp: $(SLICE_DIR)/3_pdn.odb FORCE
	$(call stamp,$(SLICE_DIR)/3_pdn.odb flow/slice/global_place.tcl $(SLICE_SDC) $(COMMON_TCL),$(SLICE_PLACE_DENSITY))

$(SLICE_DIR)/4_1_global.odb: $(SLICE_DIR)/4_1.stamp
	MACROS="$(SLICE_MACROS)" STAGE_IN=$(SLICE_DIR)/3_pdn.odb STAGE_OUT=$@ REPORTS=$(SLICE_REPORTS) SDC=$(SLICE_SDC) \
	  PLACE_DENSITY=$(SLICE_PLACE_DENSITY) $(OPENROAD) flow/slice/global_place.tcl > $(SLICE_LOGS)/4_1_global.log

$(SLICE_DIR)/4_2.stamp: $(SLICE_DIR)/4_1_global.odb FORCE
	$(call stamp,$(SLICE_DIR)/4_1_global.odb flow/common/scan_stitch.py,$(SLICE_CHAINS))

$(SLICE_DIR)/4_2_scan.odb: $(SLICE_DIR)/4_2.stamp
	$(OPENROAD_PYTHON) flow/common/scan_stitch.py $(SLICE_DIR)/4_1_global.odb $@ $(SLICE_CHAINS) \
	  $(SLICE_REPORTS)/4_2_chains.txt > $(SLICE_LOGS)/4_2_scan.log

$(SLICE_DIR)/4.stamp: $(SLICE_DIR)/4_2_scan.odb FORCE
	$(call stamp,$(SLICE_DIR)/4_2_scan.odb flow/slice/place.tcl $(SLICE_SDC) $(COMMON_TCL),$(SLICE_REPAIR_PASSES))

$(SLICE_DIR)/4_place.odb: $(SLICE_DIR)/4.stamp
	MACROS="$(SLICE_MACROS)" STAGE_IN=$(SLICE_DIR)/4_2_scan.odb STAGE_OUT=$@ REPORTS=$(SLICE_REPORTS) SDC=$(SLICE_SDC) \
	  REPAIR_PASSES=$(SLICE_REPAIR_PASSES) $(OPENROAD) flow/slice/place.tcl > $(SLICE_LOGS)/4_place.log
	cat $(SLICE_REPORTS)/4_place.summary.txt

$(SLICE_REPORTS)/4_place.png: $(SLICE_DIR)/4_place.odb flow/common/picture.tcl
	PICTURE_DB=$< PICTURE_OUT=$(basename $@) $(OPENROAD_PICTURE) flow/common/picture.tcl > $(SLICE_LOGS)/4_picture.log

$(SLICE_REPORTS)/4_place.congestion.rpt: $(SLICE_DIR)/4_place.odb flow/slice/congestion.tcl
	MACROS="$(SLICE_MACROS)" STAGE_IN=$< REPORTS=$(SLICE_REPORTS) $(OPENROAD) flow/slice/congestion.tcl > $(SLICE_LOGS)/4_congestion.log
	grep -A10 "Final congestion report" $(SLICE_LOGS)/4_congestion.log

slice-clean:
	rm -rf $(SLICE_DIR)
