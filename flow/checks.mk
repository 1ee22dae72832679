CHECKS_DIR := $(BUILD_DIR)/checks
CHECKS_REPORTS := $(CHECKS_DIR)/reports
CHECKS_THREADS ?= 1
CHECKS_FLAT_THREADS ?= 2
CHECKS_PYTHON := openroad -python -exit -threads $(CHECKS_THREADS)
CHECKS_OPENROAD := openroad -no_init -exit -threads $(CHECKS_THREADS)
CHECKS_KLAYOUT_PYTHON ?= $(PYTHON_EXE)

# inputs, rerun on other databases by setting these
CHECKS_SLICE_FLOORPLAN ?= $(BUILD_DIR)/zrb_slice/2_floorplan.odb
CHECKS_SLICE_ODB ?= $(BUILD_DIR)/zrb_slice/final.odb
CHECKS_SLICE_GDS ?= $(BUILD_DIR)/zrb_slice/final.gds
CHECKS_TOP_ODB ?= $(BUILD_DIR)/zrb_top/final.odb
CHECKS_TOP_GDS ?= $(BUILD_DIR)/zrb_top/final.gds
CHECKS_SLICE_REPORT ?= $(BUILD_DIR)/signoff/zrb_slice/report.json
CHECKS_TOP_REPORT ?= $(BUILD_DIR)/signoff/zrb_top/report.json
CHECKS_IDLE_POWER ?= $(BUILD_DIR)/simchecks/power/idle.rpt
CHECKS_FULL_POWER ?= $(BUILD_DIR)/simchecks/power/full.rpt

# Each check writes its own report, and the target fails after all of them have run.
# A check that stops without a verdict line counts as failed.
CHECKS_RUN = run() { report=$(CHECKS_REPORTS)/$$1.txt; shift; "$$@" > $$report 2>&1; code=$$?; \
  grep -E '^(PASS|FAIL|note)' $$report; \
  if [ $$code -ne 0 ]; then status=1; grep -q '^FAIL' $$report || echo "FAIL $$(basename $$report .txt): exit $$code, see $$report"; fi; }

.PHONY: checks-slice checks-top checks-ir checks-power checks-flat checks-bad

checks-slice:
	@mkdir -p $(CHECKS_REPORTS)
	@status=0; $(CHECKS_RUN); \
	run slice_utilization $(CHECKS_PYTHON) scripts/check_utilization.py $(CHECKS_SLICE_FLOORPLAN); \
	run slice_clock_gating $(CHECKS_PYTHON) scripts/check_clock_gating.py $(CHECKS_SLICE_ODB); \
	run slice_vt_odb $(CHECKS_PYTHON) scripts/check_vt_mix.py $(CHECKS_SLICE_ODB); \
	run slice_vt_gds $(CHECKS_KLAYOUT_PYTHON) scripts/check_vt_mix.py $(CHECKS_SLICE_GDS); \
	exit $$status

checks-top:
	@mkdir -p $(CHECKS_REPORTS)
	@status=0; $(CHECKS_RUN); \
	run top_channels $(CHECKS_PYTHON) scripts/check_channels.py $(CHECKS_TOP_ODB); \
	run top_clock_gating $(CHECKS_PYTHON) scripts/check_clock_gating.py $(CHECKS_SLICE_ODB) $(CHECKS_TOP_ODB); \
	run top_vt_odb $(CHECKS_PYTHON) scripts/check_vt_mix.py $(CHECKS_TOP_ODB); \
	run top_vt_gds $(CHECKS_KLAYOUT_PYTHON) scripts/check_vt_mix.py $(CHECKS_TOP_GDS); \
	exit $$status

checks-ir:
	@mkdir -p $(CHECKS_REPORTS)
	@status=0; $(CHECKS_RUN); \
	run ir $(PYTHON) scripts/check_ir.py $(CHECKS_SLICE_REPORT) $(CHECKS_TOP_REPORT); \
	exit $$status

