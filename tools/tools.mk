# SYNTHESIS
GATESYN := gatesyn
SYNTH_EFFORT ?= medium

$(SYNTH_NETLIST): $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl
	mkdir -p $(SYNTH_DIR)/reports
	SYNTH_TOP='$(TOP)' SYNTH_RTL='$(RTL_FILES)' SYNTH_SDC='$(SDC_FUNC)' SYNTH_SDC_DIR='$(SIGNOFF_HOME)' \
	SYNTH_LIBS='$(SYNTH_LIBS)' SYNTH_LEFS='$(LEF_FILES)' SYNTH_WIRE_RC='$(ASAP7)/setRC.tcl' \
	SYNTH_DONT_USE='$(DONT_USE)' SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_REPORTS=$(SYNTH_DIR)/reports SYNTH_NETLIST=$(SYNTH_NETLIST) \
	$(GATESYN) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	|| { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E "FLOW-04[0-2]|PROOF-001" $(SYNTH_DIR)/synth.log || true

$(WALKER_SYNTH_NETLIST): $(RTL_FILES) $(WALKER_SDC) tools/synth.tcl
	mkdir -p $(WALKER_SYNTH_DIR)/reports
	SYNTH_TOP=dte_walker SYNTH_RTL='$(RTL_FILES)' SYNTH_SDC='$(WALKER_SDC)' SYNTH_SDC_DIR='$(SIGNOFF_HOME)' \
	SYNTH_LIBS='$(SYNTH_LIBS)' SYNTH_LEFS='$(LEF_FILES)' SYNTH_WIRE_RC='$(ASAP7)/setRC.tcl' \
	SYNTH_DONT_USE='$(DONT_USE)' SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_REPORTS=$(WALKER_SYNTH_DIR)/reports SYNTH_NETLIST=$(WALKER_SYNTH_NETLIST) \
	$(GATESYN) --run-record $(WALKER_SYNTH_DIR)/run.json tools/synth.tcl > $(WALKER_SYNTH_DIR)/synth.log 2>&1 \
	|| { tail -30 $(WALKER_SYNTH_DIR)/synth.log; exit 1; }
	grep -E "FLOW-04[0-2]|PROOF-001" $(WALKER_SYNTH_DIR)/synth.log || true

# PLACE AND ROUTE
# The stock flow runs its stages in the layout tool, from the netlist above.
LAYPNR := /usr/local/bin/laypnr
PNR_BATCH := $(LAYPNR) -exit -no_splash
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(ORFS_WORK) \
	OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) DONT_USE_CELLS='$(DONT_USE)'

# LAYOUT AFTER PLACEMENT
# Options of the layout tool's own: the tree builder's bounds on skew and register
# clock slew, and an extraction for timing that warns on layout faults instead of
# stopping, so that the clock check still runs on a layout with router markers.
# The routed-timing repair of the layout tool; empty, the flow's own SLVT swaps stand in.
ROUTED_REPAIR_TCL ?= $(CURDIR)/tools/routed_repair.tcl
LAYOUT_TOOL_SETTINGS := CTS_TOOL_ARGS='-max_skew 30 -max_slew 60' ROUTED_REPAIR_TCL='$(ROUTED_REPAIR_TCL)'
CHECK_EXTRACT_ARGS := -for_timing

# SIMULATION
POPPY := poppy
POPPY_SIM := $(POPPY) sim

# EQUIVALENCE
EQCHECK := eqcheck

