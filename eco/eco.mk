# Release 1.1: the stream enable register, as an ECO on the routed database of release 1.0.
# The released RTL, bench and flow stay as they are. The patches below are applied to a
# copy, the copy is synthesized, and its changed cones are built into the released layout.
ECO_BUILD ?= build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_SYNTH_DIR := $(ECO_BUILD)/synth
ECO_FLOW := $(ECO_BUILD)/flow
ECO_VIEWS := $(ECO_BUILD)/views
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL_FILES = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))
ECO_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v
ECO_START := $(FLOW_BUILD)
ECO_ENV = FLOW_BUILD=$(ECO_FLOW) FLOW_NETLIST=$(ECO_NETLIST) FLOW_SDC_DIR=$(FLOW_SDC_DIR) \
  FLOW_THREADS=$(TOOL_THREADS) ECO_START=$(ECO_START)/final.odb ECO_START_SPEF=$(ECO_START)/spef \
  ECO_START_CHAINS=$(ECO_START)/reports/scan_chains.rpt ECO_PATCH=$(ECO_FLOW)/patch.json \
  ECO_SETUP_OPTIONS="$(LAYOUT_ECO_SETUP_OPTIONS)" ECO_HOLD_OPTIONS="$(LAYOUT_ECO_HOLD_OPTIONS)"

.PHONY: eco-src eco-synth eco-patch eco-stage eco-layout eco-bench-release eco-views-commit