checks-power:
	@mkdir -p $(CHECKS_REPORTS)
	@status=0; $(CHECKS_RUN); \
	run idle_power $(PYTHON) scripts/check_idle_power.py $(CHECKS_IDLE_POWER) $(CHECKS_FULL_POWER); \
	exit $$status

# flat timing: each level's netlist and parasitics, written from its database unless given
# (signoff's OUT/layout/final.v and OUT/parasitics/CORNER.spef serve too, CORNER in the name
# standing for the session's corner)
CHECKS_FLAT := $(CHECKS_DIR)/flat
CHECKS_CLOCKS ?= propagated
CHECKS_FLAT_TIMING ?= $(CHECKS_FLAT)/timing
CHECKS_SLICE_V ?= $(CHECKS_FLAT)/slice/zrb_slice.v
CHECKS_SLICE_SPEF ?= $(CHECKS_FLAT)/slice/zrb_slice.spef
CHECKS_TOP_V ?= $(CHECKS_FLAT)/top/zrb_top.v
CHECKS_TOP_SPEF ?= $(CHECKS_FLAT)/top/zrb_top.spef
CHECKS_FLAT_SPEF ?= $(CHECKS_FLAT)/stitched/zrb_CORNER.spef
CHECKS_FLAT_MODES ?= func shift
CHECKS_FLAT_CORNERS ?= SS FF
CHECKS_FLAT_ENV = FLAT_TOP_V=$(CHECKS_TOP_V) FLAT_SLICE_V=$(CHECKS_SLICE_V) FLAT_TOP_SPEF=$(CHECKS_TOP_SPEF) \
  FLAT_SLICE_SPEF=$(CHECKS_SLICE_SPEF) FLAT_SPEF=$(CHECKS_FLAT_SPEF) FLAT_CLOCKS=$(CHECKS_CLOCKS) \
  FLAT_OUT=$(CHECKS_FLAT_TIMING)

$(CHECKS_FLAT)/slice/zrb_slice.v: $(CHECKS_SLICE_ODB) scripts/flat_export.tcl
	@mkdir -p $(CHECKS_FLAT)/logs
	EXPORT_ODB=$< EXPORT_DIR=$(@D) openroad -no_init -exit -threads $(CHECKS_FLAT_THREADS) scripts/flat_export.tcl \
	  > $(CHECKS_FLAT)/logs/export_slice.log

$(CHECKS_FLAT)/top/zrb_top.v: $(CHECKS_TOP_ODB) scripts/flat_export.tcl
	@mkdir -p $(CHECKS_FLAT)/logs
	EXPORT_ODB=$< EXPORT_DIR=$(@D) openroad -no_init -exit -threads $(CHECKS_FLAT_THREADS) scripts/flat_export.tcl \
	  > $(CHECKS_FLAT)/logs/export_top.log

# both levels' parasitics stitched into one SPEF a corner, then one corner and mode a session
checks-flat: $(CHECKS_SLICE_V) $(CHECKS_TOP_V)
	@mkdir -p $(CHECKS_REPORTS) $(CHECKS_FLAT_TIMING)
	@for corner in $(CHECKS_FLAT_CORNERS); do \
	  echo "stitched parasitics $$corner"; \
	  $(PYTHON) scripts/stitch_spef.py $$(echo $(CHECKS_TOP_SPEF) | sed s/CORNER/$$corner/g) \
	    $$(echo $(CHECKS_SLICE_SPEF) | sed s/CORNER/$$corner/g) $$(echo $(CHECKS_FLAT_SPEF) | sed s/CORNER/$$corner/g) \
	    --top-netlist $(CHECKS_TOP_V) --slice-netlist $(CHECKS_SLICE_V) > $(CHECKS_FLAT_TIMING)/stitch_$$corner.log 2>&1 \
	    || { echo "FAIL stitch $$corner: see $(CHECKS_FLAT_TIMING)/stitch_$$corner.log"; continue; }; \
	  for mode in $(CHECKS_FLAT_MODES); do \
	    echo "flat timing $$mode $$corner"; \
	    $(CHECKS_FLAT_ENV) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_SDC=constraints/zrb_top_$$mode.sdc \
	      sta -no_init -exit -threads $(CHECKS_FLAT_THREADS) scripts/flat_timing.tcl > $(CHECKS_FLAT_TIMING)/$${mode}_$$corner.log 2>&1 \
	      || echo "FAIL session $$mode $$corner: see $(CHECKS_FLAT_TIMING)/$${mode}_$$corner.log"; \
	  done; \
	done
	@status=0; $(CHECKS_RUN); \
	run flat_timing $(PYTHON) scripts/check_flat_timing.py $(CHECKS_FLAT_TIMING); \
	exit $$status

