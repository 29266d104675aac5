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

# PLACE AND ROUTE
# The stock flow runs its stages in the layout tool, from the netlist above.
LAYPNR := /usr/local/bin/laypnr
PNR_BATCH := $(LAYPNR) -exit -no_splash
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(ORFS_WORK) \
	OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) DONT_USE_CELLS='$(DONT_USE)'

# SIMULATION
POPPY := poppy
POPPY_SIM := $(POPPY) sim

# EQUIVALENCE
EQCHECK := eqcheck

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
