# A change in metal alone on the routed database of a release. The released RTL, bench and
# flow stay as they are. The patches in eco/ are applied to a copy, the copy is synthesized,
# its changed cones are put on spare cells of the released layout, and only the nets of the
# patch are routed. A change adds its own sign-off configuration and bench targets.
ECO_BUILD ?= build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_SYNTH_DIR := $(ECO_BUILD)/synth
ECO_FLOW := $(ECO_BUILD)/flow
ECO_VIEWS := $(ECO_BUILD)/views
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL_FILES = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))
ECO_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v
ECO_START := $(FLOW_BUILD)
ECO_SPARES := views/dedx_trigger_spares.txt

.PHONY: eco-src eco-synth eco-patch eco-layout eco-views eco-check-floorplan eco-timing eco-checks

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

# changed cones against the released netlists, and the spares that build them
$(ECO_FLOW)/patch.json: $(ECO_SYNTH_DIR)/stamp $(SYNTH_NETLIST) $(ECO_START)/final.odb eco/cone_patch.py \
  scripts/netlist.py
	@mkdir -p $(ECO_FLOW)/reports
	python3 eco/cone_patch.py --released $(SYNTH_NETLIST) --patched $(ECO_NETLIST) \
	  --routed $(ECO_START)/final.v --def $(ECO_START)/final.def --out $@.new \
	  > $(ECO_FLOW)/reports/patch.txt || { cat $(ECO_FLOW)/reports/patch.txt; rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
	@cat $(ECO_FLOW)/reports/patch.txt

ECO_CELL_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef

$(ECO_FLOW)/connections.json: $(ECO_FLOW)/patch.json eco/spare_map.py $(ECO_SPARES)
	python3 eco/spare_map.py --patch $< --spares $(ECO_SPARES) --def $(ECO_START)/final.def \
	  --cell-lef $(ECO_CELL_LEF) --out $@.new \
	  > $(ECO_FLOW)/reports/spares.txt || { cat $(ECO_FLOW)/reports/spares.txt; rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
	@cat $(ECO_FLOW)/reports/spares.txt
	python3 -c 'import json, sys; print("\n".join(sorted(used["spare"] for used in json.load(open(sys.argv[1]))["spares_used"])))' \
	  $@ > $(ECO_FLOW)/reports/used_spares.txt

eco-patch: $(ECO_FLOW)/connections.json

# the patch on the released database, and the route of its nets alone
ECO_ENV = ECO_DIR=$(ECO_FLOW) ECO_START=$(ECO_START)/final.odb ECO_RELEASE_DEF=$(ECO_START)/final.def \
  FLOW_BUILD=$(ECO_START) FLOW_THREADS=$(TOOL_THREADS) ECO_LAYOUT_RUN="$(LAYOUT_RUN)" \
  ECO_TOP_LAYER=$(ECO_TOP_LAYER) ECO_UPPER_CHANGES=$(ECO_UPPER_CHANGES) \
  ECO_ROUTE_OPTIONS="$(LAYOUT_ECO_ROUTE_OPTIONS)" ECO_CHECK_HOOK=$(LAYOUT_ECO_CHECK_HOOK)
# The patch routes on met1 to met3. A net that it must reroute loses any met4 wiring that it
# has in the release.
ECO_TOP_LAYER ?= met3
ECO_UPPER_CHANGES ?= accept

$(ECO_FLOW)/layout.sum: $(ECO_FLOW)/connections.json eco/patch_stage.tcl eco/held_route.py eco/route_stage.tcl \
  eco/check_stage.tcl $(FLOW_COMMON) $(ECO_START)/final.odb $(ECO_START)/final.def $(LAYOUT_ECO_CHECK_HOOK) FORCE
	$(input_sum)

$(ECO_FLOW)/final.odb: $(ECO_FLOW)/layout.sum
	@echo "eco patch and route: $(ECO_FLOW)/eco.log"
	@start=$$(date +%s); \
	{ ECO_PATCH=$(ECO_FLOW)/connections.json $(ECO_ENV) $(LAYOUT_RUN) eco/patch_stage.tcl \
	  && $(ECO_ENV) taskset -c $(LAYOUT_CPUS) python3 eco/held_route.py; } > $(ECO_FLOW)/eco.log 2>&1 \
	  || { rm -f $@; tail -20 $(ECO_FLOW)/eco.log; exit 1; }; \
	echo "eco $$(( $$(date +%s) - start )) s" > $(ECO_FLOW)/reports/eco_runtime.txt
	cp $(ECO_FLOW)/eco.rpt $(ECO_FLOW)/reports/eco.rpt
	@# The change moves no pin, so the pin order is the release's; check_views holds it to the new layout.
	cp $(ECO_START)/reports/pin_order.txt $(ECO_FLOW)/reports/pin_order.txt

$(ECO_FLOW)/final.def $(ECO_FLOW)/final.v: $(ECO_FLOW)/final.odb

# GDS, parasitics, timing and views of the patched layout, with the release's rules; the
# flow's own final stage, which the ECO replaces, is never run there
ECO_MAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(ECO_FLOW) FLOW_NETLIST=$(ECO_NETLIST) \
  VIEWS_DIR=$(ECO_VIEWS) VIEWS_COMMIT_TARGET=eco-views-commit ECO_START=$(ECO_START) \
  -o $(ECO_FLOW)/final.sum -o $(ECO_FLOW)/layout.sum

eco-layout: $(ECO_FLOW)/final.odb
	$(ECO_MAKE) $(ECO_FLOW)/views/stamp
	$(ECO_MAKE) $(ECO_FLOW)/final.gds $(ECO_FLOW)/reports/final.png $(ECO_FLOW)/reports/final_timing.rpt

eco-views: eco-layout
	$(ECO_MAKE) views

# the project's own checks on the patched layout, each also on its bad input
ECO_CHECK_VARS = CHECK_NETLIST=$(ECO_FLOW)/final.v CHECK_CHAIN_REPORT=$(ECO_START)/reports/scan_chains.rpt \
  CHECK_BUILD=$(ECO_BUILD)/checks CHECK_SYNTH_NETLIST=$(ECO_NETLIST) CHECK_FLOW=$(ECO_FLOW) \
  CHECK_FLOORPLAN_DEF=$(ECO_START)/floorplan.def VIEWS_DIR=$(ECO_VIEWS) PIN_LEF=$(ECO_VIEWS)/dedx_trigger.lef \
  POWER_GATES_RTL="$(ECO_RTL_FILES)"

# The floorplan check on the patched layout counts the used spares as logic.
ECO_FLOORPLAN_ENV = FLOW_BUILD=$(ECO_START) CHECK_START_DEF=$(ECO_START)/floorplan.def CHECK_DEF=$(ECO_FLOW)/final.def \
  CHECK_USED_SPARES=$(ECO_FLOW)/reports/used_spares.txt

eco-check-floorplan: $(ECO_FLOW)/final.odb
	$(ECO_FLOORPLAN_ENV) openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

eco-checks: $(ECO_SRC)/stamp
	$(MAKE) --no-print-directory -k checks clock-tree checks-bad clock-tree-bad model-arcs model-arcs-bad \
	  pin-shapes pin-shapes-bad power-gates power-gates-bad $(ECO_CHECK_VARS)
	$(MAKE) --no-print-directory eco-check-floorplan

# setup and hold of the patch's paths in every mode, on the patched layout and on the
# release's for the register inputs that it rewires
ECO_PATCH_POINTS := $(ECO_FLOW)/reports/patch_points.txt

$(ECO_PATCH_POINTS): $(ECO_FLOW)/connections.json
	python3 -c 'import json, sys; patch = json.load(open(sys.argv[1])); \
	  [print("spare {%s}" % used["spare"]) for used in patch["spares_used"]]; \
	  [print("sink {%s/%s}" % (item["instance"], item["pin"])) for item in patch["connections"] \
	   if not item["instance"].startswith("spare_")]' $< > $@

eco-timing: eco-layout $(ECO_PATCH_POINTS)
	rm -f $(ECO_FLOW)/reports/patch_timing.rpt $(ECO_FLOW)/reports/patch_timing_release.rpt
	for mode in $(FLOW_MODES); do \
	  for build in $(ECO_FLOW) $(ECO_START); do \
	    report=$(ECO_FLOW)/reports/patch_timing$$( [ $$build = $(ECO_START) ] && echo _release).rpt; \
	    REPORT_MODE=$$mode ECO_PATCH_POINTS=$(ECO_PATCH_POINTS) ECO_PATCH_TIMING=$$report FLOW_BUILD=$$build \
	      FLOW_THREADS=$(TOOL_THREADS) $(LAYOUT_RUN) eco/patch_timing.tcl > $(ECO_FLOW)/patch_timing_$$mode.log 2>&1 \
	      || { tail -20 $(ECO_FLOW)/patch_timing_$$mode.log; exit 1; }; \
	  done; \
	done
	@echo "== patched layout"; cat $(ECO_FLOW)/reports/patch_timing.rpt
	@echo "== release"; cat $(ECO_FLOW)/reports/patch_timing_release.rpt
