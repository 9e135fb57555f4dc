CHECKS_MAKEFILE := $(lastword $(MAKEFILE_LIST))
ifndef SIM_RUN
include tools/tools.mk
endif

# the layout variant's folders, when the flow's settings are not read
ifndef FLOW_BUILD
LAYOUT_VARIANT ?= main
ifneq ($(LAYOUT_VARIANT),main)
include flow/$(LAYOUT_VARIANT).mk
endif
FLOW_BUILD ?= build/flow
endif
export LAYOUT_VARIANT

CHECK_NETLIST ?= $(FLOW_BUILD)/final.v
CHECK_DEF ?= $(CHECK_NETLIST:.v=.def)
CHECK_FLOORPLAN_DEF ?= $(FLOW_BUILD)/floorplan.def
CHECK_SYNTH_NETLIST ?= build/synth/dedx_trigger.v
CHECK_CHAIN_REPORT ?= $(FLOW_BUILD)/reports/scan_chains.rpt
CHECK_CONTROLLER ?= rtl/clock_controller.sv
CHECK_BUILD ?= build/checks
CHECK_TIMEOUT ?= 240
CHECK_CPUS ?= 0-3
CHECK_PIN = taskset -c $(CHECK_CPUS)
CHECK_OPENROAD = $(CHECK_PIN) openroad -no_init -no_splash -exit

CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_MODEL := tb/sky130_sram_1kbyte_1rw1r_32x256_8.sv
CONTROLLER_RTL := rtl/sync_2ff.sv rtl/clock_gate.sv rtl/clock_mux.sv

CHECKS := occ-rtl occ-netlist capture-trace reset-xcheck scan-shift chain-balance utilization

.PHONY: checks checks-bad $(CHECKS) $(addsuffix -bad,$(CHECKS)) model-arcs model-arcs-bad

# A check passes only on exit 0 with a PASS line and no FAIL line in its log,
# so a crash, a time-out or a run that decides nothing fails.
define run_check
	@mkdir -p $(dir $(2))
	@start=$$(date +%s); \
	timeout $(CHECK_TIMEOUT) $(3) > $(2) 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	grep -E "^(PASS|FAIL|note)" $(2) | head -40; \
	if [ $$status -eq 124 ]; then echo "FAIL $(1): no result within $(CHECK_TIMEOUT) s, log $(2)"; exit 1; fi; \
	if [ $$status -ne 0 ] || grep -q "^FAIL" $(2) || ! grep -q "^PASS" $(2); then \
	  echo "FAIL $(1): exit $$status after $$seconds s, log $(2)"; exit 1; fi; \
	echo "PASS $(1) in $$seconds s"
endef

define need_files
	@for file in $(2); do \
	  test -s $$file || { echo "FAIL $(1): $$file is missing"; exit 1; }; done
endef

# file list of a netlist simulation with the kit's cell models
define gate_files
	@mkdir -p $(1)
	@printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY= +incdir+$(1) $(3) $(CELL_MODELS)/primitives.v \
	  $(CELL_MODELS)/sky130_fd_sc_hd.v $(SRAM_MODEL) $(2) > $(1)/files.f
endef

define netlist_probes
	@mkdir -p $(3)
	@python3 scripts/netlist_probes.py $(2) $(CHECK_NETLIST) $(4) > $(3)/probes.log 2>&1 \
	  || { cat $(3)/probes.log; echo "FAIL $(1): no probes from $(CHECK_NETLIST)"; exit 1; }
	@cat $(3)/probes.log
endef

# clock controllers, RTL, at the clocks of both grades
OCC_RTL_DIR = $(CHECK_BUILD)/occ_rtl

occ-rtl:
	$(call need_files,$@,$(CHECK_CONTROLLER) $(CONTROLLER_RTL) $(CELL_MODELS)/sky130_fd_sc_hd.v)
	@mkdir -p $(OCC_RTL_DIR)
	@printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY= $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v \
	  $(CONTROLLER_RTL) $(CHECK_CONTROLLER) tests/clock_controller_tb.sv > $(OCC_RTL_DIR)/files.f
	$(call run_check,$@,$(OCC_RTL_DIR)/occ_rtl.log,$(CHECK_PIN) $(call sim_run,$(OCC_RTL_DIR)/files.f,clock_controller_tb))
	@sed '1i -DGRADE_88MHZ' $(OCC_RTL_DIR)/files.f > $(OCC_RTL_DIR)/files_88mhz.f
	$(call run_check,$@ at 88 MHz,$(OCC_RTL_DIR)/occ_rtl_88mhz.log,$(CHECK_PIN) $(call sim_run,$(OCC_RTL_DIR)/files_88mhz.f,clock_controller_tb))

# clock controllers in the netlist, at the clocks of both grades
OCC_NETLIST_DIR = $(CHECK_BUILD)/occ_netlist

occ-netlist:
	$(call need_files,$@,$(CHECK_NETLIST) $(SRAM_MODEL) $(CELL_MODELS)/sky130_fd_sc_hd.v)
	$(call netlist_probes,$@,occ,$(OCC_NETLIST_DIR),$(OCC_NETLIST_DIR)/occ_outputs.svh)
	$(call gate_files,$(OCC_NETLIST_DIR),$(CHECK_NETLIST) tests/clock_controller_tb.sv,-DNETLIST)
	$(call run_check,$@,$(OCC_NETLIST_DIR)/occ_netlist.log,$(CHECK_PIN) $(call sim_gates,$(OCC_NETLIST_DIR)/files.f,clock_controller_tb))
	@sed '1i -DGRADE_88MHZ' $(OCC_NETLIST_DIR)/files.f > $(OCC_NETLIST_DIR)/files_88mhz.f
	$(call run_check,$@ at 88 MHz,$(OCC_NETLIST_DIR)/occ_netlist_88mhz.log,$(CHECK_PIN) \
	  $(call sim_gates,$(OCC_NETLIST_DIR)/files_88mhz.f,clock_controller_tb))

# clock sources in capture mode
capture-trace:
	$(call need_files,$@,$(CHECK_NETLIST))
	$(call run_check,$@,$(CHECK_BUILD)/capture_trace/capture_trace.log,$(CHECK_PIN) python3 scripts/capture_trace.py $(CHECK_NETLIST))

# four-state reset
RESET_XCHECK_DIR = $(CHECK_BUILD)/reset_xcheck

reset-xcheck:
	$(call need_files,$@,$(CHECK_NETLIST) $(SRAM_MODEL) $(CELL_MODELS)/sky130_fd_sc_hd.v)
	$(call netlist_probes,$@,reset,$(RESET_XCHECK_DIR),$(RESET_XCHECK_DIR)/reset_probes.svh)
	$(call gate_files,$(RESET_XCHECK_DIR),$(CHECK_NETLIST) tests/reset_xcheck_tb.sv)
	$(call run_check,$@,$(RESET_XCHECK_DIR)/reset_xcheck.log,$(CHECK_PIN) $(call sim_gates,$(RESET_XCHECK_DIR)/files.f,reset_xcheck_tb))

