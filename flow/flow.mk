ifndef LAYOUT_RUN
include tools/tools.mk
endif

# The layout variant chooses the outline and the macro placement. The main layout is
# the release layout, and each other variant has its make settings in flow/VARIANT.mk
# and its floorplan settings in flow/settings/VARIANT/.
LAYOUT_VARIANT ?= main
export LAYOUT_VARIANT
ifneq ($(LAYOUT_VARIANT),main)
include flow/$(LAYOUT_VARIANT).mk
endif
FLOW_BUILD ?= build/flow
FLOW_NETLIST ?= build/synth/dedx_trigger.v
FLOW_SDC_DIR ?= constraints
# The layout is built at the faster grade's constraints and signed off at both grades.
SPEED_GRADE ?= 88mhz
FLOW_REPORTS := $(FLOW_BUILD)/reports
FLOW_ENV = FLOW_BUILD=$(FLOW_BUILD) FLOW_NETLIST=$(FLOW_NETLIST) FLOW_SDC_DIR=$(FLOW_SDC_DIR) \
  FLOW_THREADS=$(TOOL_THREADS) SPEED_GRADE=$(SPEED_GRADE) LAYOUT_VARIANT=$(LAYOUT_VARIANT)
FLOW_MODES := func shift capture

FLOW_COMMON := flow/setup.tcl flow/lib/common.tcl flow/lib/spares.tcl $(wildcard flow/settings/*.tcl) \
  $(wildcard flow/settings/$(LAYOUT_VARIANT)/*.tcl)
FLOW_SDC := $(wildcard $(FLOW_SDC_DIR)/*.sdc)
SRAM_VIEWS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_SOURCES := $(SRAM_VIEWS)/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
  $(SRAM_VIEWS)/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

.PHONY: floorplan scan place flow-reports check-floorplan check-floorplan-final check-floorplan-bad FORCE
FORCE:

# A stage is redone when the content of its inputs changes: each .sum lists their
# hashes and is rewritten only when the list differs, so dates alone never count.
define input_sum
	@mkdir -p $(@D)
	@{ echo "$(LAYOUT_VERSION)"; echo "$(FLOW_ENV)"; \
	  sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run_stage
	@mkdir -p $(FLOW_REPORTS)
	@echo "$(1): $(FLOW_BUILD)/$(1).log"
	@start=$$(date +%s); \
	$(FLOW_ENV) $(3) $(LAYOUT_RUN) flow/stages/$(2) > $(FLOW_BUILD)/$(1).log 2>&1 \
	  || { rm -f $(FLOW_BUILD)/$(1).odb; tail -20 $(FLOW_BUILD)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" > $(FLOW_REPORTS)/$(1)_runtime.txt
	$(call sdc_misses,$(FLOW_BUILD)/$(1).log,$(FLOW_BUILD)/$(1).odb)
endef

# a constraint that matches nothing stops the flow
define sdc_misses
	@if grep -E "$(LAYOUT_SDC_MISSES)" $(1); then \
	  echo "$(1): a constraint matches nothing"; rm -f $(2); exit 1; fi
endef

# run-time SRAM views
$(FLOW_BUILD)/views.sum: $(SRAM_SOURCES) flow/setup.tcl flow/lib/macro_views.tcl FORCE
	$(input_sum)

$(FLOW_BUILD)/views/stamp: $(FLOW_BUILD)/views.sum
	FLOW_BUILD=$(FLOW_BUILD) tclsh flow/lib/macro_views.tcl
	@touch $@

# floorplan, power grid and pins
$(FLOW_BUILD)/floorplan.sum: $(FLOW_COMMON) flow/floorplan.tcl flow/stages/1_floorplan.tcl \
  $(FLOW_NETLIST) $(FLOW_BUILD)/views/stamp FORCE
	$(input_sum)

$(FLOW_BUILD)/floorplan.odb: $(FLOW_BUILD)/floorplan.sum
	$(call run_stage,floorplan,1_floorplan.tcl)

# scan flops, global placement, chains
$(FLOW_BUILD)/scan.sum: $(FLOW_COMMON) flow/lib/scan.tcl flow/stages/2_scan.tcl $(FLOW_SDC) \
  $(FLOW_BUILD)/floorplan.odb FORCE
	$(input_sum)

$(FLOW_BUILD)/scan.odb: $(FLOW_BUILD)/scan.sum
	$(call run_stage,scan,2_scan.tcl)

# detailed placement and repair
$(FLOW_BUILD)/place.sum: $(FLOW_COMMON) flow/clock.tcl flow/stages/3_place.tcl $(FLOW_SDC) \
  $(FLOW_BUILD)/scan.odb FORCE
	$(input_sum)

$(FLOW_BUILD)/place.odb: $(FLOW_BUILD)/place.sum
	$(call run_stage,place,3_place.tcl)

# timing in every mode, hit input windows and a picture of the placed block
$(FLOW_REPORTS)/place_timing.rpt: $(FLOW_BUILD)/place.odb flow/lib/report_timing.tcl
	@rm -f $@ $(FLOW_REPORTS)/place_windows.rpt
	@for mode in $(FLOW_MODES); do \
	  REPORT_STAGE=place REPORT_MODE=$$mode $(FLOW_ENV) $(LAYOUT_RUN) flow/lib/report_timing.tcl \
	    > $(FLOW_BUILD)/place_$$mode.log 2>&1 \
	    || { tail -20 $(FLOW_BUILD)/place_$$mode.log; rm -f $@; exit 1; }; \
	  if grep -E "$(LAYOUT_SDC_MISSES)" $(FLOW_BUILD)/place_$$mode.log; then \
	    echo "$$mode: a constraint matches nothing"; rm -f $@; exit 1; fi; \
	done
	@set -- $(FLOW_MODES); \
	grep '^ ' $(FLOW_REPORTS)/place_unconstrained_$$1.txt | sort -u > $@.untimed; shift; \
	for mode; do \
	  grep '^ ' $(FLOW_REPORTS)/place_unconstrained_$$mode.txt | sort -u | comm -12 $@.untimed - > $@.next; \
	  mv $@.next $@.untimed; \
	done; \
	if [ -s $@.untimed ]; then \
	  echo "endpoints untimed in every mode:"; head $@.untimed; rm -f $@; exit 1; fi; \
	rm -f $@.untimed
	@cat $@

$(FLOW_REPORTS)/place.png: $(FLOW_BUILD)/place.odb flow/lib/layout_image.tcl
	IMAGE_DEF=$(FLOW_BUILD)/place.def IMAGE_PNG=$@ FLOW_BUILD=$(FLOW_BUILD) QT_QPA_PLATFORM=offscreen \
	  taskset -c $(LAYOUT_CPUS) openroad -no_init -no_splash -exit flow/lib/layout_image.tcl \
	  > $(FLOW_BUILD)/place_image.log 2>&1 || { tail -20 $(FLOW_BUILD)/place_image.log; exit 1; }

$(FLOW_REPORTS)/place_congestion.png: $(FLOW_BUILD)/place.odb flow/lib/congestion_image.tcl
	IMAGE_DEF=$(FLOW_BUILD)/place.def IMAGE_PNG=$@ FLOW_BUILD=$(FLOW_BUILD) QT_QPA_PLATFORM=offscreen \
	  taskset -c $(LAYOUT_CPUS) openroad -no_init -no_splash -exit flow/lib/congestion_image.tcl \
	  > $(FLOW_BUILD)/place_congestion.log 2>&1 || { tail -20 $(FLOW_BUILD)/place_congestion.log; exit 1; }

$(FLOW_REPORTS)/place_congestion.rpt: $(FLOW_BUILD)/place.odb
	{ grep -E -A10 "$(LAYOUT_CONGESTION_TABLE)" $(FLOW_BUILD)/place.log; \
	  grep -E "$(LAYOUT_CONGESTION_LINES)" $(FLOW_BUILD)/place.log; } > $@

floorplan: $(FLOW_BUILD)/floorplan.odb
scan: $(FLOW_BUILD)/scan.odb
place: $(FLOW_BUILD)/place.odb
flow-reports: $(FLOW_REPORTS)/place_timing.rpt $(FLOW_REPORTS)/place.png \
  $(FLOW_REPORTS)/place_congestion.rpt $(FLOW_REPORTS)/place_congestion.png

# the floorplan and scan targets, held against the placed block
CHECK_ENV = FLOW_BUILD=$(FLOW_BUILD) LAYOUT_VARIANT=$(LAYOUT_VARIANT) CHECK_START_DEF=$(FLOW_BUILD)/floorplan.def \
  CHECK_DEF=$(FLOW_BUILD)/place.def

check-floorplan: $(FLOW_BUILD)/place.odb
	$(CHECK_ENV) openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# the same on the final layout, where the repairs and the clock tree have added cells
check-floorplan-final: $(FLOW_BUILD)/final.odb
	$(CHECK_ENV) CHECK_DEF=$(FLOW_BUILD)/final.def openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# A layout with a turned macro, a pin on the wrong edge, a short scan chain, an unfrozen outline,
# met5 among the signal layers, an untied spare input and missing spare clusters must fail the
# check, each for its own reason.
BAD_DIR := $(FLOW_BUILD)/check_bad
FLOOR_BAD_FAULTS = $(if $(filter compact,$(LAYOUT_VARIANT)),"channel rows" "slot")
check-floorplan-bad: $(FLOW_BUILD)/place.odb
	@mkdir -p $(BAD_DIR)
	FLOW_BUILD=$(FLOW_BUILD) LAYOUT_VARIANT=$(LAYOUT_VARIANT) BAD_SOURCE_DEF=$(FLOW_BUILD)/place.def BAD_DEF=$(BAD_DIR)/place.def \
	  openroad -no_init -no_splash -exit tests/cases/floorplan_bad/make_bad_def.tcl > $(BAD_DIR)/make.log 2>&1 \
	  || { tail -20 $(BAD_DIR)/make.log; exit 1; }
	@if $(CHECK_ENV) CHECK_DEF=$(BAD_DIR)/place.def \
	  CHECK_SETTINGS=tests/cases/floorplan_bad/settings.tcl \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(BAD_DIR)/check.log 2>&1; then \
	  echo "check_floorplan passed a bad layout"; exit 1; fi
	@for fault in "orientation" "edge" "chain" "signal layers" "frozen core" "spare cells" "spare reach" \
	  "second spare register" $(FLOOR_BAD_FAULTS); do \
	  grep -q "FAIL.*$$fault" $(BAD_DIR)/check.log \
	    || { echo "check_floorplan missed the fault: $$fault"; cat $(BAD_DIR)/check.log; exit 1; }; \
	done
	@grep FAIL $(BAD_DIR)/check.log
	@echo "check_floorplan failed the bad layout as expected"

# clock trees, scan clock balance and repair behind the tree
CTS_ENV = FLOW_CTS_OPTIONS="$(LAYOUT_CTS_OPTIONS)"

$(FLOW_BUILD)/cts.sum: FLOW_ENV += $(CTS_ENV)
$(FLOW_BUILD)/cts.sum: $(FLOW_COMMON) flow/clock.tcl flow/stages/4_cts.tcl flow/stages/4_modes.tcl $(FLOW_SDC) \
  $(FLOW_BUILD)/place.odb FORCE
	$(input_sum)

$(FLOW_BUILD)/cts.odb: FLOW_ENV += $(CTS_ENV)
$(FLOW_BUILD)/cts.odb: $(FLOW_BUILD)/cts.sum
	$(call run_stage,cts_tree,4_cts.tcl)
	$(call run_stage,cts_capture,4_modes.tcl,REPAIR_MODE=capture REPAIR_FROM=cts_tree REPAIR_TO=cts_capture)
	$(call run_stage,cts,4_modes.tcl,REPAIR_MODE=shift REPAIR_FROM=cts_capture REPAIR_TO=cts)

# global routing, repair, antennas, decap and detailed routing
$(FLOW_BUILD)/route.sum: $(FLOW_COMMON) flow/stages/5_route.tcl $(FLOW_SDC) $(FLOW_BUILD)/cts.odb FORCE
	$(input_sum)

$(FLOW_BUILD)/route.odb: $(FLOW_BUILD)/route.sum
	$(call run_stage,route,5_route.tcl)

# Parasitics of a routed stage, extracted by OpenROAD from its DEF as sign-off
# extracts them. The layout tool's own extraction, given the same rules, read
# the hit inputs' hold 0.17 ns better than sign-off.
EXTRACT_RUN = taskset -c $(LAYOUT_CPUS) openroad -no_init -no_splash -threads $(TOOL_THREADS) -exit

$(FLOW_BUILD)/spef/%.stamp: $(FLOW_BUILD)/%.odb flow/setup.tcl flow/lib/extract_spef.tcl
	@mkdir -p $(@D)
	EXTRACT_STAGE=$* $(FLOW_ENV) $(EXTRACT_RUN) flow/lib/extract_spef.tcl > $(FLOW_BUILD)/$*_spef.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/$*_spef.log; exit 1; }
	@touch $@

# last repairs on the routed database
$(FLOW_BUILD)/eco_capture.sum: $(FLOW_COMMON) flow/eco.tcl flow/stages/7_eco.tcl $(FLOW_SDC) $(FLOW_BUILD)/route.odb \
  $(FLOW_BUILD)/spef/route.stamp FORCE
	$(input_sum)

$(FLOW_BUILD)/eco_capture.odb: $(FLOW_BUILD)/eco_capture.sum
	$(call run_stage,eco_capture,7_eco.tcl,ECO_MODE=capture ECO_FROM=route ECO_TO=eco_capture)

$(FLOW_BUILD)/eco.sum: $(FLOW_COMMON) flow/eco.tcl flow/stages/7_eco.tcl $(FLOW_SDC) $(FLOW_BUILD)/eco_capture.odb \
  $(FLOW_BUILD)/spef/eco_capture.stamp FORCE
	$(input_sum)

$(FLOW_BUILD)/eco.odb: $(FLOW_BUILD)/eco.sum
	$(call run_stage,eco,7_eco.tcl,ECO_MODE=shift ECO_FROM=eco_capture ECO_TO=eco)

# nets that sign-off's antenna check would fail, routed again
$(FLOW_BUILD)/eco_antenna_nets.txt: $(FLOW_BUILD)/eco.odb flow/setup.tcl flow/lib/antenna_nets.tcl
	ANTENNA_STAGE=eco $(FLOW_ENV) $(EXTRACT_RUN) flow/lib/antenna_nets.tcl > $(FLOW_BUILD)/eco_antenna_nets.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/eco_antenna_nets.log; rm -f $@; exit 1; }
	@tail -1 $(FLOW_BUILD)/eco_antenna_nets.log

$(FLOW_BUILD)/antenna.sum: $(FLOW_COMMON) flow/eco.tcl flow/stages/8_antenna.tcl $(LAYOUT_NET_LAYERS_HOOK) $(FLOW_BUILD)/eco.odb \
  $(FLOW_BUILD)/eco_antenna_nets.txt FORCE
	$(input_sum)

$(FLOW_BUILD)/antenna.odb: $(FLOW_BUILD)/antenna.sum
	$(call run_stage,antenna,8_antenna.tcl,ANTENNA_LAYERS_HOOK=$(LAYOUT_NET_LAYERS_HOOK))

# final views, rule check of the routed database
$(FLOW_BUILD)/final.sum: $(FLOW_COMMON) flow/stages/6_finish.tcl $(FLOW_BUILD)/antenna.odb FORCE
	$(input_sum)

$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/final.sum
	$(call run_stage,final,6_finish.tcl)

$(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.v: $(FLOW_BUILD)/final.odb

# GDS from the final DEF, with the kit's cell and SRAM layouts
KIT_LAYER_MAP := $(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.map
CELL_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
  $(SRAM_VIEWS)/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds
# KLayout takes relative LEF paths from the DEF's folder, so every path is absolute.
GDS_LEFS := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
  $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
  $(abspath $(FLOW_BUILD)/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef)

$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final.odb flow/lib/stream_gds.py
	@start=$$(date +%s); \
	taskset -c $(LAYOUT_CPUS) klayout -zz -r flow/lib/stream_gds.py \
	  -rd def_file=$(FLOW_BUILD)/final.def -rd gds_out=$(@:.gds=.tmp.gds) -rd map_file=$(KIT_LAYER_MAP) \
	  -rd lef_files="$(GDS_LEFS)" -rd cell_gds="$(CELL_GDS)" > $(FLOW_BUILD)/gds.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/gds.log; rm -f $(@:.gds=.tmp.gds); exit 1; }; \
	mv $(@:.gds=.tmp.gds) $@; tail -1 $(FLOW_BUILD)/gds.log; \
	echo "gds $$(( $$(date +%s) - start )) s" > $(FLOW_REPORTS)/gds_runtime.txt

$(FLOW_REPORTS)/final.png: $(FLOW_BUILD)/final.odb flow/lib/layout_image.tcl
	IMAGE_DEF=$(FLOW_BUILD)/final.def IMAGE_PNG=$@ FLOW_BUILD=$(FLOW_BUILD) QT_QPA_PLATFORM=offscreen \
	  taskset -c $(LAYOUT_CPUS) openroad -no_init -no_splash -exit flow/lib/layout_image.tcl \
	  > $(FLOW_BUILD)/final_image.log 2>&1 || { tail -20 $(FLOW_BUILD)/final_image.log; exit 1; }

# timing of the tree and the routed block in every mode, with the hit input windows
$(FLOW_REPORTS)/final_timing.rpt: $(FLOW_BUILD)/spef/final.stamp

$(FLOW_REPORTS)/%_timing.rpt: $(FLOW_BUILD)/%.odb flow/lib/report_timing.tcl flow/clock.tcl
	@rm -f $@ $(FLOW_REPORTS)/$*_windows.rpt
	@for mode in $(FLOW_MODES); do \
	  REPORT_STAGE=$* REPORT_MODE=$$mode $(FLOW_ENV) $(LAYOUT_RUN) flow/lib/report_timing.tcl \
	    > $(FLOW_BUILD)/$*_$$mode.log 2>&1 \
	    || { tail -20 $(FLOW_BUILD)/$*_$$mode.log; rm -f $@; exit 1; }; \
	done
	@cat $@

# setup paths by class and by unit, with a slack histogram
$(FLOW_REPORTS)/final_path_classes.rpt: $(FLOW_BUILD)/spef/final.stamp

$(FLOW_REPORTS)/%_path_classes.rpt: $(FLOW_BUILD)/%.odb flow/lib/report_path_classes.tcl
	REPORT_STAGE=$* $(FLOW_ENV) $(LAYOUT_RUN) flow/lib/report_path_classes.tcl > $(FLOW_BUILD)/$*_path_classes.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/$*_path_classes.log; rm -f $@; exit 1; }
	@cat $@

.PHONY: path-classes
path-classes: $(FLOW_REPORTS)/place_path_classes.rpt $(FLOW_REPORTS)/final_path_classes.rpt

.PHONY: cts route eco finish final final-reports
cts: $(FLOW_BUILD)/cts.odb
route: $(FLOW_BUILD)/route.odb
eco: $(FLOW_BUILD)/eco.odb
finish: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.gds $(FLOW_REPORTS)/final.png
final: finish
final-reports: $(FLOW_REPORTS)/cts_timing.rpt $(FLOW_REPORTS)/final_timing.rpt

# hand-off views of the final block
VIEWS_DIR ?= build/views
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_ENV = $(FLOW_ENV) VIEWS_DIR=$(VIEWS_DIR)
VIEW_FILES := $(addprefix $(VIEWS_DIR)/dedx_trigger,.gds .v .lef) $(VIEWS_DIR)/pin_order.txt \
  $(VIEWS_DIR)/dedx_trigger_spares.txt \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/dedx_trigger_$(corner).lib $(VIEWS_DIR)/dedx_trigger_$(corner).spef) \
  $(foreach mode,$(FLOW_MODES),$(VIEWS_DIR)/dedx_trigger_$(mode).sdc)
CHECK_VIEWS = python3 scripts/check_views.py --def $(FLOW_BUILD)/final.def --corners $(VIEW_CORNERS) \
  --modes $(FLOW_MODES)

define run_view
	@mkdir -p $(VIEWS_DIR)
	$(VIEW_ENV) $(2) $(LAYOUT_RUN) flow/lib/$(1).tcl > $(VIEWS_DIR)/$(3).log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/$(3).log; rm -f $@; exit 1; }
endef

# the small text views, which are committed in views/ as make views-commit writes them
COMMITTED_VIEWS := dedx_trigger.lef $(foreach corner,$(VIEW_CORNERS),dedx_trigger_$(corner).lib) pin_order.txt \
  dedx_trigger_spares.txt
COMMITTED_VIEWS_DIR ?= views
VIEWS_COMMIT_TARGET ?= views-commit
VIEW_HEADER = python3 flow/lib/view_header.py $@ "$(VIEWS_COMMIT_TARGET)"

$(VIEWS_DIR)/dedx_trigger.gds: $(FLOW_BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/dedx_trigger.v: $(FLOW_BUILD)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/pin_order.txt: $(FLOW_BUILD)/final.odb flow/lib/view_header.py
	@mkdir -p $(@D)
	cp $(FLOW_REPORTS)/pin_order.txt $@
	$(VIEW_HEADER)

$(VIEWS_DIR)/dedx_trigger_%.spef: $(FLOW_BUILD)/spef/final.stamp
	@mkdir -p $(@D)
	cp $(FLOW_BUILD)/spef/final_$*.spef $@

# spare cells by cluster, kind and place, for a later change in metal
$(VIEWS_DIR)/dedx_trigger_spares.txt: $(FLOW_BUILD)/final.odb flow/lib/spare_view.tcl flow/lib/view_header.py
	$(call run_view,spare_view,,spares)
	$(VIEW_HEADER)

$(VIEWS_DIR)/dedx_trigger.lef: $(FLOW_BUILD)/final.odb flow/lib/abstract_view.tcl flow/lib/view_header.py
	$(call run_view,abstract_view,,abstract)
	$(VIEW_HEADER)

$(VIEWS_DIR)/dedx_trigger_%.sdc: $(FLOW_BUILD)/spef/final.stamp flow/lib/sdc_view.tcl $(FLOW_SDC)
	$(call run_view,sdc_view,VIEW_MODE=$*,sdc_$*)
	$(call sdc_misses,$(VIEWS_DIR)/sdc_$*.log,$@)

# Timing models are written from a copy of the constraints without set_driving_cell,
# because the model counts the driver of the clock pins into every arc.
MODEL_SDC_DIR := $(VIEWS_DIR)/model_constraints

$(MODEL_SDC_DIR)/stamp: $(FLOW_SDC)
	@mkdir -p $(@D)
	for file in $^; do sed '/^\s*set_driving_cell/d' $$file > $(@D)/$$(basename $$file); done
	@touch $@

# One corner a session: with several corners loaded, a model can take the slow
# clock-to-output at the fast corner.
$(VIEWS_DIR)/dedx_trigger_%.lib: $(FLOW_BUILD)/spef/final.stamp flow/lib/timing_view.tcl $(MODEL_SDC_DIR)/stamp \
  flow/lib/view_header.py
	$(call run_view,timing_view,VIEW_CORNER=$* FLOW_SDC_DIR=$(MODEL_SDC_DIR),timing_$*)
	$(call sdc_misses,$(VIEWS_DIR)/timing_$*.log,$@)
	$(VIEW_HEADER)

.PHONY: views views-bad views-commit
views: $(VIEW_FILES) scripts/check_views.py
	$(CHECK_VIEWS) --views $(VIEWS_DIR)

# The sign-off's rebuilt check holds these copies equal to the views just built.
views-commit: views
	@mkdir -p $(COMMITTED_VIEWS_DIR)
	for file in $(COMMITTED_VIEWS); do cp $(VIEWS_DIR)/$$file $(COMMITTED_VIEWS_DIR)/$$file; done

# A LEF without the trg_valid pin and a slow timing model under the fast name
# must fail the check, each for its own reason.
VIEWS_BAD_DIR := $(VIEWS_DIR)/bad
views-bad: $(VIEW_FILES)
	@rm -rf $(VIEWS_BAD_DIR)
	@mkdir -p $(VIEWS_BAD_DIR)
	@for file in $(notdir $(VIEW_FILES)); do ln -s $(abspath $(VIEWS_DIR))/$$file $(VIEWS_BAD_DIR)/$$file; done
	@rm $(VIEWS_BAD_DIR)/dedx_trigger.lef $(VIEWS_BAD_DIR)/dedx_trigger_ff_n40C_1v95.lib
	sed '/^  PIN trg_valid$$/,/^  END trg_valid$$/d' $(VIEWS_DIR)/dedx_trigger.lef > $(VIEWS_BAD_DIR)/dedx_trigger.lef
	sed 's/dedx_trigger_ss_100C_1v60/dedx_trigger_ff_n40C_1v95/' $(VIEWS_DIR)/dedx_trigger_ss_100C_1v60.lib \
	  > $(VIEWS_BAD_DIR)/dedx_trigger_ff_n40C_1v95.lib
	@if $(CHECK_VIEWS) --views $(VIEWS_BAD_DIR) > $(VIEWS_BAD_DIR)/check.log 2>&1; then \
	  echo "check_views passed bad views"; exit 1; fi
	@for fault in "lef ports.*missing trg_valid" "lib clock-to-output ff_n40C_1v95 below ss_100C_1v60"; do \
	  grep -q "FAIL $$fault" $(VIEWS_BAD_DIR)/check.log \
	    || { echo "check_views missed the fault: $$fault"; cat $(VIEWS_BAD_DIR)/check.log; exit 1; }; \
	done
	@grep FAIL $(VIEWS_BAD_DIR)/check.log
	@echo "check_views failed the bad views as expected"
