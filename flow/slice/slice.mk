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
# the partition outline, derived from the synthesised area at 52% and frozen. The RTL of commit
# c113734 grew the slice from 45,647 to 50,695 cells, and the outline of the RTL freeze (core
# 160.596 x 137.970 um) then started at 55.6% (scripts/check_utilization.py on S12's floorplan):
# the outline is derived again from that netlist
SLICE_CORE_SIZE ?= 164.052 141.210
SLICE_PLACE_DENSITY ?= 0.62
SLICE_REPAIR_PASSES ?= 100
# the routed hold at FF missed by 8.2 ps at six bank SRAM inputs with 10 ps at global route (S10)
SLICE_HOLD_MARGIN ?= 20
# M2 and M3 held most of the markers of the first detailed route (S6: M2 eolKeepOut 8,491, shorts
# 2,920; M3 spacing 2,744; S13: M2 eolKeepOut 10,458): leave more of them to pin access. On S13's
# tree database this took M2's demand from 200,754 to 177,408 with no overflow, while 0.5 on M2
# and 0.4 on M3 overflowed.
SLICE_LAYER_ADJUSTMENT ?= M2 0.4 M3 0.3 M4 0.1 M5 0.0 M6 0.0
SLICE_DROUTE_END_ITER ?= 20
SLICE_VIEWS := $(SLICE_DIR)/views
SLICE_ECO_ROUNDS ?= 3
# setup repair passes of the routed-database ECO (in S9 two passes changed 3,611 nets, whose
# route did not end)
SLICE_ECO_SETUP_PASSES ?= 0
# sinks whose clock driver the routed ECO makes one size larger: the one clock pin over 60 ps at TT
# and the latest of lane 0's skid address registers, 0.9 ps over the port-register skew (S10 sign-off)
SLICE_ECO_CLOCK_SINKS ?= u_test.u_wait.data[1389]_reg/CLK g_lane[0].u_lane.skid_address[6]_reg/CLK
# scan ports that the chains reach with no port buffer (S10 sign-off)
SLICE_ECO_PORT_BUFFERS ?= scan_in[0] scan_in[1] scan_out[19] scan_out[23]
# useful skew at global route and in the routed ECO: rounds of one clock buffer each, and the setup slack kept on
# every path out of a register whose clock moves
SLICE_ECO_SKEW_ROUNDS ?= 12
SLICE_ECO_SKEW_MARGIN ?= 15
# and the latest a moved register may be clocked, after the mean at SS
SLICE_ECO_SKEW_CEILING ?= 45
SLICE_KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
SS_LIB := $(BUILD_DIR)/platform/asap7_ss.lib
CORNER_LIBS := $(foreach corner,ss tt ff,$(BUILD_DIR)/platform/asap7_$(corner).lib)
COMMON_TCL := flow/common/platform.tcl

.PHONY: slice slice-synth slice-scan slice-floorplan slice-pdn slice-global slice-place slice-picture slice-congestion slice-clean \
  slice-cts slice-groute slice-route slice-eco slice-final slice-views
slice: slice-place slice-picture
slice-synth: $(SLICE_DIR)/1_synth.v
slice-scan: $(SLICE_DIR)/2_1_scan.odb
slice-floorplan: $(SLICE_DIR)/2_floorplan.odb
slice-pdn: $(SLICE_DIR)/3_pdn.odb
slice-global: $(SLICE_DIR)/4_2_scan.odb
slice-place: $(SLICE_DIR)/4_place.odb
slice-picture: $(SLICE_REPORTS)/4_place.png
slice-congestion: $(SLICE_REPORTS)/4_place.congestion.rpt $(SLICE_REPORTS)/4_place_congestion.png
slice-cts: $(SLICE_DIR)/5_cts.odb
slice-groute: $(SLICE_DIR)/6_1_groute.odb $(SLICE_REPORTS)/6_1_groute_congestion.png
slice-route: $(SLICE_DIR)/6_route.odb
slice-eco: $(SLICE_DIR)/6_3_eco_route.odb
slice-final: $(SLICE_DIR)/final.gds $(SLICE_REPORTS)/final.png $(SLICE_REPORTS)/final_timing.txt
slice-views: $(SLICE_VIEWS)/zrb_slice.lef $(SLICE_VIEWS)/zrb_slice.gds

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

