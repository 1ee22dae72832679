TOP_DIR := $(BUILD_DIR)/zrb_top
TOP_REPORTS := $(TOP_DIR)/reports
TOP_LOGS := $(TOP_DIR)/logs
TOP_THREADS ?= 8
TOP_MAX_LAYER = M7
TOP_SDC := constraints/zrb_top_func.sdc
TOP_RTL := rtl/common/zrb_pkg.sv $(filter-out rtl/common/zrb_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
  $(sort $(wildcard rtl/top/*.sv))

# Slice views: those of the routed slice once it has them, else our own from the slice's most
# advanced placed database, else a placeholder abstract.
TOP_SLICE_ODB ?= $(firstword $(wildcard $(addprefix $(BUILD_DIR)/zrb_slice/,4_place.odb 4_2_scan.odb 2_floorplan.odb)))
TOP_SLICE_VIEWS ?= $(if $(wildcard $(BUILD_DIR)/zrb_slice/views/zrb_slice.lef),$(BUILD_DIR)/zrb_slice/views,$(TOP_DIR)/slice)
TOP_PLACEHOLDER_SIZE := 135.0 106.92
TOP_VIEW_FILES := $(TOP_SLICE_VIEWS)/zrb_slice.lef $(foreach corner,SS TT FF,$(TOP_SLICE_VIEWS)/zrb_slice_$(corner).lib)
TOP_SLICE_GDS ?= $(BUILD_DIR)/zrb_slice/views/zrb_slice.gds
TOP_HOLD_MARGIN ?= 10
TOP_DROUTE_END_ITER ?= 20
# clock-pin slew target at SS on global-route parasitics, and the rounds of its repair
# (flow/top/clock_slew.tcl); 0 rounds leaves it out
TOP_CLOCK_SLEW_PS ?= 50
TOP_CLOCK_SLEW_ROUNDS ?= 3
# the top's ECO routes the nets of the router's markers again only when this is 1
TOP_ECO_REROUTE ?= 0
# rounds of the routed setup ECO (RVT to LVT on failing paths)
TOP_ECO_ROUNDS ?= 3
# the slices' register insertion at SS when the views carry a planned one
TOP_SLICE_INSERTION_PS ?=
# where the port copies of accept_enable go: spine (beside their partition) or mouth (at the
# mouth of the channel west of their partition, with a clock branch of their own; trial T13,
# whose global route overflowed)
TOP_PORT_COPIES ?= spine
# where the half-die register stages go: free (global placement decides) or middle (fixed in a
# block in the middle of each half of the spine; trial T17, whose first global route overflowed
# around the blocks, on the clock tree's hubs)
TOP_STAGE_PLACEMENT ?= free
# how the copies of the root gate enables reach the port mask gates: channel (through fixed
# repeaters at the foot and the mouth of the channel beside their partition; trial T19) or free
# (repair decides; C11: -111.4 ps into u_slice0). Fixed in the edge band (trial T18), their next
# value lost up to 403 ps on the way there.
TOP_OPEN_COPIES ?= channel

TOP_ENV := THREADS=$(TOP_THREADS) TOP_BUILD=$(TOP_DIR) SLICE_VIEWS=$(TOP_SLICE_VIEWS) SLICE_INSERTION_PS=$(TOP_SLICE_INSERTION_PS) \
  PORT_COPIES=$(TOP_PORT_COPIES) STAGE_PLACEMENT=$(TOP_STAGE_PLACEMENT) OPEN_COPIES=$(TOP_OPEN_COPIES)
TOP_OPENROAD := $(TOP_ENV) openroad -no_init -exit -threads $(TOP_THREADS)
TOP_PYTHON := $(TOP_ENV) openroad -python -exit -threads $(TOP_THREADS)
TOP_TCL := flow/top/setup.tcl flow/common/platform.tcl

.PHONY: top top-views top-synth top-floorplan top-place top-cts top-route top-eco top-final top-picture top-congestion top-check top-check-bad \
  top-clean

top: top-final top-picture

# slice views, one corner a session
# Merged Liberty and the slice's database are named only when missing, so that this level
# never starts a rebuild of the slice.
top_missing = $(foreach file,$(1),$(if $(wildcard $(file)),,$(file)))
TOP_LIBS := $(foreach corner,ss tt ff,$(BUILD_DIR)/platform/asap7_$(corner).lib)

ifeq ($(TOP_SLICE_VIEWS),$(TOP_DIR)/slice)
ifneq ($(TOP_SLICE_ODB),)
$(TOP_DIR)/slice.stamp: FORCE
	$(call stamp,$(TOP_SLICE_ODB) flow/top/slice_views.tcl flow/common/platform.tcl constraints/zrb_slice_func.sdc,$(TOP_SLICE_ODB))

$(TOP_VIEW_FILES) &: $(TOP_DIR)/slice.stamp $(call top_missing,$(TOP_LIBS))
	@mkdir -p $(TOP_LOGS)
	for corner in ff tt ss; do \
	  CORNER=$$corner SLICE_ODB=$(TOP_SLICE_ODB) SLICE_SDC=constraints/zrb_slice_func.sdc \
	    $(TOP_OPENROAD) flow/top/slice_views.tcl > $(TOP_LOGS)/slice_views_$$corner.log || exit 1; \
	done
else
$(TOP_VIEW_FILES) &: rtl/slice/zrb_slice.sv flow/top/slice_ports.tcl flow/top/slice_placeholder.tcl \
  flow/top/slice_placeholder_lib.py
	@mkdir -p $(TOP_SLICE_VIEWS) $(TOP_LOGS)
	$(TOP_ENV) yosys -q -c flow/top/slice_ports.tcl > $(TOP_LOGS)/slice_ports.log
	$(PYTHON) flow/top/slice_placeholder_lib.py $(TOP_SLICE_VIEWS)/zrb_slice_ports.json $(TOP_PLACEHOLDER_SIZE) $(TOP_SLICE_VIEWS)
	SLICE_SIZE="$(TOP_PLACEHOLDER_SIZE)" $(TOP_OPENROAD) flow/top/slice_placeholder.tcl > $(TOP_LOGS)/slice_placeholder.log
endif
endif

# 1 synthesis, the slices as black boxes
$(TOP_DIR)/1.stamp: $(TOP_VIEW_FILES) FORCE
	$(call stamp,$(TOP_RTL) flow/top/synth.tcl $(TOP_SLICE_VIEWS)/zrb_slice_SS.lib,$(TOP_RTL))

$(TOP_DIR)/1_synth.v: $(TOP_DIR)/1.stamp $(call top_missing,$(word 1,$(TOP_LIBS)))
	@mkdir -p $(TOP_REPORTS) $(TOP_LOGS)
	SYNTH_LIB=$(BUILD_DIR)/platform/asap7_ss.lib SLICE_LIB=$(TOP_SLICE_VIEWS)/zrb_slice_SS.lib SYNTH_FILES="$(TOP_RTL)" \
	  SYNTH_NETLIST=$@.tmp SYNTH_STAT=$(TOP_REPORTS)/1_synth_stat.txt SYNTH_PERIOD_PS=1142.8 \
	  yosys -c flow/top/synth.tcl > $(TOP_LOGS)/1_synth.log
	mv $@.tmp $@

# 2 outline, partitions, pins and taps; scan flops
$(TOP_DIR)/2_1.stamp: $(TOP_DIR)/1_synth.v FORCE
	$(call stamp,$(TOP_DIR)/1_synth.v flow/top/floorplan.py $(TOP_TCL) $(TOP_VIEW_FILES))

$(TOP_DIR)/2_1_floorplan.odb: $(TOP_DIR)/2_1.stamp
	$(TOP_PYTHON) flow/top/floorplan.py $(TOP_DIR)/1_synth.v $@ $(TOP_REPORTS)/floorplan.json > $(TOP_LOGS)/2_1_floorplan.log

$(TOP_DIR)/2_2.stamp: $(TOP_DIR)/2_1_floorplan.odb FORCE
	$(call stamp,$(TOP_DIR)/2_1_floorplan.odb flow/common/scan_swap.py)

$(TOP_DIR)/2_2_scan.odb: $(TOP_DIR)/2_2.stamp
	$(TOP_PYTHON) flow/common/scan_swap.py $(TOP_DIR)/2_1_floorplan.odb $@ > $(TOP_LOGS)/2_2_scan.log

# 3 power grid
$(TOP_DIR)/3.stamp: $(TOP_DIR)/2_2_scan.odb FORCE
	$(call stamp,$(TOP_DIR)/2_2_scan.odb flow/top/pdn.tcl $(TOP_TCL))

$(TOP_DIR)/3_pdn.odb: $(TOP_DIR)/3.stamp
	STAGE_IN=$(TOP_DIR)/2_2_scan.odb STAGE_OUT=$@ $(TOP_OPENROAD) flow/top/pdn.tcl > $(TOP_LOGS)/3_pdn.log

# 4 global placement, chains by location, repair and legal placement
$(TOP_DIR)/4_1.stamp: $(TOP_DIR)/3_pdn.odb FORCE
	$(call stamp,$(TOP_DIR)/3_pdn.odb flow/top/global_place.tcl $(TOP_SDC) $(TOP_TCL) $(TOP_VIEW_FILES),$(TOP_PORT_COPIES) $(TOP_STAGE_PLACEMENT))

$(TOP_DIR)/4_1_global.odb: $(TOP_DIR)/4_1.stamp
	STAGE_IN=$(TOP_DIR)/3_pdn.odb STAGE_OUT=$@ SDC=$(TOP_SDC) $(TOP_OPENROAD) flow/top/global_place.tcl > $(TOP_LOGS)/4_1_global.log

TOP_CHAINS := $(shell sed -n 's/.*TOP_CHAINS = \([0-9]*\);.*/\1/p' rtl/common/zrb_pkg.sv)
TOP_FIRST_CHAIN := $(shell expr 8 \* $(SLICE_CHAINS))

$(TOP_DIR)/4_2.stamp: $(TOP_DIR)/4_1_global.odb FORCE
	$(call stamp,$(TOP_DIR)/4_1_global.odb flow/top/scan_stitch.py,$(TOP_FIRST_CHAIN) $(TOP_CHAINS))

$(TOP_DIR)/4_2_scan.odb: $(TOP_DIR)/4_2.stamp
	$(TOP_PYTHON) flow/top/scan_stitch.py $(TOP_DIR)/4_1_global.odb $@ $(TOP_FIRST_CHAIN) $(TOP_CHAINS) \
	  $(TOP_REPORTS)/4_2_chains.txt > $(TOP_LOGS)/4_2_scan.log

$(TOP_DIR)/4.stamp: $(TOP_DIR)/4_2_scan.odb FORCE
	$(call stamp,$(TOP_DIR)/4_2_scan.odb flow/top/place.tcl $(TOP_SDC) $(TOP_TCL) $(TOP_VIEW_FILES),$(TOP_PORT_COPIES) $(TOP_OPEN_COPIES))

$(TOP_DIR)/4_place.odb: $(TOP_DIR)/4.stamp
	STAGE_IN=$(TOP_DIR)/4_2_scan.odb STAGE_OUT=$@ SDC=$(TOP_SDC) $(TOP_OPENROAD) flow/top/place.tcl > $(TOP_LOGS)/4_place.log
	cat $(TOP_REPORTS)/4_place.summary.txt

# 5 clock trees, then setup and hold repair at the slow and fast corners
$(TOP_DIR)/5.stamp: $(TOP_DIR)/4_place.odb FORCE
	$(call stamp,$(TOP_DIR)/4_place.odb flow/top/cts.tcl flow/top/measure.tcl $(TOP_SDC) $(TOP_TCL) $(TOP_VIEW_FILES),$(TOP_HOLD_MARGIN) $(TOP_SLICE_INSERTION_PS) $(TOP_PORT_COPIES))

$(TOP_DIR)/5_cts.odb: $(TOP_DIR)/5.stamp | $(TOP_LIBS)
	STAGE_IN=$(TOP_DIR)/4_place.odb STAGE_OUT=$@ SDC=$(TOP_SDC) HOLD_MARGIN=$(TOP_HOLD_MARGIN) \
	  $(TOP_OPENROAD) flow/top/cts.tcl > $(TOP_LOGS)/5_cts.log
	cat $(TOP_REPORTS)/5_cts.summary.txt

# 6 global route with its congestion map and repair, detailed route
$(TOP_DIR)/6_1.stamp: $(TOP_DIR)/5_cts.odb FORCE
	$(call stamp,$(TOP_DIR)/5_cts.odb flow/top/global_route.tcl flow/top/route_layers.tcl flow/top/measure.tcl flow/top/clock_slew.tcl \
	  $(TOP_SDC) $(TOP_TCL) $(TOP_VIEW_FILES),$(TOP_HOLD_MARGIN) $(TOP_CLOCK_SLEW_PS) $(TOP_CLOCK_SLEW_ROUNDS))

$(TOP_DIR)/6_1_groute.odb: $(TOP_DIR)/6_1.stamp
	STAGE_IN=$(TOP_DIR)/5_cts.odb STAGE_OUT=$@ SDC=$(TOP_SDC) HOLD_MARGIN=$(TOP_HOLD_MARGIN) \
	  CLOCK_SLEW_PS=$(TOP_CLOCK_SLEW_PS) CLOCK_SLEW_ROUNDS=$(TOP_CLOCK_SLEW_ROUNDS) $(TOP_OPENROAD) flow/top/global_route.tcl > $(TOP_LOGS)/6_1_groute.log
	cat $(TOP_REPORTS)/6_1_groute.summary.txt

$(TOP_DIR)/6.stamp: $(TOP_DIR)/6_1_groute.odb FORCE
	$(call stamp,$(TOP_DIR)/6_1_groute.odb flow/top/detail_route.tcl flow/top/measure.tcl $(TOP_SDC) $(TOP_TCL),$(TOP_DROUTE_END_ITER))

$(TOP_DIR)/6_route.odb: $(TOP_DIR)/6.stamp
	STAGE_IN=$(TOP_DIR)/6_1_groute.odb STAGE_OUT=$@ SDC=$(TOP_SDC) END_ITER=$(TOP_DROUTE_END_ITER) \
	  $(TOP_OPENROAD) flow/top/detail_route.tcl > $(TOP_LOGS)/6_route.log
	cat $(TOP_REPORTS)/6_route.summary.txt

# 6.2 nets with router markers routed again alone; timing on extracted parasitics
$(TOP_DIR)/6_2.stamp: $(TOP_DIR)/6_route.odb FORCE
	$(call stamp,$(TOP_DIR)/6_route.odb $(wildcard $(TOP_REPORTS)/6_route.drc.rpt) flow/top/eco_route.tcl flow/top/route_layers.tcl \
	  flow/top/measure.tcl $(TOP_SDC) $(TOP_TCL),$(TOP_DROUTE_END_ITER) $(TOP_ECO_REROUTE))

$(TOP_DIR)/6_2_eco_route.odb: $(TOP_DIR)/6_2.stamp
	STAGE_IN=$(TOP_DIR)/6_route.odb STAGE_OUT=$@ SDC=$(TOP_SDC) END_ITER=$(TOP_DROUTE_END_ITER) \
	  ROUTE_DRC=$(TOP_REPORTS)/6_route.drc.rpt ECO_REROUTE=$(TOP_ECO_REROUTE) ECO_SPEF=$(TOP_DIR)/6_2_eco_route.spef \
	  $(TOP_OPENROAD) flow/top/eco_route.tcl > $(TOP_LOGS)/6_2_eco_route.log
	grep "router markers" $(TOP_LOGS)/6_2_eco_route.log || true
	cat $(TOP_REPORTS)/6_2_eco_route.summary.txt

# 6.3 setup ECO on the routed database: RVT to LVT on failing paths, no wire changes
$(TOP_DIR)/6_3.stamp: $(TOP_DIR)/6_2_eco_route.odb FORCE
	$(call stamp,$(TOP_DIR)/6_2_eco_route.odb $(TOP_DIR)/6_2_eco_route.spef flow/top/eco.tcl flow/top/measure.tcl \
	  $(TOP_SDC) $(TOP_TCL) $(TOP_VIEW_FILES),$(TOP_ECO_ROUNDS))

$(TOP_DIR)/6_3_eco.odb: $(TOP_DIR)/6_3.stamp
	STAGE_IN=$(TOP_DIR)/6_2_eco_route.odb STAGE_OUT=$@ SDC=$(TOP_SDC) ECO_SPEF=$(TOP_DIR)/6_2_eco_route.spef \
	  ECO_ROUNDS=$(TOP_ECO_ROUNDS) $(TOP_OPENROAD) flow/top/eco.tcl > $(TOP_LOGS)/6_3_eco.log
	grep "^round\|swaps kept" $(TOP_LOGS)/6_3_eco.log
	cat $(TOP_REPORTS)/6_3_eco.summary.txt

# 7 final database, DEF, netlist and GDS with the slice's layout merged in
$(TOP_DIR)/7.stamp: $(TOP_DIR)/6_3_eco.odb FORCE
	$(call stamp,$(TOP_DIR)/6_3_eco.odb flow/top/final.tcl $(wildcard $(TOP_SLICE_GDS)) $(TOP_SLICE_VIEWS)/zrb_slice.lef,$(TOP_SLICE_GDS))

TOP_KLAYOUT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_LEF) $(TOP_SLICE_VIEWS)/zrb_slice.lef
TOP_CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds

$(TOP_DIR)/final.odb: $(TOP_DIR)/7.stamp
	STAGE_IN=$(TOP_DIR)/6_3_eco.odb STAGE_OUT=$@ $(TOP_OPENROAD) flow/top/final.tcl > $(TOP_LOGS)/7_final.log
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(TOP_DIR)/klayout.lyt --lef-files $(TOP_KLAYOUT_LEFS) --reference-dir $(TOP_DIR)
	cd $(TOP_DIR) && GDS_ALLOW_EMPTY='fake.*$(if $(wildcard $(TOP_SLICE_GDS)),,|zrb_slice)' klayout -zz -rd design_name=zrb_top -rd in_def=final.def \
	  -rd in_files="$(TOP_CELL_GDS) $(wildcard $(TOP_SLICE_GDS))" -rd seal_file="" -rd out_file=final.gds \
	  -rd tech_file=klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(TOP_LOGS)/7_stream.log 2>&1
	$(if $(wildcard $(TOP_SLICE_GDS)),,@echo "final.gds: no slice GDS at $(TOP_SLICE_GDS), a trial without the partitions' layout")

$(TOP_REPORTS)/6_1_groute_congestion.png: $(TOP_DIR)/6_1_groute.odb flow/top/congestion.tcl flow/top/route_layers.tcl
	PICTURE_DB=$< PICTURE_OUT=$(basename $@) $(TOP_ENV) xvfb-run -a -s "-screen 0 1600x1200x24" \
	  openroad -no_init -gui -threads $(TOP_THREADS) flow/top/congestion.tcl > $(TOP_LOGS)/6_1_congestion.log

$(TOP_REPORTS)/final.png: $(TOP_DIR)/final.odb flow/common/picture.tcl
	PICTURE_DB=$< PICTURE_OUT=$(basename $@) $(OPENROAD_PICTURE) flow/common/picture.tcl > $(TOP_LOGS)/7_picture.log

top-views: $(TOP_VIEW_FILES)
top-synth: $(TOP_DIR)/1_synth.v
top-floorplan: $(TOP_DIR)/3_pdn.odb
top-place: $(TOP_DIR)/4_place.odb
top-cts: $(TOP_DIR)/5_cts.odb
top-route: $(TOP_DIR)/6_route.odb
top-eco: $(TOP_DIR)/6_3_eco.odb
top-final: $(TOP_DIR)/final.odb
top-picture: $(TOP_REPORTS)/final.png
top-congestion: $(TOP_REPORTS)/6_1_groute_congestion.png

# floorplan and scan targets, and the same check failing on a damaged copy
top-check: $(TOP_DIR)/4_place.odb
	$(TOP_PYTHON) scripts/check_floorplan.py top $<

top-check-bad: $(TOP_DIR)/4_place.odb
	BAD_SOURCE=$< BAD_TARGET=$(TOP_DIR)/bad.odb $(TOP_OPENROAD) tests/cases/bad_floorplan.tcl > $(TOP_LOGS)/bad_floorplan.log
	! $(TOP_PYTHON) scripts/check_floorplan.py top $(TOP_DIR)/bad.odb > $(TOP_REPORTS)/bad_floorplan.txt
	grep -q "^FAIL macro_orientation" $(TOP_REPORTS)/bad_floorplan.txt
	grep -q "^FAIL pin_sides" $(TOP_REPORTS)/bad_floorplan.txt
	grep -q "^FAIL keep_outs" $(TOP_REPORTS)/bad_floorplan.txt
	grep -q "^FAIL no_slvt" $(TOP_REPORTS)/bad_floorplan.txt
	grep "^FAIL" $(TOP_REPORTS)/bad_floorplan.txt

top-clean:
	rm -rf $(TOP_DIR)

# checks run on every landing, each with its own log under build/ci: the function runs beside
# the flows, which run in order
CI_DIR := $(BUILD_DIR)/ci
CI_FUNCTION := ci-function-slice ci-function-top
CI_FLOW := ci-slice-place ci-early-slice ci-check-slice ci-top-place ci-early-top ci-check-top ci-check-bad
CI_STEP = start=$$(date +%s); \
  if $(MAKE) --no-print-directory $$step > $(CI_DIR)/$$step.log 2>&1; then result=PASS; else result=FAIL; fi; \
  echo "$$result $$step $$(( $$(date +%s) - start )) s"

.PHONY: ci $(CI_FUNCTION) $(CI_FLOW)
ci:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR)
	@(for step in $(CI_FUNCTION); do $(CI_STEP); done) > $(CI_DIR)/function.txt & \
	for step in $(CI_FLOW); do $(CI_STEP); done > $(CI_DIR)/flow.txt; \
	wait
	@cat $(CI_DIR)/function.txt $(CI_DIR)/flow.txt
	@for step in $$(sed -n 's/^FAIL \([^ ]*\).*/\1/p' $(CI_DIR)/function.txt $(CI_DIR)/flow.txt); do \
	  echo "--- $$step"; tail -30 $(CI_DIR)/$$step.log; done
	@echo "$$(grep -c '^PASS' $(CI_DIR)/function.txt $(CI_DIR)/flow.txt | awk -F: '{n += $$2} END {print n}') passed," \
	  "$$(grep -c '^FAIL' $(CI_DIR)/function.txt $(CI_DIR)/flow.txt | awk -F: '{n += $$2} END {print n}') failed"
	@! grep -q '^FAIL' $(CI_DIR)/function.txt $(CI_DIR)/flow.txt

ci-function-slice:
	signoff run signoff/zrb_slice.toml --only lock,design,bench,mutants,coverage -j 4 --out $(CI_DIR)/function_slice

ci-function-top:
	signoff run signoff/zrb_top.toml --only lock,design,bench,mutants,coverage -j 4 --out $(CI_DIR)/function_top

ci-slice-place: slice-place

ci-early-slice:
	signoff run signoff/zrb_slice.toml --early $(BUILD_DIR)/zrb_slice/4_place.odb -j 4 --out $(CI_DIR)/early_slice

ci-check-slice:
	$(TOP_PYTHON) scripts/check_floorplan.py slice $(BUILD_DIR)/zrb_slice/4_place.odb

ci-top-place: top-place

ci-early-top:
	signoff run signoff/zrb_top.toml -D slice_views=$(TOP_SLICE_VIEWS) --early $(TOP_DIR)/4_place.odb -j 4 \
	  --out $(CI_DIR)/early_top

ci-check-top: top-check

ci-check-bad: top-check-bad
