# synthesis, place and route, simulation, equivalence
SYNTH_TOOL ?= gatesyn
LAYOUT_TOOL ?= laypnr
SIM_TOOL ?= poppy
EQUIV_TOOL ?= eqcheck
TOOL_THREADS ?= 4

ENGINES ?= 2
TOP ?= dedx_trigger
RTL_FILES ?= rtl/dedx_pkg.sv $(filter-out rtl/dedx_pkg.sv,$(sort $(wildcard rtl/*.sv)))

KIT_VIEWS := $(PDK_ROOT)/sky130A/libs.ref
SLOW_LIB := $(KIT_VIEWS)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM_LIB := $(KIT_VIEWS)/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

# synthesis
SYNTH_DIR ?= build/synth
SYNTH_SDC ?= constraints/func.sdc
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v

$(SYNTH_NETLIST): $(RTL_FILES) $(wildcard constraints/*.sdc) tools/synth.tcl
	mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages
	$(SYNTH_TOOL) tools/synth.tcl engines=$(ENGINES) threads=$(TOOL_THREADS) sdc=$(SYNTH_SDC) \
	  netlist=$@ stages=$(SYNTH_DIR)/stages reports=$(SYNTH_DIR) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h "FLOW-040" $(SYNTH_DIR)/synth.log

.PHONY: synth
synth: $(SYNTH_NETLIST)

# Equivalence of the last placed netlist with the RTL. The checker refuses paths through
# links and inputs in its own folder, so it runs in the real folder with inputs below it.
PLACED_NETLIST ?= build/flow/place.v
EQUIV_DIR ?= build/equiv
EQUIV_WALL_S ?= 3600

.PHONY: equiv
equiv: $(SYNTH_NETLIST)
	@test -n "$(PLACED_NETLIST)" || { echo "equiv: PLACED_NETLIST names no netlist"; exit 1; }
	@test -f "$(PLACED_NETLIST)" || { echo "equiv: $(PLACED_NETLIST) is missing"; exit 1; }
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/inputs
	$(SYNTH_TOOL) ref --top $(TOP) -G ENGINES=$(ENGINES) --threads $(TOOL_THREADS) --lib $(SLOW_LIB) --lib $(SRAM_LIB) \
	  --remove-port scan_out --findings $(EQUIV_DIR)/inputs/findings.txt \
	  -o $(EQUIV_DIR)/inputs/reference.v $(RTL_FILES) > $(EQUIV_DIR)/reference.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/reference.log; exit 1; }
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/inputs/stages
	tclsh tools/equiv_job.tcl $(PLACED_NETLIST) $(EQUIV_DIR) $(TOP) $(EQUIV_WALL_S) $(TOOL_THREADS) $(SLOW_LIB) $(SRAM_LIB)
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1; \
	  status=$$?; tail -5 equiv.log; exit $$status

# place and route
# The flow's stage scripts keep to OpenROAD's commands and run in the layout tool,
# pinned to LAYOUT_CPUS.
LAYOUT_CPUS ?= 0-3
LAYOUT_RUN = taskset -c $(LAYOUT_CPUS) $(LAYOUT_TOOL) -no_init -no_splash -threads $(TOOL_THREADS) -exit
LAYOUT_VERSION = $(shell $(LAYOUT_TOOL) --version 2>/dev/null | head -1)

# log messages of a constraint that matches nothing or an exception that was dropped
LAYOUT_SDC_MISSES = STA-0349|STA-0471|STA-3294

# the congestion table and the tightest area in the log of global routing
LAYOUT_CONGESTION_TABLE = GRT-0096
LAYOUT_CONGESTION_LINES = GRT-9011

# layout tool options beyond OpenROAD's
# The tree builder copies each functional clock gate next to the registers
# that it clocks, so that gates stand at the leaves of the tree.
LAYOUT_CTS_OPTIONS = -clone_clock_gates

# simulator runs of the block's own checks, from a file list and a top
SIM_SEED ?= 1
SIM_RUN = $(SIM_TOOL) sim --threads 1 --build-threads $(TOOL_THREADS) --seed $(SIM_SEED)
sim_run = $(SIM_RUN) -f $(1) --top $(2)
sim_gates = $(SIM_RUN) -nospecify -f $(1) --top $(2)
