TOP := taniwha_dte
# Runs repeat exactly only at the same thread count.
THREADS ?= 8

RTL_FILES ?= $(wildcard rtl/*.v)
SDC_FUNC := constraints/func.sdc
SDC_SHIFT := constraints/shift.sdc
SIGNOFF_HOME := /opt/signoff

# KIT
FLOW_HOME ?= /opt/orfs/flow
ASAP7 := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB := $(ASAP7)/lib/NLDM
LIB_GROUPS := AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz SIMPLE_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib
LIBS_LVT := $(addprefix $(ASAP7_LIB)/asap7sc7p5t_,$(subst %,LVT,$(LIB_GROUPS)))
LIBS_SLVT := $(addprefix $(ASAP7_LIB)/asap7sc7p5t_,$(subst %,SLVT,$(LIB_GROUPS)))
LIB_SRAM := $(ASAP7_LIB)/fakeram_256x64.lib
SYNTH_LIBS := $(LIBS_LVT) $(LIBS_SLVT) $(LIB_SRAM)
LEF_FILES := $(ASAP7)/lef/asap7_tech_1x_201209.lef $(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(ASAP7)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(ASAP7)/lef/fakeram_256x64.lef

# Plain flops only, so that every register has a scan twin of the same polarity.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx*

# BUILD FOLDERS
SYNTH_DIR := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
# The walker alone, for its own timing at the slow corner, optionally with a setup margin in ps
WALKER_MARGIN ?= 0
WALKER_SYNTH_DIR := build/synth_walker_$(WALKER_MARGIN)
WALKER_SDC := $(WALKER_SYNTH_DIR)/walker.sdc
WALKER_SYNTH_NETLIST := $(WALKER_SYNTH_DIR)/dte_walker.v
ORFS_WORK := build/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/$(TOP)/base
ORFS_LOGS := $(ORFS_WORK)/logs/asap7/$(TOP)/base
FLOORPLAN_DB := $(ORFS_RESULTS)/2_floorplan.odb
PLACED_DB := $(ORFS_RESULTS)/3_place.odb
PLACED_DEF := $(ORFS_RESULTS)/3_place.def
CTS_DB := $(ORFS_RESULTS)/4_cts.odb
GRT_DB := $(ORFS_RESULTS)/5_1_grt.odb
ROUTED_DB := $(ORFS_RESULTS)/5_route.odb
FINAL_DB := $(ORFS_RESULTS)/6_final.odb
FINAL_SPEF := $(ORFS_RESULTS)/6_final.spef
FINAL_DEF := $(ORFS_RESULTS)/6_final.def
FINAL_GDS := $(ORFS_RESULTS)/6_final.gds
# Scripts of the stages after placement leave the floorplan and placement as they are.
LATE_SCRIPTS := flow/cts.tcl flow/clock_gates.tcl flow/cts_post.tcl flow/hold_classes.tcl flow/scan_order.tcl flow/hold_repair.tcl flow/route_pre.tcl flow/shift_mode.tcl flow/route_post.tcl flow/final_pre.tcl flow/eco.tcl flow/route_eco.tcl
FLOW_SCRIPTS := $(filter-out $(LATE_SCRIPTS),$(wildcard flow/*.tcl)) flow/config.mk

# TESTS
SIM_MODELS := sim/fakeram_256x64.v sim/ICGx1_ASAP7_75t_L.v
TB_FILES := $(wildcard tb/*.sv tb/unit/*.sv)
TOP_RUNS := $(shell python3 -c 'import json; print("\n".join(a.replace(" ", ",") for a in json.load(open("design.json"))["bench"]["plusargs"]))')

BENCH_TOP_top := taniwha_dte_tb
BENCH_FILES_top := tb/dte_tb_axis_check.sv tb/taniwha_dte_tb.sv
BENCH_TOP_gather := dte_gather_tb
BENCH_FILES_gather := tb/dte_gather_tb.sv
BENCH_TOP_lane := dte_lane_tb
BENCH_FILES_lane := tb/unit/dte_lane_tb.sv
BENCH_TOP_walker := dte_walker_tb
BENCH_FILES_walker := tb/unit/dte_walker_tb.sv
BENCH_TOP_streams := dte_streams_tb
BENCH_FILES_streams := tb/unit/dte_streams_tb.sv
BENCH_TOP_gather_unit := dte_gather_unit_tb
BENCH_FILES_gather_unit := tb/unit/dte_gather_unit_tb.sv
BENCH_TOP_control := dte_control_tb
BENCH_FILES_control := tb/unit/dte_control_tb.sv

.DEFAULT_GOAL := all

include tools/tools.mk

.PHONY: all synth synth-walker walker-gate-ends floorplan place early check-floorplan check-floorplan-fails check-final place-report walker-ends \
	clean-layout

all: place

# SYNTHESIS
synth: $(SYNTH_NETLIST)

synth-walker: $(WALKER_SYNTH_NETLIST)
	grep -E "^(cells|registers|area|worst slack)" $(WALKER_SYNTH_DIR)/reports/results.txt

# The walker's issue stage and unit ends on the synthesized netlist, by cell delays only.
walker-gate-ends: $(WALKER_SYNTH_NETLIST)
	CHECK_LIBS='$(SYNTH_LIBS)' CHECK_NETLIST=$(WALKER_SYNTH_NETLIST) CHECK_SDC=$(WALKER_SDC) \
		$(PNR_BATCH) scripts/walker_gate_ends.tcl > $(WALKER_SYNTH_DIR)/gate_ends.txt
	grep "^group" $(WALKER_SYNTH_DIR)/gate_ends.txt

$(WALKER_SDC): constraints/walker.sdc Makefile
	mkdir -p $(@D)
	sed 's/^set setup_margin 0$$/set setup_margin $(WALKER_MARGIN)/' constraints/walker.sdc > $@
	grep -q "^set setup_margin $(WALKER_MARGIN)$$" $@

# FLOORPLAN
floorplan: $(FLOORPLAN_DB)

$(FLOORPLAN_DB): $(SYNTH_NETLIST) $(SDC_FUNC) $(FLOW_SCRIPTS)
	rm -rf $(ORFS_WORK)
	mkdir -p $(ORFS_RESULTS)
	cp $(SYNTH_NETLIST) $(ORFS_RESULTS)/1_2_yosys.v
	cp $(SDC_FUNC) $(ORFS_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan

# PLACEMENT
place: $(PLACED_DEF)

$(PLACED_DEF): $(FLOORPLAN_DB)
	$(ORFS) do-place
	PLACED_DB=$(PLACED_DB) PLACED_DEF=$(PLACED_DEF) $(PNR_BATCH) flow/write_def.tcl > $(ORFS_LOGS)/3_def.log 2>&1

# CLOCK TREE
ORFS_LATE = $(ORFS) AFTER_PLACEMENT=1 $(LAYOUT_TOOL_SETTINGS)

.PHONY: cts grt route final gds check-clock check-clock-fails

cts: $(CTS_DB)

$(CTS_DB): $(PLACED_DEF) flow/cts.tcl flow/clock_gates.tcl flow/cts_post.tcl flow/hold_classes.tcl flow/scan_order.tcl flow/hold_repair.tcl
	$(ORFS_LATE) do-cts

# CLOCK CHECK
# Insertion delay and skew at both corners, on the tree's database unless told otherwise.
CLOCK_LIBS_SLOW := $(LIBS_LVT) $(LIBS_SLVT) $(LIB_SRAM)
CLOCK_LIBS_FAST := $(subst _SS_,_FF_,$(CLOCK_LIBS_SLOW))
CHECK_CLOCK_DB ?= $(CTS_DB)
CHECK_EXTRACT ?= 0
CLOCK_ENV = CHECK_SLOW_LIBS='$(CLOCK_LIBS_SLOW)' CHECK_FAST_LIBS='$(CLOCK_LIBS_FAST)' PLATFORM_DIR=$(ASAP7) \
	CHECK_EXTRACT=$(CHECK_EXTRACT) CHECK_EXTRACT_ARGS='$(CHECK_EXTRACT_ARGS)'

check-clock: $(CHECK_CLOCK_DB)
	$(CLOCK_ENV) CHECK_DB=$(CHECK_CLOCK_DB) CHECK_SDC=$(SDC_FUNC) $(PNR_BATCH) scripts/check_clock.tcl

# The check must fail on lowered limits and on a clock slew limit that the tree cannot meet.
check-clock-fails: $(CHECK_CLOCK_DB)
	mkdir -p build/route/check
	{ cat $(SDC_FUNC); echo 'set_max_transition -clock_path 30 [all_clocks]'; } > build/route/check/clock_slew.sdc
	! $(CLOCK_ENV) CHECK_MAX_INSERTION=300 CHECK_MAX_SKEW=20 CHECK_DB=$(CHECK_CLOCK_DB) \
		CHECK_SDC=build/route/check/clock_slew.sdc $(PNR_BATCH) scripts/check_clock.tcl > build/route/check/clock.log 2>&1
	grep -q "FAIL: slow core_clk.*over the 300 ps insertion limit" build/route/check/clock.log
	grep -q "FAIL: fast core_clk.*over the 20 ps skew limit" build/route/check/clock.log
	grep -q "FAIL: slow clock slew.*over the 30 ps limit" build/route/check/clock.log
	grep "FAIL" build/route/check/clock.log

# ROUTING
grt: $(GRT_DB)

$(GRT_DB): $(CTS_DB) flow/route_pre.tcl flow/hold_repair.tcl flow/route_post.tcl flow/shift_mode.tcl $(SDC_SHIFT)
	$(ORFS_LATE) do-grt

route: $(ROUTED_DB)

$(ROUTED_DB): $(GRT_DB) flow/route_eco.tcl flow/eco.tcl $(ROUTED_REPAIR_TCL)
	$(ORFS_LATE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# FINAL DATABASE AND GDS
final: $(FINAL_DEF)

$(FINAL_DEF): $(ROUTED_DB) flow/final_pre.tcl
	$(ORFS_LATE) do-finish

gds: $(FINAL_GDS)

$(FINAL_GDS): $(FINAL_DEF)
	$(ORFS_LATE) do-gds

# CHECKS
CHECK_ENV = CHECK_LIBS='$(LIBS_LVT) $(LIBS_SLVT) $(LIB_SRAM)' FLOW_DIR=$(CURDIR)/flow

# The final layout keeps to the same targets, and utilization is only reported there.
check-final: $(FINAL_DEF)
	$(CHECK_ENV) CHECK_STAGE=final CHECK_DB=$(FINAL_DB) CHECK_SDC=$(SDC_FUNC) $(PNR_BATCH) scripts/check_floorplan.tcl
	$(CHECK_ENV) CHECK_STAGE=final CHECK_DB=$(FINAL_DB) CHECK_SDC=$(SDC_SHIFT) $(PNR_BATCH) scripts/check_floorplan.tcl

check-floorplan: $(PLACED_DEF)
	$(CHECK_ENV) CHECK_DB=$(PLACED_DB) CHECK_SDC=$(SDC_FUNC) $(PNR_BATCH) scripts/check_floorplan.tcl
	$(CHECK_ENV) CHECK_DB=$(PLACED_DB) CHECK_SDC=$(SDC_SHIFT) $(PNR_BATCH) scripts/check_floorplan.tcl

place-report: $(PLACED_DEF)
	$(CHECK_ENV) PLATFORM_DIR=$(ASAP7) CHECK_DB=$(PLACED_DB) CHECK_SDC=$(SDC_FUNC) \
		$(PNR_BATCH) flow/report_place.tcl > $(ORFS_WORK)/place_report.txt
	grep -E "^(worst slack|tns|density|unit)" $(ORFS_WORK)/place_report.txt

# The walker's worst ends by register group, with placement parasitics and ideal clocks.
walker-ends: $(PLACED_DEF)
	$(CHECK_ENV) PLATFORM_DIR=$(ASAP7) CHECK_DB=$(PLACED_DB) CHECK_SDC=$(SDC_FUNC) \
		$(PNR_BATCH) scripts/walker_ends.tcl > $(ORFS_WORK)/walker_ends.txt
	grep "^group" $(ORFS_WORK)/walker_ends.txt

# The check must fail on a layout and constraints with planted faults.
CHECK_SPOILED := build/check
check-floorplan-fails: $(PLACED_DEF)
	mkdir -p $(CHECK_SPOILED)
	CHECK_DB=$(PLACED_DB) SPOILED_DB=$(CHECK_SPOILED)/spoiled.odb $(PNR_BATCH) scripts/spoil_floorplan.tcl > $(CHECK_SPOILED)/spoil.log
	{ cat $(SDC_FUNC); echo 'set_false_path -hold -from [get_ports no_such_port]'; \
		echo 'delete_clock [get_clocks mgmt_clk]'; } > $(CHECK_SPOILED)/spoiled.sdc
	rm -rf $(CHECK_SPOILED)/flow
	cp -r flow $(CHECK_SPOILED)/flow
	sed -i 's/^export MAX_ROUTING_LAYER = M7/export MAX_ROUTING_LAYER = M9/' $(CHECK_SPOILED)/flow/config.mk
	! $(CHECK_ENV) FLOW_DIR=$(CURDIR)/$(CHECK_SPOILED)/flow CHECK_DB=$(CHECK_SPOILED)/spoiled.odb CHECK_SDC=$(CHECK_SPOILED)/spoiled.sdc \
		$(PNR_BATCH) scripts/check_floorplan.tcl > $(CHECK_SPOILED)/check.log 2>&1
	grep -q "FAIL: utilization .* lies outside 45% to 62%" $(CHECK_SPOILED)/check.log
	grep -q "FAIL: signal layers are M2 to M9, not M2 to M7" $(CHECK_SPOILED)/check.log
	grep -q "FAIL: port fill_tvalid is on the west edge" $(CHECK_SPOILED)/check.log
	grep -q "FAIL: 3 placement blockages cover the seams between pairs, not 4" $(CHECK_SPOILED)/check.log
	grep -q "FAIL: .*is turned R0" $(CHECK_SPOILED)/check.log
	grep -q "FAIL: SLVT cells are .* over 32%" $(CHECK_SPOILED)/check.log
	grep -q "FAIL: supply pin .*VSS is unconnected" $(CHECK_SPOILED)/check.log
	grep -q "FAIL: get_ports .*no_such_port.* matches nothing" $(CHECK_SPOILED)/check.log
	grep -q "FAIL: .* endpoints or registers unconstrained" $(CHECK_SPOILED)/check.log
	grep "FAIL" $(CHECK_SPOILED)/check.log

# SCAN SHIFT
SCAN_NETLIST ?= $(ORFS_RESULTS)/6_final.v
SCAN_DIR ?= build/scan
SCAN_TB := tb/scan/dte_scan_shift_tb.sv
SCAN_CELLS := $(SCAN_DIR)/cells.v
SCAN_KIT_MODELS := $(wildcard $(ASAP7)/verilog/stdcell/asap7sc7p5t_*.v)
SCAN_PHYSICAL_CELLS := TAPCELL TAPCELL_WITH_FILLER FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx2b DECAPx4 DECAPx6 DECAPx10
SCAN_SEED ?= 1
# Planted fault: the scan inputs of flops 100 and 2000 of chain 5 swap places.
SCAN_FAULT := 5 100 2000

.PHONY: scan-shift scan-shift-fails

# The kit's models carry the RVT names. The copy takes the L and SL names instead, leaves out the clock
# gate that sim/ models, and delays every flop and latch output by 100 ps, so that a new output can never
# reach the next flop in the time step of its clock edge, whatever the depth of the zero-delay clock tree.
$(SCAN_CELLS): $(SCAN_KIT_MODELS)
	test -n "$(SCAN_KIT_MODELS)"
	mkdir -p $(@D)
	{ for flavour in L SL; do \
		sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" -e 's/^\(\s*\)buf (\(QN\?\), /\1buf #(0.1) (\2, /' \
			$(SCAN_KIT_MODELS) || exit 1; \
		for cell in $(SCAN_PHYSICAL_CELLS); do echo "module $${cell}_ASAP7_75t_$$flavour; endmodule"; done; \
	done; } > $@.all
	awk '/^module ICGx1_ASAP7_75t_L /{ skip = 1 } !skip { print } /^endmodule/{ skip = 0 }' $@.all > $@
	rm $@.all

# The tracer's table gives the testbench every chain's length and inversion parity.
scan-shift: $(SCAN_NETLIST) $(SCAN_CELLS) $(SCAN_TB) scripts/scan_chains.py
	mkdir -p $(SCAN_DIR)/shift
	python3 scripts/scan_chains.py $(SCAN_NETLIST) --include $(SCAN_DIR)/shift/scan_chains.svh \
		--order $(SCAN_DIR)/shift/order.txt > $(SCAN_DIR)/shift/chains.log 2>&1 || { cat $(SCAN_DIR)/shift/chains.log; exit 1; }
	cat $(SCAN_DIR)/shift/chains.log
	$(call SCAN_SIM,$(SCAN_NETLIST),$(SCAN_DIR)/shift) > $(SCAN_DIR)/shift/sim.log 2>&1 || { tail -20 $(SCAN_DIR)/shift/sim.log; exit 1; }
	grep -E "^chain|^shift" $(SCAN_DIR)/shift/sim.log
	tail -1 $(SCAN_DIR)/shift/sim.log | grep -qx "SCAN PASS" || { tail -5 $(SCAN_DIR)/shift/sim.log; exit 1; }
	@echo "SCAN PASS"

# Both steps must fail on a netlist whose chain 5 is cut into a shorter chain and a loop. The simulation
# runs with the chain table of the intact netlist.
scan-shift-fails: $(SCAN_NETLIST) $(SCAN_CELLS) $(SCAN_TB) scripts/scan_chains.py tb/scan/swap_scan_inputs.py
	mkdir -p $(SCAN_DIR)/fault
	python3 scripts/scan_chains.py $(SCAN_NETLIST) --include $(SCAN_DIR)/fault/scan_chains.svh \
		--order $(SCAN_DIR)/fault/order.txt > $(SCAN_DIR)/fault/intact.log 2>&1 || { cat $(SCAN_DIR)/fault/intact.log; exit 1; }
	python3 tb/scan/swap_scan_inputs.py $(SCAN_NETLIST) $(SCAN_DIR)/fault/order.txt $(SCAN_FAULT) $(SCAN_DIR)/fault/$(TOP).v
	! python3 scripts/scan_chains.py $(SCAN_DIR)/fault/$(TOP).v > $(SCAN_DIR)/fault/chains.log 2>&1
	grep "FAIL: .* scan flops on no chain" $(SCAN_DIR)/fault/chains.log
	$(call SCAN_SIM,$(SCAN_DIR)/fault/$(TOP).v,$(SCAN_DIR)/fault) > $(SCAN_DIR)/fault/sim.log 2>&1 || { tail -20 $(SCAN_DIR)/fault/sim.log; exit 1; }
	tail -1 $(SCAN_DIR)/fault/sim.log | grep -qx "SCAN FAIL"
	grep "first mismatch" $(SCAN_DIR)/fault/sim.log
	test "$$(grep -c "first mismatch" $(SCAN_DIR)/fault/sim.log)" = 1
	grep -q "^chain $(firstword $(SCAN_FAULT)): first mismatch" $(SCAN_DIR)/fault/sim.log

# SIGN-OFF
early: $(PLACED_DEF)
	signoff run signoff/$(TOP).toml --early $(PLACED_DEF)

# The whole sign-off run, with the project's own checks on the final layout beside it
# (the run's log is build/signoff_run.log). Every step runs, and the target fails if any
# of them failed.
SIGNOFF_JOBS ?= 4
# For example --record, which writes runs/signoff.csv from a run of a new layout.
SIGNOFF_ARGS ?=
OWN_CHECKS := check-floorplan check-final check-clock-final scan-shift four-state
.PHONY: signoff check-clock-final
signoff: $(FINAL_GDS)
	@failed=""; \
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > build/signoff_run.log 2>&1 & run=$$!; \
	for check in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	wait $$run || failed="$$failed signoff"; \
	cat build/signoff_run.log; \
	grep -q "^SIGNOFF PASS" build/signoff_run.log || failed="$$failed signoff-verdict"; \
	if [ -n "$$failed" ]; then echo "FAILED:$$failed"; exit 1; fi

check-clock-final: $(FINAL_DEF)
	$(MAKE) --no-print-directory check-clock CHECK_CLOCK_DB=$(FINAL_DB) CHECK_EXTRACT=1

clean-layout:
	rm -rf $(ORFS_WORK)

# DROP AT THE POWER PLAN'S BOUND
# Static drop of both rails of the final layout at TT, with the timer's default activity and
# every SRAM at the plan's 3 mW, fed at the sign-off's feed points (power plan). It is kept out
# of test and CI, and fails on a drop over 3% of the supply.
IR_DIR := build/ir_bound
IR_SUPPLY_V := 0.70
IR_LIMIT_MV := 21.0
IR_SRAM_MW := 3.0
IR_THREADS ?= 3
# Each feed point is a square as wide as the M9 strap under it.
IR_SOURCE_UM := 1.6
IR_ENV = IR_LIBS='$(VIEWS_LIBS_TT)' IR_DB=$(FINAL_DB) IR_SPEF=$(FINAL_SPEF) IR_SDC=$(SDC_FUNC) \
	IR_WIRE_RC=$(ASAP7)/setRC.tcl IR_LAYER_RC=flow/final_pre.tcl IR_SUPPLY_V=$(IR_SUPPLY_V) IR_SRAM_MW=$(IR_SRAM_MW) IR_THREADS=$(IR_THREADS)
IR_LINES := ^(resistances|power|VDD|VSS|ok: |FAIL: |ir bound)
.PHONY: ir-bound ir-bound-fails

$(IR_DIR)/sources/%.vsrc: signoff/$(TOP).toml scripts/ir_sources.py
	mkdir -p $(@D)
	python3 scripts/ir_sources.py $< $@ --net $* --size $(IR_SOURCE_UM) --voltage $(if $(filter VSS,$*),0,$(IR_SUPPLY_V))

ir-bound: $(FINAL_DB) $(FINAL_SPEF) $(IR_DIR)/sources/VDD.vsrc $(IR_DIR)/sources/VSS.vsrc scripts/ir_bound.tcl flow/final_pre.tcl
	mkdir -p $(IR_DIR)/run
	$(IR_ENV) IR_LIMIT_MV=$(IR_LIMIT_MV) IR_SOURCES=$(IR_DIR)/sources IR_OUT=$(IR_DIR)/run \
		$(PNR_BATCH) scripts/ir_bound.tcl > $(IR_DIR)/run/ir_bound.log 2>&1; status=$$?; \
	grep -E "$(IR_LINES)" $(IR_DIR)/run/ir_bound.log; \
	test $$status = 0 && test "$$(grep -c -E '^ok:   (VDD|VSS) worst drop' $(IR_DIR)/run/ir_bound.log)" = 2 \
		&& grep -q "^ir bound: passed" $(IR_DIR)/run/ir_bound.log

# VDD is fed at its first feed point alone and VSS at none, so VDD must fail the limit and VSS
# must count as not analysed.
ir-bound-fails: $(FINAL_DB) $(FINAL_SPEF) $(IR_DIR)/sources/VDD.vsrc scripts/ir_bound.tcl flow/final_pre.tcl
	rm -rf $(IR_DIR)/fault
	mkdir -p $(IR_DIR)/fault/sources
	head -1 $(IR_DIR)/sources/VDD.vsrc > $(IR_DIR)/fault/sources/VDD.vsrc
	! $(IR_ENV) IR_LIMIT_MV=$(IR_LIMIT_MV) IR_SOURCES=$(IR_DIR)/fault/sources IR_OUT=$(IR_DIR)/fault \
		$(PNR_BATCH) scripts/ir_bound.tcl > $(IR_DIR)/fault/ir_bound.log 2>&1
	grep -E "$(IR_LINES)" $(IR_DIR)/fault/ir_bound.log
	grep -q "^FAIL: VDD worst drop .* is over the $(IR_LIMIT_MV) mV limit" $(IR_DIR)/fault/ir_bound.log
	grep -q "^VDD: .*, 1 feed points," $(IR_DIR)/fault/ir_bound.log
	grep -q "^FAIL: VSS has no feed points" $(IR_DIR)/fault/ir_bound.log
	grep -q "^FAIL: VSS was not analysed" $(IR_DIR)/fault/ir_bound.log

.PHONY: test test-model test-units test-top

test: test-model test-units test-top

test-model:
	python3 model/test_model.py

# A run passes when its last line is BENCH PASS.
PASSED = grep -v "^- " $(1) | tail -1 | grep -q "BENCH PASS" || { tail -20 $(1); echo "FAILED: $(1)"; exit 1; }

test-units: build/test/gather/bench build/test/lane/bench build/test/walker/bench build/test/streams/bench \
		build/test/gather_unit/bench build/test/control/bench
	build/test/gather/bench > build/test/gather/run.log 2>&1; $(call PASSED,build/test/gather/run.log)
	grep FIGURE build/test/gather/run.log
	gcc -O2 -msse2 -o build/test/lane/vectors tb/unit/dte_lane_vectors.c
	build/test/lane/vectors build/test/lane/vectors.hex 1
	build/test/lane/bench +vectors=build/test/lane/vectors.hex > build/test/lane/run.log 2>&1; $(call PASSED,build/test/lane/run.log)
	build/test/walker/bench > build/test/walker/run.log 2>&1; $(call PASSED,build/test/walker/run.log)
	build/test/streams/bench +seed=1 > build/test/streams/run.log 2>&1; $(call PASSED,build/test/streams/run.log)
	build/test/gather_unit/bench +seed=1 > build/test/gather_unit/run.log 2>&1; $(call PASSED,build/test/gather_unit/run.log)
	build/test/control/bench > build/test/control/run.log 2>&1; $(call PASSED,build/test/control/run.log)

test-top: build/test/top/bench
	@for run in $(TOP_RUNS); do \
		args="$$(echo $$run | tr , ' ')"; \
		log=build/test/top/$$(echo $$run | tr -c 'a-z0-9=\n' _).log; \
		build/test/top/bench $$args +period_ns=0.855 > $$log 2>&1; \
		if grep -v "^- " $$log | tail -1 | grep -q "BENCH PASS"; then echo "pass $$args"; else echo "FAIL $$args"; tail -5 $$log; exit 1; fi; \
		grep FIGURE $$log || true; \
	done

# MUTANT PROOFS
# The result buffer's port register takes only entries written since the last reset edge, in the
# RTL and in copies whose entry gates stay closed during reset: every gate, or that of PROOF_ENTRY.
# The fill unit and the registers give the same ports with a fill-drop pulse that keeps no reset.
# The walker unit bench sees the same walker ports when the stop step clears bit 0 of the stack top index.
.PHONY: prove-mutants prove-mutants-fails

PROOF_DIR := build/formal
PROOF_FILES := $(wildcard tb/formal/*) rtl/dte_result_buffer.v rtl/dte_fill.v rtl/dte_regs.v rtl/dte_clock_gate.v \
	rtl/dte_walker.v rtl/dte_walker_fields.v rtl/dte_walker_prefetch.v sim/ICGx1_ASAP7_75t_L.v
PROOF_ENTRY ?= 2
PROOF_GATE := (queue_push \&\& write_ptr == entry) || rst)
PROOF_EDIT_every_entry := (queue_push \&\& write_ptr == entry))
PROOF_EDIT_one_entry := (queue_push \&\& write_ptr == entry) || (rst \&\& entry != $(PROOF_ENTRY)))
PROOF_EDIT_fault := (queue_push \&\& write_ptr == entry \&\& entry != 0) || rst)
PROOF_COPY = sed 's/$(PROOF_GATE)/$(PROOF_EDIT_$(1))/' rtl/dte_result_buffer.v > $(PROOF_DIR)/result_buffer/$(1).v \
	&& ! cmp -s rtl/dte_result_buffer.v $(PROOF_DIR)/result_buffer/$(1).v
PROOF_FILL_COPY = sed -e 's/^module dte_fill (/module dte_fill_mutant (/' \
	-e 's/fill_dropped <= 1.b0;/fill_dropped <= head_moves \& head_drop;/' rtl/dte_fill.v > $(PROOF_DIR)/fill_drop/mutant.v \
	&& test "$$(diff rtl/dte_fill.v $(PROOF_DIR)/fill_drop/mutant.v | grep -c '^>')" = 2
PROOF_TOP_EDIT_mutant := s/^\( *\)walk_state <= STOP;/&\n\1top_index[0] <= 1\x27b0;/
PROOF_TOP_LINE_mutant := ^> *top_index\[0\] <= 1.b0;
PROOF_TOP_DIFF_mutant := 3
PROOF_TOP_EDIT_fault := s/top_index <= depth\[2:0\] - 3.d1;/top_index <= (depth[2:0] - 3\x27d1) \& 3\x27b110;/
PROOF_TOP_LINE_fault := ^> *top_index <= (depth\[2:0\] - 3.d1) & 3.b110;
PROOF_TOP_DIFF_fault := 4
PROOF_TOP_COPY = sed -e 's/^module dte_walker \#(/module dte_walker_mutant \#(/' -e '$(PROOF_TOP_EDIT_$(1))' rtl/dte_walker.v \
		> $(PROOF_DIR)/stack_top/$(1).v \
	&& test "$$(diff rtl/dte_walker.v $(PROOF_DIR)/stack_top/$(1).v | grep -c '^[<>]')" = $(PROOF_TOP_DIFF_$(1)) \
	&& diff rtl/dte_walker.v $(PROOF_DIR)/stack_top/$(1).v | grep -q '$(PROOF_TOP_LINE_$(1))'
PROOF_TOP_SIM_DIFF_mutant := 1
PROOF_TOP_SIM_DIFF_fault := 2
PROOF_RUN = sby -f -d $(PROOF_DIR)/$(1)/$(2) tb/formal/dte_$(1)_proof.sby $(2) > $(PROOF_DIR)/$(1)/$(2).log 2>&1

# The walker unit bench runs on the RTL and on each copy with the edit alone, and prints the walker's
# ports and stack top index at every edge.
STACK_SIM := build/test/stack_top
STACK_SIM_FILES := tb/unit/dte_walker_tb.sv tb/unit/dte_walker_port_log.sv rtl/dte_walker_fields.v \
	rtl/dte_walker_issue.v rtl/dte_walker_prefetch.v rtl/dte_walker_store.v rtl/dte_sram_256x64.v \
	rtl/dte_clock_gate.v $(SIM_MODELS)

.PRECIOUS: $(STACK_SIM)/%/dte_walker.v

$(STACK_SIM)/rtl/dte_walker.v: rtl/dte_walker.v
	mkdir -p $(@D)
	cp $< $@

$(STACK_SIM)/%/dte_walker.v: rtl/dte_walker.v Makefile
	mkdir -p $(@D)
	sed -e '$(PROOF_TOP_EDIT_$*)' $< > $@
	test "$$(diff $< $@ | grep -c '^[<>]')" = $(PROOF_TOP_SIM_DIFF_$*)
	diff $< $@ | grep -q '$(PROOF_TOP_LINE_$*)'

$(STACK_SIM)/%/walker_bench: $(STACK_SIM)/%/dte_walker.v $(STACK_SIM_FILES)
	$(SIM_BUILD) --top-module dte_walker_tb -Mdir $(@D)/obj -o ../walker_bench $(STACK_SIM_FILES) $< \
		> $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

STACK_SIM_RUN = $(STACK_SIM)/$(1)/walker_bench > $(STACK_SIM)/$(1)/run.log 2>&1; \
	grep '^PORTS' $(STACK_SIM)/$(1)/run.log > $(STACK_SIM)/$(1)/ports.txt; \
	grep '^TOP' $(STACK_SIM)/$(1)/run.log > $(STACK_SIM)/$(1)/top.txt

# Both benches pass with the same ports in every cycle. The index must differ in some cycle, only in
# the stop state, and a start must follow such a cycle.
STACK_SIM_APART = paste -d ' ' $(STACK_SIM)/rtl/top.txt $(STACK_SIM)/$(1)/top.txt | awk ' \
	$$6 != $$12 { apart++; parted = 1; if ($$5 != 3) outside++ } \
	parted && $$4 == 1 { starts++; parted = 0 } \
	END { printf "top index apart in %d cycles, %d outside the stop state, %d starts after\n", apart, outside, starts; \
	      exit !(apart > 0 && outside == 0 && starts > 0) }'

prove-mutants: $(PROOF_FILES)
	rm -rf $(PROOF_DIR)
	mkdir -p $(PROOF_DIR)/result_buffer $(PROOF_DIR)/fill_drop
	$(call PROOF_COPY,every_entry)
	$(call PROOF_COPY,one_entry)
	$(PROOF_FILL_COPY)
	@for run in result_buffer:reach result_buffer:original result_buffer:every_entry result_buffer:one_entry \
			fill_drop:reach fill_drop:mutant; do \
		unit=$${run%%:*}; task=$${run#*:}; \
		if $(call PROOF_RUN,$${unit},$${task}) && grep -q "DONE (PASS" $(PROOF_DIR)/$$unit/$$task.log; then echo "pass $$run"; \
		else grep -E "summary|ERROR" $(PROOF_DIR)/$$unit/$$task.log | tail -5; echo "FAIL $$run"; exit 1; fi; \
	done
	$(MAKE) --no-print-directory $(STACK_SIM)/rtl/walker_bench $(STACK_SIM)/mutant/walker_bench
	$(call STACK_SIM_RUN,rtl)
	$(call STACK_SIM_RUN,mutant)
	grep -q "BENCH PASS" $(STACK_SIM)/rtl/run.log && grep -q "BENCH PASS" $(STACK_SIM)/mutant/run.log
	cmp $(STACK_SIM)/rtl/ports.txt $(STACK_SIM)/mutant/ports.txt
	$(call STACK_SIM_APART,mutant)
	@echo "pass stack_top:bench, ports equal in $$(wc -l < $(STACK_SIM)/rtl/ports.txt) cycles"

# Planted faults: entry 0 never loads on a push, so it is held unwritten, a reset that reaches
# the units for a single edge lets the mutant's pulse set the status bit, and a walker that clears
# bit 0 of the stack top index at a push pops the wrong level.
prove-mutants-fails: $(PROOF_FILES)
	rm -rf $(PROOF_DIR)/result_buffer/fault $(PROOF_DIR)/fill_drop/short_reset
	mkdir -p $(PROOF_DIR)/result_buffer $(PROOF_DIR)/fill_drop
	$(call PROOF_COPY,fault)
	$(PROOF_FILL_COPY)
	$(call PROOF_RUN,result_buffer,fault)
	grep -q "DONE (FAIL" $(PROOF_DIR)/result_buffer/fault.log
	grep "failed assertion" $(PROOF_DIR)/result_buffer/fault.log
	$(call PROOF_RUN,fill_drop,short_reset)
	grep -q "DONE (FAIL" $(PROOF_DIR)/fill_drop/short_reset.log
	grep "failed assertion" $(PROOF_DIR)/fill_drop/short_reset.log
	$(MAKE) --no-print-directory $(STACK_SIM)/rtl/walker_bench $(STACK_SIM)/fault/walker_bench
	$(call STACK_SIM_RUN,rtl)
	$(call STACK_SIM_RUN,fault)
	! cmp $(STACK_SIM)/rtl/ports.txt $(STACK_SIM)/fault/ports.txt
	diff $(STACK_SIM)/rtl/ports.txt $(STACK_SIM)/fault/ports.txt | grep -m 2 '^[<>]'

# The walker against the stop-step copy side by side, by k-induction on a model in which the copy reads
# the walker's registers and asserts its own equal to them. The cover run must reach the stop step with
# the index apart, and the proof must pass. Each run fails after PROOF_TOP_SECONDS.
PROOF_TOP_SECONDS ?= 900
PROOF_TOP_RUN = timeout $(PROOF_TOP_SECONDS) $(call PROOF_RUN,stack_top,$(1)) \
	|| { grep -E "summary|DONE|ERROR" $(PROOF_DIR)/stack_top/$(1).log | tail -5; \
	     echo "FAIL stack_top:$(1) (no DONE line means no verdict in $(PROOF_TOP_SECONDS) s)"; exit 1; }
.PHONY: prove-stack-top prove-stack-top-fails prove-stack-top-pdr

prove-stack-top: $(PROOF_FILES)
	rm -rf $(PROOF_DIR)/stack_top/reach* $(PROOF_DIR)/stack_top/mutant $(PROOF_DIR)/stack_top/mutant.*
	mkdir -p $(PROOF_DIR)/stack_top
	$(call PROOF_TOP_COPY,mutant)
	$(call PROOF_TOP_RUN,reach)
	grep -q "DONE (PASS" $(PROOF_DIR)/stack_top/reach.log
	test "$$(grep -c 'reached cover statement' $(PROOF_DIR)/stack_top/reach.log)" = 4
	$(call PROOF_TOP_RUN,mutant)
	grep -E "summary: (engine|successful)|DONE" $(PROOF_DIR)/stack_top/mutant.log
	grep -q "DONE (PASS" $(PROOF_DIR)/stack_top/mutant.log
	$(MAKE) --no-print-directory prove-stack-top-fails

# Planted fault: a copy that clears the bit at a push must fail both the harness's stack top check and
# a tied register.
prove-stack-top-fails: $(PROOF_FILES)
	rm -rf $(PROOF_DIR)/stack_top/fault*
	mkdir -p $(PROOF_DIR)/stack_top
	$(call PROOF_TOP_COPY,fault)
	$(call PROOF_TOP_RUN,fault)
	grep -q "DONE (FAIL, rc=0)" $(PROOF_DIR)/stack_top/fault.log
	grep "summary: *failed assertion" $(PROOF_DIR)/stack_top/fault.log
	grep -q "failed assertion .*dte_stack_top_proof.sv" $(PROOF_DIR)/stack_top/fault.log
	grep -q "failed assertion .*shared_assert_mutant" $(PROOF_DIR)/stack_top/fault.log

# The same proof by ABC's PDR, as a second engine, from the zero start.
prove-stack-top-pdr: $(PROOF_FILES)
	rm -rf $(PROOF_DIR)/stack_top/mutant_pdr*
	mkdir -p $(PROOF_DIR)/stack_top
	$(call PROOF_TOP_COPY,mutant)
	$(call PROOF_TOP_RUN,mutant_pdr)
	grep -q "DONE (PASS" $(PROOF_DIR)/stack_top/mutant_pdr.log

# The walker unit bench on a copy of the issue stage whose count in flight leaves out c1_valid, the
# mutant that the sign-off mutant check drew. The full block queue case must fail, and nothing else.
QUEUE_SIM := build/test/walker_queue
QUEUE_SIM_FILES := tb/unit/dte_walker_tb.sv rtl/dte_walker.v rtl/dte_walker_fields.v rtl/dte_walker_prefetch.v \
	rtl/dte_walker_store.v rtl/dte_sram_256x64.v rtl/dte_clock_gate.v $(SIM_MODELS)
QUEUE_SIM_LINE := in_flight = queue_count + {3.d0, blk_valid} + {3.d0, c2_valid};
.PHONY: walker-queue-fails

$(QUEUE_SIM)/dte_walker_issue.v: rtl/dte_walker_issue.v Makefile
	mkdir -p $(@D)
	sed "s/ + {3'd0, c1_valid}//" $< > $@
	test "$$(diff $< $@ | grep -c '^[<>]')" = 2
	diff $< $@ | grep -q '^> .*$(QUEUE_SIM_LINE)'

$(QUEUE_SIM)/bench: $(QUEUE_SIM)/dte_walker_issue.v $(QUEUE_SIM_FILES)
	$(SIM_BUILD) --top-module dte_walker_tb -Mdir $(@D)/obj -o ../bench $(QUEUE_SIM_FILES) $< \
		> $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

walker-queue-fails: $(QUEUE_SIM)/bench
	$(QUEUE_SIM)/bench > $(QUEUE_SIM)/run.log 2>&1 || true
	grep "BENCH FAIL at" $(QUEUE_SIM)/run.log
	grep -v "^- " $(QUEUE_SIM)/run.log | tail -1 | grep -q "^BENCH FAIL (1)"
	grep -q "full block queue after a hold: 9 lanes before the first cycle without an issue, expected 8" \
		$(QUEUE_SIM)/run.log

# The top-level bench's rates run on the same copy. Only the span check of the reduce that waits
# for its late receive packet may fail.
TOP_QUEUE_SIM := build/test/top_queue
TOP_QUEUE_FILES := $(BENCH_FILES_top) $(filter-out rtl/dte_walker_issue.v,$(RTL_FILES)) $(SIM_MODELS)
.PHONY: top-queue-fails

$(TOP_QUEUE_SIM)/bench: $(QUEUE_SIM)/dte_walker_issue.v $(TOP_QUEUE_FILES)
	mkdir -p $(@D)
	$(SIM_BUILD) --top-module $(BENCH_TOP_top) -Mdir $(@D)/obj -o ../bench $(TOP_QUEUE_FILES) $< \
		> $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

top-queue-fails: $(TOP_QUEUE_SIM)/bench
	$(TOP_QUEUE_SIM)/bench +set=rates +period_ns=0.855 > $(TOP_QUEUE_SIM)/run.log 2>&1 || true
	grep "BENCH FAIL [0-9.]* ns" $(TOP_QUEUE_SIM)/run.log
	test "$$(grep -c 'BENCH FAIL [0-9.]* ns' $(TOP_QUEUE_SIM)/run.log)" = 1
	grep -v "^- " $(TOP_QUEUE_SIM)/run.log | tail -1 | grep -q "^BENCH FAIL 1 failures"
	grep -q "BENCH FAIL .* cycles first to last result beat, the operation before took" $(TOP_QUEUE_SIM)/run.log

# START DURING A FILL STREAM
# The fill_start set alone, on a copy of the top-level bench that sets the top's LANES to 4. The
# bench itself names no parameter, so that it also takes the flat gate netlists.
TOP_LANES4_SIM := build/test/top_lanes4
.PHONY: top-fill-start-lanes4 top-fill-start-fails

$(TOP_LANES4_SIM)/taniwha_dte_tb.sv: tb/taniwha_dte_tb.sv Makefile
	mkdir -p $(@D)
	sed 's/^    taniwha_dte dut ($$/    taniwha_dte #(.LANES(4)) dut (/' $< > $@
	test "$$(diff $< $@ | grep -c '^[<>]')" = 2

$(TOP_LANES4_SIM)/bench: $(TOP_LANES4_SIM)/taniwha_dte_tb.sv $(RTL_FILES) $(SIM_MODELS) tb/dte_tb_axis_check.sv
	$(SIM_BUILD) --top-module $(BENCH_TOP_top) -Mdir $(@D)/obj -o ../bench tb/dte_tb_axis_check.sv $< $(RTL_FILES) \
		$(SIM_MODELS) > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

top-fill-start-lanes4: $(TOP_LANES4_SIM)/bench
	$(TOP_LANES4_SIM)/bench +set=fill_start +period_ns=0.855 > $(TOP_LANES4_SIM)/run.log 2>&1; $(call PASSED,$(TOP_LANES4_SIM)/run.log)
	test "$$(grep -c 'first result beat [0-9]* cycles after the START' $(TOP_LANES4_SIM)/run.log)" = 3
	grep "first result beat" $(TOP_LANES4_SIM)/run.log

# The same set on a copy of the fill unit whose drained flag waits for the port to go idle, as the
# unit did before the words pending at the START were tracked. Both streams must fail the bound alone.
START_SIM := build/test/fill_start_idle
START_SIM_FILES := $(BENCH_FILES_top) $(filter-out rtl/dte_fill.v,$(RTL_FILES)) $(SIM_MODELS)

$(START_SIM)/dte_fill.v: rtl/dte_fill.v Makefile
	mkdir -p $(@D)
	sed 's/^\( *assign fill_drained = \).*;$$/\1~port_valid \& ~(|slot_valid);/' $< > $@
	test "$$(diff $< $@ | grep -c '^[<>]')" = 2

$(START_SIM)/bench: $(START_SIM)/dte_fill.v $(START_SIM_FILES)
	$(SIM_BUILD) --top-module $(BENCH_TOP_top) -Mdir $(@D)/obj -o ../bench $(START_SIM_FILES) $< \
		> $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

top-fill-start-fails: $(START_SIM)/bench
	$(START_SIM)/bench +set=fill_start +period_ns=0.855 > $(START_SIM)/run.log 2>&1 || true
	grep "BENCH FAIL [0-9.]* ns" $(START_SIM)/run.log
	test "$$(grep -c 'BENCH FAIL [0-9.]* ns: .*: first result beat [0-9]* cycles after the START access began, over the bound' $(START_SIM)/run.log)" = 2
	grep -v "^- " $(START_SIM)/run.log | tail -1 | grep -q "^BENCH FAIL 2 failures"

# LAYOUT PICTURES
runs/routed.png: $(FINAL_DEF) scripts/layout_image.tcl
	IMAGE_DEF=$(FINAL_DEF) IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/layout_image.tcl > build/layout_image.log 2>&1 \
		|| { tail -20 build/layout_image.log; exit 1; }

runs/placed.png: $(PLACED_DEF) scripts/layout_image.tcl
	IMAGE_DEF=$(PLACED_DEF) IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/layout_image.tcl > build/layout_image.log 2>&1 \
		|| { tail -20 build/layout_image.log; exit 1; }

# EQUIVALENCE
.PHONY: equiv equiv-final equiv-synth equiv-fails

equiv: $(EQUIV_DIR)/place.pass

equiv-final: $(EQUIV_DIR)/final.pass

equiv-synth: $(EQUIV_DIR)/synth.pass

equiv-fails: $(EQUIV_DIR)/fault.fail

# HAND-OFF VIEWS
# Every view is written from the final layout, or from the database that VIEWS_DB names, with
# the DEF, GDS and parasitics that lie beside it.
VIEWS_DB ?= $(FINAL_DB)
VIEWS_DEF ?= $(VIEWS_DB:.odb=.def)
VIEWS_GDS ?= $(VIEWS_DB:.odb=.gds)
VIEWS_SPEF ?= $(VIEWS_DB:.odb=.spef)
VIEWS_DIR := build/views
VIEWS_WORK := $(VIEWS_DIR)/work
VIEWS_THREADS ?= 3
VIEW_CORNERS := SS TT FF
VIEWS_LIBS_SS := $(LIBS_LVT) $(LIBS_SLVT) $(LIB_SRAM)
VIEWS_LIBS_TT := $(subst _SS_,_TT_,$(VIEWS_LIBS_SS))
VIEWS_LIBS_FF := $(subst _SS_,_FF_,$(VIEWS_LIBS_SS))
VIEWS_TECH_LEF := $(ASAP7)/lef/asap7_tech_1x_201209.lef
VIEWS_PHYSICAL_CELLS := TAPCELL* FILLER* DECAP*
VIEWS_CLOSED_LAYERS := M1 M2 M3 M4 M5 M6 M7
VIEWS_SUPPLY_LAYERS := M8 M9
# The SRAM has no layout in the kit, so its cell stays empty in the GDS.
VIEWS_EMPTY_CELLS := fakeram_256x64
VIEW_FILES := $(addprefix $(VIEWS_DIR)/$(TOP),.gds .lef .v .pg.v .spef .func.sdc .shift.sdc) \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib)
VIEWS_ENV = VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_DIR=$(VIEWS_DIR) VIEWS_THREADS=$(VIEWS_THREADS)
ABSTRACT_CHECK = python3 scripts/check_abstract.py $(1) --netlist $(VIEWS_DIR)/$(TOP).v --def $(VIEWS_DEF) --top $(TOP) \
	--closed '$(VIEWS_CLOSED_LAYERS)' --supply-layers '$(VIEWS_SUPPLY_LAYERS)'
GDS_CHECK = python3 scripts/check_gds.py $(1) --netlist $(VIEWS_DIR)/$(TOP).v --def $(VIEWS_DEF) --top $(TOP) \
	--allow-empty '$(VIEWS_EMPTY_CELLS)'

.PHONY: views views-compare views-fails

views: $(VIEW_FILES)
	ls -l $(VIEW_FILES)

# Netlists and the abstract's shapes, in one session
$(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP).pg.v $(VIEWS_WORK)/abstract_shapes.lef &: $(VIEWS_DB) $(VIEWS_DEF) scripts/views_layout.tcl
	mkdir -p $(VIEWS_WORK)
	$(VIEWS_ENV) VIEWS_PHYSICAL_CELLS='$(VIEWS_PHYSICAL_CELLS)' $(PNR_BATCH) scripts/views_layout.tcl \
		> $(VIEWS_WORK)/layout.log 2>&1 || { tail -20 $(VIEWS_WORK)/layout.log; exit 1; }
	grep "^views:" $(VIEWS_WORK)/layout.log

$(VIEWS_DIR)/$(TOP).lef: $(VIEWS_WORK)/abstract_shapes.lef $(VIEWS_DIR)/$(TOP).v scripts/abstract_lef.py scripts/check_abstract.py
	python3 scripts/abstract_lef.py $< $@.new --tech $(VIEWS_TECH_LEF) --def $(VIEWS_DEF) --closed $(lastword $(VIEWS_CLOSED_LAYERS))
	$(call ABSTRACT_CHECK,$@.new) > $(VIEWS_WORK)/abstract_check.log || { cat $(VIEWS_WORK)/abstract_check.log; exit 1; }
	cat $(VIEWS_WORK)/abstract_check.log
	mv $@.new $@

# The flow's GDS is taken as it is, once it holds every cell's layout and every pin.
$(VIEWS_DIR)/$(TOP).gds: $(VIEWS_GDS) $(VIEWS_DIR)/$(TOP).v scripts/check_gds.py
	$(call GDS_CHECK,$(VIEWS_GDS)) > $(VIEWS_WORK)/gds_check.log || { cat $(VIEWS_WORK)/gds_check.log; exit 1; }
	cat $(VIEWS_WORK)/gds_check.log
	cp $(VIEWS_GDS) $@

# The kit has one set of extraction rules, so one SPEF serves every corner.
$(VIEWS_DIR)/$(TOP).spef: $(VIEWS_SPEF)
	mkdir -p $(@D)
	head -20 $< | grep -q '^\*DESIGN "$(TOP)"'
	cp $< $@

# Constraints by mode, with every port budget bound to its reference register, resolved in
# OpenSTA on the netlist view and the SPEF
$(VIEWS_DIR)/$(TOP).%.sdc: constraints/%.sdc $(VIEWS_DIR)/$(TOP).v $(VIEWS_SPEF) scripts/views_sdc.tcl
	mkdir -p $(VIEWS_WORK)
	VIEWS_CORNERS='$(VIEW_CORNERS)' VIEWS_LIBS_SS='$(VIEWS_LIBS_SS)' VIEWS_LIBS_TT='$(VIEWS_LIBS_TT)' \
		VIEWS_LIBS_FF='$(VIEWS_LIBS_FF)' VIEWS_NETLIST=$(VIEWS_DIR)/$(TOP).v VIEWS_TOP=$(TOP) VIEWS_SPEF=$(VIEWS_SPEF) \
		VIEWS_SDC=$< VIEWS_SDC_OUT=$(VIEWS_WORK)/$*.sdc sta -no_init -threads $(VIEWS_THREADS) -exit scripts/views_sdc.tcl \
		> $(VIEWS_WORK)/sdc_$*.log 2>&1 || { grep -v '^Warning' $(VIEWS_WORK)/sdc_$*.log | tail -20; exit 1; }
	! grep -n -E '^source|at_mean_arrival' $(VIEWS_WORK)/$*.sdc
	grep -q -- '-reference_pin' $(VIEWS_WORK)/$*.sdc
	{ echo 'set_units -time ps -capacitance fF'; cat $(VIEWS_WORK)/$*.sdc; } > $@

# The model writer counts a port's driving cell into its arcs, so the model's constraints have none.
$(VIEWS_WORK)/model.sdc: $(VIEWS_DIR)/$(TOP).func.sdc
	grep -q '^set_driving_cell' $<
	grep -v '^set_driving_cell' $< > $@

$(VIEWS_DIR)/$(TOP)_%.lib: $(VIEWS_WORK)/model.sdc $(VIEWS_DB) $(VIEWS_SPEF) scripts/views_model.tcl
	$(VIEWS_ENV) VIEWS_LIBS='$(VIEWS_LIBS_$*)' VIEWS_MODEL_SDC=$< VIEWS_LIBRARY=$(TOP)_$* VIEWS_LIB=$@.new \
		$(PNR_BATCH) scripts/views_model.tcl > $(VIEWS_WORK)/model_$*.log 2>&1 || { tail -20 $(VIEWS_WORK)/model_$*.log; exit 1; }
	grep -q 'library *($(TOP)_$*)' $@.new
	mv $@.new $@

# MODELS AGAINST FLAT TIMING
# Each corner's model in a harness beside the routed netlist with the same SPEF, both in OpenSTA.
VIEWS_COMPARE := $(VIEWS_DIR)/compare
PORT_TIMING = PORT_SDC=$(SDC_FUNC) PORT_CORNER=$(1) PORT_VIEW=$(2) PORT_WORK=$(VIEWS_COMPARE)/$(2)_$(1) \
	PORT_CSV=$(VIEWS_COMPARE)/$(2)_$(1).csv sta -no_init -threads $(VIEWS_THREADS) -exit scripts/port_timing.tcl \
	> $(VIEWS_COMPARE)/$(2)_$(1).log 2>&1 || { grep -v '^Warning' $(VIEWS_COMPARE)/$(2)_$(1).log | tail -20; exit 1; }
PORT_FILES := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_COMPARE)/flat_$(corner).csv $(VIEWS_COMPARE)/model_$(corner).csv)

views-compare: $(VIEWS_DIR)/port_timing.rst

$(VIEWS_COMPARE)/harness.v: $(VIEWS_DIR)/$(TOP).v scripts/model_harness.py
	mkdir -p $(@D)
	python3 scripts/model_harness.py $< $@ --top $(TOP) --harness $(TOP)_harness

$(VIEWS_COMPARE)/flat_%.csv: $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP).spef $(SDC_FUNC) scripts/port_timing.tcl
	mkdir -p $(VIEWS_COMPARE)/flat_$*
	PORT_LIBS='$(VIEWS_LIBS_$*)' PORT_NETLIST=$(VIEWS_DIR)/$(TOP).v PORT_TOP=$(TOP) PORT_SPEF=$(VIEWS_DIR)/$(TOP).spef \
		PORT_INSERTION=$(VIEWS_COMPARE)/insertion_$*.csv $(call PORT_TIMING,$*,flat)

$(VIEWS_COMPARE)/model_%.csv: $(VIEWS_COMPARE)/harness.v $(VIEWS_DIR)/$(TOP)_%.lib $(SDC_FUNC) scripts/port_timing.tcl
	mkdir -p $(VIEWS_COMPARE)/model_$*
	PORT_LIBS='$(VIEWS_LIBS_$*) $(VIEWS_DIR)/$(TOP)_$*.lib' PORT_NETLIST=$< PORT_TOP=$(TOP)_harness \
		$(call PORT_TIMING,$*,model)

$(VIEWS_DIR)/port_timing.rst: $(PORT_FILES) scripts/port_table.py
	python3 scripts/port_table.py $(PORT_FILES) $(VIEW_CORNERS:%=$(VIEWS_COMPARE)/insertion_%.csv) \
		--corners '$(VIEW_CORNERS)' --output $@

# A parent of one copy routes ports on M4 to M7 to the abstract's pins in OpenROAD. The
# block's origin sits on the 0.192 um grid on which the M4 to M7 tracks of block and parent meet.
VIEWS_PARENT := $(VIEWS_DIR)/parent
VIEWS_PARENT_ORIGIN := 25.92 24.192
PARENT_TRIAL = PARENT_LEF=$(VIEWS_DIR)/$(TOP).lef PARENT_NETLIST=scripts/views_parent.v PARENT_ORIGIN='$(2)' \
	PARENT_DIR=$(VIEWS_PARENT)/$(1) FLOW_HOME=$(FLOW_HOME) openroad -no_init -threads $(VIEWS_THREADS) -exit \
	scripts/views_parent.tcl > $(VIEWS_PARENT)/$(1)/run.log 2>&1

.PHONY: views-parent
views-parent: $(VIEWS_DIR)/$(TOP).lef scripts/views_parent.tcl scripts/views_parent.v
	mkdir -p $(VIEWS_PARENT)/on_grid
	$(call PARENT_TRIAL,on_grid,$(VIEWS_PARENT_ORIGIN)) || { tail -20 $(VIEWS_PARENT)/on_grid/run.log; exit 1; }
	grep "^parent:" $(VIEWS_PARENT)/on_grid/run.log

# The checks must fail on an abstract and a GDS with planted faults: a port's pin and label
# gone, VDD without its M8 pins, M3 left open, and a kit cell emptied. The abstract script
# must refuse to close the layers only up to M6, since signals run on M7, and the parent
# trial must fail with the block 0.108 um off the grid.
VIEWS_SPOILED := $(VIEWS_DIR)/spoiled
views-fails: $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).gds
	mkdir -p $(VIEWS_SPOILED)
	awk '/^  PIN rx_tdata\[5\]$$/{ skip = 1 } !skip { print } /^  END rx_tdata\[5\]$$/{ skip = 0 }' $(VIEWS_DIR)/$(TOP).lef \
		| awk '/^  PIN VDD$$/{ vdd = 1 } /^  END VDD$$/{ vdd = 0 } { if (vdd && /LAYER M8/) sub(/M8/, "M7"); print }' \
		| awk '/^    LAYER M3 ;$$/{ print; getline; print "     RECT  0 0 10 10 ;"; next } { print }' > $(VIEWS_SPOILED)/$(TOP).lef
	! $(call ABSTRACT_CHECK,$(VIEWS_SPOILED)/$(TOP).lef) > $(VIEWS_SPOILED)/abstract_check.log 2>&1
	grep -q "FAIL: 1 ports have no pin, such as rx_tdata\[5\]" $(VIEWS_SPOILED)/abstract_check.log
	grep -q "FAIL: VDD has no pin shape on M8" $(VIEWS_SPOILED)/abstract_check.log
	grep -q "FAIL: M3 is not obstructed over the whole outline" $(VIEWS_SPOILED)/abstract_check.log
	grep "FAIL" $(VIEWS_SPOILED)/abstract_check.log
	! python3 scripts/abstract_lef.py $(VIEWS_WORK)/abstract_shapes.lef $(VIEWS_SPOILED)/closed_m6.lef --tech $(VIEWS_TECH_LEF) \
		--def $(VIEWS_DEF) --closed M6 > $(VIEWS_SPOILED)/closed_m6.log 2>&1
	grep "nets other than the supplies above M6: .* on M7 in NETS" $(VIEWS_SPOILED)/closed_m6.log
	python3 scripts/spoil_gds.py $(VIEWS_DIR)/$(TOP).gds $(VIEWS_SPOILED)/$(TOP).gds --label 'rx_tdata[5]' --empty-cell TAPCELL_ASAP7_75t_L
	! $(call GDS_CHECK,$(VIEWS_SPOILED)/$(TOP).gds) > $(VIEWS_SPOILED)/gds_check.log 2>&1
	grep -q "FAIL: 1 ports have no label, such as rx_tdata\[5\]" $(VIEWS_SPOILED)/gds_check.log
	grep -q "FAIL: 1 of .* cells hold no shape, such as TAPCELL_ASAP7_75t_L" $(VIEWS_SPOILED)/gds_check.log
	grep "FAIL" $(VIEWS_SPOILED)/gds_check.log
	mkdir -p $(VIEWS_PARENT)/off_grid
	! $(call PARENT_TRIAL,off_grid,25.92 24.3)
	grep "No access point for u_dte/" $(VIEWS_PARENT)/off_grid/run.log
