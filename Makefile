# ==============================================================
# Makefile  Build of Didgeridoo-RU from RTL to sign-off
# ==============================================================
# Each stage runs again only when the content of its inputs changes:
# its stamp holds a hash of them, and is rewritten only when that differs.

DESIGN    := didgeridoo_ru
BUILD     := build
THREADS   := 8

OPENROAD  := openroad -no_init -exit -threads $(THREADS)
SIGNOFF   := signoff run signoff/$(DESIGN).toml

# The platform sets DONT_USE_CELLS with '=', so it is given on the command line.
DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS      := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
             DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
             WORK_HOME=$(CURDIR)/$(BUILD)/orfs \
             DONT_USE_CELLS="$(DONT_USE)"
ORFS_OUT  := $(BUILD)/orfs/results/asap7/$(DESIGN)/base

RTL       := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC       := constraints/flow.sdc constraints/common.sdc constraints/tck.sdc

SETUP     := flow/setup.tcl flow/scan_rules.tcl flow/clock_gate_views.sh
VIEWS     := $(BUILD)/lib/views.done

.PHONY: all synth synth-units floorplan early-ir feed-points place early check-floorplan ci picture signoff FORCE
.DELETE_ON_ERROR:

all: place

# ==============================================================
# Content stamps
# ==============================================================

# $(call stamp,FILES,SETTINGS) writes $@ only when the hash of FILES and SETTINGS changes
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@ changed"; fi
endef

# ==============================================================
# Synthesis
# ==============================================================

SYNTH_IN  := design.json $(RTL) flow/macros.v flow/config.mk flow/synth.tcl

$(BUILD)/synth/inputs.sha: FORCE
	$(call stamp,$(SYNTH_IN),$(DONT_USE))

$(BUILD)/synth/$(DESIGN).v: $(BUILD)/synth/inputs.sha
	$(ORFS) do-yosys-canonicalize do-yosys > $(BUILD)/synth/synth.log 2>&1 || { tail -20 $(BUILD)/synth/synth.log; exit 1; }
	cp $(BUILD)/orfs/reports/asap7/$(DESIGN)/base/synth_stat.txt $(BUILD)/synth/stat.txt
	cp $(ORFS_OUT)/1_2_yosys.v $@

synth: $(BUILD)/synth/$(DESIGN).v

# Cells of each unit, from a trial that keeps the units' hierarchy
UNITS     := ru_cmp_in ru_stage ru_gather ru_bank ru_recovery ru_reload ru_apb ru_tap ru_mbist ru_occ

$(BUILD)/units/stat.txt: $(BUILD)/synth/inputs.sha
	@mkdir -p $(@D)
	$(ORFS) FLOW_VARIANT=units SYNTH_KEEP_UNITS="$(UNITS)" do-yosys-canonicalize do-yosys > $(@D)/synth.log 2>&1
	cp $(BUILD)/orfs/reports/asap7/$(DESIGN)/units/synth_stat.txt $@

synth-units: $(BUILD)/units/stat.txt

# ==============================================================
# Floorplan, scan swap and power grid
# ==============================================================

$(VIEWS): flow/clock_gate_views.sh
	sh $< $(@D)

$(BUILD)/floorplan/inputs.sha: $(BUILD)/synth/$(DESIGN).v $(VIEWS) FORCE
	$(call stamp,$< $(SETUP) flow/floorplan.tcl $(SDC))

$(BUILD)/floorplan/$(DESIGN).odb: $(BUILD)/floorplan/inputs.sha
	$(OPENROAD) flow/floorplan.tcl > $(@D)/floorplan.log 2>&1 || { tail -20 $(@D)/floorplan.log; exit 1; }

$(BUILD)/scan/inputs.sha: $(BUILD)/floorplan/$(DESIGN).odb FORCE
	$(call stamp,$< $(SETUP) flow/scan_swap.tcl)

$(BUILD)/scan/$(DESIGN).odb: $(BUILD)/scan/inputs.sha
	$(OPENROAD) flow/scan_swap.tcl > $(@D)/scan_swap.log 2>&1 || { tail -20 $(@D)/scan_swap.log; exit 1; }

$(BUILD)/pdn/inputs.sha: $(BUILD)/scan/$(DESIGN).odb FORCE
	$(call stamp,$< $(SETUP) flow/pdn.tcl $(SDC))

$(BUILD)/pdn/$(DESIGN).odb: $(BUILD)/pdn/inputs.sha
	$(OPENROAD) flow/pdn.tcl > $(@D)/pdn.log 2>&1 || { tail -20 $(@D)/pdn.log; exit 1; }

# Static drop of the grid at the floorplan, with sign-off's power model
$(BUILD)/pdn/early_ir.log: $(BUILD)/pdn/$(DESIGN).odb flow/early_ir.tcl signoff/$(DESIGN).toml signoff/$(DESIGN).limits.toml
	$(OPENROAD) flow/early_ir.tcl > $@.new 2>&1 || { tail -20 $@.new; exit 1; }
	mv $@.new $@

early-ir: $(BUILD)/pdn/early_ir.log

# The feed points of the sign-off configuration follow the grid and its
# bump sites. The rule fails while the committed ones differ from the
# grid, and make feed-points writes them into the configuration.
FEED_GRID := $(BUILD)/pdn/feed_points.grid