# 5 clock tree, then setup and hold repair at the slow and fast corners
SLICE_CTS_TCL := flow/slice/cts.tcl flow/slice/clock_tree.tcl flow/slice/measure.tcl $(COMMON_TCL)

$(SLICE_DIR)/5.stamp: $(SLICE_DIR)/4_place.odb FORCE
	$(call stamp,$(SLICE_DIR)/4_place.odb $(SLICE_CTS_TCL) $(SLICE_SDC),$(SLICE_HOLD_MARGIN))

$(SLICE_DIR)/5_cts.odb: $(SLICE_DIR)/5.stamp | $(CORNER_LIBS)
	MACROS="$(SLICE_MACROS)" STAGE_IN=$(SLICE_DIR)/4_place.odb STAGE_OUT=$@ REPORTS=$(SLICE_REPORTS) SDC=$(SLICE_SDC) \
	  HOLD_MARGIN=$(SLICE_HOLD_MARGIN) $(OPENROAD) flow/slice/cts.tcl > $(SLICE_LOGS)/5_cts.log
	cat $(SLICE_REPORTS)/5_cts.summary.txt

# 6.1 global route, timing repair on its parasitics
$(SLICE_DIR)/6_1.stamp: $(SLICE_DIR)/5_cts.odb FORCE
	$(call stamp,$(SLICE_DIR)/5_cts.odb flow/slice/groute.tcl flow/slice/useful_skew.tcl flow/slice/measure.tcl $(SLICE_SDC) $(COMMON_TCL),$(SLICE_LAYER_ADJUSTMENT) $(SLICE_HOLD_MARGIN) \
	  $(SLICE_ECO_SKEW_ROUNDS) $(SLICE_ECO_SKEW_MARGIN) $(SLICE_ECO_SKEW_CEILING))

$(SLICE_DIR)/6_1_groute.odb: $(SLICE_DIR)/6_1.stamp
	MACROS="$(SLICE_MACROS)" STAGE_IN=$(SLICE_DIR)/5_cts.odb STAGE_OUT=$@ REPORTS=$(SLICE_REPORTS) SDC=$(SLICE_SDC) \
	  LAYER_ADJUSTMENT="$(SLICE_LAYER_ADJUSTMENT)" HOLD_MARGIN=$(SLICE_HOLD_MARGIN) SKEW_ROUNDS=$(SLICE_ECO_SKEW_ROUNDS) \
	  SKEW_MARGIN=$(SLICE_ECO_SKEW_MARGIN) SKEW_CEILING=$(SLICE_ECO_SKEW_CEILING) $(OPENROAD) flow/slice/groute.tcl > $(SLICE_LOGS)/6_1_groute.log
	grep -A10 "Final congestion report" $(SLICE_LOGS)/6_1_groute.log | head -12
	cat $(SLICE_REPORTS)/6_1_groute.summary.txt

$(SLICE_REPORTS)/4_place_congestion.png: $(SLICE_REPORTS)/4_place.congestion.rpt flow/slice/congestion_map.py
	$(SLICE_KLAYOUT_PYTHON) flow/slice/congestion_map.py $(SLICE_REPORTS)/floorplan.json $< $(SLICE_LOGS)/4_congestion.log $@

$(SLICE_REPORTS)/6_1_groute_congestion.png: $(SLICE_DIR)/6_1_groute.odb flow/slice/congestion_map.py
	$(SLICE_KLAYOUT_PYTHON) flow/slice/congestion_map.py $(SLICE_REPORTS)/floorplan.json \
	  $(SLICE_REPORTS)/6_1_groute.congestion.rpt $(SLICE_LOGS)/6_1_groute.log $@

# 6 detailed route, fill and decap
$(SLICE_DIR)/6.stamp: $(SLICE_DIR)/6_1_groute.odb FORCE
	$(call stamp,$(SLICE_DIR)/6_1_groute.odb flow/slice/route.tcl $(COMMON_TCL),$(SLICE_DROUTE_END_ITER))

$(SLICE_DIR)/6_route.odb: $(SLICE_DIR)/6.stamp
	STAGE_IN=$(SLICE_DIR)/6_1_groute.odb STAGE_OUT=$@ REPORTS=$(SLICE_REPORTS) END_ITER=$(SLICE_DROUTE_END_ITER) \
	  $(OPENROAD) flow/slice/route.tcl > $(SLICE_LOGS)/6_route.log
	cat $(SLICE_REPORTS)/6_route.summary.txt