# each check seen to fail on a damaged copy of its input
CHECKS_BAD := $(CHECKS_DIR)/bad
CHECKS_BAD_SLICE_ODB ?= $(firstword $(wildcard $(CHECKS_SLICE_ODB) $(BUILD_DIR)/zrb_slice/4_place.odb))
CHECKS_BAD_TOP_ODB ?= $(firstword $(wildcard $(CHECKS_TOP_ODB) $(BUILD_DIR)/zrb_top/4_place.odb))
CHECKS_BAD_GDS ?= $(firstword $(wildcard $(CHECKS_SLICE_GDS) $(CHECKS_TOP_GDS)))
# a bad input must make its check exit non-zero with the named FAIL line
CHECKS_BAD_RUN = bad() { report=$(CHECKS_REPORTS)/$$1.txt; shift; "$$@" > $$report 2>&1 \
  && { echo "passed a bad input: $$report"; status=1; }; grep -E '^FAIL' $$report; }
CHECKS_EXPECT = expect() { grep -q "^FAIL $$1" $(CHECKS_REPORTS)/$$2.txt && echo "failed as it should: $$1" \
  || { echo "not failed: $$1"; status=1; }; }

CHECKS_BAD_STITCH := tests/cases/bad_stitch_spef

checks-bad:
	@mkdir -p $(CHECKS_REPORTS) $(CHECKS_BAD)
	@status=0; $(CHECKS_BAD_RUN); $(CHECKS_EXPECT); \
	BAD_SOURCE=$(CHECKS_SLICE_FLOORPLAN) BAD_TARGET=$(CHECKS_BAD)/utilization.odb \
	  $(CHECKS_OPENROAD) tests/cases/bad_utilization.tcl > $(CHECKS_BAD)/utilization.log 2>&1 || status=1; \
	bad bad_utilization $(CHECKS_PYTHON) scripts/check_utilization.py $(CHECKS_BAD)/utilization.odb; \
	expect utilization bad_utilization; \
	BAD_SOURCE=$(CHECKS_BAD_TOP_ODB) BAD_TARGET=$(CHECKS_BAD)/channels.odb \
	  $(CHECKS_OPENROAD) tests/cases/bad_channels.tcl > $(CHECKS_BAD)/channels.log 2>&1 || status=1; \
	bad bad_channels $(CHECKS_PYTHON) scripts/check_channels.py $(CHECKS_BAD)/channels.odb; \
	expect "channel u_slice0-u_slice1" bad_channels; \
	BAD_SOURCE=$(CHECKS_BAD_SLICE_ODB) BAD_TARGET=$(CHECKS_BAD)/clock_gating.odb \
	  $(CHECKS_OPENROAD) tests/cases/bad_clock_gating.tcl > $(CHECKS_BAD)/clock_gating.log 2>&1 || status=1; \
	bad bad_clock_gating $(CHECKS_PYTHON) scripts/check_clock_gating.py $(CHECKS_BAD)/clock_gating.odb; \
	expect "gated_flops zrb_slice" bad_clock_gating; \
	BAD_SOURCE=$(CHECKS_BAD_SLICE_ODB) BAD_TARGET=$(CHECKS_BAD)/vt_mix.odb \
	  $(CHECKS_OPENROAD) tests/cases/bad_vt_mix.tcl > $(CHECKS_BAD)/vt_mix.log 2>&1 || status=1; \
	bad bad_vt_odb $(CHECKS_PYTHON) scripts/check_vt_mix.py $(CHECKS_BAD)/vt_mix.odb; \
	expect vt_mix bad_vt_odb; \
	if [ -n "$(CHECKS_BAD_GDS)" ]; then \
	  BAD_SOURCE=$(CHECKS_BAD_GDS) BAD_TARGET=$(CHECKS_BAD)/vt_mix.gds \
	    $(CHECKS_KLAYOUT_PYTHON) tests/cases/bad_vt_mix_gds.py > $(CHECKS_BAD)/vt_mix_gds.log 2>&1 || status=1; \
	  bad bad_vt_gds $(CHECKS_KLAYOUT_PYTHON) scripts/check_vt_mix.py $(CHECKS_BAD)/vt_mix.gds; \
	  expect vt_mix bad_vt_gds; \
	else echo "not run: the GDS case, no final.gds yet"; status=1; fi; \
	BAD_SOURCE=$(CHECKS_BAD_SLICE_ODB) BAD_TARGET=$(CHECKS_BAD)/pin_order.odb \
	  $(CHECKS_OPENROAD) tests/cases/bad_pin_order.tcl > $(CHECKS_BAD)/pin_order.log 2>&1 || status=1; \
	bad bad_pin_order $(CHECKS_PYTHON) scripts/pin_order.py $(CHECKS_BAD)/pin_order.odb $(CHECKS_BAD)/pin_order.txt; \
	expect "pin_order unplaced" bad_pin_order; \
	expect "pin_order overlap" bad_pin_order; \
	bad bad_ir $(PYTHON) scripts/check_ir.py tests/cases/bad_ir_slice.json tests/cases/bad_ir_top.json; \
	expect "sram_power zrb_slice" bad_ir; \
	expect "sram_power zrb_top" bad_ir; \
	expect "ir_sum VDD" bad_ir; \
	bad bad_power_idle $(PYTHON) scripts/check_idle_power.py tests/cases/bad_power_idle.rpt tests/cases/power_full.rpt; \
	expect idle_power bad_power_idle; \
	bad bad_power_cut $(PYTHON) scripts/check_idle_power.py tests/cases/bad_power_cut.rpt tests/cases/power_full.rpt; \
	expect idle_power bad_power_cut; \
	bad bad_flat_timing $(PYTHON) scripts/check_flat_timing.py tests/cases/bad_flat_timing; \
	expect "hold func/FF" bad_flat_timing; \
	expect "clk_rb skew" bad_flat_timing; \
	bad bad_flat_macro_clock $(PYTHON) scripts/check_flat_timing.py tests/cases/bad_flat_macro_clock; \
	expect "clk_rb insertion: 617.4 ps at macro" bad_flat_macro_clock; \
	bad bad_flat_clk_fab $(PYTHON) scripts/check_flat_timing.py tests/cases/bad_flat_clk_fab; \
	expect "clk_fab skew: clk_fab_skew_ps missing" bad_flat_clk_fab; \
	expect "summary func/FF" bad_flat_clk_fab; \
	bad bad_stitch_port $(PYTHON) scripts/stitch_spef.py $(CHECKS_BAD_STITCH)/top.spef $(CHECKS_BAD_STITCH)/slice.spef \
	  $(CHECKS_BAD)/stitch_port.spef --top-netlist $(CHECKS_BAD_STITCH)/top.v --slice-netlist $(CHECKS_BAD_STITCH)/slice.v; \
	expect "stitch_spef port" bad_stitch_port; \
	bad bad_stitch_instance $(PYTHON) scripts/stitch_spef.py $(CHECKS_BAD_STITCH)/top.spef $(CHECKS_BAD_STITCH)/slice.spef \
	  $(CHECKS_BAD)/stitch_instance.spef --instances u_slice0,u_slice1,u_slice9; \
	expect "stitch_spef instance" bad_stitch_instance; \
	exit $$status