# scan shift through every chain
SCAN_SHIFT_DIR = $(CHECK_BUILD)/scan_shift

scan-shift:
	$(call need_files,$@,$(CHECK_NETLIST) $(CHECK_CHAIN_REPORT) $(SRAM_MODEL) $(CELL_MODELS)/sky130_fd_sc_hd.v)
	$(call gate_files,$(SCAN_SHIFT_DIR),$(CHECK_NETLIST) tests/scan_shift_tb.sv)
	$(call run_check,$@,$(SCAN_SHIFT_DIR)/scan_shift.log,$(CHECK_PIN) \
	  $(call sim_gates,$(SCAN_SHIFT_DIR)/files.f,scan_shift_tb) +chain_report=$(CHECK_CHAIN_REPORT))

# layout
chain-balance:
	$(call need_files,$@,$(CHECK_DEF))
	$(call run_check,$@,$(CHECK_BUILD)/chain_balance/chain_balance.log,env CHECK_DEF=$(CHECK_DEF) \
	  CHECK_CHAIN_REPORT=$(CHECK_CHAIN_REPORT) $(CHECK_OPENROAD) scripts/chain_balance.tcl)

utilization:
	$(call need_files,$@,$(CHECK_FLOORPLAN_DEF) $(CHECK_SYNTH_NETLIST))
	$(call run_check,$@,$(CHECK_BUILD)/utilization/utilization.log,env CHECK_FLOORPLAN_DEF=$(CHECK_FLOORPLAN_DEF) \
	  CHECK_SYNTH_NETLIST=$(CHECK_SYNTH_NETLIST) $(CHECK_OPENROAD) scripts/utilization.tcl)

checks:
	@passed=0; failed=""; \
	for check in $(CHECKS); do \
	  if $(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) $$check; then passed=$$((passed + 1)); \
	  else failed="$$failed $$check"; fi; \
	done; \
	echo "checks: $$passed passed, $$(( $(words $(CHECKS)) - passed )) failed"; \
	if [ -n "$$failed" ]; then echo "FAIL checks:$$failed"; exit 1; fi

# Each check must fail on its bad input, and for the reason named here.
BAD_BUILD := $(CHECK_BUILD)/bad
BAD_INPUTS := $(BAD_BUILD)/inputs
BAD_NETLIST = $(BAD_INPUTS)/$(1)/$(notdir $(CHECK_NETLIST))

define bad_netlist
	@mkdir -p $(BAD_INPUTS)/$(1)
	@test -s $(CHECK_NETLIST) || { echo "FAIL $(1)-bad: $(CHECK_NETLIST) is missing"; exit 1; }
	sed -f tests/cases/$(subst -,_,$(1))_bad/edit.sed $(CHECK_NETLIST) > $(call BAD_NETLIST,$(1))
	@! cmp -s $(CHECK_NETLIST) $(call BAD_NETLIST,$(1)) || { echo "FAIL $(1)-bad: the edit changed nothing"; exit 1; }
endef

define expect_failure
	@mkdir -p $(BAD_BUILD)
	@if $(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) $(1) CHECK_BUILD=$(BAD_BUILD) $(3) \
	  > $(BAD_BUILD)/$(1).out 2>&1; then \
	  cat $(BAD_BUILD)/$(1).out; echo "FAIL $(1)-bad: the check passed a bad input"; exit 1; fi
	@grep -E -q "$(2)" $(BAD_BUILD)/$(1).out \
	  || { cat $(BAD_BUILD)/$(1).out; echo "FAIL $(1)-bad: the check failed for another reason"; exit 1; }
	@grep -E "$(2)" $(BAD_BUILD)/$(1).out | head -3
	@echo "PASS $(1)-bad: fails as intended"
endef

occ-rtl-bad:
	@mkdir -p $(BAD_INPUTS)/occ-rtl
	sed -f tests/cases/occ_rtl_bad/edit.sed $(CHECK_CONTROLLER) > $(BAD_INPUTS)/occ-rtl/clock_controller.sv
	$(call expect_failure,occ-rtl,^FAIL capture: clk_hit gave 1 PLL pulses,CHECK_CONTROLLER=$(BAD_INPUTS)/occ-rtl/clock_controller.sv)
	@# a controller that a held reset opens while scan_en is still high, as before release 2.0
	sed 's/rst_n | test_mode | scan_en;/rst_n | test_mode;/' $(CHECK_CONTROLLER) > $(BAD_INPUTS)/occ-rtl/reset_gate.sv
	@! cmp -s $(CHECK_CONTROLLER) $(BAD_INPUTS)/occ-rtl/reset_gate.sv || { echo "FAIL occ-rtl-bad: the reset gate edit changed nothing"; exit 1; }
	$(call expect_failure,occ-rtl,^FAIL test_mode lowered in reset: clk_hit gave [0-9]+ PLL pulses,CHECK_CONTROLLER=$(BAD_INPUTS)/occ-rtl/reset_gate.sv)

occ-netlist-bad:
	$(call bad_netlist,occ-netlist)
	$(call expect_failure,occ-netlist,^FAIL capture: clk_lnk gave [0-9]+ PLL pulses,CHECK_NETLIST=$(call BAD_NETLIST,occ-netlist))

capture-trace-bad:
	$(call bad_netlist,capture-trace)
	$(call expect_failure,capture-trace,^FAIL u_trigger_fifo.trg_valid.* CLK: reaches port scan_clk,CHECK_NETLIST=$(call BAD_NETLIST,capture-trace))

reset-xcheck-bad:
	$(call bad_netlist,reset-xcheck)
	$(call expect_failure,reset-xcheck,^FAIL X after reset: u_edge_pairing_0.ready,CHECK_NETLIST=$(call BAD_NETLIST,reset-xcheck))

scan-shift-bad:
	$(call bad_netlist,scan-shift)
	$(call expect_failure,scan-shift,^FAIL chain 3: bit,CHECK_NETLIST=$(call BAD_NETLIST,scan-shift))

chain-balance-bad:
	@mkdir -p $(BAD_INPUTS)/chain-balance
	@test -s $(CHECK_DEF) || { echo "FAIL $@: $(CHECK_DEF) is missing"; exit 1; }
	BAD_SOURCE_DEF=$(CHECK_DEF) BAD_DEF=$(BAD_INPUTS)/chain-balance/$(notdir $(CHECK_DEF)) \
	  $(CHECK_OPENROAD) tests/cases/chain_balance_bad/restitch.tcl > $(BAD_INPUTS)/chain-balance/restitch.log 2>&1 \
	  || { tail -5 $(BAD_INPUTS)/chain-balance/restitch.log; exit 1; }
	$(call expect_failure,chain-balance,^FAIL chain-balance: .* above shortest,CHECK_DEF=$(BAD_INPUTS)/chain-balance/$(notdir $(CHECK_DEF)))