# 6.2 setup ECO on the routed database: RVT to LVT on failing paths, no wire changes
$(SLICE_DIR)/6_2.stamp: $(SLICE_DIR)/6_route.odb FORCE
	$(call stamp,$(SLICE_DIR)/6_route.odb flow/slice/eco.tcl flow/slice/eco_lib.tcl flow/slice/measure.tcl $(SLICE_SDC) $(COMMON_TCL),$(SLICE_ECO_ROUNDS))

$(SLICE_DIR)/6_2_eco.odb: $(SLICE_DIR)/6_2.stamp | $(CORNER_LIBS)
	MACROS="$(SLICE_MACROS)" STAGE_IN=$(SLICE_DIR)/6_route.odb STAGE_OUT=$@ REPORTS=$(SLICE_REPORTS) SDC=$(SLICE_SDC) \
	  ECO_ROUNDS=$(SLICE_ECO_ROUNDS) $(OPENROAD) flow/slice/eco.tcl > $(SLICE_LOGS)/6_2_eco.log
	grep "^round\|swaps kept" $(SLICE_LOGS)/6_2_eco.log
	cat $(SLICE_REPORTS)/6_2_eco.summary.txt

# 6.3 timing ECO with incremental routing: hold and bounded setup repair on extracted
# parasitics, changed nets routed again
$(SLICE_DIR)/6_3.stamp: $(SLICE_DIR)/6_2_eco.odb FORCE
	$(call stamp,$(SLICE_DIR)/6_2_eco.odb $(SLICE_REPORTS)/6_route.drc.rpt flow/slice/eco_route.tcl flow/slice/eco_lib.tcl flow/slice/useful_skew.tcl \
	  flow/slice/measure.tcl $(SLICE_SDC) $(COMMON_TCL),$(SLICE_HOLD_MARGIN) $(SLICE_ECO_SETUP_PASSES) $(SLICE_DROUTE_END_ITER) \
	  $(SLICE_ECO_CLOCK_SINKS) $(SLICE_ECO_PORT_BUFFERS) $(SLICE_ECO_SKEW_ROUNDS) $(SLICE_ECO_SKEW_MARGIN) $(SLICE_ECO_SKEW_CEILING))

$(SLICE_DIR)/6_3_eco_route.odb: $(SLICE_DIR)/6_3.stamp | $(CORNER_LIBS)
	MACROS="$(SLICE_MACROS)" STAGE_IN=$(SLICE_DIR)/6_2_eco.odb STAGE_OUT=$@ REPORTS=$(SLICE_REPORTS) SDC=$(SLICE_SDC) \
	  ECO_SPEF=$(SLICE_DIR)/6_3_eco_route.spef HOLD_MARGIN=$(SLICE_HOLD_MARGIN) ECO_SETUP_PASSES=$(SLICE_ECO_SETUP_PASSES) \
	  END_ITER=$(SLICE_DROUTE_END_ITER) ECO_CLOCK_SINKS="$(SLICE_ECO_CLOCK_SINKS)" ECO_PORT_BUFFERS="$(SLICE_ECO_PORT_BUFFERS)" \
	  ECO_SKEW_ROUNDS=$(SLICE_ECO_SKEW_ROUNDS) ECO_SKEW_MARGIN=$(SLICE_ECO_SKEW_MARGIN) ECO_SKEW_CEILING=$(SLICE_ECO_SKEW_CEILING) \
	  $(OPENROAD) flow/slice/eco_route.tcl > $(SLICE_LOGS)/6_3_eco_route.log
	grep "nets routed again\|repair \(start\|end\)\|repairs on\|clock driver\|port buffer\|neighbours\|detailed route stopped\|useful skew" $(SLICE_LOGS)/6_3_eco_route.log
	cat $(SLICE_REPORTS)/6_3_eco_route.summary.txt

# 7 final database, DEF, netlist, extracted parasitics; timing one mode and corner a session
# SLICE_FINAL_SOURCE names the routed database that becomes final. The routed timing ECO
# (6_3_eco_route) is not the default: its detailed route did not end on S9 and stopped with
# DRT-1231 on S10.
SLICE_FINAL_SOURCE ?= 6_2_eco
$(SLICE_DIR)/7.stamp: $(SLICE_DIR)/$(SLICE_FINAL_SOURCE).odb FORCE
	$(call stamp,$(SLICE_DIR)/$(SLICE_FINAL_SOURCE).odb flow/slice/final.tcl $(COMMON_TCL))

