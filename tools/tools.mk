# synthesis, place and route, simulation, equivalence
SYNTH_TOOL ?= gatesyn
LAYOUT_TOOL ?= laypnr
SIM_TOOL ?= poppy
EQUIV_TOOL ?= eqcheck
TOOL_THREADS ?= 8

ENGINES ?= 2
TOP ?= dedx_trigger
RTL_FILES ?= rtl/dedx_pkg.sv $(filter-out rtl/dedx_pkg.sv,$(sort $(wildcard rtl/*.sv)))

KIT_VIEWS := $(PDK_ROOT)/sky130A/libs.ref
SLOW_LIB := $(KIT_VIEWS)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM_LIB := $(KIT_VIEWS)/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

# synthesis
SYNTH_DIR ?= build/synth
SYNTH_SDC ?= constraints/func.sdc
# share of the period that synthesis aims at (specification, section "Synthesis aim"), at the
# faster grade's constraints; every layout variant takes this one netlist
SYNTH_AIM ?= 0.926
SYNTH_GRADE ?= 88mhz
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v

$(SYNTH_NETLIST): $(RTL_FILES) $(wildcard constraints/*.sdc) tools/synth.tcl tools/tools.mk
	mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages
	SPEED_GRADE=$(SYNTH_GRADE) $(SYNTH_TOOL) tools/synth.tcl engines=$(ENGINES) threads=$(TOOL_THREADS) sdc=$(SYNTH_SDC) aim=$(SYNTH_AIM) \
	  netlist=$@ stages=$(SYNTH_DIR)/stages reports=$(SYNTH_DIR) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { rm -f $@; tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h "FLOW-040" $(SYNTH_DIR)/synth.log

.PHONY: synth
synth: $(SYNTH_NETLIST)

# Equivalence of the last placed netlist with the RTL. The checker refuses paths through
# links and inputs in its own folder, so it runs in the real folder with inputs below it.
# Copies of clock gates from the clock tree stage are merged into their originals first,
# so that a routed netlist can be given too.
PLACED_NETLIST ?= build/flow/place.v
EQUIV_DIR ?= build/equiv
EQUIV_WALL_S ?= 3600

.PHONY: equiv
equiv: $(SYNTH_NETLIST)
	@test -n "$(PLACED_NETLIST)" || { echo "equiv: PLACED_NETLIST names no netlist"; exit 1; }
	@test -f "$(PLACED_NETLIST)" || { echo "equiv: $(PLACED_NETLIST) is missing"; exit 1; }
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/inputs
	tclsh tools/merge_gate_copies.tcl $(PLACED_NETLIST) $(EQUIV_DIR)/merged.v $(SLOW_LIB)
	$(SYNTH_TOOL) ref --top $(TOP) -G ENGINES=$(ENGINES) --threads $(TOOL_THREADS) --lib $(SLOW_LIB) --lib $(SRAM_LIB) \
	  --names slang --remove-port scan_out --findings $(EQUIV_DIR)/inputs/findings.txt \
	  -o $(EQUIV_DIR)/inputs/reference.v $(RTL_FILES) > $(EQUIV_DIR)/reference.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/reference.log; exit 1; }
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/inputs/stages
	tclsh tools/equiv_job.tcl $(EQUIV_DIR)/merged.v $(EQUIV_DIR) $(TOP) $(EQUIV_WALL_S) $(TOOL_THREADS) $(SLOW_LIB) $(SRAM_LIB)
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1; \
	  status=$$?; tail -5 equiv.log; exit $$status

# Mutant 29 of the sign-off draw: bit 1 of the credit decrement of queue 10 stuck at 0.
# Alone, the allocator differs from its mutant, which is the check that the edit took effect.
# Closed by the write crossbar, which alone drives credit_return, the two are proved equal.
MUTANT_DIR ?= build/mutant-proof
MUTANT_QUEUE ?= 10
MUTANT_WALL_S ?= 900
MUTANT_ALLOCATOR = rtl/dedx_pkg.sv $(1)
MUTANT_LOOP = rtl/dedx_pkg.sv $(1) rtl/write_crossbar.sv $(MUTANT_DIR)/credit_loop.sv

# netlist, stages and reference of one build: folder, top, sources
define mutant_build
	mkdir -p $(1)
	$(SYNTH_TOOL) tools/module_synth.tcl top=$(2) threads=$(TOOL_THREADS) netlist=$(1)/netlist.v \
	  stages=$(1)/stages $(3) > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
	$(SYNTH_TOOL) ref --top $(2) --threads $(TOOL_THREADS) --lib $(SLOW_LIB) --findings $(1)/findings.txt \
	  -o $(1)/reference.v $(3) > $(1)/reference.log 2>&1 || { tail -20 $(1)/reference.log; exit 1; }

endef

# one check, from reset: folder, top, build of the reference, build of the netlist, expected exit
define mutant_check
	mkdir -p $(1)/inputs
	cp $(3)/reference.v $(3)/reference.v.boxes $(1)/inputs/
	cp $(4)/netlist.v $(1)/inputs/netlist.v
	cp -r $(4)/stages $(1)/inputs/stages
	tclsh tools/module_equiv_job.tcl $(1) $(2) clk rst_n $(MUTANT_WALL_S) $(TOOL_THREADS) $(SLOW_LIB)
	cd $$(realpath $(1)) && $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1; status=$$?; \
	  echo "mutant-proof: $(notdir $(1)): exit $$status, expected $(5)"; grep -h "Verdict" equiv.log; \
	  test $$status -eq $(5)

endef

.PHONY: mutant-proof
mutant-proof:
	rm -rf $(MUTANT_DIR)
	tclsh tools/mutant_files.tcl $(MUTANT_DIR) $(MUTANT_QUEUE)
	$(call mutant_build,$(MUTANT_DIR)/allocator_original,slot_allocator,$(call MUTANT_ALLOCATOR,rtl/slot_allocator.sv))
	$(call mutant_build,$(MUTANT_DIR)/allocator_mutant,slot_allocator,$(call MUTANT_ALLOCATOR,$(MUTANT_DIR)/mutant/slot_allocator.sv))
	$(call mutant_build,$(MUTANT_DIR)/loop_original,credit_loop,$(call MUTANT_LOOP,rtl/slot_allocator.sv))
	$(call mutant_build,$(MUTANT_DIR)/loop_mutant,credit_loop,$(call MUTANT_LOOP,$(MUTANT_DIR)/mutant/slot_allocator.sv))
	$(call mutant_check,$(MUTANT_DIR)/allocator_mutant_netlist,slot_allocator,$(MUTANT_DIR)/allocator_original,$(MUTANT_DIR)/allocator_mutant,1)
	$(call mutant_check,$(MUTANT_DIR)/allocator_original_netlist,slot_allocator,$(MUTANT_DIR)/allocator_mutant,$(MUTANT_DIR)/allocator_original,1)
	$(call mutant_check,$(MUTANT_DIR)/loop_mutant_netlist,credit_loop,$(MUTANT_DIR)/loop_original,$(MUTANT_DIR)/loop_mutant,0)
	$(call mutant_check,$(MUTANT_DIR)/loop_original_netlist,credit_loop,$(MUTANT_DIR)/loop_mutant,$(MUTANT_DIR)/loop_original,0)

# place and route
# The flow's stage scripts keep to OpenROAD's commands and run in the layout tool,
# pinned to LAYOUT_CPUS.
LAYOUT_CPUS ?= 0-7
LAYOUT_RUN = taskset -c $(LAYOUT_CPUS) $(LAYOUT_TOOL) -no_init -no_splash -threads $(TOOL_THREADS) -exit
LAYOUT_VERSION = $(shell $(LAYOUT_TOOL) --version 2>/dev/null | head -1)

# log messages of a constraint that matches nothing or an exception that was dropped
LAYOUT_SDC_MISSES = STA-0349|STA-0471|STA-3294

# the congestion table and the tightest area in the log of global routing
LAYOUT_CONGESTION_TABLE = GRT-0096
LAYOUT_CONGESTION_LINES = GRT-9011

# layout tool options beyond OpenROAD's
# The tree builder's own copies of clock gates (-clone_clock_gates) are left off. The
# flow splits the gates by location before the tree, and with the builder's copies on
# top the hit tree came out 0.4 ns later at ss (runs/clock-tree.rst).
LAYOUT_CTS_OPTIONS =

# The metal-only ECO's detailed route cures antennas with metal bridges alone, since the
# router's default cure may add diode cells, and its final layout is checked for opens,
# dead ends and rings by the tool's own wiring check.
LAYOUT_ECO_ROUTE_OPTIONS = -bridge_antennas
LAYOUT_ECO_CHECK_HOOK = tools/eco_checks.tcl

# The antenna stage limits the nets that it routes again to met1 to met3 with the tool's
# own per-net layer range, which OpenROAD's commands lack.
LAYOUT_NET_LAYERS_HOOK = tools/net_layers.tcl

# simulator runs of the block's own checks, from a file list and a top
SIM_SEED ?= 1
SIM_RUN = $(SIM_TOOL) sim --threads 1 --build-threads $(TOOL_THREADS) --seed $(SIM_SEED)
sim_run = $(SIM_RUN) -f $(1) --top $(2)
sim_gates = $(SIM_RUN) -nospecify -f $(1) --top $(2)
# the same, dumping every signal to a VCD file: file list, top, VCD
sim_gates_vcd = $(SIM_RUN) -nospecify -f $(1) --top $(2) -vcd $(3)

# The synthesized netlist timed by synthesis's own timer, as written, with its constraints:
# a path report for every endpoint of each clock and the notes of the synthesis log on its
# layout estimate, for the area breakdown.
SYNTH_TIMING_DIR ?= build/checks/area/synth

.PHONY: synth-timing
synth-timing:
	@test -s $(SYNTH_NETLIST) || { echo "FAIL synth-timing: $(SYNTH_NETLIST) is missing"; exit 1; }
	@mkdir -p $(SYNTH_TIMING_DIR)
	SPEED_GRADE=$(SYNTH_GRADE) $(SYNTH_TOOL) tools/synth_timing.tcl netlist=$(SYNTH_NETLIST) sdc=$(SYNTH_SDC) reports=$(SYNTH_TIMING_DIR) \
	  > $(SYNTH_TIMING_DIR)/timing.log 2>&1 || { tail -20 $(SYNTH_TIMING_DIR)/timing.log; exit 1; }
	grep -h -E "FLOW-04[0456]" $(SYNTH_DIR)/synth.log > $(SYNTH_TIMING_DIR)/notes.txt
	@grep -E "^(worst slack|tns)" $(SYNTH_TIMING_DIR)/timing.log