$(FEED_GRID): $(BUILD)/pdn/$(DESIGN).odb scripts/feed_points.tcl
	FEED_DESIGN=$< FEED_OUT=$@.new $(OPENROAD) scripts/feed_points.tcl > $(@D)/feed_points.log 2>&1 || { tail -5 $(@D)/feed_points.log; exit 1; }
	mv $@.new $@

$(BUILD)/pdn/feed_points.ok: $(FEED_GRID) scripts/feed_points.py signoff/$(DESIGN).toml
	cp signoff/$(DESIGN).toml $(@D)/feed_points.toml
	python3 scripts/feed_points.py $(FEED_GRID) $(@D)/feed_points.toml
	@cmp -s $(@D)/feed_points.toml signoff/$(DESIGN).toml || { \
	    echo "FAIL feed points of signoff/$(DESIGN).toml differ from the grid (make feed-points writes them)"; \
	    diff signoff/$(DESIGN).toml $(@D)/feed_points.toml | head -6; exit 1; }
	touch $@

feed-points: $(FEED_GRID) scripts/feed_points.py
	python3 scripts/feed_points.py $(FEED_GRID) signoff/$(DESIGN).toml

floorplan: $(BUILD)/pdn/$(DESIGN).odb

# ==============================================================
# Placement and scan stitching
# ==============================================================

$(BUILD)/place/inputs.sha: $(BUILD)/pdn/$(DESIGN).odb FORCE
	$(call stamp,$< $(SETUP) flow/place.tcl flow/scan_stitch.tcl $(SDC))

$(BUILD)/place/$(DESIGN).odb: $(BUILD)/place/inputs.sha
	$(OPENROAD) flow/place.tcl > $(@D)/place.log 2>&1 || { tail -20 $(@D)/place.log; exit 1; }

$(BUILD)/place/layout.png: $(BUILD)/place/$(DESIGN).odb scripts/layout_image.tcl
	IMAGE_DESIGN=$< IMAGE_OUT=$(basename $@) QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) scripts/layout_image.tcl > $(@D)/layout_image.log 2>&1

place: $(BUILD)/place/$(DESIGN).odb $(BUILD)/place/layout.png

# ==============================================================
# Checks
# ==============================================================

# signoff empties its output folder, so it gets one of its own.
early: $(BUILD)/place/$(DESIGN).odb
	$(SIGNOFF) --early $< --out $(BUILD)/signoff/early

# The check must pass on the placed design and fail on each bad case.
check-floorplan: $(BUILD)/place/$(DESIGN).odb
	CHECK_DESIGN=$< $(OPENROAD) scripts/check_floorplan.tcl
	@for case in tests/cases/floorplan_*.def; do \
	    item=$$(sed -n 's/^# expect FAIL //p' $$case); \
	    log=$(BUILD)/check/$$(basename $$case .def).log; mkdir -p $(BUILD)/check; \
	    if CHECK_DESIGN=$$case $(OPENROAD) scripts/check_floorplan.tcl > $$log 2>&1; then \
	        echo "check_floorplan passed $$case, which it must refuse"; exit 1; \
	    elif ! grep -q "^FAIL $$item " $$log; then \
	        echo "check_floorplan refused $$case, but not for $$item"; exit 1; \
	    else \
	        echo "check_floorplan refused $$case for $$item, as it must"; \
	    fi; \
	done

# Run by continuous integration on every landing. The function checks
# run beside synthesis and placement, which need none of their results.
ci:
	@mkdir -p $(BUILD)/signoff
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci \
	    > $(BUILD)/signoff/ci.log 2>&1 & function=$$!; \
	    $(MAKE) --no-print-directory place; layout=$$?; \
	    wait $$function; checks=$$?; cat $(BUILD)/signoff/ci.log; \
	    test $$layout -eq 0 && test $$checks -eq 0
	$(MAKE) --no-print-directory early check-floorplan clock-gates

# ==============================================================
# Clock tree, routing and sign-off
# ==============================================================

# The stages themselves are in flow/backend.mk. The whole sign-off run
# reads the final views, then the own checks run on the same views.
signoff: final early-ir $(BUILD)/pdn/feed_points.ok
	$(SIGNOFF) --out $(BUILD)/signoff/full
	$(MAKE) --no-print-directory -k checks shift-hops clock-gates rtl-equiv CHECK_SPEF=$(BUILD)/final/$(DESIGN).spef
	$(MAKE) --no-print-directory -j4 macro-timing

# ==============================================================
# README picture
# ==============================================================

# Small and of few colours, since it is committed: cell rows on M1,
# routing on M5 and the macros, drawn from the final GDS
PICTURE_FROM ?= $(BUILD)/final/$(DESIGN).gds

# The GDS is no prerequisite, so that the picture never starts the flow.
picture: scripts/gds_picture.py
	test -f $(PICTURE_FROM)
	$(PYTHON_EXE) scripts/gds_picture.py $(PICTURE_FROM) $(BUILD)/final/picture.png
	convert $(BUILD)/final/picture.png -resize 640x -colors 64 PNG8:doc/layout.png

-include flow/backend.mk
-include flow/views.mk
-include flow/timing_model.mk
-include scripts/checks.mk
-include scripts/scan_enable.mk
-include scripts/macro_timing.mk
-include scripts/bist_faults.mk
-include scripts/test_access.mk
-include scripts/loc.mk
-include scripts/sdf.mk
-include scripts/clock_gates.mk
-include scripts/rtl_equiv.mk
-include scripts/breakdown.mk

# ==============================================================
# Models
# ==============================================================

-include formal/model.mk