# EQUIVALENCE CHECK
# The checker refuses paths through a symbolic link and inputs in its working folder, so it runs in the
# real build folder with every input one folder below.
EQUIV_DIR := $(shell mkdir -p build && realpath build)/equiv
EQUIV_LIBS := $(realpath $(SYNTH_LIBS))
EQUIV_THREADS ?= 3
EQUIV_BUDGET_S ?= 1800
EQUIV_CLOCKS := core_clk mgmt_clk
EQUIV_CONSTANTS := scan_en scan_mode
EQUIV_REMOVED_PORTS := scan_out
EQUIV_PHYSICAL_CELLS := TAPCELL* FILLER* DECAP*
EQUIV_EMPTY :=
EQUIV_SPACE := $(EQUIV_EMPTY) $(EQUIV_EMPTY)
EQUIV_LIST = $(subst $(EQUIV_SPACE),$(EQUIV_COMMA)$(EQUIV_SPACE),$(strip $(1)))
EQUIV_COMMA := ,

# Synthesis again with its inner stages as hints. The stages leave the netlist as it is, which the
# comparison with the flow's netlist confirms.
$(EQUIV_DIR)/synth/taniwha_dte.v: $(SYNTH_NETLIST) tools/equiv_synth.tcl
	rm -rf $(EQUIV_DIR)/synth
	mkdir -p $(EQUIV_DIR)/synth/reports
	SYNTH_TOP='$(TOP)' SYNTH_RTL='$(RTL_FILES)' SYNTH_SDC='$(SDC_FUNC)' SYNTH_SDC_DIR='$(SIGNOFF_HOME)' \
	SYNTH_LIBS='$(SYNTH_LIBS)' SYNTH_LEFS='$(LEF_FILES)' SYNTH_WIRE_RC='$(ASAP7)/setRC.tcl' \
	SYNTH_DONT_USE='$(DONT_USE)' SYNTH_THREADS=$(EQUIV_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_REPORTS=$(EQUIV_DIR)/synth/reports SYNTH_NETLIST=$(EQUIV_DIR)/synth/$(TOP).v EQUIV_STAGES=$(EQUIV_DIR)/synth/stages \
	$(GATESYN) tools/equiv_synth.tcl > $(EQUIV_DIR)/synth/synth.log 2>&1 \
	|| { tail -30 $(EQUIV_DIR)/synth/synth.log; exit 1; }
	cmp $(EQUIV_DIR)/synth/$(TOP).v $(SYNTH_NETLIST)

# Reference of the RTL, with the scan outputs
$(EQUIV_DIR)/ref/full.v: $(RTL_FILES)
	mkdir -p $(@D)
	$(GATESYN) ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) --threads $(EQUIV_THREADS) \
		--findings $(@D)/full.findings -o $@ $(realpath $(RTL_FILES)) > $(@D)/full.log 2>&1 \
		|| { tail -20 $(@D)/full.log; exit 1; }

# The synthesized netlist stands for the RTL in every comparison of a layout netlist, because the
# checker finds no relation between the registers of the RTL and those behind copies of a clock
# gate, while it pairs the registers of two netlists. The synth run proves it against the RTL.
# Its scan outputs are tied low and left out, as they are from the layout netlists.
$(EQUIV_DIR)/golden/$(TOP).v: $(EQUIV_DIR)/synth/$(TOP).v scripts/drop_tied_ports.py
	mkdir -p $(@D)
	python3 scripts/drop_tied_ports.py $< $@ $(addprefix --port ,$(EQUIV_REMOVED_PORTS))

# Placed and final netlists, without the scan outputs and the physical cells
EQUIV_DB_place := $(PLACED_DB)
EQUIV_DB_final := $(FINAL_DB)
$(EQUIV_DIR)/place/taniwha_dte.v: $(PLACED_DEF)
$(EQUIV_DIR)/final/taniwha_dte.v: $(FINAL_DEF)
$(EQUIV_DIR)/place/taniwha_dte.v $(EQUIV_DIR)/final/taniwha_dte.v: tools/equiv_netlist.tcl
	mkdir -p $(@D)
	EQUIV_DB=$(realpath $(EQUIV_DB_$(notdir $(@D)))) EQUIV_NETLIST=$@ EQUIV_REMOVED_PORTS='$(EQUIV_REMOVED_PORTS)' \
	EQUIV_PHYSICAL_CELLS='$(EQUIV_PHYSICAL_CELLS)' $(PNR_BATCH) tools/equiv_netlist.tcl > $(@D)/netlist.log 2>&1 \
		|| { tail -20 $(@D)/netlist.log; exit 1; }