utilization-bad:
	@mkdir -p $(BAD_INPUTS)/utilization
	@test -s $(CHECK_FLOORPLAN_DEF) || { echo "FAIL $@: $(CHECK_FLOORPLAN_DEF) is missing"; exit 1; }
	BAD_SOURCE_DEF=$(CHECK_FLOORPLAN_DEF) BAD_DEF=$(BAD_INPUTS)/utilization/floorplan.def \
	  $(CHECK_OPENROAD) tests/cases/utilization_bad/shrink_core.tcl > $(BAD_INPUTS)/utilization/shrink.log 2>&1 \
	  || { tail -5 $(BAD_INPUTS)/utilization/shrink.log; exit 1; }
	$(call expect_failure,utilization,^FAIL utilization: starting utilization,CHECK_FLOORPLAN_DEF=$(BAD_INPUTS)/utilization/floorplan.def)

checks-bad:
	@passed=0; failed=""; \
	for check in $(CHECKS); do \
	  if $(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) $$check-bad; then passed=$$((passed + 1)); \
	  else failed="$$failed $$check"; fi; \
	done; \
	echo "checks-bad: $$passed passed, $$(( $(words $(CHECKS)) - passed )) failed"; \
	if [ -n "$$failed" ]; then echo "FAIL checks-bad:$$failed"; exit 1; fi

# skew and insertion of the routed trees at every corner
CLOCK_TREE_STAGE ?= final
CLOCK_TREE_DIR = $(CHECK_BUILD)/clock_tree
CHECK_FLOW ?= $(FLOW_BUILD)

.PHONY: clock-tree clock-tree-bad
clock-tree:
	$(call need_files,$@,$(CHECK_FLOW)/$(CLOCK_TREE_STAGE).odb)
	@mkdir -p $(CLOCK_TREE_DIR)
	$(call run_check,$@,$(CLOCK_TREE_DIR)/clock_tree.log,env FLOW_BUILD=$(CHECK_FLOW) CHECK_STAGE=$(CLOCK_TREE_STAGE) \
	  CHECK_REPORT=$(CLOCK_TREE_DIR)/clock_tree.rpt $(CLOCK_TREE_ENV) $(LAYOUT_RUN) scripts/clock_tree.tcl)

# every clock buffer and inverter at its weakest size must break the insertion limit
clock-tree-bad:
	$(call expect_failure,clock-tree,FAIL clk_hit [A-Za-z0-9_]+: insertion,CLOCK_TREE_ENV=CHECK_WEAK_TREE=1)
	@grep -q "^FAIL u_occ_hit.u_mux.u_cell: sky130_fd_sc_hd__nand2_2, not" $(BAD_BUILD)/clock_tree/clock_tree.log \
	  || { echo "FAIL clock-tree-bad: the resized controller cell was not found"; exit 1; }

# timing models against the routed block at the slow and fast corners
VIEWS_DIR ?= build/views
MODEL_ARCS_CORNERS ?= ss_100C_1v60 ff_n40C_1v95
MODEL_ARCS_VIEWS ?= $(VIEWS_DIR)
MODEL_ARCS_MODE ?= func
MODEL_ARCS_DIR = $(CHECK_BUILD)/model_arcs/$(MODEL_ARCS_MODE)
MODEL_ARCS_BLOCK_DIR ?= $(MODEL_ARCS_DIR)
MODEL_ARCS_FLOW = $(patsubst %/,%,$(dir $(CHECK_DEF)))
MODEL_ARCS_SPEFS = $(foreach corner,$(MODEL_ARCS_CORNERS),$(MODEL_ARCS_FLOW)/spef/final_$(corner).spef)
MODEL_ARCS_ENV = FLOW_BUILD=$(MODEL_ARCS_FLOW) FLOW_THREADS=$(TOOL_THREADS)

