# dedx_trigger: RTL to placed block, sign-off and hand-off views
include tools/tools.mk
include flow/flow.mk
include scripts/checks.mk

# the main layout, signed off at the main grade and at the 88 MHz grade, and the compact
# layout of the same netlist, signed off at the main grade
SIGNOFF_CONFIG := signoff/dedx_trigger.toml
GRADE_CONFIG := signoff/dedx_trigger_88mhz.toml
COMPACT_CONFIG := signoff/dedx_trigger_compact.toml
SIGNOFF_CORES ?= 8
SIGNOFF_ARGS ?=

.PHONY: all model bench mutants early placed-checks compact compact-placed ci signoff clean

all: flow-reports

# protocol models, outside CI
model:
	$(MAKE) -C model

# testbench and mutants on the RTL, the bench at both grades' clocks
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage --out build/signoff_bench
	signoff run $(GRADE_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff_bench_88mhz

mutants:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only mutants --out build/signoff_mutants

# constraints and taps on the placed block, in every mode at both grades
early: $(FLOW_BUILD)/place.def
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(FLOW_BUILD)/place.def --out build/signoff_early
	signoff run $(GRADE_CONFIG) -j $(SIGNOFF_CORES) --early $(FLOW_BUILD)/place.def --out build/signoff_early_88mhz

# the project's own checks on the placed block, and each on its bad input
placed-checks: $(FLOW_BUILD)/place.odb
	$(MAKE) checks checks-bad CHECK_NETLIST=$(FLOW_BUILD)/place.v

# the compact layout to GDS and its views, in its own folders
compact:
	$(MAKE) final final-reports views LAYOUT_VARIANT=compact

# the compact layout placed, its floorplan check, and its configuration's lock and early run
compact-placed:
	$(MAKE) flow-reports check-floorplan check-floorplan-bad LAYOUT_VARIANT=compact
	signoff run $(COMPACT_CONFIG) -j $(SIGNOFF_CORES) --only lock --out build/signoff_lock_compact
	signoff run $(COMPACT_CONFIG) -j $(SIGNOFF_CORES) --early build/flow_compact/place.def --out build/signoff_early_compact

# the checks of every landing
ci: bench mutants power-gates power-gates-bad allocator-bypass allocator-bypass-bad fifo-reset-sweep fifo-reset-sweep-bad scan-capture scan-capture-bad latency-corners latency-corners-bad side-order side-order-bad flow-reports equiv early check-floorplan check-floorplan-bad placed-checks compact-placed

# the project's own checks on the RTL, and those that read a layout, run on each layout
RTL_CHECKS := power-gates power-gates-bad scan-capture scan-capture-bad allocator-bypass allocator-bypass-bad \
  fifo-reset-sweep fifo-reset-sweep-bad latency-corners latency-corners-bad side-order side-order-bad
LAYOUT_CHECKS := checks checks-bad clock-tree clock-tree-bad model-arcs model-arcs-bad pin-shapes pin-shapes-bad \
  check-floorplan-final check-floorplan-bad

# the whole sign-off: both layouts to GDS and views, the project's own checks on each final
# netlist, and the sign-off run in every mode and corner of each configuration; any failure
# fails the target
signoff: final final-reports views compact
	@status=0; \
	$(MAKE) -k $(RTL_CHECKS) || status=1; \
	$(MAKE) -k $(LAYOUT_CHECKS) CHECK_NETLIST=$(FLOW_BUILD)/final.v || status=1; \
	$(MAKE) -k $(LAYOUT_CHECKS) LAYOUT_VARIANT=compact || status=1; \
	for config in $(SIGNOFF_CONFIG) $(GRADE_CONFIG) $(COMPACT_CONFIG); do \
	  signoff run $$config -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || status=1; \
	done; \
	exit $$status

clean:
	rm -rf build/*

# the README's picture, from the latest layout
LAYOUT_PICTURE_DEF ?= $(FLOW_BUILD)/final.def
# Cells are drawn only at 700 pixels or more, so the picture is drawn there and scaled down.
doc/layout.png: flow/lib/layout_image.tcl
	@test -f $(LAYOUT_PICTURE_DEF) || { echo "no layout at $(LAYOUT_PICTURE_DEF)"; exit 1; }
	IMAGE_DEF=$(LAYOUT_PICTURE_DEF) IMAGE_PNG=build/layout_full.png IMAGE_WIDTH=700 FLOW_BUILD=$(FLOW_BUILD) \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/lib/layout_image.tcl \
	  > build/layout_picture.log 2>&1 || { tail -20 build/layout_picture.log; exit 1; }
	convert build/layout_full.png -resize 360x -colors 64 -strip $@

# the specification's picture of the compact layout
COMPACT_PICTURE_DEF ?= build/flow_compact/final.def
doc/compact.png: flow/lib/layout_image.tcl
	@test -f $(COMPACT_PICTURE_DEF) || { echo "no layout at $(COMPACT_PICTURE_DEF)"; exit 1; }
	IMAGE_DEF=$(COMPACT_PICTURE_DEF) IMAGE_PNG=build/compact_full.png IMAGE_WIDTH=700 FLOW_BUILD=build/flow_compact \
	  LAYOUT_VARIANT=compact QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/lib/layout_image.tcl \
	  > build/compact_picture.log 2>&1 || { tail -20 build/compact_picture.log; exit 1; }
	convert build/compact_full.png -resize 360x -colors 64 -strip $@

# the specification's picture of the spare cell clusters
SPARE_PICTURE_LEF ?= $(FLOW_BUILD)/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef
doc/spares.png: scripts/spare_picture.py
	@test -f $(LAYOUT_PICTURE_DEF) || { echo "no layout at $(LAYOUT_PICTURE_DEF)"; exit 1; }
	python3 scripts/spare_picture.py $@ --def $(LAYOUT_PICTURE_DEF) --lef $(SPARE_PICTURE_LEF)

.PHONY: picture
picture:
	rm -f doc/layout.png
	$(MAKE) doc/layout.png
	rm -f doc/spares.png
	$(MAKE) doc/spares.png
	rm -f doc/compact.png
	$(MAKE) doc/compact.png