# Planted fault: the output buffer of reg_ack becomes an inverter.
$(EQUIV_DIR)/fault/taniwha_dte.v: $(EQUIV_DIR)/place/taniwha_dte.v
	mkdir -p $(@D)
	awk '{ if (NR > 1) { if (!done && $$0 ~ /\.Y\(reg_ack\)\);/ && previous ~ /^ BUFx[0-9]+f?_ASAP7_75t_[A-Z]+ /) \
		{ sub(/BUFx[0-9]+f?_ASAP7_75t_/, "INVx2_ASAP7_75t_", previous); print previous > "/dev/stderr"; done = 1 } print previous } \
		previous = $$0 } END { print previous; exit !done }' $< > $@

# Job files
$(EQUIV_DIR)/job_%.yaml: tools/equiv_job.yaml tools/tools.mk
	mkdir -p $(@D)/$*
	sed -e "s|@REFERENCE@|$(if $(filter synth,$*),ref/full.v,golden/$(TOP).v)|g" -e "s|@BOXES@|ref/full.v.boxes|g" \
		-e "s|@NETLIST@|$*/$(TOP).v|" \
		-e "s|@TOP@|$(TOP)|" -e "s|@LIBERTY@|$(call EQUIV_LIST,$(EQUIV_LIBS))|" \
		-e "s|@CLOCKS@|$(call EQUIV_LIST,$(EQUIV_CLOCKS))|" \
		-e "s|@CONSTANTS@|$(subst :,: ,$(call EQUIV_LIST,$(addsuffix :0,$(EQUIV_CONSTANTS))))|" \
		$(if $(filter synth,$*),-e "s|@HINTS@|synth/stages|",-e "/@HINTS@/d") -e "s|@THREADS@|$(EQUIV_THREADS)|" \
		-e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" -e "s|@RUN@|$*|" $< > $@

# Runs. Exit 0 alone passes; 2 (no answer) fails as well.
EQUIV_RUN = cd $(EQUIV_DIR) && $(EQCHECK) --config job_$(1).yaml > $(1)/run.log 2>&1

$(EQUIV_DIR)/synth.pass: $(EQUIV_DIR)/job_synth.yaml $(EQUIV_DIR)/ref/full.v $(EQUIV_DIR)/synth/taniwha_dte.v
	$(call EQUIV_RUN,synth) || { grep -h -E "diagnosis|Verdict" $(EQUIV_DIR)/synth/run.log; exit 1; }
	grep -h Verdict $(EQUIV_DIR)/synth/run.log
	touch $@

$(EQUIV_DIR)/place.pass: $(EQUIV_DIR)/synth.pass $(EQUIV_DIR)/job_place.yaml $(EQUIV_DIR)/golden/$(TOP).v \
		$(EQUIV_DIR)/place/taniwha_dte.v
	$(call EQUIV_RUN,place) || { grep -h -E "diagnosis|Verdict" $(EQUIV_DIR)/place/run.log; exit 1; }
	grep -h Verdict $(EQUIV_DIR)/place/run.log
	touch $@

$(EQUIV_DIR)/final.pass: $(EQUIV_DIR)/synth.pass $(EQUIV_DIR)/job_final.yaml $(EQUIV_DIR)/golden/$(TOP).v \
		$(EQUIV_DIR)/final/taniwha_dte.v
	$(call EQUIV_RUN,final) || { grep -h -E "diagnosis|Verdict" $(EQUIV_DIR)/final/run.log; exit 1; }
	grep -h Verdict $(EQUIV_DIR)/final/run.log
	touch $@