# patched copy of the RTL and bench
$(ECO_SRC)/stamp: $(wildcard rtl/*.sv tb/*.sv) $(ECO_PATCHES)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	@touch $@

eco-src: $(ECO_SRC)/stamp

# synthesis of the patched RTL with the release's script
$(ECO_SYNTH_DIR)/stamp: $(ECO_SRC)/stamp tools/synth.tcl $(wildcard constraints/*.sdc)
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)"
	@touch $@

eco-synth: $(ECO_SYNTH_DIR)/stamp

# changed cones against the released netlists
$(ECO_FLOW)/patch.json: $(ECO_SYNTH_DIR)/stamp $(SYNTH_NETLIST) $(FLOW_BUILD)/final.odb eco/cone_patch.py \
  scripts/netlist.py
	@mkdir -p $(ECO_FLOW)/reports
	python3 eco/cone_patch.py --released $(SYNTH_NETLIST) --patched $(ECO_NETLIST) \
	  --routed $(FLOW_BUILD)/final.v --def $(FLOW_BUILD)/final.def --out $@.new \
	  > $(ECO_FLOW)/reports/patch.txt || { cat $(ECO_FLOW)/reports/patch.txt; rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@ && cmp -s $@.new.tcl $@.tcl; then rm $@.new $@.new.tcl; \
	  else mv $@.new.tcl $@.tcl; mv $@.new $@; fi
	@head -1 $(ECO_FLOW)/reports/patch.txt

eco-patch: $(ECO_FLOW)/patch.json

# the ECO stage on the released database
$(ECO_FLOW)/views/stamp: $(SRAM_SOURCES) flow/setup.tcl flow/lib/macro_views.tcl
	FLOW_BUILD=$(ECO_FLOW) tclsh flow/lib/macro_views.tcl
	@touch $@

# redone when the content of its inputs changes, as the release's stages are
$(ECO_FLOW)/patch.sum: $(ECO_FLOW)/patch.json $(ECO_FLOW)/views/stamp eco/patch_stage.tcl eco/scan_insert.tcl \
  $(FLOW_COMMON) flow/eco.tcl $(FLOW_SDC) $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/spef/final.stamp \
  $(FLOW_BUILD)/reports/scan_chains.rpt FORCE
	$(input_sum)

$(ECO_FLOW)/patch.odb: $(ECO_FLOW)/patch.sum
	@mkdir -p $(ECO_FLOW)/reports
	@echo "eco patch: $(ECO_FLOW)/patch.log"
	@start=$$(date +%s); \
	$(ECO_ENV) $(LAYOUT_RUN) eco/patch_stage.tcl > $(ECO_FLOW)/patch.log 2>&1 \
	  || { rm -f $@; tail -20 $(ECO_FLOW)/patch.log; exit 1; }; \
	echo "patch $$(( $$(date +%s) - start )) s" > $(ECO_FLOW)/reports/patch_runtime.txt
	$(call sdc_misses,$(ECO_FLOW)/patch.log,$@)
	@# The ECO moves no pin, so the pin order is the release's; check_views holds it to the new layout.
	cp $(FLOW_BUILD)/reports/pin_order.txt $(ECO_FLOW)/reports/pin_order.txt

$(ECO_FLOW)/spef/patch.stamp: $(ECO_FLOW)/patch.odb flow/setup.tcl flow/lib/extract_spef.tcl
	@mkdir -p $(@D)
	EXTRACT_STAGE=patch $(ECO_ENV) $(EXTRACT_RUN) flow/lib/extract_spef.tcl > $(ECO_FLOW)/patch_spef.log 2>&1 \
	  || { tail -20 $(ECO_FLOW)/patch_spef.log; exit 1; }
	@touch $@

# last repairs on the routed patch
$(ECO_FLOW)/eco.sum: $(ECO_FLOW)/patch.odb $(ECO_FLOW)/spef/patch.stamp eco/fix_stage.tcl eco/settings.tcl \
  $(FLOW_COMMON) flow/eco.tcl $(FLOW_SDC) FORCE
	$(input_sum)

$(ECO_FLOW)/eco.odb: $(ECO_FLOW)/eco.sum
	@echo "eco fix: $(ECO_FLOW)/eco.log"
	@start=$$(date +%s); \
	$(ECO_ENV) $(LAYOUT_RUN) eco/fix_stage.tcl > $(ECO_FLOW)/eco.log 2>&1 \
	  || { rm -f $@; tail -20 $(ECO_FLOW)/eco.log; exit 1; }; \
	echo "eco $$(( $$(date +%s) - start )) s" > $(ECO_FLOW)/reports/eco_runtime.txt
	$(call sdc_misses,$(ECO_FLOW)/eco.log,$@)

eco-stage: $(ECO_FLOW)/eco.odb

# finish, GDS, reports and views of the patched layout, with the release's rules
ECO_MAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(ECO_FLOW) FLOW_NETLIST=$(ECO_NETLIST) \
  VIEWS_DIR=$(ECO_VIEWS) VIEWS_COMMIT_TARGET=eco-views-commit -o $(ECO_FLOW)/eco.odb

eco-layout: $(ECO_FLOW)/eco.odb
	$(ECO_MAKE) finish $(ECO_FLOW)/reports/final_timing.rpt views

# the patched bench on the patched RTL
.PHONY: eco-bench
eco-bench: $(ECO_SRC)/stamp
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage --out $(ECO_BUILD)/signoff_bench
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only mutants --out $(ECO_BUILD)/signoff_mutants

# The bench patch alone, on the released RTL: the new cases must fail there, and the
# runs that they leave alone must pass.
ECO_RELEASE_BENCH := $(ECO_BUILD)/bench_release
ECO_NEW_CASE_RUNS := config contention slots edges resets reset_sweep
ECO_OTHER_RUNS := workload engine_rate latency latency_hit queue fifo_full
eco-bench-release: $(ECO_SRC)/stamp
	rm -rf $(ECO_RELEASE_BENCH)
	mkdir -p $(ECO_RELEASE_BENCH)
	cp -r rtl tb $(ECO_RELEASE_BENCH)/
	patch -d $(ECO_RELEASE_BENCH) -p1 --no-backup-if-mismatch < eco/stream_enable_tb.patch
	sed 's#build/eco/src/#$(ECO_RELEASE_BENCH)/#' eco/design.json > $(ECO_RELEASE_BENCH)/design.json
	printf '%s\n' 'include = "signoff/dedx_trigger.limits.toml"' 'design = "$(ECO_RELEASE_BENCH)/design.json"' \
	  '[[macro]]' 'name = "sky130_sram_1kbyte_1rw1r_32x256_8"' \
	  'lef = "$$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"' \
	  'model = ["$(ECO_RELEASE_BENCH)/tb/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]' > $(ECO_RELEASE_BENCH)/bench.toml
	@if signoff run $(ECO_RELEASE_BENCH)/bench.toml -j $(SIGNOFF_CORES) --only design,bench -v \
	  --out $(ECO_RELEASE_BENCH)/signoff > $(ECO_RELEASE_BENCH)/bench.log 2>&1; then \
	  echo "eco-bench-release: the new cases passed on the release 1.0 RTL"; exit 1; fi
	@for run in $(ECO_NEW_CASE_RUNS); do \
	  grep -h "BENCH FAIL" $(ECO_RELEASE_BENCH)/signoff/bench/run.test=$$run.log | head -1 | sed "s/^/$$run: /" | grep . \
	    || { echo "eco-bench-release: run $$run did not fail"; exit 1; }; \
	done
	@for run in $(ECO_OTHER_RUNS); do \
	  grep -q "BENCH PASS" $(ECO_RELEASE_BENCH)/signoff/bench/run.test=$$run.log \
	    || { echo "eco-bench-release: run $$run failed on the release 1.0 RTL"; exit 1; }; \
	done
	@echo "eco-bench-release: the new cases fail on the release 1.0 RTL as intended, the other runs pass"

# the hand-off views of release 1.1, committed beside those of release 1.0
eco-views-commit: eco-layout
	@mkdir -p views/1.1
	for file in $(COMMITTED_VIEWS); do cp $(ECO_VIEWS)/$$file views/1.1/$$file; done

# the project's own checks on the patched layout, each also on its bad input
ECO_CHECK_VARS = CHECK_NETLIST=$(ECO_FLOW)/final.v CHECK_CHAIN_REPORT=$(ECO_FLOW)/reports/scan_chains.rpt \
  CHECK_BUILD=$(ECO_BUILD)/checks CHECK_SYNTH_NETLIST=$(ECO_NETLIST) CHECK_FLOW=$(ECO_FLOW) VIEWS_DIR=$(ECO_VIEWS)

.PHONY: eco-checks eco-signoff
eco-checks:
	$(MAKE) --no-print-directory -k checks clock-tree checks-bad clock-tree-bad model-arcs model-arcs-bad \
	  $(ECO_CHECK_VARS)

# the ECO's sign-off: its layout and views, the own checks and the sign-off run
ECO_SIGNOFF_CONFIG := signoff/dedx_trigger_eco.toml
ECO_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)

eco-signoff: eco-layout
	@status=0; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(ECO_SIGNOFF_ARGS) || status=1; \
	exit $$status