# The block's own timing, one corner a session, is kept while its layout and
# constraints stay the same. Its rule is made from this file alone, so that
# the layout is never rebuilt for it.
$(MODEL_ARCS_BLOCK_DIR)/block_%.rpt: $(CHECK_DEF) $(MODEL_ARCS_FLOW)/spef/final_%.spef scripts/model_arcs.tcl \
  $(wildcard constraints/*.sdc)
	@mkdir -p $(@D)
	@echo "model-arcs: timing the block at $* in $(MODEL_ARCS_MODE) mode"
	@env $(MODEL_ARCS_ENV) MODEL_ARCS_SIDE=block MODEL_ARCS_MODE=$(MODEL_ARCS_MODE) MODEL_ARCS_CORNER=$* \
	  MODEL_ARCS_REPORT=$@.new \
	  MODEL_ARCS_DEF=$(CHECK_DEF) MODEL_ARCS_SPEF=$(MODEL_ARCS_FLOW)/spef/final_$*.spef \
	  $(CHECK_OPENROAD) scripts/model_arcs.tcl > $(@D)/block_$*.log 2>&1 \
	  || { tail -5 $(@D)/block_$*.log; echo "FAIL model-arcs: block timing at $* stopped, log $(@D)/block_$*.log"; exit 1; }
	@mv $@.new $@

define model_arcs_blocks
	$(call need_files,$(1),$(CHECK_DEF) $(MODEL_ARCS_SPEFS))
	@$(MAKE) -s --no-print-directory -f $(CHECKS_MAKEFILE) MODEL_ARCS_BLOCK_DIR=$(MODEL_ARCS_BLOCK_DIR) \
	  $(foreach corner,$(MODEL_ARCS_CORNERS),$(MODEL_ARCS_BLOCK_DIR)/block_$(corner).rpt)
endef

model-arcs:
	$(call model_arcs_blocks,$@)
	$(call need_files,$@,$(MODEL_ARCS_VIEWS)/dedx_trigger.lef \
	  $(foreach corner,$(MODEL_ARCS_CORNERS),$(MODEL_ARCS_VIEWS)/dedx_trigger_$(corner).lib))
	@mkdir -p $(MODEL_ARCS_DIR)
	@for corner in $(MODEL_ARCS_CORNERS); do \
	  env $(MODEL_ARCS_ENV) MODEL_ARCS_SIDE=model MODEL_ARCS_MODE=func MODEL_ARCS_CORNER=$$corner \
	    MODEL_ARCS_REPORT=$(MODEL_ARCS_DIR)/model_$$corner.rpt MODEL_ARCS_LEF=$(MODEL_ARCS_VIEWS)/dedx_trigger.lef \
	    MODEL_ARCS_LIB=$(MODEL_ARCS_VIEWS)/dedx_trigger_$$corner.lib \
	    $(CHECK_OPENROAD) scripts/model_arcs.tcl > $(MODEL_ARCS_DIR)/model_$$corner.log 2>&1 \
	    || { tail -5 $(MODEL_ARCS_DIR)/model_$$corner.log; echo "FAIL model-arcs: model timing at $$corner stopped"; exit 1; }; \
	done
	$(call run_check,$@,$(MODEL_ARCS_DIR)/model_arcs.log,python3 scripts/model_arcs.py \
	  --block $(MODEL_ARCS_BLOCK_DIR) --model $(MODEL_ARCS_DIR) --corners $(MODEL_ARCS_CORNERS) --mode $(MODEL_ARCS_MODE))
	@grep -v -E "^(PASS|FAIL|note)" $(MODEL_ARCS_DIR)/model_arcs.log

# a fast model whose hold on hit1_valid is 0.1 ns short of the block's
MODEL_ARCS_BAD_VIEWS = $(BAD_INPUTS)/model-arcs

model-arcs-bad:
	$(call model_arcs_blocks,$@)
	$(call need_files,$@,$(MODEL_ARCS_VIEWS)/dedx_trigger.lef \
	  $(foreach corner,$(MODEL_ARCS_CORNERS),$(MODEL_ARCS_VIEWS)/dedx_trigger_$(corner).lib))
	@rm -rf $(MODEL_ARCS_BAD_VIEWS)
	@mkdir -p $(MODEL_ARCS_BAD_VIEWS)
	@for file in dedx_trigger.lef $(foreach corner,$(MODEL_ARCS_CORNERS),dedx_trigger_$(corner).lib); do \
	  ln -s $(abspath $(MODEL_ARCS_VIEWS))/$$file $(MODEL_ARCS_BAD_VIEWS)/$$file; done
	@rm $(MODEL_ARCS_BAD_VIEWS)/dedx_trigger_ff_n40C_1v95.lib
	python3 tests/cases/model_arcs_bad/edit_arc.py $(MODEL_ARCS_VIEWS)/dedx_trigger_ff_n40C_1v95.lib \
	  $(MODEL_ARCS_BAD_VIEWS)/dedx_trigger_ff_n40C_1v95.lib
	$(call expect_failure,model-arcs,^FAIL hit streams ff_n40C_1v95 hold: hit1_valid .* optimistic by 0.1,MODEL_ARCS_VIEWS=$(MODEL_ARCS_BAD_VIEWS) MODEL_ARCS_BLOCK_DIR=$(MODEL_ARCS_BLOCK_DIR))

# power by share on the final layout: the workload at ss, tt and ff with the activity that the
# sign-off's power check measured, the clock network alone, and the idle window at tt
POWER_DIR ?= build/power
POWER_SIGNOFF ?= build/signoff/dedx_trigger
POWER_ACTIVITY = $(POWER_SIGNOFF)/activity/activity.tcl
POWER_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
POWER_RUN = $(CHECK_OPENROAD) scripts/power_breakdown.tcl
POWER_ENV = FLOW_BUILD=$(dir $(CHECK_NETLIST)) POWER_DEF=$(CHECK_DEF) POWER_SCOPE=dedx_trigger_tb/dut

.PHONY: power-breakdown
power-breakdown:
	$(call need_files,$@,$(CHECK_DEF) $(CHECK_NETLIST) $(POWER_ACTIVITY))
	@mkdir -p $(POWER_DIR)
	$(call gate_files,$(POWER_DIR),$(CHECK_NETLIST) $(wildcard tb/*model.sv) tb/dedx_trigger_tb.sv)
	$(CHECK_PIN) $(call sim_gates_vcd,$(POWER_DIR)/files.f,dedx_trigger_tb,$(POWER_DIR)/workload.vcd) +test=workload \
	  > $(POWER_DIR)/workload_sim.log 2>&1 || { tail -20 $(POWER_DIR)/workload_sim.log; exit 1; }
	grep -q "BENCH PASS" $(POWER_DIR)/workload_sim.log
	python3 scripts/vcd_window.py --vcd $(POWER_DIR)/workload.vcd --scope dedx_trigger_tb.dut --out $(POWER_DIR)/idle.vcd
	rm $(POWER_DIR)/workload.vcd
	@for corner in $(POWER_CORNERS); do \
	  for clocks in 0 1; do \
	    $(POWER_ENV) POWER_CORNER=$$corner POWER_ACTIVITY=$(POWER_ACTIVITY) POWER_CLOCKS=$$clocks \
	      POWER_TABLE=$(POWER_DIR)/$${corner}_$$clocks.tsv $(POWER_RUN) > $(POWER_DIR)/$${corner}_$$clocks.log 2>&1 \
	      || { tail -20 $(POWER_DIR)/$${corner}_$$clocks.log; exit 1; }; \
	  done; \
	  python3 scripts/power_report.py --table $(POWER_DIR)/$${corner}_0.tsv --clocks $(POWER_DIR)/$${corner}_1.tsv \
	    --units --added > $(POWER_DIR)/$$corner.txt || exit 1; \
	done
	$(POWER_ENV) POWER_CORNER=tt_025C_1v80 POWER_ACTIVITY=$(POWER_DIR)/idle.vcd POWER_CLOCKS=0 \
	  POWER_TABLE=$(POWER_DIR)/idle.tsv $(POWER_RUN) > $(POWER_DIR)/idle.log 2>&1 \
	  || { tail -20 $(POWER_DIR)/idle.log; exit 1; }
	python3 scripts/power_report.py --table $(POWER_DIR)/idle.tsv --clocks $(POWER_DIR)/tt_025C_1v80_1.tsv \
	  > $(POWER_DIR)/idle.txt
	@for file in $(POWER_CORNERS) idle; do echo "== $$file"; sed -n '1,/^total/p' $(POWER_DIR)/$$file.txt; done

# pin shapes of the rebuilt abstract against those of release 1.1, or for a layout of another
# outline their edges, layers and order
PIN_REFERENCE := views/1.1/dedx_trigger.lef
PIN_LEF ?= $(VIEWS_DIR)/dedx_trigger.lef
PIN_BAD_DIR = $(CHECK_BUILD)/bad/pin_shapes
PIN_CHECK_ARGS ?=
PIN_BAD_OFFSET ?= 0.46
PIN_BAD_FAULT ?= FAIL pin trg_valid: shapes differ

.PHONY: pin-shapes pin-shapes-bad
pin-shapes:
	$(call need_files,$@,$(PIN_LEF) $(PIN_REFERENCE))
	$(call run_check,$@,$(CHECK_BUILD)/pin_shapes.log,python3 scripts/check_pins.py --lef $(PIN_LEF) --reference $(PIN_REFERENCE) $(PIN_CHECK_ARGS))

# The first rectangle of trg_valid moved up must fail the check: by 0.46 um for the shapes,
# and past its neighbours for the order.
pin-shapes-bad:
	$(call need_files,$@,$(PIN_LEF))
	@mkdir -p $(PIN_BAD_DIR)
	python3 tests/cases/pin_shapes_bad/move_pin.py $(PIN_LEF) trg_valid $(PIN_BAD_OFFSET) > $(PIN_BAD_DIR)/dedx_trigger.lef
	@if python3 scripts/check_pins.py --lef $(PIN_BAD_DIR)/dedx_trigger.lef --reference $(PIN_REFERENCE) $(PIN_CHECK_ARGS) \
	  > $(PIN_BAD_DIR)/check.log 2>&1; then echo "FAIL pin-shapes-bad: a moved pin passed"; exit 1; fi
	@grep -q "$(PIN_BAD_FAULT)" $(PIN_BAD_DIR)/check.log \
	  || { cat $(PIN_BAD_DIR)/check.log; echo "FAIL pin-shapes-bad: wrong failure"; exit 1; }
	@grep FAIL $(PIN_BAD_DIR)/check.log | head -2
	@echo "PASS pin-shapes-bad: fails as intended"

# SRAM port clock gates, an idle unit waking and masking in capture mode, on the RTL. The
# bench reads the ports' clock pins inside the hierarchy, which the sign-off's flattened
# mutant builds do not keep, so it runs here rather than beside the sign-off bench.
POWER_GATES_DIR = $(CHECK_BUILD)/power_gates
POWER_GATES_RTL ?= $(RTL_FILES)
POWER_GATES_CASES := sram_clocks wake mask_capture

.PHONY: power-gates power-gates-bad
power-gates:
	@mkdir -p $(POWER_GATES_DIR)
	@printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY= $(POWER_GATES_RTL) $(SRAM_MODEL) $(CELL_MODELS)/primitives.v \
	  $(CELL_MODELS)/sky130_fd_sc_hd.v tests/power_gates_tb.sv > $(POWER_GATES_DIR)/files.f
	@failed=0; \
	for test in $(POWER_GATES_CASES); do \
	  log=$(POWER_GATES_DIR)/$$test.log; \
	  timeout $(CHECK_TIMEOUT) $(CHECK_PIN) $(call sim_run,$(POWER_GATES_DIR)/files.f,power_gates_tb) +test=$$test \
	    > $$log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && grep -q "BENCH PASS" $$log && ! grep -q "^FAIL\|Error" $$log; then \
	    echo "PASS power-gates $$test"; \
	  else \
	    grep -m3 -E "Error|error|FAIL" $$log; echo "FAIL power-gates $$test: exit $$status, log $$log"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# The read port gate of every SRAM enabled in every cycle must fail the clock case.
POWER_GATES_BAD_RTL = $(patsubst rtl/%,$(BAD_INPUTS)/power-gates/%,$(RTL_FILES))

power-gates-bad:
	@mkdir -p $(BAD_INPUTS)/power-gates
	cp $(RTL_FILES) $(BAD_INPUTS)/power-gates/
	sed -i '/u_rd_gate/,/);/s/\.enable      (rd_en)/.enable      (1'"'"'b1)/' $(BAD_INPUTS)/power-gates/sram_256x32.sv
	@grep -q "enable      (1'b1)" $(BAD_INPUTS)/power-gates/sram_256x32.sv \
	  || { echo "FAIL power-gates-bad: the bad input was not made"; exit 1; }
	$(call expect_failure,power-gates,clock edges in a cycle not selected,POWER_GATES_RTL="$(POWER_GATES_BAD_RTL)")

# slot allocator against a reference of the slot counts, on the RTL
ALLOCATOR_DIR = $(CHECK_BUILD)/allocator_bypass
ALLOCATOR_RTL ?= rtl/slot_allocator.sv
ALLOCATOR_ARGS ?=

.PHONY: allocator-bypass allocator-bypass-bad
allocator-bypass:
	$(call need_files,$@,$(ALLOCATOR_RTL) $(CELL_MODELS)/sky130_fd_sc_hd.v)
	@mkdir -p $(ALLOCATOR_DIR)
	@printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY= $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v \
	  rtl/dedx_pkg.sv rtl/clock_gate.sv $(ALLOCATOR_RTL) tests/slot_allocator_tb.sv > $(ALLOCATOR_DIR)/files.f
	$(call run_check,$@,$(ALLOCATOR_DIR)/allocator_bypass.log,$(CHECK_PIN) \
	  $(call sim_run,$(ALLOCATOR_DIR)/files.f,slot_allocator_tb) $(ALLOCATOR_ARGS))

# Without the registered clear match the base count takes the look-ahead count after a
# clear, which must fail the clear bypass case. The bench switches the allocator's own
# assertions off, so that its comparison reports the fault and not base_exact.
ALLOCATOR_BAD_RTL = $(BAD_INPUTS)/allocator-bypass/slot_allocator.sv

allocator-bypass-bad:
	@mkdir -p $(dir $(ALLOCATOR_BAD_RTL))
	sed 's/else if (ahead_cleared\[s\])/else if (1'"'"'b0)/' $(ALLOCATOR_RTL) > $(ALLOCATOR_BAD_RTL)
	@! cmp -s $(ALLOCATOR_RTL) $(ALLOCATOR_BAD_RTL) || { echo "FAIL allocator-bypass-bad: the edit changed nothing"; exit 1; }
	$(call expect_failure,allocator-bypass,^FAIL clear bypass,ALLOCATOR_RTL=$(ALLOCATOR_BAD_RTL) ALLOCATOR_ARGS=+no_rtl_assertions)

# trigger FIFO resets over the clk_lnk phase, at the derived and the specified length
# The bench holds its own sync_2ff in place of rtl/sync_2ff.sv, which delays every Gray
# pointer bit by up to the 5.5 ns crossing bound. The resets are swept three times: with a
# change near a sampling edge taking a third edge at random, with every change taking three
# edges, and in the worst case of the derivation, where the Gray bits and the copies of an
# asserted reset or stop take three edges and the copies of a release take two. The sweep
# at release 1.4's 78.0 ns and the shortest length that passes in the worst case are printed
# as notes and fail nothing.
FIFO_RESET_DIR = $(CHECK_BUILD)/fifo_reset
FIFO_RESET_ARGS ?=

.PHONY: fifo-reset-sweep fifo-reset-sweep-bad
fifo-reset-sweep:
	$(call need_files,$@,$(CELL_MODELS)/sky130_fd_sc_hd.v)
	@mkdir -p $(FIFO_RESET_DIR)
	@printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY= $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v \
	  rtl/dedx_pkg.sv rtl/clock_gate.sv rtl/reset_sync.sv rtl/trigger_fifo.sv tests/fifo_reset_tb.sv \
	  > $(FIFO_RESET_DIR)/files.f
	$(call run_check,$@,$(FIFO_RESET_DIR)/fifo_reset.log,$(CHECK_PIN) \
	  $(call sim_run,$(FIFO_RESET_DIR)/files.f,fifo_reset_tb) $(FIFO_RESET_ARGS))
	@sed '1i -DGRADE_88MHZ' $(FIFO_RESET_DIR)/files.f > $(FIFO_RESET_DIR)/files_88mhz.f
	$(call run_check,$@ at 88 MHz,$(FIFO_RESET_DIR)/fifo_reset_88mhz.log,$(CHECK_PIN) \
	  $(call sim_run,$(FIFO_RESET_DIR)/files_88mhz.f,fifo_reset_tb) $(FIFO_RESET_ARGS))

# Release 1.4's 78.0 ns for every reset must let a stale word out after a hit reset in the
# worst case.
fifo-reset-sweep-bad:
	$(call expect_failure,fifo-reset-sweep,^FAIL hit reset [0-9]+ .78.0 ns at .* worst case.: stale word,FIFO_RESET_ARGS="+reset_ns=78.0 +sync_mode=worst")

# latency corners of the whole block at both grades' clocks, against the model
# The bench holds its own sync_2ff in place of rtl/sync_2ff.sv, which can land each Gray
# pointer bit just after a sampling edge within the 5.5 ns crossing bound and resolve every
# pointer change one edge late. longest_track sends tracks whose last edge comes 16 cycles
# after the record, with the read side at its worst, and late_gray counts the clk_lnk edges
# from each FIFO write to trg_valid with and without the late bit. Both sweep the clk_lnk
# phase over one period.
LATENCY_CORNER_DIR = $(CHECK_BUILD)/latency_corners
LATENCY_CORNER_RTL ?= $(filter-out rtl/sync_2ff.sv,$(RTL_FILES))
LATENCY_CORNER_CASES ?= longest_track late_gray

# one case at both grades
define latency_corner_run
	$(call run_check,latency-corners $(1),$(LATENCY_CORNER_DIR)/$(1).log,$(CHECK_PIN) $(call sim_run,$(LATENCY_CORNER_DIR)/files.f,latency_corner_tb) +case=$(1) +trace)
	$(call run_check,latency-corners $(1) at 88 MHz,$(LATENCY_CORNER_DIR)/$(1)_88mhz.log,$(CHECK_PIN) $(call sim_run,$(LATENCY_CORNER_DIR)/files_88mhz.f,latency_corner_tb) +case=$(1) +trace)

endef

.PHONY: latency-corners latency-corners-bad
latency-corners:
	$(call need_files,$@,$(LATENCY_CORNER_RTL) $(SRAM_MODEL) $(CELL_MODELS)/sky130_fd_sc_hd.v tb/dedx_model.sv)
	@mkdir -p $(LATENCY_CORNER_DIR)
	@printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY= $(LATENCY_CORNER_RTL) $(SRAM_MODEL) $(CELL_MODELS)/primitives.v \
	  $(CELL_MODELS)/sky130_fd_sc_hd.v tb/dedx_model.sv tests/latency_corner_tb.sv > $(LATENCY_CORNER_DIR)/files.f
	@sed '1i -DGRADE_88MHZ' $(LATENCY_CORNER_DIR)/files.f > $(LATENCY_CORNER_DIR)/files_88mhz.f
	$(foreach case,$(LATENCY_CORNER_CASES),$(call latency_corner_run,$(case)))

# A track queue whose dispatch waits two cycles more after the tag's last pending write
# must exceed the 43 cycles of the longest track. One cycle more still passes, because the
# count holds one cycle above the 42 that the RTL takes. A FIFO with a third flop after the
# write pointer's synchronizers must exceed the read side's 5 clk_lnk edges.
LATENCY_CORNER_BAD = $(BAD_INPUTS)/latency-corners
LATENCY_DISPATCH_RTL = $(patsubst rtl/%,$(LATENCY_CORNER_BAD)/dispatch/%,$(LATENCY_CORNER_RTL))
LATENCY_FIFO_RTL = $(patsubst rtl/%,$(LATENCY_CORNER_BAD)/fifo/%,$(LATENCY_CORNER_RTL))

latency-corners-bad:
	@mkdir -p $(LATENCY_CORNER_BAD)/dispatch $(LATENCY_CORNER_BAD)/fifo
	cp $(LATENCY_CORNER_RTL) $(LATENCY_CORNER_BAD)/dispatch/
	sed 's/^  assign dispatch = ripe && !query_pending/  logic [1:0] pending_after;\n\n  always_ff @(posedge clk) begin\n    pending_after <= {pending_after[0], query_pending};\n  end\n\n  assign dispatch = ripe \&\& !query_pending \&\& !(|pending_after)/' \
	  rtl/track_queue.sv > $(LATENCY_CORNER_BAD)/dispatch/track_queue.sv
	@! cmp -s rtl/track_queue.sv $(LATENCY_CORNER_BAD)/dispatch/track_queue.sv \
	  || { echo "FAIL latency-corners-bad: the dispatch edit changed nothing"; exit 1; }
	$(call expect_failure,latency-corners,^FAIL longest track: 44 clk_hit cycles from the record to the FIFO write,LATENCY_CORNER_RTL="$(LATENCY_DISPATCH_RTL)" LATENCY_CORNER_CASES=longest_track)
	cp $(LATENCY_CORNER_RTL) $(LATENCY_CORNER_BAD)/fifo/
	sed 's/^  assign wr_gray_at_rd = lnk_clear ? \(.*\) : wr_gray_seen;/  logic [4:0] wr_gray_held;\n\n  always_ff @(posedge rd_clk) begin\n    wr_gray_held <= wr_gray_seen;\n  end\n\n  assign wr_gray_at_rd = lnk_clear ? \1 : wr_gray_held;/' \
	  rtl/trigger_fifo.sv > $(LATENCY_CORNER_BAD)/fifo/trigger_fifo.sv
	@! cmp -s rtl/trigger_fifo.sv $(LATENCY_CORNER_BAD)/fifo/trigger_fifo.sv \
	  || { echo "FAIL latency-corners-bad: the FIFO edit changed nothing"; exit 1; }
	$(call expect_failure,latency-corners,^FAIL late Gray bit: 6 clk_lnk edges from the FIFO write to trg_valid,LATENCY_CORNER_RTL="$(LATENCY_FIFO_RTL)" LATENCY_CORNER_CASES=late_gray)

# Order of readback and error words on trg_*, at the ports alone: readback and error words
# in the order of their requests (the edge that registers the read or the dropped record),
# track words in record order, reads two cycles apart never dropped, and the drop counters
# read back against the words that came. read_at_37 and read_at_38 put one read into a burst
# of 40 records at the main grade's clocks, read_sweep moves it from R+30 to R+44 and
# pair_sweep moves two reads one cycle apart over the same burst; reads_every_other and
# read_pairs send 80 records with reads two and one cycles apart, with a link clock four
# times as fast. +case=NAME in SIDE_ORDER_ARGS runs one case.
SIDE_ORDER_DIR = $(CHECK_BUILD)/side_order
SIDE_ORDER_RTL ?= $(RTL_FILES)
SIDE_ORDER_ARGS ?=

.PHONY: side-order
side-order:
	$(call need_files,$@,$(SIDE_ORDER_RTL) $(SRAM_MODEL) $(CELL_MODELS)/sky130_fd_sc_hd.v tests/side_order_tb.sv)
	@mkdir -p $(SIDE_ORDER_DIR)
	@printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY= $(SIDE_ORDER_RTL) $(SRAM_MODEL) $(CELL_MODELS)/primitives.v \
	  $(CELL_MODELS)/sky130_fd_sc_hd.v tests/side_order_tb.sv > $(SIDE_ORDER_DIR)/files.f
	$(call run_check,$@,$(SIDE_ORDER_DIR)/side_order.log,$(CHECK_PIN) \
	  $(call sim_run,$(SIDE_ORDER_DIR)/files.f,side_order_tb) $(SIDE_ORDER_ARGS))

# A decoder that queues each error word behind a readback word queued in the cycle before
# must lose tag 39's error word of read_at_37. One without a second readback place must
# drop a read made two cycles after the previous one.
SIDE_ORDER_BAD = $(BAD_INPUTS)/side-order
SIDE_ORDER_BEHIND_RTL = $(patsubst rtl/%,$(SIDE_ORDER_BAD)/behind/%,$(RTL_FILES))
SIDE_ORDER_ONE_RTL = $(patsubst rtl/%,$(SIDE_ORDER_BAD)/one/%,$(RTL_FILES))

.PHONY: side-order-bad
side-order-bad:
	@mkdir -p $(SIDE_ORDER_BAD)/behind $(SIDE_ORDER_BAD)/one
	cp $(RTL_FILES) $(SIDE_ORDER_BAD)/behind/
	sed "s/^  assign error_ahead = .*/  assign error_ahead = 1'b0;/" rtl/packet_decoder.sv \
	  > $(SIDE_ORDER_BAD)/behind/packet_decoder.sv
	@! cmp -s rtl/packet_decoder.sv $(SIDE_ORDER_BAD)/behind/packet_decoder.sv \
	  || { echo "FAIL side-order-bad: the order edit changed nothing"; exit 1; }
	$(call expect_failure,side-order,^FAIL read_at_37: error word of tag 39 missing,SIDE_ORDER_RTL="$(SIDE_ORDER_BEHIND_RTL)" SIDE_ORDER_ARGS=+case=read_at_37)
	cp $(RTL_FILES) $(SIDE_ORDER_BAD)/one/
	sed "s/(left_reads == 2'd0 || (left_reads == 2'd1 \&\& fifo_room))/(left_reads == 2'd0)/" rtl/packet_decoder.sv \
	  > $(SIDE_ORDER_BAD)/one/packet_decoder.sv
	@! cmp -s rtl/packet_decoder.sv $(SIDE_ORDER_BAD)/one/packet_decoder.sv \
	  || { echo "FAIL side-order-bad: the place edit changed nothing"; exit 1; }
	$(call expect_failure,side-order,^FAIL reads_every_other: .*no readback word of .* 2 cycles after the previous read,SIDE_ORDER_RTL="$(SIDE_ORDER_ONE_RTL)" SIDE_ORDER_ARGS=+case=reads_every_other)

# The whole block from random scan loads through capture and the end of a test, with
# every assertion on throughout. An assertion that fires ends the run with a non-zero
# exit, which fails the check even after the bench's own PASS line.
SCAN_CAPTURE_DIR = $(CHECK_BUILD)/scan_capture
SCAN_CAPTURE_RTL ?= $(RTL_FILES)
SCAN_CAPTURE_ARGS ?=

.PHONY: scan-capture scan-capture-bad
scan-capture:
	$(call need_files,$@,$(SCAN_CAPTURE_RTL) $(SRAM_MODEL) $(CELL_MODELS)/sky130_fd_sc_hd.v)
	@mkdir -p $(SCAN_CAPTURE_DIR)
	@printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY= $(SCAN_CAPTURE_RTL) \
	  $(SRAM_MODEL) $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v tests/scan_capture_tb.sv \
	  > $(SCAN_CAPTURE_DIR)/files.f
	$(call run_check,$@,$(SCAN_CAPTURE_DIR)/scan_capture.log,$(CHECK_PIN) \
	  $(call sim_run,$(SCAN_CAPTURE_DIR)/files.f,scan_capture_tb) $(SCAN_CAPTURE_ARGS))

# Without their test-mode qualification these assertions see the loaded state in shift and
# capture, and each must fire in the run. Either half of base_exact's qualification alone
# passes, because the protocol puts the first edge after test mode inside the resets.
SCAN_CAPTURE_UNITS := slot_allocator write_crossbar edge_pairing sort_engine track_queue
SCAN_CAPTURE_QUALIFIED := base_exact credit_bounded enqueue_room no_edge_in_sweep start_after_last_pair ripe_in_queue
SCAN_CAPTURE_BAD_DIR = $(BAD_INPUTS)/scan-capture
SCAN_CAPTURE_BAD_RTL = $(patsubst rtl/%,$(SCAN_CAPTURE_BAD_DIR)/%,$(RTL_FILES))
SCAN_CAPTURE_BAD_LOG = $(BAD_BUILD)/scan_capture/scan_capture.log

scan-capture-bad:
	@mkdir -p $(SCAN_CAPTURE_BAD_DIR)
	cp $(RTL_FILES) $(SCAN_CAPTURE_BAD_DIR)/
	@for unit in $(SCAN_CAPTURE_UNITS); do \
	  sed -e 's/disable iff (!rst_n || test_mode) $$past(test_mode) || /disable iff (!rst_n) /' \
	    -e 's/disable iff (!rst_n || test_mode)/disable iff (!rst_n)/' rtl/$$unit.sv > $(SCAN_CAPTURE_BAD_DIR)/$$unit.sv; \
	  ! cmp -s rtl/$$unit.sv $(SCAN_CAPTURE_BAD_DIR)/$$unit.sv \
	    || { echo "FAIL scan-capture-bad: the edit changed nothing in $$unit"; exit 1; }; \
	  ! grep -q -e '|| test_mode' -e 'past(test_mode)' $(SCAN_CAPTURE_BAD_DIR)/$$unit.sv \
	    || { echo "FAIL scan-capture-bad: a test-mode qualification is left in $$unit"; exit 1; }; \
	done
	$(call expect_failure,scan-capture,^FAIL scan-capture: exit 1 after,SCAN_CAPTURE_RTL="$(SCAN_CAPTURE_BAD_RTL)")
	@missing=""; \
	for name in $(SCAN_CAPTURE_QUALIFIED); do \
	  count=$$(grep -c "Scope: .*\.$$name$$" $(SCAN_CAPTURE_BAD_LOG)); \
	  echo "note scan-capture-bad: $$count failures of $$name"; \
	  test $$count -gt 0 || missing="$$missing $$name"; \
	done; \
	test -z "$$missing" \
	  || { echo "FAIL scan-capture-bad: no failure of$$missing, log $(SCAN_CAPTURE_BAD_LOG)"; exit 1; }

# the clk_hit tree level by level, its sink groups and latency histograms, and a picture
CLOCK_LEVELS_DIR = $(CHECK_BUILD)/clock_levels
CLOCK_LEVELS_PNG ?= $(CLOCK_LEVELS_DIR)/clock_tree.png

.PHONY: clock-levels
clock-levels:
	$(call need_files,$@,$(CHECK_FLOW)/$(CLOCK_TREE_STAGE).odb)
	@mkdir -p $(CLOCK_LEVELS_DIR)
	$(call run_check,$@,$(CLOCK_LEVELS_DIR)/clock_levels.log,env FLOW_BUILD=$(CHECK_FLOW) CHECK_STAGE=$(CLOCK_TREE_STAGE) \
	  CHECK_REPORT=$(CLOCK_LEVELS_DIR)/clock_levels.rpt CHECK_SEGMENTS=$(CLOCK_LEVELS_DIR)/segments.csv \
	  $(CLOCK_LEVELS_ENV) $(LAYOUT_RUN) \
	  scripts/clock_levels.tcl)
	python3 scripts/clock_tree_picture.py $(CLOCK_LEVELS_DIR)/segments.csv $(CLOCK_LEVELS_PNG) --title "clk_hit tree"
	@cat $(CLOCK_LEVELS_DIR)/clock_levels.rpt

# Standard-cell area of a layout by the flow step that added or resized each cell and by
# unit, the synthesized netlist's own slack, and the slack that placement loses before
# setup repair. Each stage from scan to eco is run again from its input database with the
# cells listed around every repair command and the spare cell insertion, which splits a
# stage's changes among its steps.
# Nothing is written into FLOW_BUILD.
AREA_DIR ?= $(CHECK_BUILD)/area
AREA_FINAL_DEF ?= $(FLOW_BUILD)/final.def
AREA_SIGNOFF_UM2 ?=
AREA_CELL_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
  $(FLOW_BUILD)/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef
AREA_STEPS = $(AREA_DIR)/steps
AREA_REPORT = python3 scripts/area_breakdown.py --synth-netlist $(SYNTH_NETLIST) --synth-notes $(AREA_DIR)/synth/notes.txt \
  --synth-paths $(AREA_DIR)/synth --flow $(FLOW_BUILD) --steps $(AREA_STEPS) \
  --units $(AREA_DIR)/units.tsv --repaired $(AREA_DIR)/repaired.tsv --place-slack $(AREA_STEPS)/place_slack.tsv \
  --liberty $(SLOW_LIB) --lef $(AREA_CELL_LEFS) $(if $(AREA_SIGNOFF_UM2),--signoff-area $(AREA_SIGNOFF_UM2))

# one stage again: stage, script, input stage, settings
define area_stage
	@rm -rf $(AREA_STEPS)/$(1)
	@mkdir -p $(AREA_STEPS)/$(1)/build
	@for item in $(3).odb views spef; do ln -s $(abspath $(FLOW_BUILD))/$$item $(AREA_STEPS)/$(1)/build/$$item; done
	@echo "area-breakdown: $(1) again from $(3).odb"
	@env $(4) AREA_SNAPSHOTS=$(AREA_STEPS)/$(1)/snapshots AREA_STAGE_SCRIPT=flow/stages/$(2) \
	  FLOW_BUILD=$(AREA_STEPS)/$(1)/build FLOW_SDC_DIR=$(FLOW_SDC_DIR) FLOW_THREADS=$(TOOL_THREADS) \
	  SPEED_GRADE=$(SPEED_GRADE) $(LAYOUT_RUN) scripts/area_steps.tcl > $(AREA_STEPS)/$(1)/steps.log 2>&1 \
	  || { tail -20 $(AREA_STEPS)/$(1)/steps.log; echo "FAIL area-breakdown: $(1) stopped"; exit 1; }

endef

.PHONY: area-breakdown area-breakdown-bad
area-breakdown:
	$(call need_files,$@,$(SYNTH_NETLIST) $(SYNTH_DIR)/synth.log $(AREA_FINAL_DEF) $(AREA_CELL_LEFS) \
	  $(foreach stage,floorplan scan place cts_tree cts_capture cts route eco_capture eco,$(FLOW_BUILD)/$(stage).def $(FLOW_BUILD)/$(stage).odb))
	@mkdir -p $(AREA_DIR)
	$(CHECK_PIN) $(MAKE) --no-print-directory synth-timing SYNTH_TIMING_DIR=$(AREA_DIR)/synth
	$(call area_stage,scan,2_scan.tcl,floorplan)
	$(call area_stage,place,3_place.tcl,scan,AREA_SLACK_FILE=$(AREA_STEPS)/place_slack.tsv)
	$(call area_stage,cts_tree,4_cts.tcl,place,FLOW_CTS_OPTIONS="$(LAYOUT_CTS_OPTIONS)")
	$(call area_stage,cts_capture,4_modes.tcl,cts_tree,REPAIR_MODE=capture REPAIR_FROM=cts_tree REPAIR_TO=cts_capture)
	$(call area_stage,cts,4_modes.tcl,cts_capture,REPAIR_MODE=shift REPAIR_FROM=cts_capture REPAIR_TO=cts)
	$(call area_stage,route,5_route.tcl,cts)
	$(call area_stage,eco_capture,7_eco.tcl,route,ECO_MODE=capture ECO_FROM=route ECO_TO=eco_capture)
	$(call area_stage,eco,7_eco.tcl,eco_capture,ECO_MODE=shift ECO_FROM=eco_capture ECO_TO=eco)
	env FLOW_BUILD=$(FLOW_BUILD) AREA_DEF=$(AREA_FINAL_DEF) AREA_UNITS=$(AREA_DIR)/units.tsv \
	  AREA_REPAIRED_NETS=$(AREA_DIR)/repaired.tsv $(CHECK_OPENROAD) scripts/area_units.tcl > $(AREA_DIR)/units.log 2>&1 \
	  || { tail -20 $(AREA_DIR)/units.log; echo "FAIL area-breakdown: no unit table"; exit 1; }
	$(call run_check,$@,$(AREA_DIR)/area_breakdown.log,$(CHECK_PIN) $(AREA_REPORT) --final-def $(AREA_FINAL_DEF) --out $(AREA_DIR))
	@cat $(AREA_DIR)/steps.txt

# A final DEF whose first inverter names a master that the library lacks must fail, with
# the tables of the last area-breakdown run.
AREA_BAD_DIR = $(BAD_BUILD)/area

area-breakdown-bad:
	$(call need_files,$@,$(AREA_FINAL_DEF) $(AREA_DIR)/units.tsv $(AREA_STEPS)/place_slack.tsv)
	@mkdir -p $(AREA_BAD_DIR)
	sed '0,/ sky130_fd_sc_hd__inv_2 /s// sky130_fd_sc_hd__inv_2_renamed /' $(AREA_FINAL_DEF) > $(AREA_BAD_DIR)/final.def
	@if $(CHECK_PIN) $(AREA_REPORT) --final-def $(AREA_BAD_DIR)/final.def --out $(AREA_BAD_DIR) \
	  > $(AREA_BAD_DIR)/area_breakdown.log 2>&1; then \
	  cat $(AREA_BAD_DIR)/area_breakdown.log; echo "FAIL area-breakdown-bad: a renamed master passed"; exit 1; fi
	@grep -q "^FAIL area-breakdown: no Liberty area for sky130_fd_sc_hd__inv_2_renamed" $(AREA_BAD_DIR)/area_breakdown.log \
	  || { cat $(AREA_BAD_DIR)/area_breakdown.log; echo "FAIL area-breakdown-bad: failed for another reason"; exit 1; }
	@grep "^FAIL" $(AREA_BAD_DIR)/area_breakdown.log
	@echo "PASS area-breakdown-bad: fails as intended"
