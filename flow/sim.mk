SIM_DIR := $(BUILD_DIR)/simchecks
SIM_THREADS ?= 2

# inputs: the routed databases once they exist, else the placed ones
SIM_SLICE_ODB ?= $(firstword $(wildcard $(BUILD_DIR)/zrb_slice/final.odb) $(BUILD_DIR)/zrb_slice/4_place.odb)
SIM_TOP_ODB ?= $(firstword $(wildcard $(BUILD_DIR)/zrb_top/final.odb) $(BUILD_DIR)/zrb_top/4_place.odb)
SIM_SLICE_CHAINS ?= $(BUILD_DIR)/zrb_slice/reports/4_2_chains.txt
SIM_TOP_CHAINS ?= $(BUILD_DIR)/zrb_top/reports/4_2_chains.txt
SIM_LIBERTY := $(BUILD_DIR)/platform/asap7_tt.lib
SIM_MACROS := fakeram_256x128 fakeram7_256x32 fakeregfile_128x64
SIM_MODELS := $(sort $(wildcard sim/*.sv))
SIM_BENCH ?= tb/zrb_bench_pkg.sv tb/zrb_ahb_master.sv tb/zrb_mem_model.sv tb/zrb_scoreboard.sv tb/zrb_tb.sv
SIM_RTL := rtl/common/zrb_pkg.sv $(filter-out rtl/common/zrb_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
  $(sort $(wildcard rtl/top/*.sv)) $(sort $(wildcard rtl/slice/*.sv))

SIM_OPENROAD := openroad -no_init -exit -threads 1
SIM_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  -j $(SIM_THREADS)

.PHONY: sim-checks sim-scan-slice sim-scan-top sim-scan-bad sim-xcheck sim-xcheck-bad sim-power

sim-checks: sim-scan-slice sim-scan-top sim-xcheck sim-power

# The databases, chain reports and Liberty of the flow are read through content stamps and never
# named as prerequisites, so that no check here can start a flow stage.
$(SIM_DIR)/slice.stamp: FORCE
	$(call stamp,$(SIM_SLICE_ODB),$(SIM_SLICE_ODB))

$(SIM_DIR)/top.stamp: FORCE
	$(call stamp,$(SIM_TOP_ODB),$(SIM_TOP_ODB))

$(SIM_DIR)/liberty.stamp: FORCE
	$(call stamp,$(SIM_LIBERTY),$(SIM_LIBERTY))

# netlists written from the databases, and cell models from Liberty
$(SIM_DIR)/netlist/zrb_slice.v: $(SIM_DIR)/slice.stamp scripts/write_netlist.tcl
	@mkdir -p $(@D)
	DB=$(SIM_SLICE_ODB) NETLIST=$@ $(SIM_OPENROAD) scripts/write_netlist.tcl > $(@D)/zrb_slice.log

$(SIM_DIR)/netlist/zrb_top.v: $(SIM_DIR)/top.stamp scripts/write_netlist.tcl
	@mkdir -p $(@D)
	DB=$(SIM_TOP_ODB) NETLIST=$@ $(SIM_OPENROAD) scripts/write_netlist.tcl > $(@D)/zrb_top.log

$(SIM_DIR)/cells/asap7_cells.v: $(SIM_DIR)/liberty.stamp scripts/cell_models.py $(SIM_DIR)/netlist/zrb_slice.v $(SIM_DIR)/netlist/zrb_top.v
	@mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $(SIM_LIBERTY); write_verilog -noattr $(@D)/liberty_cells.v"
	python3 scripts/cell_models.py $(SIM_LIBERTY) $(@D)/liberty_cells.v $@ $(SIM_DIR)/netlist/zrb_slice.v $(SIM_DIR)/netlist/zrb_top.v

# scan shift: chains traced in the netlist, then shifted through in Verilator
SIM_SCAN_SOURCES := $(SIM_DIR)/cells/asap7_cells.v $(SIM_MODELS)
SIM_SCAN_BENCH := tests/scan/scan_tb.sv

$(SIM_DIR)/scan/slice/obj/Vscan_tb: $(SIM_DIR)/netlist/zrb_slice.v $(SIM_SCAN_SOURCES) tests/scan/slice_harness.sv $(SIM_SCAN_BENCH)
	@mkdir -p $(@D)
	$(SIM_VERILATOR) --top-module scan_tb -GCHAINS=24 $(SIM_SCAN_SOURCES) $< tests/scan/slice_harness.sv $(SIM_SCAN_BENCH) \
	  --Mdir $(@D) -CFLAGS -O1 > $(@D)/../build.log 2>&1

$(SIM_DIR)/scan/top/obj/Vscan_tb: $(SIM_DIR)/netlist/zrb_slice.v $(SIM_DIR)/netlist/zrb_top.v $(SIM_SCAN_SOURCES) \
  tests/scan/top_harness.sv $(SIM_SCAN_BENCH)
	@mkdir -p $(@D)
	$(SIM_VERILATOR) --top-module scan_tb -GCHAINS=208 $(SIM_SCAN_SOURCES) $(SIM_DIR)/netlist/zrb_slice.v \
	  $(SIM_DIR)/netlist/zrb_top.v tests/scan/top_harness.sv $(SIM_SCAN_BENCH) --Mdir $(@D) -CFLAGS -O0 > $(@D)/../build.log 2>&1

# A broken trace does not stop the shift, so that both verdicts are printed.
sim-scan-slice: $(SIM_DIR)/scan/slice/obj/Vscan_tb
	python3 tests/scan/scan_chains.py $(SIM_DIR)/scan/slice/chains.txt \
	  $(SIM_DIR)/netlist/zrb_slice.v:$(SIM_SLICE_CHAINS) > $(SIM_DIR)/scan/slice/trace.log; trace=$$?; \
	  cat $(SIM_DIR)/scan/slice/trace.log; \
	  $< +chains=$(SIM_DIR)/scan/slice/chains.txt > $(SIM_DIR)/scan/slice/shift.log 2>&1; shift=$$?; \
	  grep -E '^(FAIL|scan shift)' $(SIM_DIR)/scan/slice/shift.log; \
	  echo "scan slice on $(SIM_SLICE_ODB): trace $$trace, shift $$shift"; test $$trace -eq 0 -a $$shift -eq 0

sim-scan-top: $(SIM_DIR)/scan/top/obj/Vscan_tb
	python3 tests/scan/scan_chains.py $(SIM_DIR)/scan/top/chains.txt $(SIM_DIR)/netlist/zrb_top.v:$(SIM_TOP_CHAINS) \
	  $(SIM_DIR)/netlist/zrb_slice.v:$(SIM_SLICE_CHAINS) > $(SIM_DIR)/scan/top/trace.log; trace=$$?; \
	  cat $(SIM_DIR)/scan/top/trace.log; \
	  $< +chains=$(SIM_DIR)/scan/top/chains.txt > $(SIM_DIR)/scan/top/shift.log 2>&1; shift=$$?; \
	  grep -E '^(FAIL|scan shift)' $(SIM_DIR)/scan/top/shift.log; \
	  echo "scan top on $(SIM_TOP_ODB) with $(SIM_SLICE_ODB): trace $$trace, shift $$shift"; test $$trace -eq 0 -a $$shift -eq 0

# bad case: one link of a slice chain skips a flop; the shift must fail
$(SIM_DIR)/scan/bad/zrb_slice.v: $(SIM_DIR)/netlist/zrb_slice.v tests/cases/scan_skip_link.py
	@mkdir -p $(@D)
	python3 tests/cases/scan_skip_link.py $< $@

$(SIM_DIR)/scan/bad/obj/Vscan_tb: $(SIM_DIR)/scan/bad/zrb_slice.v $(SIM_SCAN_SOURCES) tests/scan/slice_harness.sv $(SIM_SCAN_BENCH)
	@mkdir -p $(@D)
	$(SIM_VERILATOR) --top-module scan_tb -GCHAINS=24 $(SIM_SCAN_SOURCES) $< tests/scan/slice_harness.sv $(SIM_SCAN_BENCH) \
	  --Mdir $(@D) -CFLAGS -O1 > $(@D)/../build.log 2>&1

sim-scan-bad: $(SIM_DIR)/scan/bad/obj/Vscan_tb
	-python3 tests/scan/scan_chains.py $(SIM_DIR)/scan/bad/chains.txt $(SIM_DIR)/scan/bad/zrb_slice.v:$(SIM_SLICE_CHAINS) \
	  > $(SIM_DIR)/scan/bad/trace.log
	if $< +chains=$(SIM_DIR)/scan/bad/chains.txt > $(SIM_DIR)/scan/bad/shift.log 2>&1; then \
	  echo "scan bad case: the shift passed a broken chain"; exit 1; fi
	grep -E '^(FAIL|scan shift)' $(SIM_DIR)/scan/bad/shift.log
	grep -q '^FAIL chain' $(SIM_DIR)/scan/bad/shift.log
	@echo "scan bad case: failed as it must"

# four-state reset check: the RTL elaborated by Yosys, simulated in Icarus
SIM_XCHECK_MODELS := $(SIM_MODELS) $(SIM_DIR)/cells/asap7_cells.v

$(SIM_DIR)/xcheck/%/rtl.v: tests/xcheck/elaborate.tcl $(SIM_DIR)/liberty.stamp
	@mkdir -p $(@D)
	LIBERTY=$(SIM_LIBERTY) MODELS="$(SIM_MODELS)" RTL="$(XCHECK_RTL)" OUT=$@ yosys -q -c $< > $(@D)/elaborate.log

$(SIM_DIR)/xcheck/%/xcheck.vvp: $(SIM_DIR)/xcheck/%/rtl.v tests/xcheck/xcheck_tb.sv tests/xcheck/control_outputs.py $(SIM_XCHECK_MODELS)
	python3 tests/xcheck/control_outputs.py rtl/top/zrb_top.sv $(@D)
	iverilog -g2012 -I$(@D) -o $@ tests/xcheck/xcheck_tb.sv $< $(SIM_XCHECK_MODELS)

$(SIM_DIR)/xcheck/good/rtl.v: XCHECK_RTL = $(SIM_RTL)
$(SIM_DIR)/xcheck/good/rtl.v: $(SIM_RTL)

sim-xcheck: $(SIM_DIR)/xcheck/good/xcheck.vvp
	vvp -n $< > $(SIM_DIR)/xcheck/good/xcheck.log 2>&1
	grep -E '^(FAIL|NOTE|resets|four-state)' $(SIM_DIR)/xcheck/good/xcheck.log
	grep -q '^four-state reset check: [0-9]* passed, 0 failed$$' $(SIM_DIR)/xcheck/good/xcheck.log

# bad case: a copy of the crossbar FIFO without the reset of its count
SIM_XCHECK_BAD_FILE := rtl/top/zrb_xbar_fifo.sv

$(SIM_DIR)/xcheck/bad/zrb_xbar_fifo.sv: $(SIM_XCHECK_BAD_FILE) tests/cases/xcheck_fifo_no_reset.sed
	@mkdir -p $(@D)
	sed -f tests/cases/xcheck_fifo_no_reset.sed $< > $@
	! cmp -s $< $@

$(SIM_DIR)/xcheck/bad/rtl.v: XCHECK_RTL = $(filter-out $(SIM_XCHECK_BAD_FILE),$(SIM_RTL)) $(SIM_DIR)/xcheck/bad/zrb_xbar_fifo.sv
$(SIM_DIR)/xcheck/bad/rtl.v: $(SIM_RTL) $(SIM_DIR)/xcheck/bad/zrb_xbar_fifo.sv

sim-xcheck-bad: $(SIM_DIR)/xcheck/bad/xcheck.vvp
	vvp -n $< > $(SIM_DIR)/xcheck/bad/xcheck.log 2>&1
	grep -E '^(FAIL|four-state)' $(SIM_DIR)/xcheck/bad/xcheck.log
	grep -q '^FAIL sh0_rsp_valid' $(SIM_DIR)/xcheck/bad/xcheck.log
	@echo "four-state bad case: failed as it must"

# idle and full-load power: the bench on both netlists, activity per window, OpenSTA at TT
SIM_POWER := $(SIM_DIR)/power

$(SIM_POWER)/counting_cells.v: $(SIM_DIR)/cells/asap7_cells.v tests/power/counting_cells.py
	@mkdir -p $(@D)
	python3 tests/power/counting_cells.py $< $@

# The model leaves out the fill, decap and tap cells, which have no pins but are most of the
# top's instances. OpenSTA still reads the whole netlists.
$(SIM_POWER)/netlist/%.v: $(SIM_DIR)/netlist/%.v
	@mkdir -p $(@D)
	grep -v -E '^ *[A-Za-z0-9_]+ [^ ]+ \(\);$$' $< > $@

# Scoped DFG optimisation is turned off. It took 620 of the 1,010 s of verilation, and a bench run
# takes seconds without it.
$(SIM_POWER)/obj/Vpower_tb: $(SIM_POWER)/netlist/zrb_slice.v $(SIM_POWER)/netlist/zrb_top.v $(SIM_POWER)/counting_cells.v \
  $(SIM_MODELS) $(SIM_BENCH) tests/power/power_activity.sv tests/power/power_tb.sv
	@mkdir -p $(@D)
	$(SIM_VERILATOR) --top-module power_tb -fno-dfg-scoped rtl/common/zrb_pkg.sv tests/power/power_activity.sv \
	  $(SIM_POWER)/counting_cells.v $(SIM_MODELS) $(SIM_POWER)/netlist/zrb_slice.v $(SIM_POWER)/netlist/zrb_top.v \
	  $(SIM_BENCH) tests/power/power_tb.sv --Mdir $(@D) -MAKEFLAGS "OPT_SLOW=-O0 OPT_FAST=-O1" > $(SIM_POWER)/build.log 2>&1

$(SIM_POWER)/zrb_slice.spef: $(SIM_DIR)/slice.stamp tests/power/parasitics.tcl
	@mkdir -p $(@D)
	THREADS=1 DB=$(SIM_SLICE_ODB) SPEF=$@ MACROS="$(SIM_MACROS)" TOP_LAYER=M6 FLOW_DIR=$(FLOW_DIR) BUILD_DIR=$(BUILD_DIR) \
	  $(SIM_OPENROAD) tests/power/parasitics.tcl > $(@D)/zrb_slice_spef.log

$(SIM_POWER)/zrb_top.spef: $(SIM_DIR)/top.stamp tests/power/parasitics.tcl
	@mkdir -p $(@D)
	THREADS=1 DB=$(SIM_TOP_ODB) SPEF=$@ MACROS="" TOP_LAYER=M7 FLOW_DIR=$(FLOW_DIR) BUILD_DIR=$(BUILD_DIR) \
	  $(SIM_OPENROAD) tests/power/parasitics.tcl > $(@D)/zrb_top_spef.log

$(SIM_POWER)/activity/workload.saif: $(SIM_POWER)/obj/Vpower_tb tests/power/activity.sh tests/power/activity_saif.py
	tests/power/activity.sh $< workload load_start_ns load_end_ns $(@D)

$(SIM_POWER)/activity/idle.saif: $(SIM_POWER)/obj/Vpower_tb tests/power/activity.sh tests/power/activity_saif.py
	tests/power/activity.sh $< idle idle_start_ns idle_end_ns $(@D)

SIM_POWER_ENV = SLICE_NETLIST=$(SIM_DIR)/netlist/zrb_slice.v TOP_NETLIST=$(SIM_DIR)/netlist/zrb_top.v \
  SLICE_SPEF=$(SIM_POWER)/zrb_slice.spef TOP_SPEF=$(SIM_POWER)/zrb_top.spef MACROS="$(SIM_MACROS)" \
  FLOW_HOME=$(FLOW_HOME) BUILD_DIR=$(BUILD_DIR) SCOPE=power_tb/bench/dut

$(SIM_POWER)/full.rpt: $(SIM_POWER)/activity/workload.saif $(SIM_POWER)/zrb_slice.spef $(SIM_POWER)/zrb_top.spef tests/power/power.tcl
	$(SIM_POWER_ENV) SAIF=$< REPORT=$@ sta -no_init -no_splash -exit -threads 1 tests/power/power.tcl > $(SIM_POWER)/full.log 2>&1

$(SIM_POWER)/idle.rpt: $(SIM_POWER)/activity/idle.saif $(SIM_POWER)/zrb_slice.spef $(SIM_POWER)/zrb_top.spef tests/power/power.tcl
	$(SIM_POWER_ENV) SAIF=$< REPORT=$@ sta -no_init -no_splash -exit -threads 1 tests/power/power.tcl > $(SIM_POWER)/idle.log 2>&1

sim-power: $(SIM_POWER)/idle.rpt $(SIM_POWER)/full.rpt
	@echo "power on $(SIM_SLICE_ODB) and $(SIM_TOP_ODB):"
	@grep -H -E '^(Total|Macro)' $^

# readback queue depth: the workload and latency runs at each depth of the accepted range, with
# throughput held to that at 8 entries
SIM_RBQ := $(SIM_DIR)/rbq_depth
SIM_RBQ_DEPTHS ?= 8 16 24
SIM_RBQ_TOLERANCE ?= 0.01

.PHONY: sim-rbq-depth sim-rbq-depth-bad

$(SIM_RBQ)/%/figures.txt: FORCE
	scripts/rbq_depth.sh $* $(@D) $(SIM_THREADS)

sim-rbq-depth: $(foreach depth,$(SIM_RBQ_DEPTHS),$(SIM_RBQ)/$(depth)/figures.txt)
	python3 scripts/check_rbq_depth.py $(SIM_RBQ_TOLERANCE) $^

# bad cases: a figure file whose 16-entry throughput is lower, held to a tolerance of zero, and a
# depth outside the range, which must stop before anything is built
sim-rbq-depth-bad:
	@mkdir -p $(SIM_RBQ)/bad
	@if python3 scripts/check_rbq_depth.py 0 tests/cases/bad_rbq_depth.txt > $(SIM_RBQ)/bad/check.log; then \
	  cat $(SIM_RBQ)/bad/check.log; echo "rbq depth bad case: the comparison passed a lower throughput"; exit 1; fi
	grep '^FAIL' $(SIM_RBQ)/bad/check.log
	grep -q '^FAIL test_quads_per_cycle at RBQ_DEPTH 16' $(SIM_RBQ)/bad/check.log
	@if scripts/rbq_depth.sh 32 $(SIM_RBQ)/bad/32 > $(SIM_RBQ)/bad/range.log; then \
	  echo "rbq depth bad case: RBQ_DEPTH 32 was run"; exit 1; fi
	grep '^FAIL rbq_depth 32' $(SIM_RBQ)/bad/range.log
	test ! -e $(SIM_RBQ)/bad/32/obj
	@echo "rbq depth bad cases: failed as they must"