# The planted fault has to end as not equivalent (exit 1).
$(EQUIV_DIR)/fault.fail: $(EQUIV_DIR)/job_fault.yaml $(EQUIV_DIR)/ref/full.v $(EQUIV_DIR)/golden/$(TOP).v \
		$(EQUIV_DIR)/fault/taniwha_dte.v
	$(call EQUIV_RUN,fault); echo $$? > $(EQUIV_DIR)/fault/exit
	grep -h -E "diagnosis|Verdict" $(EQUIV_DIR)/fault/run.log
	test "$$(cat $(EQUIV_DIR)/fault/exit)" = 1
	touch $@

# BENCH BUILDS
# Every bench builds with the same cycle-based simulator that sign-off runs.
SIM_BUILD = verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-LATCH --no-sched-zero-delay

build/test/%/bench: $(RTL_FILES) $(SIM_MODELS) $(TB_FILES)
	mkdir -p $(@D)
	$(SIM_BUILD) --top-module $(BENCH_TOP_$*) -Mdir $(@D)/obj -o ../bench \
		$(BENCH_FILES_$*) $(RTL_FILES) $(SIM_MODELS) > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

# FOUR-STATE CHECK
four-state: $(RTL_FILES) $(SIM_MODELS) $(TB_FILES)
	mkdir -p build/test/four_state
	$(POPPY_SIM) tb/dte_tb_axis_check.sv tb/taniwha_dte_tb.sv $(RTL_FILES) $(SIM_MODELS) \
		--top taniwha_dte_tb --seed 1 +set=resets +reset=core +period_ns=0.855 > build/test/four_state/run.log 2>&1 \
		|| { tail -20 build/test/four_state/run.log; exit 1; }
	grep -v "^- " build/test/four_state/run.log | tail -1 | grep -q "BENCH PASS"

# The fill port's ready register loses its reset in a copy of the RTL, so fill_tready is unknown
# when the port opens. The receive port's ready register and the reg_ack pulse register would not
# do, because both take a known value while the reset itself is still unknown.
four-state-fails: $(RTL_FILES) $(SIM_MODELS) $(TB_FILES)
	rm -rf build/test/four_state_fault
	mkdir -p build/test/four_state_fault/rtl
	cp $(RTL_FILES) build/test/four_state_fault/rtl/
	sed -i "s/ready      <= 1'b0;/ready      <= ready;/" build/test/four_state_fault/rtl/dte_fill.v
	! cmp -s rtl/dte_fill.v build/test/four_state_fault/rtl/dte_fill.v
	$(POPPY_SIM) tb/dte_tb_axis_check.sv tb/taniwha_dte_tb.sv $(addprefix build/test/four_state_fault/,$(RTL_FILES)) \
		$(SIM_MODELS) --top taniwha_dte_tb --seed 1 +set=resets +reset=core +period_ns=0.855 \
		> build/test/four_state_fault/run.log 2>&1 || true
	! grep -v "^- " build/test/four_state_fault/run.log | tail -1 | grep -q "BENCH PASS"
	grep -m 3 "BENCH FAIL .*X on a core port handshake output" build/test/four_state_fault/run.log

# SCAN SHIFT SIMULATION
# The simulation runs in four states, so that a flop which never takes a known bit shows as X at its scan
# output. Specify blocks are off, and cells switch in zero time but for the flop outputs of the model copy.
# The arguments are the netlist and the folder of its chain table.
SCAN_SIM_THREADS ?= 4
SCAN_SIM_TIMEOUT_S ?= 1800
SCAN_SIM_TOP := dte_scan_shift_tb
SCAN_SIM = timeout $(SCAN_SIM_TIMEOUT_S) $(POPPY_SIM) -nospecify --timescale 1ns/1ps --threads $(SCAN_SIM_THREADS) \
	--top $(SCAN_SIM_TOP) +incdir+$(2) $(SCAN_TB) $(1) $(SCAN_CELLS) $(SIM_MODELS) +seed=$(SCAN_SEED)