$(SLICE_DIR)/final.odb: $(SLICE_DIR)/7.stamp
	STAGE_IN=$(SLICE_DIR)/$(SLICE_FINAL_SOURCE).odb STAGE_OUT=$@ FINAL_DEF=$(SLICE_DIR)/final.def FINAL_NETLIST=$(SLICE_DIR)/final.v \
	  FINAL_SPEF=$(SLICE_DIR)/final.spef $(OPENROAD) flow/slice/final.tcl > $(SLICE_LOGS)/7_final.log

$(SLICE_REPORTS)/final_timing.txt: $(SLICE_DIR)/final.odb flow/slice/final_timing.tcl flow/slice/measure.tcl \
  constraints/zrb_slice_func.sdc constraints/zrb_slice_shift.sdc | $(CORNER_LIBS)
	for mode in func shift; do for corner in ss tt ff; do \
	  THREADS=1 MACROS="$(SLICE_MACROS)" STAGE_IN=$< SPEF=$(SLICE_DIR)/final.spef REPORTS=$(SLICE_REPORTS) STAGE=final \
	    MODE=$$mode CORNER=$$corner SDC=constraints/zrb_slice_$$mode.sdc \
	    openroad -no_init -exit -threads 1 flow/slice/final_timing.tcl > $(SLICE_LOGS)/7_timing_$${mode}_$$corner.log & \
	  jobs="$$jobs $$!"; \
	done; done; \
	status=0; for job in $$jobs; do wait $$job || status=1; done; exit $$status
	for mode in func shift; do for corner in ss tt ff; do \
	  echo "$$mode $$corner"; grep -v "^cells" $(SLICE_REPORTS)/final_$${mode}_$$corner.summary.txt | sed 's/^/  /'; \
	done; done > $@.tmp
	mv $@.tmp $@
	cat $@

# GDS from the platform's RVT and LVT cell layouts; the .lyt names its LEFs from the DEF's folder
$(SLICE_DIR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_LEF) $(SLICE_MACRO_LEFS) --reference-dir $(SLICE_DIR)

$(SLICE_DIR)/final.gds: $(SLICE_DIR)/final.odb $(SLICE_DIR)/klayout.lyt flow/slice/gds_check.py
	GDS_ALLOW_EMPTY='fakeram.*|fakeregfile.*' klayout -zz -rd design_name=zrb_slice -rd in_def=$(SLICE_DIR)/final.def \
	  -rd in_files="$(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds" \
	  -rd seal_file="" -rd out_file=$(SLICE_DIR)/final.tmp.gds -rd tech_file=$(SLICE_DIR)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(SLICE_LOGS)/7_gds.log 2>&1
	$(SLICE_KLAYOUT_PYTHON) flow/slice/gds_check.py $(SLICE_DIR)/final.tmp.gds zrb_slice fakeram fakeregfile | tee $(SLICE_REPORTS)/final_gds.txt
	mv $(SLICE_DIR)/final.tmp.gds $@

$(SLICE_REPORTS)/final.png: $(SLICE_DIR)/final.odb flow/common/picture.tcl
	PICTURE_DB=$< PICTURE_OUT=$(basename $@) $(OPENROAD_PICTURE) flow/common/picture.tcl > $(SLICE_LOGS)/7_picture.log

# views for the top, one corner a session, from the routed database and its extracted parasitics
$(SLICE_VIEWS)/zrb_slice.lef: $(SLICE_DIR)/final.odb flow/top/slice_views.tcl $(SLICE_SDC) | $(CORNER_LIBS)
	@mkdir -p $(SLICE_VIEWS)
	for corner in ff tt ss; do \
	  CORNER=$$corner SLICE_ODB=$< SLICE_SPEF=$(SLICE_DIR)/final.spef SLICE_SDC=$(SLICE_SDC) SLICE_VIEWS=$(SLICE_VIEWS) \
	    $(OPENROAD) flow/top/slice_views.tcl > $(SLICE_LOGS)/8_views_$$corner.log || exit 1; \
	done

$(SLICE_VIEWS)/zrb_slice.gds: $(SLICE_DIR)/final.gds
	@mkdir -p $(SLICE_VIEWS)
	cp $< $@

slice-clean:
	rm -rf $(SLICE_DIR)
